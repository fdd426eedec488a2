read_stage cts
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# GLOBAL ROUTING
global_route -verbose -congestion_report_file $results/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# REPAIR
global_route -start_incremental
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "route: $limit_misses slew, load and fanout misses on global routes"
if {$limit_misses} { report_check_types -max_slew -max_capacitance -max_fanout -violators }
if {$limit_misses || $route_design_repair eq "always"} {
  repair_design
}
repair_setup_and_hold
detailed_placement
connect_supplies
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repair

# DETAILED ROUTING
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/reports/route_drc.rpt -verbose 0

write_stage route

# The extraction drops the router's patches, so it comes after the database is written.
extract_wires route
report_stage route
