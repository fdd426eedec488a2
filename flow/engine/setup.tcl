set flow_level [file dirname [file normalize [info script]]]

# MACRO VIEWS
# TILE_VIEWS is the stem of the tile's finished views, such as build/tile/dsl_tile for
# dsl_tile.lef and dsl_tile_ss.lib. The SRAM and register file views are typical only, so the same
# Liberty serves every corner, with the derate that the SDC puts on them. The memories are those
# that the netlist instantiates, found by name pattern, since the engine levels use different
# register files.
set tile_views $::env(TILE_VIEWS)
set platform_libs $::env(PLATFORM_DIR)/lib/NLDM
set channel [open $::env(NETLIST)]
set memory_masters [lsort -unique [regexp -all -inline {\mfake(?:ram|regfile)_\w+} [read $channel]]]
close $channel
if {![llength $memory_masters]} { error "setup: no fakeram_* or fakeregfile_* instance in $::env(NETLIST)" }
set macro_lefs [concat [lmap master $memory_masters { set _ $::env(PLATFORM_DIR)/lef/$master.lef }] \
  [list $tile_views.lef]]
set macro_libs {}
foreach corner {ss tt ff} {
  dict set macro_libs $corner [concat [lmap master $memory_masters { set _ $platform_libs/$master.lib }] \
    [list ${tile_views}_$corner.lib]]
}
source [file join $flow_level .. common setup.tcl]
source $flow_common/checks.tcl

set top_module dsl_engine

# FLOORPLAN
# An L whose height the hub's macro stack sets, with the hub band ending at the notch's west edge.
# The outline is the engine's abstract on the chip and stays release 1.4's: the
# tiles fit inside it, and floorplan.tcl takes their pitch from it. The core keeps four rows and
# twenty sites off every edge.
set die_width 381.456
set die_height 360.72
set notch_x 220.32
set notch_y 164.16
set core_margin 1.08
set site asap7sc7p5t

# Macros sit on a grid common to the sites and the M3 and M5 tracks in x, and to the rows and
# the M4 tracks in y, so that every pin lands on a track in either orientation.
set column_grid 0.432
set row_grid 2.16

# Tiles keep a margin to the die edge and plain channels between them.
set tile_margin 2.16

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
# Global placement keeps off the soft blockages that the floorplan lays over the mouths of the
# crossbar channels, so that the channels' wires can turn into the hub.
set place_density 0.60
set macro_orientations {R0 MY}

# REPAIR MARGINS
# Hold repair mends only the ends that miss this margin, which covers the difference between
# the flow's extraction and sign-off's. Setup repair keeps 10 ps in hand at 833 ps, as the tile does.
set hold_margin 5
set setup_margin 10

# At the stage's input pins the flow's extraction reads hold about 1.5 ps better than sign-off,
# so the ECO stage repairs any end under 2 ps.
set eco_hold_trigger 2

# Placement estimates take the wires from the fabric clock pin to the register files' clock
# gates as longer than they route, and overstate the hold misses at the files' inputs by 20 to
# 40 ps at FF. The tree stage mends only the misses beyond that, and routing mends the rest on
# global routes.
set cts_hold_margin -30

# Most hold misses of the engine are the register files' fabric inputs, each short by 10 to 30 ps
# at FF. The two longest delay cells mend each with one cell, where the short ones took two.
set hold_delay_cells {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set port_delay_ports {in_data*}
set port_delay_cell HB4xp67_ASAP7_75t_L
set port_delay_count 256

# CLOCK TREE
# The memories' clock pins stay off the tree while it is built and join its leaves after.
set clock_max_skew 25
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set memory_clock_pin_names {clk wclk rclk}

# Memory clock lead over the mean register arrival at SS. The memories' inputs need 50 ps of hold
# and have over 250 ps of setup to spare, and their reads gain what the lead gives. The gate
# delay is that of a tap buffer and a memory clock gate, at SS. The tap drives the long wire to
# its gate, which at x4 left a gate's clock slew just over its limit.
set memory_clock_lead 50
set memory_gate_delay 75
set memory_tap_buffer BUFx8_ASAP7_75t_L
set early_clock_gates {u_ingress_fifo.g_stage*}
set early_clock_gate_master ICGx4_ASAP7_75t_L
set early_clock_tap BUFx12f_ASAP7_75t_L
set port_memory_gate_master ICGx4_ASAP7_75t_L

# Insertion delay inside the tile for a clock slew at its clk pin, interpolated in the rising
# max_clock_tree_path table of the tile's Liberty view of the corner.
proc tile_insertion_delay {corner slew} {
  set channel [open ${::tile_views}_$corner.lib]
  set text [read $channel]
  close $channel
  set table {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}
  if {![regexp $table $text -> template values]} {
    error "clock: no max_clock_tree_path in ${::tile_views}_$corner.lib"
  }
  regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index
  set slews [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  lassign [lrange $slews [expr {$i - 1}] $i] low high
  lassign [lrange $delays [expr {$i - 1}] $i] low_delay high_delay
  expr {$low_delay + ($high_delay - $low_delay) * ($slew - $low) / ($high - $low)}
}

# Clock arrival at the hub's registers, the memories and the tiles' registers, the tiles' by
# their clk pin and their own insertion delay, at the slow corner.
proc report_clock_balance {name} {
  set memory_pins {}
  foreach master $::memory_masters {
    set memories [get_cells -quiet -filter "ref_name == $master" *]
    foreach pin_name $::memory_clock_pin_names {
      lappend memory_pins {*}[get_pins -quiet -of_objects $memories -filter "name == $pin_name"]
    }
  }
  set text ""
  foreach clock {clk_core clk_fab} {
    set groups {registers {} memories {} tiles {}}
    set seen {}
    foreach pin [concat [get_pins -quiet [all_registers -clock $clock -clock_pins]] $memory_pins] {
      if {[dict exists $seen [get_full_name $pin]] || $clock ni [get_name [get_property $pin clocks]]} continue
      dict set seen [get_full_name $pin] 1
      set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
      set arrival [get_property $pin arrival_max_rise]
      if {$cell eq "dsl_tile"} {
        set inside [tile_insertion_delay ss [get_property $pin slew_max_rise]]
        append text [format "%s %s pin %.1f inside %.1f total %.1f\n" $clock [get_full_name $pin] $arrival $inside \
          [expr {$arrival + $inside}]]
        dict lappend groups tiles [expr {$arrival + $inside}]
      } elseif {$cell in $::memory_masters} {
        dict lappend groups memories $arrival
      } else {
        dict lappend groups registers $arrival
      }
    }
    dict for {group arrivals} $groups {
      if {![llength $arrivals]} continue
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      append text [format "%s %s %d min %.1f mean %.1f max %.1f\n" $clock $group [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  puts $text
  set report [open $::results/reports/clock_$name.txt w]
  puts $report $text
  close $report
}

# ROUTING
# Signals stay at M7 and below; M8 and M9 carry only the supplies. M1 holds the rails and the
# cells' pins and is left out of the signal range, since its jogs broke corner spacing.
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

# Design repair on global routes runs only where a slew, load or fanout limit is missed. Run on
# every net, it also buffers each net that crosses an SRAM or a tile, to sharpen its edges
# against crosstalk that no limit asks for, and those fourteen thousand buffers crowded the
# memories' pins.
set route_design_repair on_misses

# FINISH
# The M9 straps are the engine's supply pins. Each Vt's implant needs fill of its own kind
# beside it.
set supply_pin_layer M9
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set supply_nets {VDD VSS}

# SPARE CELLS
# Clusters where global placement put the hub's logic, within spare_reach of every cell less
# spare_margin for the counting squares of spare_bin, legalization and repair, and one in each
# crossbar channel between the banks at the mid-height of each bank row.
set spare_placement cover
set spare_vt L
set spare_reach 30
set spare_margin 6
set spare_bin 4.32
set spare_channel_masters {fakeram_256x128}
