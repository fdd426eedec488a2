set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Instances of a master, ordered by the number that follows the key in their names, so that
# u_tile_3, g_spinor[3].u_bank and u_spinor_bank_3 all count as number 3.
proc macros_by_index {master key count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp "${key}\\D*?(\\d+)" [$inst getName] -> index]} { lappend found [list $index $inst] }
  }
  set indices [lsort -integer -unique [lmap entry $found { lindex $entry 0 }]]
  if {[llength $found] != $count || [llength $indices] != $count} {
    error "macros: [llength $found] instances of $master after '$key' ($indices), $count expected"
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc on_grid {microns grid {mode round}} {
  set step [expr {round($grid * $::dbu)}]
  expr {int([tcl::mathfunc::$mode [expr {$microns * $::dbu / $step}]]) * $step / double($::dbu)}
}

proc width_of {inst} { expr {[[$inst getMaster] getWidth] / double($::dbu)} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double($::dbu)} }
proc box_of {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
}

# The lower left corner is given, whatever the orientation.
proc place_fixed {inst x y orientation} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# Columns for mirrored pairs set back to back from x: in each pair the MY macro has its pins on
# its east edge and the R0 macro on its west edge, across a channel between them.
proc pair_columns {x width channel pairs} {
  set columns {}
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set west [on_grid $x $::column_grid]
    set east [on_grid [expr {$west + $width + $channel}] $::column_grid]
    lappend columns $west $east
    set x [on_grid [expr {$east + $width}] $::column_grid ceil]
  }
  return $columns
}

# TILES
# West column u_tile_0 to u_tile_3 from south to north with the ports east, east column u_tile_4
# to u_tile_7 mirrored with the ports west. Both columns start one margin above the south edge,
# level with the FIFO row, and leave the rest of the height north of them.
set tiles [macros_by_index dsl_tile u_tile_ 8]
set east_x [on_grid [expr {$die_width - $tile_margin - $tile_width}] $column_grid floor]
foreach tile $tiles index {0 1 2 3 4 5 6 7} {
  set y [expr {$tile_margin + ($index % 4) * $tile_pitch}]
  if {$index < 4} {
    place_fixed $tile $tile_margin $y R0
  } else {
    place_fixed $tile $east_x $y MY
  }
}

lassign [box_of [lindex $tiles 3]] - - hub_west west_top
lassign [box_of [lindex $tiles 4]] hub_east - - -
set tile_channel [format %.2f [expr {$tile_pitch - $tile_height}]]
if {$tile_channel > 10.0} { error "macros: tile channels of $tile_channel um, 10 um at most" }
if {$west_top > $die_height - $tile_margin + 0.001 || $die_width - $east_x - $tile_width < $tile_margin - 0.001} {
  error "macros: tiles of $tile_width x $tile_height um do not fit the outline"
}

# FIFOS
# One row of three mirrored pairs at the south end, centred in the hub above the ingress and
# egress pins: ingress lanes 0 and 1, ingress lanes 2 and 3, then the egress lanes. Each channel
# is wide enough for the hold delay cells of the 128 bits beside the pins that it serves.
set fifo_channel 21.6
set fifo_gap 5.4
set fifo_row 4.32
set fifos [concat [macros_by_index fakeregfile_128x64 ingress_fifo 4] \
  [macros_by_index fakeregfile_128x64 egress_fifo 2]]
set fifo_width [width_of [lindex $fifos 0]]
set fifo_height [height_of [lindex $fifos 0]]
set fifo_span [expr {6 * $fifo_width + 3 * $fifo_channel}]
set fifo_columns [pair_columns [expr {($hub_west + $hub_east - $fifo_span) / 2}] $fifo_width $fifo_channel 3]

# On the column grid an R0 register file has its pins, 0.144 um apart, exactly under an M5
# track, and the router cannot part a dozen vias stacked on one track. The R0 files stand half
# an M5 pitch east of the grid.
set m5_pitch [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / double($dbu)}]
foreach fifo $fifos index {0 1 2 3 4 5} {
  set offset [expr {$index % 2 ? $m5_pitch / 2 : 0}]
  place_fixed $fifo [expr {[lindex $fifo_columns $index] + $offset}] $fifo_row [lindex {MY R0} [expr {$index % 2}]]
}

# SPINOR AND LINK BANKS
# Two rows of four spinor banks and a row of four link banks north of them, each row two
# mirrored pairs. The western pair faces the crossbar channel of the west column and the eastern
# pair that of the east column. The link row stands one margin below the north edge, and the
# second spinor row one gap below it, so the corridor between the spinor rows takes what height
# the FIFOs leave.
set crossbar_channel 20.736
set link_gap 5.4
set spinor_banks [macros_by_index fakeram_256x128 spinor 8]
set link_banks [macros_by_index fakeram_256x128 link 4]
set bank_width [width_of [lindex $spinor_banks 0]]
set bank_height [height_of [lindex $spinor_banks 0]]

set hub_strip [expr {($hub_east - $hub_west - 4 * $bank_width - 2 * $crossbar_channel) / 2}]
set bank_columns [pair_columns [expr {$hub_west + $hub_strip}] $bank_width $crossbar_channel 2]
set link_row [on_grid [expr {$die_height - $tile_margin - $bank_height}] $row_grid floor]
set spinor_rows [list [on_grid [expr {$fifo_row + $fifo_height + $fifo_gap}] $row_grid ceil] \
  [on_grid [expr {$link_row - $link_gap - $bank_height}] $row_grid floor]]
set bank_corridor [expr {[lindex $spinor_rows 1] - [lindex $spinor_rows 0] - $bank_height}]
if {$bank_corridor <= 0} { error "macros: the bank rows overlap" }

foreach bank $spinor_banks index {0 1 2 3 4 5 6 7} {
  place_fixed $bank [lindex $bank_columns [expr {$index % 4}]] [lindex $spinor_rows [expr {$index / 4}]] \
    [lindex {MY R0} [expr {$index % 2}]]
}
foreach bank $link_banks index {0 1 2 3} {
  place_fixed $bank [lindex $bank_columns $index] $link_row [lindex {MY R0} [expr {$index % 2}]]
}

puts [format "macros: tiles %.2f x %.2f um, channels %s um, hub band %.3f to %.3f um" \
  $tile_width $tile_height $tile_channel $hub_west $hub_east]
puts [format "macros: spinor rows at %s, link row at %.2f um, corridor %.2f um, hub strips %.3f um" \
  $spinor_rows $link_row $bank_corridor $hub_strip]
puts "macros: bank columns $bank_columns, FIFO columns $fifo_columns at $fifo_row um"
