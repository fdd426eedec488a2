set flow_level [file dirname [file normalize [info script]]]
source [file join $flow_level .. common setup.tcl]
source $flow_common/checks.tcl

set top_module dsl_tile

# FLOORPLAN
# The square outline is sized in floorplan.tcl from the synthesized area, for the utilization
# of the routed core. The tree, port buffers and repair added 6.3% to the scan netlist of three
# multipliers (2,953 to 3,138 um2 at 58.6%) and 8.2% to that of two (at 61%), and the taps cover
# 0.45 to 0.49% of the core. The core keeps four rows and twenty sites clear of each edge.
set utilization_target 0.60
set layout_growth 0.063
set tap_share 0.0045
set core_margin 1.08
set site asap7sc7p5t

# PINS
# One edge faces the hub. The groups run north to south: the link port under the link banks,
# the spinor port, then control and scan around the clock, then the results.
set pin_edge east
set pin_layer M4
set pin_step 5                          ;# 0.24 um, so the 217 pins take 58.2 um of the edge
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
# Both chains run on the core clock, which the SDC names clk_core at the clk port.
set scan_enable scan_en
set scan_chains {
  clk_core {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
}

# PLACEMENT
set place_density 0.65
set macro_orientations {R0 MY}

# REPAIR MARGINS
# Flat timing of the engine reads hold inside a tile a few picoseconds worse than the tile alone,
# so the tile keeps 10 ps of hold in hand. At 833 ps repair stopped at +1.6 ps on the spinor inputs
# with no setup margin, and reached +11.9 ps with 10 ps for 12 um2 less area, by more SLVT cells.
set hold_margin 10
set setup_margin 10

# CLOCK TREE
set clock_max_skew 25
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# ROUTING
set signal_layers M1-M5
set clock_layers M4-M5
set routing_adjustment 0.25
set route_design_repair always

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

# SPARE CELLS
# Clusters on a square grid over the core, fine enough that every cell is within spare_reach of
# one with spare_margin left for legalization and repair.
set spare_placement grid
set spare_vt L
set spare_reach 20
set spare_margin 4
