source [file join [file dirname [info script]] memory_masters.tcl]

proc environment {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# SETTINGS
# FLAT_TILE_DIR and FLAT_ENGINE_DIR are sign-off run folders, with layout/final.v and
# parasitics/CORNER.spef. Without FLAT_ENGINE_DIR the tile is timed alone, on its own SDC.
set root [file normalize [file join [file dirname [info script]] ..]]
set platform [environment PLATFORM_DIR [environment FLOW_HOME]/platforms/asap7]
set tile_dir [environment FLAT_TILE_DIR]
set engine_dir [environment FLAT_ENGINE_DIR]
set report_dir [file normalize [environment FLAT_REPORT_DIR $root/build/flat_timing]]
set modes [environment FLAT_MODES {func shift}]
set corners [environment FLAT_CORNERS {SS FF}]
set path_count [environment FLAT_PATHS 20]
set tile_master dsl_tile
set level [expr {$engine_dir eq "" ? "tile" : "engine"}]
set top [dict get {tile dsl_tile engine dsl_engine} $level]
# An engine is named by its run folder, such as engine_rect, which is timed as level engine.
set run_name [expr {$level eq "tile" ? "tile" : [file tail [file normalize $engine_dir]]}]

proc stop {reason} {
  puts "FAIL flat timing: $reason"
  exit 1
}

if {$tile_dir eq ""} { stop "FLAT_TILE_DIR is not set" }
foreach dir [concat [list $tile_dir] [expr {$engine_dir eq "" ? {} : [list $engine_dir]}]] {
  foreach file [concat [list $dir/layout/final.v] [lmap corner $corners { set _ $dir/parasitics/$corner.spef }]] {
    if {![file readable $file]} { stop "cannot read $file" }
  }
}

# SESSIONS
# One session a mode and corner: with several corners loaded, a clock's latency mixes them.
# The first call starts the sessions and gathers their summaries.
if {![info exists ::env(FLAT_SESSION)]} {
  file mkdir $report_dir
  set summary {}
  set failed 0
  foreach mode $modes {
    foreach corner $corners {
      set ::env(FLAT_SESSION) "$mode $corner"
      set log $report_dir/$mode.$corner.log
      if {[catch { exec [info nameofexecutable] -no_init -exit [info script] > $log 2>@1 } message]} {
        puts "flat timing: $mode $corner did not finish, see $log"
        incr failed
        continue
      }
      set channel [open $report_dir/$mode.$corner.summary]
      append summary [read $channel]
      close $channel
    }
  }
  unset ::env(FLAT_SESSION)
  puts -nonewline $summary
  set negative [regexp {slack +-[0-9]} $summary]
  if {$failed || $negative} {
    set reason [expr {$failed ? "$failed sessions failed" : "negative slack"}]
    puts "FAIL flat timing: $run_name, $reason; reports in $report_dir"
    exit 1
  }
  puts "PASS flat timing: $run_name, modes $modes at corners $corners; reports in $report_dir"
  exit 0
}

lassign $::env(FLAT_SESSION) mode corner
set_thread_count [environment FLAT_THREADS 4]
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]

# LIBRARIES
# Cells of every Vt at the corner. The SRAM and register file views are typical only.
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set libs $platform/lib/NLDM

# The timer passes no rising edge through a clock gate whose enable or test pin is held at 1 (scan
# shift), because the condition on its falling arc disables the default one. A run-time copy of
# the sequential library drops that condition, so the registers behind the gates stay timed.
proc open_gate_library {source folder} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} { stop "no clock gate arc to open in $source" }
  file mkdir $folder
  set copy $folder/[file tail $source]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

foreach vt {LVT SLVT RVT} {
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty [open_gate_library $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib $report_dir/liberty]
}
if {$level eq "engine"} {
  foreach macro [memory_masters_in $engine_dir/layout/final.v] {
    read_lef $platform/lef/$macro.lef
    read_liberty $libs/$macro.lib
  }
}

# NETLISTS
# The tile's netlist defines its module, so the engine links every tile copy as a hierarchy, kept
# as such so that the tiles' ports can be named.
read_verilog $tile_dir/layout/final.v
if {$level eq "engine"} {
  read_verilog $engine_dir/layout/final.v
  link_design -hier $top
} else {
  link_design $top
}

# PARASITICS
set tiles {}
if {$level eq "engine"} {
  # The copies are taken from the netlist's text, since a query over a linked hierarchy also
  # returns the cells inside it.
  set channel [open $engine_dir/layout/final.v]
  foreach {- name} [regexp -all -inline -line "^\\s*$tile_master\\s+(\\S+)\\s*\\(" [read $channel]] {
    lappend tiles [string trimleft $name \\]
  }
  close $channel
  if {![llength $tiles]} { stop "the engine netlist holds no $tile_master" }
  read_spef $engine_dir/parasitics/$corner.spef
  foreach tile $tiles {
    read_spef -path $tile $tile_dir/parasitics/$corner.spef
  }
} else {
  read_spef $tile_dir/parasitics/$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
cd $root
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# WORST PATHS
set name $report_dir/$mode.$corner
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded -digits 1 > $name.setup.rpt
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded -digits 1 > $name.hold.rpt
set lines [list [format "%-6s %-3s %-22s setup slack %8.1f  hold slack %8.1f ps" $mode $corner $top \
  [worst_slack -max] [worst_slack -min]]]

# TILE PORT PATHS
# Paths through each copy's data inputs and outputs, the budgets between the levels. At the tile
# alone these are its ports.
proc worst_through {pins side} {
  set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
  if {![llength $paths]} { return "none" }
  format %.1f [get_property [lindex $paths 0] slack]
}

set port_groups {
  inputs  {rst_n cfg_dir* site_start stall spin_* link_* scan_in*}
  outputs {res_* scan_out*}
}
foreach owner [expr {$level eq "engine" ? $tiles : [list ""]}] {
  dict for {group patterns} $port_groups {
    set pins {}
    foreach pattern $patterns {
      if {$owner eq ""} {
        lappend pins {*}[get_ports $pattern]
      } else {
        lappend pins {*}[get_pins $owner/$pattern]
      }
    }
    set label [expr {$owner eq "" ? "ports" : $owner}]
    report_checks -through $pins -path_delay min_max -group_path_count 4 -digits 1 \
      > $name.[string map {/ . [ _ ] _} $label].$group.rpt
    lappend lines [format "%-6s %-3s %-22s setup slack %8s  hold slack %8s ps" $mode $corner "$label $group" \
      [worst_through $pins max] [worst_through $pins min]]
  }
}

# OWN ENDS
# FLAT_ENDS_FILE names further register pins, one a line, such as an ECO's new ends.
set ends_file [environment FLAT_ENDS_FILE]
if {$ends_file ne ""} {
  if {![file readable $ends_file]} { stop "cannot read $ends_file" }
  set channel [open $ends_file]
  set ends [split [string trim [read $channel]] \n]
  close $channel
  if {![llength $ends]} { stop "$ends_file names no pin" }
  foreach end $ends {
    set pin [get_pins -quiet $end]
    if {![llength $pin]} { stop "no pin $end" }
    set slacks {}
    foreach side {max min} {
      set paths [find_timing_paths -to $pin -path_delay $side]
      if {![llength $paths]} { stop "no path to $end" }
      lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
    }
    lappend lines [format "%-6s %-3s %-22s setup slack %8s  hold slack %8s ps" $mode $corner $end {*}$slacks]
  }
}

# BUDGET SPLIT
# FLAT_SPLIT names tile input pins and the hub registers that launch into them, as a list of
# {label pin-pattern start-pattern}, for func mode at SS. For each copy, pin and launch group the
# worst setup path is split at the tile pin: the hub's share is the arrival at the pin after the
# mean clock arrival at the copy's registers, the tile's share the rest of the path to the capture
# register's input. The table goes to NAME.split.txt, and the summary names the spinor pin with
# the largest hub share.
set split [environment FLAT_SPLIT]
if {$split ne "" && $level eq "engine" && $mode eq "func" && $corner eq "SS"} {
  set table [open $name.split.txt w]
  puts $table [format "%-8s %-18s %-6s %9s %9s %9s %9s" copy pin launch hub_ps tile_ps reference slack]
  set spinor {}
  foreach owner $tiles {
    set arrivals {}
    foreach clock_pin [get_pins -quiet $owner/*/CLK] {
      if {[string match ICG* [get_property [get_property $clock_pin instance] ref_name]]} continue
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
    if {![llength $arrivals]} { stop "no clocked register in $owner" }
    set reference [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach {label pattern starts} $split {
      set launch [get_cells -quiet $starts]
      if {![llength $launch]} { stop "no register matches $starts" }
      foreach pin [get_pins $owner/$pattern] {
        # The report lists input pins too, so the copy's first cell input stands for its port.
        with_output_to_variable text {
          report_checks -from $launch -through $pin -path_delay max -fields {input_pin} -digits 1 -format full
        }
        if {[string match "*No paths found*" $text]} continue
        set at_pin ""
        set at_end ""
        set slack ""
        foreach line [split $text \n] {
          if {$at_pin eq "" && [regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line - time point] &&
              [string first $owner/ $point] == 0} {
            set at_pin $time
          }
          if {$at_end eq ""} { regexp {^\s+(-?[\d.]+)\s+data arrival time} $line - at_end }
          regexp {^\s+(-?[\d.]+)\s+slack} $line - slack
        }
        set pin_name [string range [get_full_name $pin] [string length $owner/] end]
        if {$at_pin eq "" || $at_end eq "" || $slack eq ""} { stop "cannot read the path through [get_full_name $pin]" }
        set hub [expr {$at_pin - $reference}]
        puts $table [format "%-8s %-18s %-6s %9.1f %9.1f %9.1f %9.1f" $owner $pin_name $label \
          $hub [expr {$at_end - $at_pin}] $reference $slack]
        if {[string match spin_* $pin_name] && (![llength $spinor] || $hub > [lindex $spinor 0])} {
          set spinor [list $hub [expr {$at_end - $at_pin}] $slack "$owner/$pin_name" $label]
        }
      }
    }
  }
  close $table
  if {![llength $spinor]} { stop "no path into a spin_* pin of a tile" }
  lassign $spinor hub tile slack pin_name label
  lappend lines [format "%-6s %-3s %-22s %8.1f ps  tile share %.1f ps  slack %.1f ps  %s from %s" $mode $corner \
    "worst spin_* hub share" $hub $tile $slack $pin_name $label]
}

set channel [open $name.summary w]
puts $channel [join $lines \n]
close $channel
