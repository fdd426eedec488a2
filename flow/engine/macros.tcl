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
# One row of three mirrored pairs at the south end, centred in the hub above the ingress and
# egress pins: ingress lanes 0 and 1, ingress lanes 2 and 3, then the egress lanes. The ingress
# data reaches the register files straight from the ports and needs tens of picoseconds of
# hold delay at the fast corner, so each channel is wide enough for the delay cells of its
# 128 bits beside the pins that it serves.
set fifo_channel 21.6
set fifo_gap 5.4
set fifo_row 4.32
set fifos [concat [macros_by_index fakeregfile_128x64 ingress_fifo 4] \
  [macros_by_index fakeregfile_128x64 egress_fifo 2]]
set fifo_width [width_of [lindex $fifos 0]]
set fifo_height [height_of [lindex $fifos 0]]
set fifo_span [expr {6 * $fifo_width + 3 * $fifo_channel}]
set fifo_columns [pair_columns [expr {($hub_west + $hub_east - $fifo_span) / 2}] $fifo_width $fifo_channel 3]

# The register files' pins stand 0.144 um apart, closer than those of any other macro, and on
# the column grid an R0 file has them exactly under an M5 track. The router then stacks the
# vias of a dozen pins onto that one track and cannot part them, so the R0 files stand half an
# M5 pitch east of the grid.
set m5_pitch [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / double($dbu)}]
foreach fifo $fifos index {0 1 2 3 4 5} {
  set offset [expr {$index % 2 ? $m5_pitch / 2 : 0}]
  place_fixed $fifo [expr {[lindex $fifo_columns $index] + $offset}] $fifo_row [lindex {MY R0} [expr {$index % 2}]]
}

# SPINOR AND LINK BANKS
# Two rows of four spinor banks and a row of four link banks north of them. Each row is two
# mirrored pairs, and each pair faces one of the two crossbar channels, the western channel for
# the west column and the eastern one for the south-east tiles. Each channel's selects need the
# banks of the other channel too, and over the two middle columns those wires have M6 alone, so
# wide corridors with every layer part the rows. The spinor rows are centred on the mean height
# of the tile ports, though never lower than the FIFOs allow.
set crossbar_channel 20.736
set bank_corridor 54.0
set link_gap 5.4
set spinor_banks [macros_by_index fakeram_256x128 spinor 8]
set link_banks [macros_by_index fakeram_256x128 link 4]
set bank_width [width_of [lindex $spinor_banks 0]]
set bank_height [height_of [lindex $spinor_banks 0]]

set port_sum 0.0
set port_count 0
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set port_sum [expr {$port_sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr port_count
  }
}
set port_mean [expr {$port_sum / $port_count}]

set hub_strip [expr {($hub_east - $hub_west - 4 * $bank_width - 2 * $crossbar_channel) / 2}]
set bank_columns [pair_columns [expr {$hub_west + $hub_strip}] $bank_width $crossbar_channel 2]
set spinor_low [on_grid [expr {$fifo_row + $fifo_height + $fifo_gap}] $row_grid ceil]
set spinor_centred [on_grid [expr {$port_mean - $bank_height - $bank_corridor / 2}] $row_grid]
set spinor_rows [list [expr {max($spinor_low, $spinor_centred)}]]
lappend spinor_rows [on_grid [expr {[lindex $spinor_rows 0] + $bank_height + $bank_corridor}] $row_grid ceil]
set link_row [on_grid [expr {[lindex $spinor_rows 1] + $bank_height + $link_gap}] $row_grid ceil]
if {$link_row + $bank_height > $die_height - $tile_margin + 0.001} { error "macros: the link banks leave the die" }

foreach bank $spinor_banks index {0 1 2 3 4 5 6 7} {
  place_fixed $bank [lindex $bank_columns [expr {$index % 4}]] [lindex $spinor_rows [expr {$index / 4}]] \
    [lindex {MY R0} [expr {$index % 2}]]
}
foreach bank $link_banks index {0 1 2 3} {
  place_fixed $bank [lindex $bank_columns $index] $link_row [lindex {MY R0} [expr {$index % 2}]]
}

puts [format "macros: tiles %.2f x %.2f um, channels %s um, hub band %.2f to %.2f um" \
  $tile_width $tile_height $tile_channels $hub_west $hub_east]
puts [format "macros: tile ports at a mean height of %.2f um; spinor rows at %s, link row at %.2f um" \
  $port_mean $spinor_rows $link_row]
puts "macros: bank columns $bank_columns, FIFO columns $fifo_columns at $fifo_row um"
