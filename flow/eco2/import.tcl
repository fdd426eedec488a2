source [file join [file dirname [info script]] setup.tcl]

# The spliced layout becomes the stage's database. Its wiring must have no open, dead end or
# overlap and pass the router's rule check over the whole die.
read_def $::results/eco_routed.def
set block [ord::get_db_block]
set wiring_faults 0
set rule_faults 0
source_hook eco_wiring_check
puts "eco2: $wiring_faults wiring faults, $rule_faults rule violations"
if {$wiring_faults || $rule_faults} { error "eco2: the spliced wiring is not clean" }

# TIMING
# The ECO's own ends at both corners, and the worst of the whole hub beside them.
read_constraints 1
extract_wires eco
source $::results/eco2_nets.tcl
set ends {}
foreach net $eco_new_nets {
  foreach iterm [[$block findNet $net] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
      lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    # The done register's gate takes a new input, so the register's D is an end too.
    if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isSequential] && [$load isInputSignal]} {
          lappend ends "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    }
  }
}
set channel [open $::results/eco2_ends.txt w]
puts $channel [join [lsort -unique $ends] \n]
close $channel
set report [open $::results/reports/eco2_timing.txt w]
foreach corner $corners {
  foreach {delay name} {max setup min hold} {
    set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    puts $report [format "%s %-5s worst of the hub %38s %7.1f ps" $corner $name [get_full_name [get_property $worst endpoint]] \
      [get_property $worst slack]]
  }
  foreach end [lsort -unique $ends] {
    foreach {delay name} {max setup min hold} {
      set paths [find_timing_paths -to [get_pins $end] -path_delay $delay -corner $corner]
      if {![llength $paths]} { error "eco2: no $name path to $end" }
      puts $report [format "%s %-5s %-52s %7.1f ps" $corner $name $end [get_property [lindex $paths 0] slack]]
    }
  }
}
close $report
puts [exec cat $::results/reports/eco2_timing.txt]
write_stage eco
