source [file join [file dirname [info script]] setup.tcl]
source $flow_common/pins.tcl
source $flow_common/scan.tcl

read_verilog $::env(NETLIST)
link_design $top_module
read_constraints

# OUTLINE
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
