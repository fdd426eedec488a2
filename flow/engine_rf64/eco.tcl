source [file join [file dirname [info script]] setup.tcl]
source $flow_level/held_repair.tcl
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
# sign-off's. Every other net is held meanwhile, because the repair would also buffer each net
# that crosses a macro for sharper edges, which no limit asks for and which costs power.
unset_case_analysis [get_ports scan_en]
set scan_enable_slew_margin 10
with_output_to_variable limits { report_check_types -violators -max_slew -max_capacitance -max_fanout }
puts "eco: [regexp -all {VIOLATED} $limits] slew, load and fanout misses with scan_en free"
set tree_nets {}
set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
    lappend pending [[[$iterm getInst] findITerm Y] getNet]
  }
}
puts "eco: scan enable tree of [llength $tree_nets] nets"
set held_nets [get_nets *]
set_dont_touch $held_nets
unset_dont_touch [get_nets [lmap net $tree_nets { $net getName }]]
set snapshot [placement_snapshot]
global_route -start_incremental
repair_design_everywhere -slew_margin $scan_enable_slew_margin
unset_dont_touch $held_nets
route_changes $snapshot "scan enable tree"
with_output_to_variable limits { report_check_types -violators -max_slew -max_capacitance -max_fanout }
puts "eco: [regexp -all {VIOLATED} $limits] slew, load and fanout misses left with scan_en free"
set_case_analysis 0 [get_ports scan_en]

# POWER RECOVERY
# Setup repair before routing buffers paths that the routed wires then meet with room to spare,
# and these buffers switch with their data. A timing repair buffer goes where the worst setup
# paths through it and through its driver keep power_recovery_slack, which covers the driver
# taking the buffer's load, and its hold paths keep power_recovery_hold. Both must be timed, since
# a buffer on an untimed net, such as a scan path in functional mode, also parts its load from a
# timed one. The driver must be at least as wide as the buffer and the buffer's loads few, so that
# the slew stays within its limit at sign-off's extraction, and of two buffers in series only the
# first goes. Design repair then mends the nets that miss a limit, and setup repair the ends under
# the margin.
set power_recovery_slack 150
set power_recovery_hold 40
set power_recovery_fanout 6
extract_wires eco_power
proc timed_slack {pin property} {
  set slack [get_property [get_pins $pin] $property]
  expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : ""}
}
set removed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^rebuffer\d+$} $name] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [dict exists $removed [[$driver getInst] getName]]} continue
  set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  set setup [list [timed_slack $name/Y slack_max] [timed_slack $driver_pin slack_max]]
  set hold [timed_slack $name/Y slack_min]
  if {"" in $setup || $hold eq "" || [tcl::mathfunc::min {*}$setup] <= $power_recovery_slack ||
      $hold <= $power_recovery_hold} continue
  if {[[[$driver getInst] getMaster] getWidth] < [[$inst getMaster] getWidth] ||
      [llength [[[$inst findITerm Y] getNet] getITerms]] > $power_recovery_fanout + 1} continue
  set series 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[dict exists $removed [[$iterm getInst] getName]]} { set series 1 }
  }
  if {!$series} { dict set removed $name 1 }
}
if {[dict size $removed]} {
  set snapshot [placement_snapshot]
  global_route -start_incremental
  remove_buffers {*}[dict keys $removed]
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  route_changes $snapshot "[dict size $removed] timing repair buffers removed"
  extract_wires eco_power
  puts [format "eco: setup %.1f ps, hold %.1f ps after the power recovery" [worst_slack -max] [worst_slack -min]]
}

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
