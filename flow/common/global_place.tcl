read_stage floorplan
read_constraints_strictly

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
# Stitched by place: each chain takes a horizontal slab of the flops and runs through it as a
# serpentine, from its scan input and back to the same side.
foreach chain $scan_chains flops [scan_slabs [scan_flops] [llength $scan_chains]] {
  lassign $chain scan_in scan_out
  scan_stitch [scan_serpentine $flops $scan_in] $scan_in $scan_out
}
scan_remove_dead_ties
connect_supplies

# CHECKS
check_constrained
check_macros $macro_orientations
check_supplies $supply_nets 0

write_stage global_place
write_verilog -remove_cells [list $tap_cell] $results/global_place.v
report_stage global_place
