source [file join [file dirname [info script]] setup.tcl]
source $flow_common/pins.tcl
source $flow_common/scan.tcl

read_verilog $::env(NETLIST)
link_design $top_module
read_constraints

# OUTLINE
# Each flop counts at the size of its scan twin, which replaces it below. The side is rounded up
# to whole rows, which are whole sites as well (0.27 um is five sites), and is never shorter than
# the pin column of the port edge.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne "NULL"} { set master $twin }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set routed_area [expr {$cell_area * (1 + $layout_growth)}]
set core_side [expr {sqrt($routed_area / ($utilization_target - $tap_share))}]
set pin_side [edge_pins_length $pin_layer $pin_groups $pin_step $pin_group_gap]
set row_height [[[ord::get_db] findMaster $tap_cell] getHeight]
set die_side [expr {max($core_side + 2 * $core_margin, $pin_side)}]
set die_side [format %.3f [expr {int(ceil($die_side * $dbu / $row_height)) * $row_height / double($dbu)}]]
set core_end [format %.3f [expr {$die_side - $core_margin}]]
set die_area [list 0 0 $die_side $die_side]
set core_area [list $core_margin $core_margin $core_end $core_end]
puts [format "floorplan: %.1f um2 of cells with scan flops, %.1f um2 expected routed" $cell_area $routed_area]
puts [format "floorplan: die %.2f x %.2f um (pins need %.2f)" $die_side $die_side $pin_side]

set outline [open $results/reports/outline.txt w]
puts $outline "die $die_side $die_side"
close $outline

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl

# PINS
place_edge_pins $pin_edge $pin_layer $pin_groups $pin_step $pin_group_gap

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER GRID
source $flow_level/pdn.tcl

# SCAN FLOPS
# Swapped before placement, so that placement and repair see the scan flops' real size and pins.
scan_replace_flops $scan_enable
connect_supplies

write_stage floorplan
report_stage floorplan
