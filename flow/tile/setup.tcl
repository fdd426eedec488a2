set flow_level [file dirname [file normalize [info script]]]
source [file join $flow_level .. common setup.tcl]
source $flow_common/checks.tcl

set top_module dsl_tile

# FLOORPLAN
# 82.08 um is 1,520 sites wide and 304 rows high. The core keeps four rows and twenty sites
# clear of each edge.
set die_area {0 0 82.08 82.08}
set core_area {1.08 1.08 81.0 81.0}
set site asap7sc7p5t

# PINS
# One edge faces the hub. The groups run north to south: the link port under the link banks,
# the spinor port, then control and scan around the clock, then the results.
set pin_edge east
set pin_layer M4
set pin_step 6
set pin_group_gap 2.0
set pin_groups {
  {link_valid link_beat link_data}
  {spin_valid spin_beat spin_phase spin_data}
  {cfg_dir site_start stall rst_n clk scan_en scan_in scan_out}
  {res_valid res_data}
}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
set scan_enable scan_en
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}

# PLACEMENT
set place_density 0.65
set macro_orientations {R0 MY}

# CLOCK TREE
set clock_max_skew 25
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# ROUTING
set signal_layers M1-M5
set clock_layers M4-M5
set routing_adjustment 0.25

# FINISH
set supply_pin_layer M6
set supply_nets {VDD VSS}

# Each Vt's implant needs fill of its own kind beside it.
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
