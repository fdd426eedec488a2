# REPAIR OF LIMIT MISSES ALONE
# The L's routing and ECO stages repair the design wherever a limit is missed, and the repair then
# also buffers each net that crosses a macro for sharper edges, which no limit asks for and which
# costs power. At this level the repair may change only the nets that miss a limit, and their
# drivers.
proc limit_miss_nets {} {
  with_output_to_variable limits { report_check_types -violators -max_slew -max_capacitance -max_fanout }
  set nets {}
  foreach line [split $limits \n] {
    if {![string match *VIOLATED* $line] || ![regexp {^\s*(\S+)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet -of_objects [get_ports -quiet $name]]}]
    if {![llength $net]} { error "repair: no net of the limit miss at $name" }
    dict set nets [get_full_name $net] 1
  }
  dict keys $nets
}
rename repair_design repair_design_everywhere
proc repair_design_held {nets args} {
  set held [get_nets *]
  set_dont_touch $held
  set free [lsort -unique [concat [limit_miss_nets] $nets]]
  puts "repair: design repair held to [llength $free] nets"
  if {[llength $free]} { unset_dont_touch [get_nets $free] }
  repair_design_everywhere {*}$args
  unset_dont_touch $held
}
proc repair_design {args} { repair_design_held {} {*}$args }
