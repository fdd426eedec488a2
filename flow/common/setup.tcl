set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set flow_common [file dirname [file normalize [info script]]]
file mkdir $results/reports
set_thread_count $::env(NUM_CORES)

# CORNERS AND LIBRARIES
# A session that writes a timing view loads its own corner alone.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "ss ff"}]
set corner_tag {ss SS tt TT ff FF}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  foreach vt {LVT SLVT RVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# MACROS
# A level names its macros' views before this file: macro_lefs, and macro_libs by corner.
if {[info exists macro_lefs]} {
  foreach lef $macro_lefs { read_lef $lef }
}
foreach corner $corners {
  if {[info exists macro_libs] && [dict exists $macro_libs $corner]} {
    foreach lib [dict get $macro_libs $corner] { read_liberty -corner $corner $lib }
  }
}

# CELL CHOICE
# Repair picks LVT and SLVT. RVT stays for the cells that the RTL places by name, and flops
# without a scan twin are barred so that repair never brings one back.
set_dont_use [get_lib_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}]

# REPAIR MARGINS
# Slack in picoseconds that timing repair keeps in hand; a level may raise them.
set setup_margin 0
set hold_margin 0
set eco_hold_trigger 0

# Hold is repaired with the delay cells, which give more delay for their area than buffers
# do. They serve hold repair alone: design repair would take them for repeaters on long wires.
set hold_delay_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}
proc repair_setup_and_hold {} {
  repair_timing -setup -setup_margin $::setup_margin
  set delay_cells [get_lib_cells $::hold_delay_cells]
  unset_dont_use $delay_cells
  set ::hold_repair_options {}
  source_hook repair_hold
  repair_timing -hold -hold_margin $::hold_margin {*}$::hold_repair_options
  set_dont_use $delay_cells
}

# WIRES
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set extraction_rules $platform/rcx_patterns.rules

# HOOKS
# Options that one tool alone takes are kept with its make include, in a hook of the stage.
proc source_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

# STAGES
proc read_stage {name} {
  read_db $::results/$name.odb
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# The SDC follows the tree: at_mean_arrival gives port budgets a reference pin once
# clock_tree_built is set.
proc read_constraints {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Extracted wires reach the timer through a SPEF file of the stage.
proc extract_wires {name} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::results/$name.spef
  read_spef $::results/$name.spef
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc report_stage {name} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  set text "stage $name\n"
  append text "cells $cells\n"
  append text "slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]\n"
  foreach corner $::corners {
    append text "setup_wns_$corner [format %.1f [worst_slack -max -corner $corner]]\n"
    append text "hold_wns_$corner [format %.1f [worst_slack -min -corner $corner]]\n"
  }
  foreach command {
    {report_tns -max}
    {report_tns -min}
    {report_design_area}
    {report_check_types -max_slew -max_capacitance -max_fanout}
    {report_checks -path_delay max -format full_clock_expanded -digits 1}
    {report_checks -path_delay min -format full_clock_expanded -digits 1}
  } {
    with_output_to_variable output $command
    append text $output
  }
  puts $text
  set report [open $::results/reports/$name.txt w]
  puts $report $text
  close $report
}
