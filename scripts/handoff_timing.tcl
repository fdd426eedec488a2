source [file join [file dirname [info script]] memory_masters.tcl]

proc environment {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc stop {reason} {
  puts "FAIL hand-off: $reason"
  exit 1
}

proc readable {files} {
  foreach file $files {
    if {![file readable $file]} { stop "cannot read $file" }
  }
  return $files
}

# LIBRARIES
# The kit's cells have supply pins that the timer warns about, once a cell (STA-1212).
if {[info commands suppress_message] ne ""} { suppress_message STA 1212 } else { suppress_msg 1212 }

# Every Vt at the corner, RVT first, because the SDC's driving cell is looked up in the first
# library that holds it. The SRAM and register file views are typical only and serve every corner.
# With a folder given, the sequential cells are read from a copy written there with open clock
# gates (see open_gate_library).
proc read_cell_libraries {platform corner {open_gates ""}} {
  set folder $platform/lib/NLDM
  set corner [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    set sequential [readable $folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    if {$open_gates ne ""} { set sequential [open_gate_library $sequential $open_gates] }
    foreach file [readable [list \
      $folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $sequential \
      $folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]] {
      read_liberty $file
    }
  }
}

# The kit's clock gates carry their rising edge only in the default arc from CLK to GCLK, and a
# falling arc under the condition that ENA or SE is high. Where a mode holds either pin at 1,
# the timer takes that condition as true and drops the default arc, so no rising edge passes and
# the registers behind the gate go untimed. The copy drops the condition, as sign-off does.
proc open_gate_library {source folder} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} { stop "no clock gate condition to drop in $source" }
  file mkdir $folder
  set copy $folder/[file tail $source]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

proc read_memory_libraries {platform masters} {
  foreach macro $masters {
    read_liberty [readable $platform/lib/NLDM/$macro.lib]
  }
}

# PORT GROUPS
set port_groups {
  engine {
    in_* {in_*}
    out_* {out_*}
    done {done}
    scan_* {scan_*}
    resets {rst_core_n rst_fab_n}
  }
  tile {
    inputs {rst_n cfg_dir* site_start spin_* link_*}
    stall {stall}
    res_* {res_*}
    scan_* {scan_*}
  }
}

# The worst slack of the paths that start at the group's inputs or end at its outputs, in ps,
# or "none" where the group has no such path.
proc group_slack {patterns side} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    switch [get_property $port direction] {
      input { lappend inputs $port }
      output { lappend outputs $port }
    }
  }
  set slacks {}
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -path_delay $side -group_path_count 1] {
      lappend slacks [get_property $path slack]
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -path_delay $side -group_path_count 1] {
      lappend slacks [get_property $path slack]
    }
  }
  if {![llength $slacks]} { return none }
  format %.3f [tcl::mathfunc::min {*}$slacks]
}

# SUMMARY
# The commands of a written SDC counted by name, and the slacks that it gives.
proc sdc_commands {file} {
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set counts {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    dict incr counts [lindex [split $line] 0]
  }
  return $counts
}

proc write_summary {file level sdc} {
  set channel [open $file w]
  dict for {command count} [sdc_commands $sdc] {
    puts $channel "count $command $count"
  }
  puts $channel "slack setup [format %.3f [worst_slack -max]]"
  puts $channel "slack hold [format %.3f [worst_slack -min]]"
  dict for {group patterns} [dict get $::port_groups $level] {
    puts $channel "port $group setup [group_slack $patterns max]"
    puts $channel "port $group hold [group_slack $patterns min]"
  }
  close $channel
}
