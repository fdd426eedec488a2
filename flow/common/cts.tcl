read_stage place
read_constraints

# CLOCK TREE
set clock_tree_options [list -buf_list $clock_buffers]
source_hook cts
clock_tree_synthesis {*}$clock_tree_options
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
