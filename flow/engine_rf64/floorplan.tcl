source [file join [file dirname [info script]] setup.tcl]
source $flow_common/scan.tcl

read_verilog $::env(NETLIST)
link_design $top_module
read_constraints

# OUTLINE
# The L's outline, tiles and pins, so that the engine drops into the L's slot on the chip.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc grid_floor {microns grid} {
  set step [expr {round($grid * $::dbu)}]
  expr {int(floor(round($microns * $::dbu) / double($step))) * $step / double($::dbu)}
}
set tile_master [[ord::get_db] findMaster dsl_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set tile_pitch_x [grid_floor [expr {$die_width - $tile_margin - $tile_width - $notch_x}] $column_grid]
set tile_pitch_y [grid_floor [expr {$notch_y - 2 * $tile_margin - $tile_height}] $row_grid]
if {$tile_pitch_x <= $tile_width || $tile_pitch_y <= $tile_height} {
  error "floorplan: tiles of $tile_width x $tile_height um leave no channel inside the outline"
}

set die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_area {}
foreach {x y} $die_area {
  lappend core_area [expr {$x == 0 ? $core_margin : $x - $core_margin}] \
    [expr {$y == 0 ? $core_margin : $y - $core_margin}]
}
puts [format "floorplan: L of %.3f x %.3f um, notch from (%.3f, %.3f)" $die_width $die_height $notch_x $notch_y]
puts [format "floorplan: tiles %.2f x %.2f um at a pitch of %.3f x %.3f um" \
  $tile_width $tile_height $tile_pitch_x $tile_pitch_y]
set outline [open $results/reports/outline.txt w]
puts $outline "die $die_width $die_height"
puts $outline "notch $notch_x $notch_y $die_width $die_height"
close $outline

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl

# MACROS
source $flow_level/macros.tcl

# NOTCH
# The notch belongs to the node's torus-link controller. The router works on the bounding box,
# so every metal is obstructed over the notch as well, and no wire can stray into it.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || ![regexp {^M\d$} [$layer getName]]} continue
  odb::dbObstruction_create $block $layer [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [$die xMax] [$die yMax]
}
odb::dbBlockage_create $block [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]

# CHANNEL MOUTHS
# Soft blockages over both ends of each crossbar channel, where its wires turn into the open
# hub, keep global placement from packing logic there. Legalization and repair may still use them.
set mouth_depth 5.4
foreach west_column {0 2} {
  set channel_west [expr {[lindex $bank_columns $west_column] + $bank_width}]
  set channel_east [lindex $bank_columns [expr {$west_column + 1}]]
  set south [lindex $spinor_rows 0]
  set north [expr {$link_row + $bank_height}]
  foreach {low high} [list [expr {$south - $mouth_depth}] [expr {$south + $mouth_depth}] \
                           [expr {$north - $mouth_depth}] [expr {$north + $mouth_depth}]] {
    set mouth [odb::dbBlockage_create $block [expr {round($channel_west * $dbu)}] [expr {round($low * $dbu)}] \
      [expr {round($channel_east * $dbu)}] [expr {round($high * $dbu)}]]
    $mouth setSoft
  }
}

# HUB ROWS
# Cells go in the hub band alone. The tiles, the channels between them and their margins hold
# wires only, so the rows there are taken out before the taps go in.
set row_low [expr {round($hub_west * $dbu)}]
set row_high [expr {round($hub_east * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $row_low && [$box xMax] <= $row_high} continue
  lassign [$row getOrigin] origin_x origin_y
  set step [$row getSpacing]
  set first [expr {$origin_x + max(0, ($row_low - $origin_x + $step - 1) / $step) * $step}]
  set sites [expr {(min([$box xMax], $row_high) - $first) / $step}]
  set name [$row getName]
  set row_site [$row getSite]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site $first $origin_y $orientation HORIZONTAL $sites $step
  }
}

# TAPS
# The tap cell also serves as end cap, so the short rows in the macro channels get a tap each.
# The halo keeps cells off the macros' and tiles' pin edges.
set macro_halo 1.08
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source [file join $flow_common .. engine pins.tcl]

# POWER GRID
source $flow_level/pdn.tcl

# SCAN FLOPS
# Swapped before placement, so that placement and repair see the scan flops' real size and pins.
scan_replace_flops $scan_enable
connect_supplies

check_macros $macro_orientations
write_stage floorplan
report_stage floorplan
