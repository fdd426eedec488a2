source [file join [file dirname [info script]] handoff_timing.tcl]

# SETTINGS
# One view of one level's hand-off folder a session: lef in openroad, liberty or netlist in sta.
set platform [environment PLATFORM_DIR [environment FLOW_HOME]/platforms/asap7]
set view [environment READBACK_VIEW]
set level [environment READBACK_LEVEL]
set folder [environment READBACK_DIR]
set tile_folder [environment READBACK_TILE_DIR]
set mode [environment READBACK_MODE func]
set corner [string tolower [environment READBACK_CORNER ss]]
set summary [environment READBACK_SUMMARY]
set work [file dirname $summary]
foreach name {view level folder summary} {
  if {[set $name] eq ""} { stop "READBACK_[string toupper $name] is not set" }
}
if {$level ni {tile engine}} { stop "no level $level" }
set top dsl_$level
set sdc $folder/${top}_${mode}_$corner.sdc
sta::set_thread_count [environment THREADS 4]
file mkdir $work

# ABSTRACT
if {$view eq "lef"} {
  read_lef [readable $platform/lef/asap7_tech_1x_201209.lef]
  read_lef [readable $folder/$top.lef]
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} { stop "$folder/$top.lef defines no $top" }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set signals 0
  set supplies 0
  set bare {}
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} { incr supplies } else { incr signals }
    if {![llength [$pin getMPins]]} { lappend bare [$pin getName] }
  }
  if {[llength $bare]} { stop "pins without shapes in $top.lef: [lrange $bare 0 9]" }

  # The abstract and the timing view must name the same pins.
  read_liberty [readable $folder/${top}_$corner.lib]
  set abstract [lsort [lmap pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    $pin getName
  }]]
  set timing [lsort [lmap pin [get_lib_pins -of_objects [get_lib_cells */$top]] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
    get_name $pin
  }]]
  if {$abstract ne $timing} {
    set only_lef [lmap name $abstract { if {$name in $timing} continue; set name }]
    set only_lib [lmap name $timing { if {$name in $abstract} continue; set name }]
    stop "$top.lef and ${top}_$corner.lib differ: only in the LEF [lrange $only_lef 0 4],\
      only in the Liberty [lrange $only_lib 0 4]"
  }
  set channel [open $summary w]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  puts $channel "lef $top [$master getType] $width x $height um"
  puts $channel "lef pins $signals signal $supplies supply"
  close $channel
  puts "read back $top.lef: $signals signal and $supplies supply pins, the signal pins as in ${top}_$corner.lib"
  exit 0
}

if {$view ni {liberty netlist}} { stop "no view $view" }
read_cell_libraries $platform $corner
if {$level eq "engine"} { read_memory_libraries $platform [memory_masters_in [readable $folder/$top.v]] }

# TIMING VIEW IN A TOP
# The top has the block's ports and passes each straight to one instance, so that the block's
# SDC names the top's ports.
if {$view eq "liberty"} {
  read_liberty [readable $folder/${top}_$corner.lib]
  set cell [get_lib_cells */$top]
  if {[llength $cell] != 1} { stop "${top}_$corner.lib holds no single $top" }
  set directions {}
  set bits {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} { dict lappend bits $name $bit }
    dict set directions $name [get_property $pin direction]
  }
  set ports {}
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    if {$direction ni {input output}} { stop "$top pin $name is $direction" }
    set range ""
    if {[dict exists $bits $name]} {
      set indices [lsort -integer [dict get $bits $name]]
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend ports $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper $work/${top}_context.v
  set channel [open $wrapper w]
  puts $channel "module ${top}_context ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $top u_$level ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${top}_context
}

# NETLIST AND PARASITICS
if {$view eq "netlist"} {
  if {$level eq "engine"} {
    if {$tile_folder eq ""} { stop "READBACK_TILE_DIR is not set" }
    read_liberty [readable $tile_folder/dsl_tile_$corner.lib]
  }
  read_verilog [readable $folder/$top.v]
  link_design $top
  read_spef [readable $folder/${top}_$corner.spef]
}

# CONSTRAINTS
# The hand-off SDC alone. It sets loads, so the parasitics are read again after it.
read_sdc [readable $sdc]
if {$view eq "netlist"} {
  read_spef $folder/${top}_$corner.spef

  # Every driver that has a load must be annotated. The extractor leaves out nets without one,
  # such as unused adder carries.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set channel [open $work/annotation.rpt w]
  puts $channel $annotation
  close $channel
  set loaded {}
  foreach {- name} [regexp -all -inline -line {^\s+(\S+)\s*$} $annotation] {
    if {[string first / $name] < 0} {
      lappend loaded $name
      continue
    }
    set driver [get_pins $name]
    if {[llength $driver] != 1} { stop "unannotated driver $name not found" }
    set net [get_nets -of_objects $driver]
    if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] > 1} { lappend loaded $name }
  }
  if {[llength $loaded]} { stop "[llength $loaded] loaded nets without parasitics, first [lindex $loaded 0]" }
}

# CLOCK GATES
# Every clock gate must pass a rising edge. A gate input that the SDC leaves at 1 can disable the
# only rising arc of the kit's gates, and the registers behind the gate are then not timed.
set closed {}
foreach gate [get_cells -hierarchical * -filter "is_clock_gate == 1"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == output"] {
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {"rise" ni [lmap arc [$edge timing_arcs] { $arc to_edge_name }]} continue
      if {[$edge is_disabled_constant]} {
        lappend closed "[get_full_name $pin] (held by [join [lmap held [$edge disabled_constant_pins] { get_full_name $held }] ", "])"
      }
    }
    $edges finish
  }
}
if {[llength $closed]} {
  stop "[llength $closed] clock gates pass no rising edge in $mode mode, first [lindex $closed 0]"
}

check_setup -verbose > $work/check_setup.rpt
write_sdc -no_timestamp -digits 6 $work/read.sdc
write_summary $summary $level $work/read.sdc

# PORT PATHS
dict for {group patterns} [dict get $::port_groups $level] {
  set label [string map {* all} $group]
  foreach side {max min} {
    set from {}
    set to {}
    foreach port [get_ports $patterns] {
      switch [get_property $port direction] {
        input { lappend from $port }
        output { lappend to $port }
      }
    }
    set report $work/$label.$side.rpt
    set channel [open $report w]
    close $channel
    if {[llength $from]} {
      report_checks -from $from -path_delay $side -format full_clock_expanded -digits 3 >> $report
    }
    if {[llength $to]} {
      report_checks -to $to -path_delay $side -format full_clock_expanded -digits 3 >> $report
    }
  }
}
puts "read back $top $view, $mode at [string toupper $corner]: summary in $summary"
