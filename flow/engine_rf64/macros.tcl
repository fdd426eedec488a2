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

# Microns rounded to a multiple of a grid, by round, floor or ceil.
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

set die [$block getDieArea]

# TILES
# West column: u_tile_0 to u_tile_3 from south to north, ports east. South-east quarter: near
# column u_tile_4 and u_tile_5, far column u_tile_6 and u_tile_7, mirrored so the ports face west.
# The channels between tiles carry wires only, and the far column's wires cross the near column
# on M6.
set tiles [macros_by_index dsl_tile u_tile_ 8]

foreach tile [lrange $tiles 0 3] row {0 1 2 3} {
  place_fixed $tile $tile_margin [expr {$tile_margin + $row * $tile_pitch_y}] R0
}
foreach tile [lrange $tiles 4 7] column {0 0 1 1} row {0 1 0 1} {
  place_fixed $tile [expr {$notch_x + $column * $tile_pitch_x}] [expr {$tile_margin + $row * $tile_pitch_y}] MY
}

lassign [box_of [lindex $tiles 3]] - - hub_west west_top
lassign [box_of [lindex $tiles 7]] - - east_right east_top
set tile_channels [lmap {pitch size} [list $tile_pitch_x $tile_width $tile_pitch_y $tile_height] {
  format %.2f [expr {$pitch - $size}]
}]
if {[tcl::mathfunc::max {*}$tile_channels] > 10.0} { error "macros: tile channels of $tile_channels um, 10 um at most" }
if {$west_top > $die_height - $tile_margin + 0.001 || $east_right > $die_width - $tile_margin + 0.001} {
  error "macros: tiles of $tile_width x $tile_height um do not fit the outline"
}
if {$east_top > $notch_y - $tile_margin + 0.001} { error "macros: the south-east tiles reach the notch" }
set hub_east $notch_x

# FIFOS
# Two rows of three mirrored pairs at the south end, centred in the hub above the ingress and
# egress pins: ingress lanes 0 and 1, ingress lanes 2 and 3, then the egress lanes. The low halves
# stand in the L's FIFO row and the high halves north of them, in the same columns and
# orientations, so each pair faces one of the L's FIFO channels. The ingress data reaches the
# files straight from the ports, so each channel is wide enough for the hold delay cells of the
# bits that it serves.
proc register_file_halves {key lanes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
    if {[regexp "${key}\\D*?(\\d+)\\D.*_(low|high)$" [$inst getName] -> lane half]} {
      dict set found $half $lane $inst
    }
  }
  set expected {}
  for {set lane 0} {$lane < $lanes} {incr lane} { lappend expected $lane }
  foreach half {low high} {
    if {![dict exists $found $half] || [lsort -integer [dict keys [dict get $found $half]]] ne $expected} {
      error "macros: the $half halves after '$key' are not lanes 0 to [expr {$lanes - 1}]"
    }
  }
  return $found
}
set ingress_halves [register_file_halves ingress_fifo 4]
set egress_halves [register_file_halves egress_fifo 2]
set fifo_halves {}
foreach half {low high} {
  dict set fifo_halves $half [concat [lmap lane {0 1 2 3} { dict get $ingress_halves $half $lane }] \
    [lmap lane {0 1} { dict get $egress_halves $half $lane }]]
}
set fifo_width [width_of [lindex [dict get $fifo_halves low] 0]]
set fifo_height [height_of [lindex [dict get $fifo_halves low] 0]]
set fifo_span [expr {6 * $fifo_width + 3 * $fifo_channel}]
set fifo_columns [pair_columns [expr {($hub_west + $hub_east - $fifo_span) / 2}] $fifo_width $fifo_channel 3]
set fifo_rows [list $fifo_row [on_grid [expr {$fifo_row + $fifo_height + $fifo_row_gap}] $row_grid ceil]]
set fifo_top [expr {[lindex $fifo_rows 1] + $fifo_height}]

# The register files' pins stand closer than those of any other macro, and on the column grid an
# R0 file has them under an M5 track, where the router cannot part the stacked vias. The R0 files
# stand half an M5 pitch east of the grid.
set m5_pitch [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / double($dbu)}]
foreach half {low high} row $fifo_rows {
  foreach fifo [dict get $fifo_halves $half] index {0 1 2 3 4 5} {
    set offset [expr {$index % 2 ? $m5_pitch / 2 : 0}]
    place_fixed $fifo [expr {[lindex $fifo_columns $index] + $offset}] $row [lindex {MY R0} [expr {$index % 2}]]
  }
}

# SPINOR AND LINK BANKS
# Two rows of four spinor banks and a row of four link banks north of them. Each row is two
# mirrored pairs, and each pair faces one of the two crossbar channels, the western channel for
# the west column and the eastern one for the south-east tiles. The link row stands one margin
# below the north edge and the second spinor row one gap below it, and the first spinor row
# stands one gap above the FIFOs, so the corridor between the spinor rows takes what height the
# FIFO stack leaves.
set crossbar_channel 20.736
set spinor_banks [macros_by_index fakeram_256x128 spinor 8]
set link_banks [macros_by_index fakeram_256x128 link 4]
set bank_width [width_of [lindex $spinor_banks 0]]
set bank_height [height_of [lindex $spinor_banks 0]]

set hub_strip [expr {($hub_east - $hub_west - 4 * $bank_width - 2 * $crossbar_channel) / 2}]
set bank_columns [pair_columns [expr {$hub_west + $hub_strip}] $bank_width $crossbar_channel 2]
set link_row [on_grid [expr {$die_height - $tile_margin - $bank_height}] $row_grid floor]
set spinor_rows [list [on_grid [expr {$fifo_top + $fifo_gap}] $row_grid ceil] \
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

puts [format "macros: tiles %.2f x %.2f um, channels %s um, hub band %.2f to %.2f um" \
  $tile_width $tile_height $tile_channels $hub_west $hub_east]
puts [format "macros: FIFO rows at %s, top %.2f um; spinor rows at %s, link row at %.2f um, corridor %.2f um" \
  $fifo_rows $fifo_top $spinor_rows $link_row $bank_corridor]
puts "macros: bank columns $bank_columns, FIFO columns $fifo_columns"
