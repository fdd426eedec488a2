source [file join [file dirname [info script]] setup.tcl]
source $flow_common/eco.tcl

# Placement and pins of every cell, to legalize only what a repair added or resized and to route
# again only the nets whose pins it changed.
proc placement_snapshot {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  list $placed [net_signatures]
}

proc route_changes {snapshot label} {
  lassign $snapshot placed before
  set held {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr changed
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  connect_supplies

  set rewired 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rewired
  }
  puts "eco: $label, $changed cells new or changed, $rewired nets to route again"
  global_route -end_incremental
  route_again
  check_placement
}

# SCAN ENABLE TREE
# Both modes hold scan_en constant, so the timer gives the scan enable tree no slew and no repair
# sees it, while sign-off judges the slew at every SE pin. The tree is repaired here with the case
# analysis lifted, to a margin that covers the difference between the flow's extraction and
# sign-off's.
unset_case_analysis [get_ports scan_en]
set scan_enable_slew_margin 10
with_output_to_variable limits { report_check_types -violators -max_slew -max_capacitance -max_fanout }
puts "eco: [regexp -all {VIOLATED} $limits] slew, load and fanout misses with scan_en free"
set snapshot [placement_snapshot]
global_route -start_incremental
repair_design -slew_margin $scan_enable_slew_margin
route_changes $snapshot "scan enable tree"
with_output_to_variable limits { report_check_types -violators -max_slew -max_capacitance -max_fanout }
puts "eco: [regexp -all {VIOLATED} $limits] slew, load and fanout misses left with scan_en free"
set_case_analysis 0 [get_ports scan_en]

# HOLD RECOVERY
# Hold repair on the tree and on global routes pads ends by estimates that the routed wires
# later beat, and some delay cells end with far more hold slack than they give. A lone delay
# cell goes where every end behind it keeps hold_recovery_margin without it at the fast corner,
# which leaves room for sign-off reading hold a few picoseconds worse than the flow. The port
# delay cells stay, and a chain of cells is left whole.
set hold_recovery_margin 10
extract_wires eco_recovery
set removed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match HB* [[$inst getMaster] getName]] || [string match hold_port_* $name]} continue
  set neighbours [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm Y] getNet] getITerms]]
  if {[lsearch -glob [lmap iterm $neighbours { expr {[$iterm getInst] eq $inst ? "" : [[[$iterm getInst] getMaster] getName]} }] HB*] >= 0} continue
  set slack [get_property [get_pins $name/Y] slack_min]
  set delay [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
  if {$slack - $delay > $hold_recovery_margin} { lappend removed $name }
}
if {[llength $removed]} {
  set snapshot [placement_snapshot]
  global_route -start_incremental
  remove_buffers {*}$removed
  route_changes $snapshot "[llength $removed] delay cells removed"
  extract_wires eco_recovery
  set worst [worst_slack -min]
  puts [format "eco: hold after the recovery %.1f ps" $worst]
  if {$worst < $eco_hold_trigger} {
    set snapshot [placement_snapshot]
    global_route -start_incremental
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only
    route_changes $snapshot "hold repaired again"
  }
}

write_stage eco
extract_wires eco
report_stage eco
