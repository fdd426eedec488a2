read_stage place
read_constraints

# CLOCK TREE
set clock_tree_options [list -buf_list $clock_buffers]
source_hook cts
clock_tree_synthesis {*}$clock_tree_options

# SCAN ORDER BY LEAF
source $flow_common/scan.tcl
set chained 0
foreach {clock chains} $scan_chains {
  foreach chain $chains { incr chained [llength [scan_group_by_leaf [lindex $chain 0]]] }
}
if {$chained != [llength [scan_flops]]} { error "scan: the chains hold $chained of [llength [scan_flops]] flops" }
connect_supplies
detailed_placement

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
read_constraints 1
estimate_parasitics -placement
repair_setup_and_hold
detailed_placement
connect_supplies
check_placement

write_stage cts
report_stage cts
