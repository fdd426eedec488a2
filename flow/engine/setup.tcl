set flow_level [file dirname [file normalize [info script]]]

# MACRO VIEWS
# TILE_VIEWS names the tile's finished views without their endings, such as build/tile/final.
# The SRAM and register file views are typical only, so the same Liberty serves both corners,
# with the derate that the SDC puts on them.
set tile_views $::env(TILE_VIEWS)
set platform_libs $::env(PLATFORM_DIR)/lib/NLDM
set macro_lefs [list $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $tile_views.lef]
set macro_libs {}
foreach corner {ss ff} {
  dict set macro_libs $corner [list $platform_libs/fakeram_256x128.lib $platform_libs/fakeregfile_128x64.lib \
    ${tile_views}_$corner.lib]
}
source [file join $flow_level .. common setup.tcl]
source $flow_common/checks.tcl

set top_module dsl_engine

# FLOORPLAN
# An L of 395.28 x 360.72 um. The notch takes the north-east corner above the south-east tiles,
# from x = 220.32 and y = 177.12. The core keeps four rows and twenty sites off every edge.
set die_area {0 0 395.28 0 395.28 177.12 220.32 177.12 220.32 360.72 0 360.72}
set core_area {1.08 1.08 394.2 1.08 394.2 176.04 219.24 176.04 219.24 359.64 1.08 359.64}
set site asap7sc7p5t

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
# The tiles' sixteen chains are wired in the RTL. The hub's three core chains and its fabric
# chain are stitched here, each from the flops of its own clock.
set scan_enable scan_en
set scan_chains {
  clk_core {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]}}
  clk_fab  {{scan_in[19] scan_out[19]}}
}

# PLACEMENT
set place_density 0.60
set macro_orientations {R0 MY}

# CLOCK TREE
set clock_max_skew 25
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# ROUTING
# Signals stay on M1 to M7; M8 and M9 carry only the supplies.
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

# FINISH
# Each Vt's implant needs fill of its own kind beside it.
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set supply_nets {VDD VSS}
