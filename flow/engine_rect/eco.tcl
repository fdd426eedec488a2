source [file join [file dirname [info script]] setup.tcl]
source $flow_common/eco.tcl

# SCAN ENABLE TREE
# Both modes hold scan_en constant, so the timer gives the scan enable tree no slew and no repair
# sees it, while sign-off judges the slew at every SE pin. The tree is repaired here with the case
# analysis lifted, to a margin that covers the difference between the flow's extraction and
# sign-off's. Only new and resized cells move, and only the nets that they change are routed again.
unset_case_analysis [get_ports scan_en]
set scan_enable_slew_margin 10
with_output_to_variable limits { report_check_types -violators -max_slew -max_capacitance -max_fanout }
puts "eco: [regexp -all {VIOLATED} $limits] slew, load and fanout misses with scan_en free"

set before [net_signatures]
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design -slew_margin $scan_enable_slew_margin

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
puts "eco: scan enable tree, $changed cells new or changed, $rewired nets to route again"
global_route -end_incremental
route_again
check_placement

set_case_analysis 0 [get_ports scan_en]
write_stage eco
extract_wires eco
report_stage eco
with_output_to_variable limits { report_check_types -violators -max_slew -max_capacitance -max_fanout }
unset_case_analysis [get_ports scan_en]
with_output_to_variable free_limits { report_check_types -violators -max_slew -max_capacitance -max_fanout }
puts "eco: [regexp -all {VIOLATED} $free_limits] slew, load and fanout misses left with scan_en free"
