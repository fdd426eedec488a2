# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST MODE
# Shift mode holds scan_en high, so every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# Liberty views are written with SDC_VIEWS=1, because the clock port's driving cell would be
# counted into every arc of the view.
if {!([info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS) eq "1")} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Data inputs
set data_inputs [get_ports {rst_n cfg_dir* link_*}]
set_input_delay {*}$core -max 578 $data_inputs
set_input_delay {*}$core -min 0 $data_inputs

# Spinor port
set_input_delay {*}$core -max 615 [get_ports spin_*]
set_input_delay {*}$core -min 0 [get_ports spin_*]

# Stall and site start
set gate_inputs [get_ports {stall site_start}]
set_input_delay {*}$core -max 300 $gate_inputs
set_input_delay {*}$core -min 0 $gate_inputs

# Results
set_output_delay {*}$core -max 533 [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]

# Scan chains
set_input_delay {*}$core -max 3000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 3000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
