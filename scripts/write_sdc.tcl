source [file join [file dirname [info script]] handoff_timing.tcl]

# SETTINGS
# One session a level, mode and corner, on the final layout and the sign-off run's parasitics.
set root [file normalize [file join [file dirname [info script]] ..]]
set platform [environment PLATFORM_DIR [environment FLOW_HOME]/platforms/asap7]
set level [environment HANDOFF_LEVEL]
set mode [environment HANDOFF_MODE]
set corner [environment HANDOFF_CORNER]
set def [environment HANDOFF_DEF]
set spef [environment HANDOFF_SPEF]
set tile_views [environment HANDOFF_TILE_VIEWS]
set output [environment HANDOFF_SDC_OUT]
set summary [environment HANDOFF_SUMMARY]
foreach name {level mode corner def spef output summary} {
  if {[set $name] eq ""} { stop "HANDOFF_[string toupper $name] is not set" }
}
if {$level ni {tile engine}} { stop "no level $level" }
set sdc [readable $root/constraints/${level}_$mode.sdc]
readable [list $def $spef]
sta::set_thread_count [environment THREADS 4]

# LIBRARIES AND LAYOUT
read_lef [readable $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL R} { read_lef [readable $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef] }
# The sequential cells are read with open clock gates, as sign-off reads them.
read_cell_libraries $platform $corner [file rootname $summary].liberty
if {$level eq "engine"} {
  if {$tile_views eq ""} { stop "HANDOFF_TILE_VIEWS is not set" }
  set memories [memory_masters_in $def]
  foreach macro $memories { read_lef [readable $platform/lef/$macro.lef] }
  read_memory_libraries $platform $memories
  read_lef [readable $tile_views.lef]
  read_liberty [readable ${tile_views}_$corner.lib]
}
read_def $def
read_spef $spef

# CONSTRAINTS
# As sign-off reads them: the tree is built, clocks are propagated, and the parasitics are read
# again once the loads are set.
set ::clock_tree_built 1
cd $root
source $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# OPEN CLOCK GATES
# The gate inputs that the mode holds at 1 are handed off as don't care, so that a session on the
# kit's own libraries keeps the gates' rising arc and times the registers behind them.
set held {}
foreach pin [get_pins -of_objects [get_cells -hierarchical * -filter "is_clock_gate == 1"] -filter "direction == input"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend held $pin }
}
if {[llength $held]} { set_logic_dc $held }

# RESOLVED BUDGETS
# The port budgets count from the register nearest the clock's mean arrival, named by
# -reference_pin. That register lies inside the block, where an integrator timing the block's
# Liberty view cannot name it, so its arrival at this corner is added into each delay.
set raw [file rootname $summary].raw.sdc
write_sdc -no_timestamp -digits 6 $raw
write_summary $summary $level $raw

# {clock early late} in ps of the rising edge at a register clock pin.
proc reference_arrival {name clock} {
  set pin [get_pins $name]
  if {[llength $pin] != 1} { stop "reference pin $name not found" }
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> tag_clock] || $tag_clock ne $clock} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {[dict exists $found $side]} {
        set time [expr {$side eq "min" ? min($time, [dict get $found $side]) : max($time, [dict get $found $side])}]
      }
      dict set found $side $time
    }
    $paths finish
  }
  if {[dict size $found] != 2} { stop "no propagated $clock arrival at $name" }
  list [dict get $found min] [dict get $found max]
}

set channel [open $raw]
set lines [split [read $channel] \n]
close $channel
set pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set arrivals {}
set resolved {}
foreach line $lines {
  if {![regexp $pattern $line -> command value options pin targets]} {
    if {[string match "*-reference_pin*" $line]} { stop "unexpected reference pin in: $line" }
    lappend resolved $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} { stop "no clock in: $line" }
  if {[string match "*-clock_fall*" $options]} { stop "a budget on a falling edge is not resolved: $line" }
  set sides [regexp -all -inline {(?:^| )-(?:max|min)(?= |$)} $options]
  if {[llength $sides] != 1} { stop "a budget without exactly one of -max and -min is not resolved: $line" }
  set side [string trim [lindex $sides 0]]
  set key [list $clock $pin]
  if {![dict exists $arrivals $key]} {
    dict set arrivals $key [reference_arrival $pin $clock]
  }
  lassign [dict get $arrivals $key] early late
  # The timer takes the reference register's late arrival for a -max delay and its early one for
  # a -min delay, on outputs too, where a capture edge would be early for setup. The same
  # arrival is folded in here, so that the slacks stay those of sign-off.
  set arrival [expr {$side eq "-max" ? $late : $early}]
  if {$command eq "set_input_delay"} {
    set delay [expr {$value + $arrival}]
  } else {
    set delay [expr {$value - $arrival}]
  }
  lappend resolved "$command [format %.6f $delay] $options $targets"
}

set notes {}
dict for {key times} $arrivals {
  lassign $key clock pin
  lassign $times early late
  lappend notes "# $clock reaches $pin at [format %.3f $early] ps early and [format %.3f $late] ps late"
}
set channel [open $output w]
foreach line $resolved {
  puts $channel $line
  if {[string match "current_design *" $line]} {
    puts $channel "# Mode $mode, corner [string toupper $corner]. The port budgets count from the clock's mean"
    puts $channel "# arrival at the registers. Each input and output delay below holds the arrival at the"
    puts $channel "# register nearest that mean, so that it counts from the clock port:"
    foreach note $notes { puts $channel $note }
    if {[llength $held]} {
      puts $channel "# The mode holds [llength $held] clock gate inputs at 1 (test or enable pins). The kit's gates carry"
      puts $channel "# their rising edge only in a default arc, which OpenSTA (sta 3.1.0 and the timer of OpenROAD 26Q2)"
      puts $channel "# drops while the condition of the gate's falling arc, ENA or SE high, is true. The set_logic_dc"
      puts $channel "# lines leave those pins unknown to the timer, so the arc stays and the registers and memories"
      puts $channel "# behind the gates are timed as in sign-off. A timer that keeps the rising arc with the pin at 1"
      puts $channel "# can drop these lines."
    }
  }
}
close $channel
puts "hand-off SDC: [llength [dict keys $arrivals]] reference registers resolved into $output"
puts "hand-off SDC: [llength $held] clock gate inputs held at 1 set to don't care"
