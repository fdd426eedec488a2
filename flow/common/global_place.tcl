read_stage floorplan
read_constraints_strictly

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SPARE CELLS
source $flow_common/spares.tcl

# SCAN CHAINS
# Stitched by place: each chain takes a horizontal slab of the flops of its own clock and runs
# through it as a serpentine, from its scan input and back to the same side. Within a slab the
# flops of each clock gate, and those behind none, form a serpentine of their own, since a hop
# between branches of the tree carries their skew and needs hold delay. The chain ends on the
# flop nearest its scan output, so that the output's path is short in functional mode, and
# never on the first stage of a synchronizer.
set block [ord::get_db_block]
set chained {}
foreach {clock chains} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  foreach chain $chains slab [scan_slabs $flops [llength $chains]] {
    lassign $chain scan_in scan_out
    set order {}
    foreach domain [scan_domains $slab] {
      lappend order {*}[scan_serpentine $domain $scan_in]
    }
    set last [scan_nearest $order $scan_out]
    scan_stitch [concat [lreplace $order $last $last] [list [lindex $order $last]]] $scan_in $scan_out
  }
  lappend chained {*}$flops
}
set unchained [expr {[llength [scan_flops]] - [llength [lsort -unique $chained]]}]
if {$unchained} { error "scan: $unchained flops are on no chain" }
scan_remove_dead_ties
connect_supplies

# CHECKS
check_constrained
check_macros $macro_orientations
check_supplies $supply_nets 0

write_stage global_place
write_verilog -remove_cells [list $tap_cell] $results/global_place.v
report_stage global_place
