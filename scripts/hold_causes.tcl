source [file join [file dirname [info script]] memory_masters.tcl]

proc environment {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc stop {reason} {
  puts "FAIL hold causes: $reason"
  exit 1
}

# SETTINGS
# HOLD_DB is the level's final database from its build folder, HOLD_RUN the sign-off run whose
# fast-corner parasitics are read. Both engines read each tile through its fast Liberty view, and
# the rectangle takes the L's constraints, since it lays out the L's netlist.
set root [file normalize [file join [file dirname [info script]] ..]]
set build [file normalize [environment HOLD_BUILD $root/build]]
set level [environment HOLD_LEVEL]
if {$level ni {tile engine engine_rect engine_rf64}} {
  stop "HOLD_LEVEL must be tile, engine, engine_rect or engine_rf64, not '$level'"
}
set platform [environment PLATFORM_DIR [environment FLOW_HOME]/platforms/asap7]
set database [file normalize [environment HOLD_DB $build/$level/final.odb]]
set run [file normalize [environment HOLD_RUN $build/signoff/$level]]
set tile_views [file normalize [environment HOLD_TILE_VIEWS $build/tile/dsl_tile]]
set output [file normalize [environment HOLD_OUT $build/$level/reports/hold_causes.txt]]
set endpoint_limit [environment HOLD_ENDPOINTS 100]
set example_count [environment HOLD_EXAMPLES 3]
set corner FF
set mode func

set libs $platform/lib/NLDM
set cell_libs {}
foreach vt {LVT SLVT RVT} {
  lappend cell_libs $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} { lappend cell_libs $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz }
  lappend cell_libs $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set macro_libs {}
set memory_masters {}
if {$level ne "tile"} {
  if {[catch {memory_masters_in [file rootname $database].def} memory_masters]} { stop $memory_masters }
  foreach macro $memory_masters { lappend macro_libs $libs/$macro.lib }
  lappend macro_libs ${tile_views}_[string tolower $corner].lib
}
set sdc $root/constraints/[expr {$level eq "tile" ? "tile" : "engine"}]_$mode.sdc
# A trial before routing has no sign-off run, and HOLD_ESTIMATE=1 takes its wires from placement.
set estimate [expr {[environment HOLD_ESTIMATE 0] eq "1"}]
set spef [expr {$estimate ? "" : "$run/parasitics/$corner.spef"}]
foreach file [concat $cell_libs $macro_libs [list $database $sdc] [expr {$estimate ? {} : [list $spef]}]] {
  if {![file readable $file]} { stop "cannot read $file" }
}

# DESIGN
set_thread_count [environment HOLD_THREADS 4]
suppress_message STA 1212
foreach lib [concat $cell_libs $macro_libs] { read_liberty $lib }
read_db $database
if {!$estimate} { read_spef $spef }

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) fast
set ::clock_tree_built 1
cd $root
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$estimate} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock arrival midway between early and late, as the port budgets take it.
proc latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc connected_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {$direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc is_hold {inst} { regexp {^hold(\d+|_port_\w+|_fork_\d+)$} [$inst getName] }

# The clock gate above a leaf clock net, through the tree's buffers and inverters.
proc clock_gate {net_name} {
  set net [$::block findNet $net_name]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return root }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return [$driver getName] }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "$master [$driver getName]" }
    set net [[lindex [connected_iterms $driver input] 0] getNet]
  }
  return root
}

proc master_of {pin} { get_property [get_cells -of_objects $pin] ref_name }

proc pin_kind {pin} {
  if {[get_property $pin is_port]} { return "[get_property $pin direction] port" }
  set master [master_of $pin]
  set name [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} { return "flop $name" }
  if {[regexp {^(DHL|DLL)} $master]} { return "latch $name" }
  return "$master $name"
}

proc memory_group {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  return "[regsub {_\d+$} [lindex [split $name .] 0] _*] ([master_of $pin])"
}

proc port_base {pin} { regsub {\[\d+\]$} [get_full_name $pin] "" }

proc microns2 {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# HOLD CHAINS
# A chain is a hold buffer whose driver is no hold buffer, with every hold buffer that it drives
# through other hold buffers.
set holds [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] {^hold(\d+|_port_\w+|_fork_\d+)$}]
if {![llength $holds]} { stop "no hold buffers named hold<N> in $database" }
set chains {}
foreach name $holds {
  set inst [$block findInst $name]
  set input [lindex [connected_iterms $inst input] 0]
  if {$input eq ""} { stop "hold buffer $name has no connected input" }
  set driver [driver_of [$input getNet]]
  if {$driver ne "NULL" && [is_hold $driver]} continue
  set members {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending member]
    lappend members $member
    foreach iterm [connected_iterms $member output] {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [is_hold [$load getInst]]} { lappend pending [$load getInst] }
      }
    }
  }
  lappend chains [list $inst $members]
}
set chained [tcl::mathop::+ {*}[lmap chain $chains { llength [lindex $chain 1] }]]
if {$chained != [llength $holds]} { stop "$chained of [llength $holds] hold buffers fall into chains; a loop of hold buffers?" }

# CAUSES
# From the worst hold path through each chain, in this order: a scan hop (flop output to the SI pin
# of a flop), a path from an input port, a path into a memory pin, and everything else.
set records {}
foreach chain $chains {
  lassign $chain head members
  set area [tcl::mathop::+ {*}[lmap member $members { microns2 [$member getMaster] }]]
  set through [get_pins [$head getName]/[[[lindex [connected_iterms $head output] 0] getMTerm] getName]]
  set paths [find_timing_paths -through $through -path_delay min -group_path_count $endpoint_limit \
    -endpoint_path_count 1]
  set record [dict create head [$head getName] buffers [llength $members] area $area endpoints {}]
  if {![llength $paths]} {
    dict set record cause unconstrained
    dict set record detail -
    lappend records $record
    continue
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    dict lappend record endpoints [get_full_name [get_property $path endpoint]]
    if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  set end [get_property $worst endpoint]
  set start [get_property $worst startpoint]
  set end_kind [pin_kind $end]
  set start_kind [pin_kind $start]
  dict set record slack [get_property $worst slack]
  dict set record path "[get_full_name $start] -> [get_full_name $end]"
  dict set record kinds "$start_kind -> $end_kind"

  if {$end_kind eq "flop SI" && [regexp {^flop QN?$} $start_kind]} {
    dict set record cause "scan hop"
    set launch [get_pins -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
    set capture [get_property $worst endpoint_clock_pin]
    set launch_net [get_full_name [get_nets -of_objects $launch]]
    set capture_net [get_full_name [get_nets -of_objects $capture]]
    if {$launch_net eq $capture_net} {
      set sharing "same leaf clock net"
    } elseif {[clock_gate $launch_net] eq [clock_gate $capture_net]} {
      set sharing "other leaf net, same clock gate or none"
    } else {
      set sharing "other leaf net, other clock gate"
    }
    dict set record sharing $sharing
    dict set record skew [expr {[latency $launch] - [latency $capture]}]
    dict set record detail [format "%s, launch minus capture clock %+.1f ps" $sharing [dict get $record skew]]
  } elseif {[get_property $start is_port]} {
    dict set record cause port
    dict set record group "[port_base $start] to $end_kind"
    dict set record detail [dict get $record group]
  } elseif {![get_property $end is_port] && [master_of $end] in $memory_masters} {
    dict set record cause "memory pin"
    set launch [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
    set memory_clock [get_property $worst endpoint_clock_pin]
    dict set record group "[memory_group $end] [get_property $memory_clock lib_pin_name]"
    dict set record skew [expr {[latency $memory_clock] - ($launch eq "" ? 0.0 : [latency $launch])}]
    dict set record detail [format "%s from %s, memory clock minus launch clock %+.1f ps" $end_kind $start_kind \
      [dict get $record skew]]
  } else {
    dict set record cause other
    dict set record group "$start_kind -> $end_kind"
    dict set record detail [dict get $record group]
  }
  lappend records $record
}

# REPORT
set text {}
proc line {args} { lappend ::text [join $args ""] }
proc summary {values} {
  if {![llength $values]} { return "-" }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  format "%+.1f / %+.1f / %+.1f" [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}
proc table_row {label selected} {
  set buffers [tcl::mathop::+ 0 {*}[lmap record $selected { dict get $record buffers }]]
  set area [tcl::mathop::+ 0.0 {*}[lmap record $selected { dict get $record area }]]
  set endpoints [llength [lsort -unique [concat {*}[lmap record $selected { dict get $record endpoints }]]]]
  set slacks [lmap record $selected { if {[dict exists $record slack]} { dict get $record slack } else continue }]
  set worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]
  line [format "%-52s %6d %7d %9.2f %9d %8s" $label [llength $selected] $buffers $area $endpoints $worst]
}
proc table_head {label} {
  line [format "%-52s %6s %7s %9s %9s %8s" $label chains buffers "area um2" endpoints "worst ps"]
}
proc select {records key value} {
  lmap record $records { if {[dict exists $record $key] && [dict get $record $key] eq $value} { set record } else continue }
}
proc values {records key} {
  lmap record $records { if {[dict exists $record $key]} { dict get $record $key } else continue }
}

line "hold buffers by cause, $level, $mode mode at $corner, from the worst hold path through each chain"
line "database $database, parasitics [expr {$estimate ? "estimated from placement" : $spef}]"
line "causes, first match: scan hop (flop QN to flop SI), port (from an input port), memory pin, other"
line "endpoints: distinct timing endpoints of the chains' hold paths, at most $endpoint_limit a chain"
set at_limit [llength [lmap record $records { if {[llength [dict get $record endpoints]] >= $endpoint_limit} { set record } else continue }]]
line "chains at that limit $at_limit"
line [format "worst hold slack of the session %.1f ps, over [llength $holds] hold buffers in [llength $chains] chains" \
  [worst_slack -min]]
line ""
table_head cause
set causes {"scan hop" port "memory pin" other unconstrained}
foreach cause $causes { table_row $cause [select $records cause $cause] }
table_row total $records

set scan [select $records cause "scan hop"]
line ""
table_head "scan hops by clock sharing"
foreach sharing {"same leaf clock net" "other leaf net, same clock gate or none" "other leaf net, other clock gate"} {
  table_row $sharing [select $scan sharing $sharing]
}
line "launch minus capture clock arrival, min / mean / max: [summary [values $scan skew]] ps"

foreach {cause title} {port "port chains by port and endpoint" "memory pin" "memory pin chains by memory group" \
    other "other chains by startpoint and endpoint kind"} {
  set selected [select $records cause $cause]
  if {![llength $selected]} continue
  line ""
  table_head $title
  foreach group [lsort -unique [values $selected group]] {
    table_row $group [select $selected group $group]
  }
  if {$cause eq "memory pin"} {
    foreach group [lsort -unique [values $selected group]] {
      line "$group: memory clock minus launch clock, min / mean / max:\
        [summary [values [select $selected group $group] skew]] ps"
    }
  }
}

line ""
line "examples, the worst chains of each cause"
foreach cause $causes {
  set selected [select $records cause $cause]
  if {$cause eq "unconstrained"} {
    foreach record [lrange $selected 0 [expr {$example_count - 1}]] {
      line "  $cause: chain [dict get $record head] of [dict get $record buffers], no hold path in $mode mode"
    }
    continue
  }
  set selected [lsort -real -index 1 [lmap record $selected { list $record [dict get $record slack] }]]
  foreach entry [lrange $selected 0 [expr {$example_count - 1}]] {
    set record [lindex $entry 0]
    line [format "  %s: %s, slack %.1f ps, chain %s of %d, %s" $cause [dict get $record path] \
      [dict get $record slack] [dict get $record head] [dict get $record buffers] [dict get $record detail]]
  }
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $text \n]
close $channel

# One line a chain, with every endpoint found.
set channel [open [file rootname $output].chains.tsv w]
puts $channel [join {head buffers area_um2 cause group slack_ps endpoints} \t]
foreach record $records {
  set group -
  foreach key {group sharing} { if {[dict exists $record $key]} { set group [dict get $record $key] } }
  set slack [expr {[dict exists $record slack] ? [format %.1f [dict get $record slack]] : "-"}]
  puts $channel [join [list [dict get $record head] [dict get $record buffers] [format %.3f [dict get $record area]] \
    [dict get $record cause] $group $slack [join [dict get $record endpoints] " "]] \t]
}
close $channel
puts [join $text \n]
puts "hold causes: written to $output and [file rootname $output].chains.tsv"
