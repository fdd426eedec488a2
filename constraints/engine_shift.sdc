# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_fab}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab}]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register file views are typical only, so their delays carry 10% each way. The
# memories are found by name pattern, since the engine levels use different register files.
set memories [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# TEST MODE
# Shift mode holds scan_en high, so every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# Liberty views are written with SDC_VIEWS=1, because the clock ports' driving cells would be
# counted into every arc of the view.
if {!([info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS) eq "1")} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk_fab]
set core [at_mean_arrival clk_core]

# Ingress and egress
set fabric_inputs [get_ports {in_valid in_first in_data* out_ready}]
set fabric_outputs [get_ports {in_ready out_valid out_data*}]
set_input_delay {*}$fabric -max 500 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 500 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Done
set_output_delay {*}$core -max 400 [get_ports done]
set_output_delay {*}$core -min 0 [get_ports done]

# Scan chains
# Chain 19 is the fabric chain, and the two chains of each tile and the three hub chains shift on
# clk_core.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 3000 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 3000 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[19]}]

# RESETS
# rst_core_n and rst_fab_n are asynchronous and reach only the two-flop reset synchronizers of
# both clocks. Their wires are held to one core period and have no hold check. The zero input
# delays only give every path a start clock, since the bound replaces their checks.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_fab [get_ports rst_fab_n]
set resets [get_ports {rst_core_n rst_fab_n}]
set_max_delay 833 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# The two clocks keep their own pins in shift mode and may not be aligned, and no chain mixes them. They
# still meet at the Gray pointers of the FIFOs and the reset ready flags, each at a two-flop
# synchronizer, and these paths keep the functional bound of one core period with no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
