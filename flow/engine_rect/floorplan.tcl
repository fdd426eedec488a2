source [file join [file dirname [info script]] setup.tcl]
source $flow_common/scan.tcl

read_verilog $::env(NETLIST)
link_design $top_module
read_constraints

# OUTLINE
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc grid_ceil {microns grid} {
  set step [expr {round($grid * $::dbu)}]
  expr {int(ceil(round($microns * $::dbu) / double($step))) * $step / double($::dbu)}
}
set tile_master [[ord::get_db] findMaster dsl_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set tile_pitch [expr {[grid_ceil $tile_height $row_grid] + $tile_channel_rows * $row_grid}]
set column_height [expr {4 * $tile_height + 3 * ($tile_pitch - $tile_height)}]
if {$column_height > $die_height - 2 * $tile_margin} {
  error "floorplan: a column of four tiles at a pitch of $tile_pitch um does not fit $die_height um"
}

set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts [format "floorplan: rectangle of %.3f x %.3f um" $die_width $die_height]
puts [format "floorplan: tiles %.2f x %.2f um at a pitch of %.3f um" $tile_width $tile_height $tile_pitch]
set outline [open $results/reports/outline.txt w]
puts $outline "die $die_width $die_height"
close $outline

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl

# MACROS
source $flow_level/macros.tcl

# CHANNEL MOUTHS
# Soft blockages over both ends of each crossbar channel keep global placement from packing logic
# where the channel's wires turn into the open hub. Legalization and repair may still use them.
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
# Cells stand in the hub band alone, so the rows over the tiles and their channels go before the
# taps.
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
set macro_halo 1.08
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source $flow_level/pins.tcl

# POWER GRID
source $flow_level/pdn.tcl

# SCAN FLOPS
scan_replace_flops $scan_enable
connect_supplies

check_macros $macro_orientations
write_stage floorplan
report_stage floorplan
