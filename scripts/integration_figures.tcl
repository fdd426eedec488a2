source [file join [file dirname [info script]] memory_masters.tcl]

proc environment {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc stop {reason} {
  puts "FAIL integration figures: $reason"
  exit 1
}

# SETTINGS
# FIGURES_TILE_RUN and FIGURES_ENGINE_RUN are sign-off run folders, with layout/, parasitics/, ir/,
# power/ and report.json. The views, bumps and feed points come from the build folders. The engine
# may be the L or the rectangular derivative, whose configuration FIGURES_ENGINE_CONFIG names.
set root [file normalize [file join [file dirname [info script]] ..]]
set build [file normalize [environment FIGURES_BUILD $root/build]]
set platform [environment PLATFORM_DIR [environment FLOW_HOME]/platforms/asap7]
set tile_run [file normalize [environment FIGURES_TILE_RUN $build/signoff/tile]]
set engine_run [file normalize [environment FIGURES_ENGINE_RUN $build/signoff/engine]]
set tile_views [file normalize [environment FIGURES_TILE_VIEWS $build/tile/dsl_tile]]
set engine_folder [file normalize [environment FIGURES_ENGINE_DIR $build/engine]]
set output [file normalize [environment FIGURES_OUT $build/integration/figures.txt]]
set configurations [dict create tile $root/signoff/tile.toml \
  engine [file normalize [environment FIGURES_ENGINE_CONFIG $root/signoff/engine.toml]]]
set work [file dirname $output]/sessions
# The timing sessions may run in another program than this script, which needs Tcl's json package.
set session_program [environment FIGURES_SESSION_PROGRAM [info nameofexecutable]]
set corners {SS FF}
set tile_master dsl_tile
set supply_nets {VDD VSS}
if {[catch {memory_masters_in $engine_run/layout/final.v} memory_masters]} { stop $memory_masters }

set inputs [list $tile_views.lef $engine_folder/dsl_engine.lef $engine_folder/feed_points.toml \
  {*}[dict values $configurations] $engine_run/power/instances.tsv]
foreach run [list $tile_run $engine_run] {
  lappend inputs $run/report.json $run/layout/final.v
  foreach corner $corners { lappend inputs $run/parasitics/$corner.spef }
  foreach net $supply_nets { lappend inputs $run/ir/$net.log $run/ir/$net.voltage.csv }
}
lappend inputs $engine_run/layout/final.def
foreach corner $corners {
  set view [string tolower $corner]
  lappend inputs ${tile_views}_$view.lib $engine_folder/dsl_engine_$view.lib
}
foreach net $supply_nets { lappend inputs $engine_folder/bumps_$net.csv }
foreach file $inputs {
  if {![file readable $file]} { stop "cannot read $file" }
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

proc microns {value} { format %.3f [expr {$value / 1000.0}] }

# Bits of one bus as ranges, such as 0:18 or 5.
proc bit_ranges {bits} {
  set bits [lsort -integer -unique $bits]
  set ranges {}
  set first [lindex $bits 0]
  set last $first
  foreach bit [lrange $bits 1 end] {
    if {$bit == $last + 1} { set last $bit; continue }
    lappend ranges [expr {$first == $last ? $first : "$first:$last"}]
    set first $bit
    set last $bit
  }
  lappend ranges [expr {$first == $last ? $first : "$first:$last"}]
  join $ranges ,
}

proc port_base {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { return [list $base $bit] }
  return [list $name ""]
}

proc bus_label {base bits} {
  set bits [lsearch -all -inline -not -exact $bits ""]
  if {![llength $bits]} { return $base }
  return "$base\[[bit_ranges $bits]\]"
}

# SESSIONS
# One timing session a level, mode and corner, since a clock's latency and the reference register
# of the port budgets belong to one corner. The flat sessions time the engine with every tile's
# netlist and parasitics in place, for the latency of the registers inside the tiles.
if {![info exists ::env(FIGURES_SESSION)]} {
  file mkdir $work
  set sessions {}
  foreach level {tile engine} {
    foreach mode {func shift} {
      foreach corner $corners { lappend sessions [list $level $mode $corner] }
    }
  }
  foreach corner $corners { lappend sessions [list flat func $corner] }
  set session_lines {}
  foreach session $sessions {
    set ::env(FIGURES_SESSION) $session
    set name [join $session .]
    set start [clock seconds]
    file delete -force $work/$name.txt
    if {[catch { exec $session_program -no_init -no_splash -exit [info script] > $work/$name.log 2>@1 }]} {
      stop "session $session did not finish, see $work/$name.log"
    }
    puts "integration figures: session $session in [expr {[clock seconds] - $start}] s"
    foreach line [read_lines $work/$name.txt] {
      if {$line ne ""} { lappend session_lines $line }
    }
  }
  unset ::env(FIGURES_SESSION)
} else {
  lassign $::env(FIGURES_SESSION) level mode corner
  set_thread_count [environment FIGURES_THREADS 4]
  set name [join $::env(FIGURES_SESSION) .]
  set results [open $work/$name.txt w]

  # LIBRARIES
  suppress_message STA 1212
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  set libs $platform/lib/NLDM
  foreach vt {LVT SLVT RVT} {
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} { read_liberty $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz }
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  if {$level ne "tile"} {
    foreach macro $memory_masters {
      read_lef $platform/lef/$macro.lef
      read_liberty $libs/$macro.lib
    }
  }

  # NETLISTS AND PARASITICS
  # The engine alone sees each tile through its Liberty view, as sign-off does.
  if {$level eq "tile"} {
    read_verilog $tile_run/layout/final.v
    link_design dsl_tile
    read_spef $tile_run/parasitics/$corner.spef
  } elseif {$level eq "engine"} {
    read_lef $tile_views.lef
    read_liberty ${tile_views}_[string tolower $corner].lib
    read_verilog $engine_run/layout/final.v
    link_design dsl_engine
    read_spef $engine_run/parasitics/$corner.spef
  } else {
    read_verilog $tile_run/layout/final.v
    read_verilog $engine_run/layout/final.v
    link_design -hier dsl_engine
    read_spef $engine_run/parasitics/$corner.spef
    set channel [open $engine_run/layout/final.v]
    set tiles {}
    foreach {- tile} [regexp -all -inline -line "^\\s*$tile_master\\s+(\\S+)\\s*\\(" [read $channel]] {
      lappend tiles [string trimleft $tile \\]
    }
    close $channel
    if {[llength $tiles] != 8} { error "the engine netlist holds [llength $tiles] tiles" }
    foreach tile $tiles { read_spef -path $tile $tile_run/parasitics/$corner.spef }
  }

  # CONSTRAINTS
  set ::clock_tree_built 1
  cd $root
  read_sdc constraints/[expr {$level eq "tile" ? "tile" : "engine"}]_$mode.sdc
  set_propagated_clock [all_clocks]

  # Clock arrival midway between early and late, as the port budgets take it.
  proc latency {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    expr {($late + $early) / 2.0}
  }

  # CLOCK LATENCY
  # Registers are the scan flops. Tiles and anything else with a clock pin are kept apart, so that
  # nothing drops out unseen. The memories' clock pins are taken by name, since the timer counts a
  # memory among the registers only where its clock pin has a check.
  if {$mode eq "func"} {
    set memory_pins {}
    foreach master $memory_masters {
      foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
        set filter "name == clk || name == wclk || name == rclk"
        lappend memory_pins {*}[get_pins -quiet -of_objects $cell -filter $filter]
      }
    }
    # Latency counts from the clock edge at the input of the SDC's driving cell, as sign-off
    # takes it. The arrival at the port wire's loads gives the share of that cell and wire.
    foreach clock [lmap object [all_clocks] { get_name $object }] {
      set port [get_full_name [get_property [get_clocks $clock] sources]]
      set port_loads [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"]
      if {![llength $port_loads]} { error "the clock port $port drives no pin" }
      set port_arrival [tcl::mathfunc::min {*}[lmap pin $port_loads { latency $pin }]]
      set groups {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set pin_name [get_full_name $pin]
        if {[regexp {^(SDF|DFF)} $cell]} {
          set group registers
          if {$level eq "flat"} {
            set group [expr {[regexp "^u_tile_\\d+/" $pin_name] ? "tile_registers" : "hub_registers"}]
            dict lappend groups registers [latency $pin]
          }
        } elseif {$cell in $memory_masters} {
          continue
        } elseif {$cell eq $tile_master} {
          set group tile_clock_pins
        } else {
          set group other
        }
        dict lappend groups $group [latency $pin]
      }
      foreach pin $memory_pins {
        if {$clock in [lmap object [get_property $pin clocks] { get_name $object }]} {
          dict lappend groups memories [latency $pin]
        }
      }
      dict for {group values} $groups {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $results [list latency $level $corner $clock $group [llength $values] \
          [format %.1f $low] [format %.1f $mean] [format %.1f $high]]
      }
      set slew [get_property [get_ports $port] slew_max_rise]
      puts $results [list port $level $corner $clock $port [format %.1f $slew] [format %.1f $port_arrival]]
    }
  }

  # FLAT SLACK
  if {$level eq "flat"} {
    puts $results [list slack $corner [format %.1f [worst_slack -max]] [format %.1f [worst_slack -min]]]
  }

  # PORT BUDGETS
  # The SDC's budgets resolved to numbers, with the register that each one counts from.
  if {$level ne "flat"} {
    write_sdc $work/$name.sdc
    set delays {}
    set ports {}
    set commands [split [string map [list "\\\n" " "] [join [read_lines $work/$name.sdc] \n]] \n]
    set delay_pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{([^\}]+)\}\]$}
    foreach line $commands {
      if {[regexp $delay_pattern $line -> direction value clock options port]} {
        set reference -
        regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference
        set sides [expr {[string match *-min* $options] ? "min" : [string match *-max* $options] ? "max" : "min max"}]
        foreach side $sides {
          dict set delays [list $port $direction $clock] $side [expr {double($value)}]
          dict set delays [list $port $direction $clock] reference $reference
        }
      } elseif {[regexp {^set_driving_cell -lib_cell (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> cell port]} {
        dict set ports $port driver $cell
      } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> load port]} {
        dict set ports $port load [format %g $load]
      } elseif {[regexp {^set_max_delay .*-from (.*) (\S+)$} $line -> from value] && [string match *get_ports* $from]} {
        foreach {- bounded} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
          foreach port $bounded { puts $results [list max_delay $level $mode $port [format %g $value]] }
        }
      } elseif {[regexp {^set_(input|output)_delay} $line]} {
        error "unparsed line of the written SDC: $line"
      }
    }
    dict for {key sides} $delays {
      lassign $key port direction clock
      set driver -
      set load -
      if {[dict exists $ports $port driver]} { set driver [dict get $ports $port driver] }
      if {[dict exists $ports $port load]} { set load [dict get $ports $port load] }
      set min -
      set max -
      if {[dict exists $sides min]} { set min [format %g [dict get $sides min]] }
      if {[dict exists $sides max]} { set max [format %g [dict get $sides max]] }
      set reference [dict get $sides reference]
      set arrival -
      if {$reference ne "-"} { set arrival [format %.1f [latency [get_pins $reference]]] }
      puts $results [list budget $level $mode $corner $port $direction $clock $min $max $reference $arrival \
        $driver $load]
    }
  }

  # SCAN CHAINS
  # Each chain is followed from its scan_in port through buffers, delay cells and inverters to
  # the SI pin of the next flop, and on from that flop's QN. At the engine a tile's scan_in pin
  # stands for that tile's chain of the same number, whose length the tile session gave.
  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
  }

  # {kind object inversions} of each scan load of a net.
  proc scan_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
      set pending [lassign $pending entry]
      lassign $entry net inversions
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master]} {
          if {$pin eq "SI"} { lappend found [list flop $inst $inversions] }
        } elseif {$master eq $::tile_master} {
          if {[string match scan_in* $pin]} { lappend found [list tile $iterm $inversions] }
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend pending [list [output_net $inst] $inversions]
        } elseif {[string match INV* $master]} {
          lappend pending [list [output_net $inst] [expr {$inversions + 1}]]
        }
      }
    }
    return $found
  }

  # The clock port behind a clock net, through tree buffers, inverters and clock gates.
  proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { return - }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        return -
      }
    }
    return -
  }

  if {$mode eq "func" && $corner eq [lindex $corners 0] && $level ne "flat"} {
    set block [ord::get_db_block]
    set tile_chains {}
    if {$level eq "engine"} {
      foreach line [read_lines $work/tile.func.[lindex $corners 0].txt] {
        if {[lindex $line 0] eq "chain"} { dict set tile_chains [lindex $line 2] [lrange $line 4 6] }
      }
      if {![dict size $tile_chains]} { error "the tile session gave no chains" }
    }
    set chained 0
    set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
      expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    foreach scan_in $scan_inputs {
      set net [[$block findBTerm $scan_in] getNet]
      set flops 0
      set tile_flops 0
      set inversions 0
      set clocks {}
      set through {}
      set scan_out -
      while {$scan_out eq "-"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
          error "scan: chain from $scan_in reaches [llength $loads] scan loads after $flops flops: $loads"
        }
        lassign [lindex $loads 0] kind object stage_inversions
        incr inversions $stage_inversions
        switch $kind {
          port { set scan_out $object }
          flop {
            incr flops
            incr inversions
            lappend clocks [clock_port [[$object findITerm CLK] getNet]]
            set net [[$object findITerm QN] getNet]
          }
          tile {
            set inst [$object getInst]
            set pin [[$object getMTerm] getName]
            if {![dict exists $tile_chains $pin]} { error "scan: no tile chain starts at $pin" }
            lassign [dict get $tile_chains $pin] - tile_length tile_inversions
            incr flops $tile_length
            incr tile_flops $tile_length
            incr inversions $tile_inversions
            lappend clocks [clock_port [[$inst findITerm clk] getNet]]
            lappend through "[$inst getName]/$pin"
            set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
          }
        }
        if {$flops > 100000} { error "scan: chain from $scan_in does not end" }
      }
      incr chained [expr {$flops - $tile_flops}]
      puts $results [list chain $level $scan_in $scan_out [join [lsort -unique $clocks] ,] $flops $inversions \
        [expr {[llength $through] ? [join $through ,] : "-"}]]
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
    }
    puts $results [list unchained $level [expr {$scan_flops - $chained}] $scan_flops]
  }

  close $results
  exit 0
}

# FIGURES FILE
# Everything below reads the session results and the sign-off and build files, and writes one
# text file whose sections the integration notes quote.
package require json

# A level's sign-off configuration with its included files ahead of it.
proc configuration {level} {
  set main [read_lines [dict get $::configurations $level]]
  set lines {}
  foreach line $main {
    if {[regexp {^include\s*=\s*(.*)$} $line -> files]} {
      foreach file [regexp -all -inline {[^\s\[\]",]+} $files] { lappend lines {*}[read_lines $::root/$file] }
    }
  }
  concat $lines $main
}
set text {}
proc line {args} { lappend ::text [join $args] }
proc section {title} {
  if {[llength $::text]} { lappend ::text "" }
  lappend ::text "# $title"
}

proc report {run} {
  set channel [open $run/report.json]
  set report [json::json2dict [read $channel]]
  close $channel
  return $report
}
set tile_report [report $tile_run]
set engine_report [report $engine_run]

# Session rows of a kind whose first fields are the ones given.
proc session_rows {kind args} {
  set rows {}
  foreach row $::session_lines {
    if {[lrange $row 0 [llength $args]] eq [list $kind {*}$args]} { lappend rows [lrange $row 1 end] }
  }
  return $rows
}

# RUN
section RUN
foreach {level run report} [list tile $tile_run $tile_report engine $engine_run $engine_report] {
  line $level sign-off run $run verdict [dict get $report verdict]
  foreach file {layout/final.v layout/final.def} {
    if {[file exists $run/$file]} { line $level $file sha256 [lindex [exec sha256sum $run/$file] 0] }
  }
}

# CLOCK LATENCY
# In ps, from the clock port to each clock pin, midway between early and late arrival with the
# sign-off's derates. Skew is the spread over the group.
# The engine's rows come from the flat sessions, but for the tiles' clk pins, which only the
# sessions with the tile's Liberty view time as pins.
section "CLOCK LATENCY (ps from the driving cell of the clock port; level corner clock sinks count min mean max skew)"
foreach level {tile flat engine} {
  foreach row [session_rows latency] {
    lassign $row row_level corner clock group count min mean max
    if {$row_level ne $level || ($level eq "engine" && $group ne "tile_clock_pins")} continue
    line [format "%-6s %-3s %-9s %-16s %6d %7.1f %7.1f %7.1f %6.1f" [expr {$level eq "tile" ? "tile" : "engine"}] \
      $corner $clock $group $count $min $mean $max [expr {$max - $min}]]
  }
}
foreach level {tile flat} {
  foreach corner $corners {
    if {![llength [session_rows latency $level $corner]]} { stop "the $level session at $corner gave no latency" }
  }
}
foreach row [session_rows port] {
  lassign $row level corner clock port slew arrival
  if {$level eq "engine"} continue
  line [format "%-6s %-3s %-9s port %s slew %.1f, driving cell and port wire %.1f" \
    [expr {$level eq "tile" ? "tile" : "engine"}] $corner $clock $port $slew $arrival]
}

# The engine's Liberty view carries the insertion delay that the chip's timer will use, as rising
# min and max clock tree paths, interpolated here at the port slew of the flat session.
proc tree_paths {library pin slew} {
  set channel [open $library]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { stop "no pin $pin in $library" }
  set next [string first "pin(" $text [expr {$start + 1}]]
  if {$next < 0} { set next [string length $text] }
  set found {}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path;" $text $start]
    if {$at < 0 || $at > $next} { stop "no ${side}_clock_tree_path of $pin in $library" }
    if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      stop "no rising ${side}_clock_tree_path of $pin in $library"
    }
    regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index
    set slews [split $index ,]
    set delays [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    lassign [lrange $slews [expr {$i - 1}] $i] low high
    lassign [lrange $delays [expr {$i - 1}] $i] low_delay high_delay
    lappend found [expr {$low_delay + ($high_delay - $low_delay) * ($slew - $low) / ($high - $low)}]
  }
  return $found
}

foreach row [session_rows port] {
  lassign $row level corner clock port slew
  if {$level eq "engine"} continue
  set library [expr {$level eq "tile" ? $tile_views : "$engine_folder/dsl_engine"}]_[string tolower $corner].lib
  lassign [tree_paths $library $port $slew] low high
  line [format "%-6s %-3s %-9s Liberty view at %.1f ps slew: min_clock_tree_path %.1f, max_clock_tree_path %.1f" \
    [expr {$level eq "tile" ? "tile" : "engine"}] $corner $clock $slew $low $high]
}
foreach row [session_rows slack] {
  lassign $row corner setup hold
  line [format "engine %-3s flat timing in functional mode: worst setup slack %s, worst hold slack %s" \
    $corner $setup $hold]
}
foreach corner $corners {
  foreach clock {clk_core clk_fab} {
    set key clock_arrival_${clock}_func_${corner}_ns
    line [format "engine %-3s %-9s sign-off mean arrival at the hub registers: %.1f" $corner $clock \
      [expr {1000 * [dict get $engine_report figures $key]}]]
  }
}

# SCAN CHAINS
section "SCAN CHAINS (level scan_in scan_out clock flops inverting_stages output_polarity through)"
foreach row [session_rows chain] {
  lassign $row level scan_in scan_out clocks flops inversions through
  line [format "%-6s %-13s %-14s %-9s %6d %6d %-9s %s" $level $scan_in $scan_out $clocks $flops $inversions \
    [expr {$inversions % 2 ? "inverted" : "true"}] $through]
}
foreach level {tile engine} {
  if {![llength [session_rows chain $level]]} { stop "the $level session traced no scan chain" }
}
foreach row [session_rows unchained] {
  lassign $row level left total
  line "$level scan flops on no chain: $left of $total"
}
set engine_flops 0
foreach row [session_rows chain] {
  if {[lindex $row 0] eq "engine"} { incr engine_flops [lindex $row 4] }
}
line "engine flops on all chains: $engine_flops"

# POWER
# The workload power of each level from its sign-off run, and the rail current that the grid
# analysis draws from it. The tiles count into the engine at their own sign-off figure, and the
# memories at their view's power plus the estimate of the sign-off configuration.
section "POWER (workload test=workload, typical corner)"
proc supply_volts {run net} {
  foreach line [read_lines $run/ir/$net.log] {
    if {[regexp {^Supply voltage\s*:\s*(\S+) V} $line -> volts]} { return $volts }
  }
  stop "no supply voltage in $run/ir/$net.log"
}
set volts [supply_volts $engine_run VDD]
set tile_mw [dict get $tile_report figures power_mw]
set engine_mw [dict get $engine_report figures power_mw]
set macro_mw [dict get $engine_report figures macro_power_mw]

set estimates {}
foreach line [configuration engine] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*(\S+)} $line -> master value]} { dict set estimates $master $value }
}
set memory_count 0
set memory_view_mw 0.0
set estimate_mw 0.0
set tile_count 0
foreach line [lrange [read_lines $engine_run/power/instances.tsv] 1 end] {
  lassign [split $line \t] instance cell - - - total
  if {$cell in $memory_masters} {
    incr memory_count
    set memory_view_mw [expr {$memory_view_mw + 1000 * $total}]
    if {![dict exists $estimates $cell]} { stop "the engine's sign-off configuration gives no power for $cell" }
    set estimate_mw [expr {$estimate_mw + [dict get $estimates $cell]}]
  } elseif {$cell eq $tile_master} {
    incr tile_count
  }
}
set tiles_mw [expr {$macro_mw - $memory_view_mw - $estimate_mw}]
line [format "tile   %.2f mW, %.1f mA a rail at %.2f V" $tile_mw [expr {$tile_mw / $volts}] $volts]
line [format "engine %.2f mW, %.1f mA a rail at %.2f V" $engine_mw [expr {$engine_mw / $volts}] $volts]
line [format "engine share: %d tiles %.2f mW (%.2f each), %d memories %.2f mW (views %.2f, estimates %.2f)," \
  $tile_count $tiles_mw [expr {$tiles_mw / $tile_count}] $memory_count [expr {$memory_view_mw + $estimate_mw}] \
  $memory_view_mw $estimate_mw] [format "hub cells %.2f mW" [expr {$engine_mw - $macro_mw}]]
line [format "32 engines %.2f A a rail" [expr {32 * $engine_mw / $volts / 1000}]]

# STATIC DROP
section "STATIC DROP (worst node of each rail; limit of the level from its sign-off configuration)"
proc drop_limit {level} {
  foreach line [configuration $level] {
    if {[regexp {^ir_drop_pct\s*=\s*(\S+)} $line -> limit]} { return $limit }
  }
  stop "no ir_drop_pct in the $level sign-off configuration"
}
set tile_drops {}
foreach {level run} [list tile $tile_run engine $engine_run] {
  set limit [drop_limit $level]
  foreach net $supply_nets {
    set supply [supply_volts $run $net]
    set worst -1
    set at {}
    set tile_worst -1
    set tile_at {}
    foreach line [lrange [read_lines $run/ir/$net.voltage.csv] 1 end] {
      if {$line eq ""} continue
      lassign [split $line ,] instance - layer x y voltage
      set drop [expr {$net eq "VSS" ? $voltage : $supply - $voltage}]
      if {$drop > $worst} {
        set worst $drop
        set at [list [string map {\\ {}} $instance] $layer $x $y]
      }
      if {[string match u_tile_* $instance] && $drop > $tile_worst} {
        set tile_worst $drop
        set tile_at [list $instance $x $y]
      }
    }
    if {$worst < 0} { stop "no nodes in $run/ir/$net.voltage.csv" }
    set percent [expr {100 * $worst / $volts}]
    line [format "%-6s %s %.2f mV %.3f%% (limit %s%%) at %s %s (%.3f, %.3f)" $level $net [expr {1000 * $worst}] \
      $percent $limit {*}$at]
    if {$level eq "tile"} {
      dict set tile_drops $net $percent
    } elseif {$tile_worst >= 0} {
      set tile_percent [expr {100 * $tile_worst / $volts}]
      set tile_drop [dict get $tile_drops $net]
      line [format "engine %s at the tile supply node %.2f mV %.3f%% at %s (%.3f, %.3f);" \
        $net [expr {1000 * $tile_worst}] $tile_percent {*}$tile_at] \
        [format "with the tile's own %.3f%%: %.3f%% (limit 2%%)" $tile_drop [expr {$tile_percent + $tile_drop}]]
    }
  }
}

# BUMPS
section "BUMPS (model of the node's micro-bumps, from the floorplan)"
foreach net $supply_nets {
  set xs {}
  set ys {}
  set pads {}
  foreach line [read_lines $engine_folder/bumps_$net.csv] {
    if {$line eq ""} continue
    lassign [lmap field [split $line ,] { string trim $field }] x y pad
    lappend xs $x
    lappend ys $y
    lappend pads $pad
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set points 0
  foreach line [read_lines $engine_folder/feed_points.toml] {
    if {[string match "sources.$net =*" $line]} { set points [regexp -all {\["M9"} $line] }
  }
  line [format "%s %d bumps, pads %s um, pitch %.1f um, first at (%.1f, %.1f)," $net [llength $pads] \
    [lindex [lsort -unique $pads] 0] $pitch [lindex $xs 0] [lindex $ys 0]] \
    "columns x [join $xs ,], rows y [join $ys ,], $points feed points on M9"
  line [format "%s %.2f mA a bump on average" $net [expr {$engine_mw / $volts / [llength $pads]}]]
}

# LAYOUT OF THE ENGINE
# The outline, the notch's blockages, the tiles' places and the M6 tracks come from the DEF of
# the sign-off run, read as text up to its nets. A rectangle has no notch, and its notch figures
# are left out.
set die {}
set tracks {}
set tile_places {}
set blockages {}
set in_blockages 0
set tile_pattern "^\\s*- (u_tile_\\d+) $tile_master \\+ (?:FIXED|PLACED) \\( (\\d+) (\\d+) \\) (\\S+)"
set blockage_pattern {^\s*- (LAYER (\S+)|PLACEMENT)( \+ SOFT)? RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)}
set channel [open $engine_run/layout/final.def]
while {[gets $channel def_line] >= 0} {
  if {[string match "SPECIALNETS*" $def_line] || [string match "NETS*" $def_line]} break
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $def_line -> def_units] && $def_units != 1000} {
    stop "the DEF has $def_units units a micron, 1000 expected"
  } elseif {[regexp {^DIEAREA (.*);} $def_line -> points]} {
    set die [lmap value [regexp -all -inline {\-?\d+} $points] { expr {$value} }]
  } elseif {[regexp {^TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER M6} $def_line -> start count step]} {
    set tracks [list $start $count $step]
  } elseif {[regexp $tile_pattern $def_line -> tile x y orientation]} {
    dict set tile_places $tile [list $x $y $orientation]
  } elseif {[string match "BLOCKAGES*" $def_line]} {
    set in_blockages 1
  } elseif {[string match "END BLOCKAGES*" $def_line]} {
    set in_blockages 0
  } elseif {$in_blockages && [regexp $blockage_pattern $def_line -> kind layer soft x0 y0 x1 y1]} {
    lappend blockages [list [expr {$layer eq "" ? "placement" : $layer}] [expr {$soft ne ""}] $x0 $y0 $x1 $y1]
  }
}
close $channel
# A rectangle's DIEAREA gives two corners, which are written out as four in the L's order.
if {[llength $die] == 4} {
  lassign $die x0 y0 x1 y1
  set die [list $x0 $y0 $x0 $y1 $x1 $y1 $x1 $y0]
}
if {[llength $die] ni {8 12}} {
  stop "the DEF outline has [expr {[llength $die] / 2}] corners, a rectangle has 4 and an L 6"
}
if {![llength $tracks] || [dict size $tile_places] != 8} { stop "the DEF gives no M6 tracks or not eight tiles" }

set xs [lmap {x y} $die { set x }]
set ys [lmap {x y} $die { set y }]
set die_x0 [tcl::mathfunc::min {*}$xs]
set die_y0 [tcl::mathfunc::min {*}$ys]
set die_x1 [tcl::mathfunc::max {*}$xs]
set die_y1 [tcl::mathfunc::max {*}$ys]
set notch {}
if {[llength $die] == 12} {
  foreach {x y} $die {
    if {$x != $die_x0 && $x != $die_x1 && $y != $die_y0 && $y != $die_y1} { set inner [list $x $y] }
  }
  if {![info exists inner]} { stop "the DEF outline has no inner corner" }
  lassign $inner notch_x notch_y

  # The notch runs from the inner corner to the corner of the box that the outline leaves out.
  set corner_pairs [lmap {x y} $die { list $x $y }]
  foreach x [list $die_x0 $die_x1] {
    foreach y [list $die_y0 $die_y1] {
      if {[list $x $y] ni $corner_pairs} { set outer [list $x $y] }
    }
  }
  lassign $outer outer_x outer_y
  set notch [list [expr {min($notch_x, $outer_x)}] [expr {min($notch_y, $outer_y)}] \
    [expr {max($notch_x, $outer_x)}] [expr {max($notch_y, $outer_y)}]]
}

proc covers {box area} {
  expr {[lindex $box 0] <= [lindex $area 0] && [lindex $box 1] <= [lindex $area 1] &&
        [lindex $box 2] >= [lindex $area 2] && [lindex $box 3] >= [lindex $area 3]}
}
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

section [expr {[llength $notch] ? "NOTCH (um)" : "OUTLINE (um)"}]
line "outline box [microns $die_x0] [microns $die_y0] [microns $die_x1] [microns $die_y1]," \
  "polygon [join [lmap {x y} $die { format "(%s, %s)" [microns $x] [microns $y] }] { }]"
if {[llength $notch]} {
  lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
  set notch_area [expr {($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0) / 1e6}]
  line "notch [join [lmap value $notch { microns $value }] { }], [format %.1f $notch_area] um2"
  set routing_layers {}
  set placement hard-missing
  foreach blockage $blockages {
    lassign $blockage layer soft x0 y0 x1 y1
    if {![covers [list $x0 $y0 $x1 $y1] $notch]} continue
    if {$layer eq "placement"} {
      set placement [expr {$soft ? "soft" : "hard"}]
    } else {
      lappend routing_layers $layer
    }
  }
  line "layout blockages over the notch: placement $placement, routing [join [lsort -dictionary $routing_layers] ,]"
} else {
  line [format "rectangle, %.1f um2" [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0) / 1e6}]]
}

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $tile_views.lef
read_lef $engine_folder/dsl_engine.lef
set tech [ord::get_db_tech]
set lef_units [$tech getDbUnitsPerMicron]
if {$lef_units != 1000} { stop "the technology LEF has $lef_units units a micron, the DEF 1000" }

set engine_master [[ord::get_db] findMaster dsl_engine]
set size "SIZE [microns [$engine_master getWidth]] x [microns [$engine_master getHeight]]"
if {[llength $notch]} {
  set abstract_layers {}
  foreach box [$engine_master getObstructions] {
    if {[covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch]} {
      lappend abstract_layers [[$box getTechLayer] getName]
    }
  }
  set covered [lsort -dictionary -unique $abstract_layers]
  if {![llength $covered]} { set covered none }
  line "abstract (dsl_engine.lef) $size, obstructions over the notch on [join $covered ,]"
} else {
  line "abstract (dsl_engine.lef) $size"
}

# PINS BY EDGE
# Each pin is given to the outline edge that its shape touches. The notch edges are named by
# the side of the notch that they face.
set edges {}
foreach {x y} $die {x_next y_next} [concat [lrange $die 2 end] [lrange $die 0 1]] {
  if {$y == $y_next} {
    set name [expr {$y == $die_y0 ? "south" : $y == $die_y1 ? "north" : "notch_south"}]
    lappend edges [list $name y $y [expr {min($x, $x_next)}] [expr {max($x, $x_next)}]]
  } else {
    set name [expr {$x == $die_x0 ? "west" : $x == $die_x1 ? "east" : "notch_west"}]
    lappend edges [list $name x $x [expr {min($y, $y_next)}] [expr {max($y, $y_next)}]]
  }
}

set pin_groups {}
set supply_shapes {}
foreach mterm [$engine_master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      dict lappend supply_shapes $name $box
    }
    continue
  }
  set place [list inside - 0]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    foreach edge $edges {
      lassign $edge edge_name axis at low high
      if {$axis eq "y" && $y0 <= $at && $y1 >= $at && $x0 >= $low && $x1 <= $high} {
        set place [list $edge_name $layer [expr {($x0 + $x1) / 2}]]
      }
      if {$axis eq "x" && $x0 <= $at && $x1 >= $at && $y0 >= $low && $y1 <= $high} {
        set place [list $edge_name $layer [expr {($y0 + $y1) / 2}]]
      }
    }
  }
  lassign $place edge_name layer along
  lassign [port_base $name] base bit
  dict lappend pin_groups [list $edge_name $layer $base] [list $bit $along]
}

section "PINS BY EDGE (edge layer group bits span_um)"
set edge_totals {}
foreach key [lsort -dictionary [dict keys $pin_groups]] {
  lassign $key edge layer base
  set members [dict get $pin_groups $key]
  set bits [lmap member $members { lindex $member 0 }]
  set places [lmap member $members { lindex $member 1 }]
  dict incr edge_totals $edge [llength $members]
  line [format "%-11s %-3s %-16s %4d  %s to %s" $edge $layer [bus_label $base $bits] [llength $members] \
    [microns [tcl::mathfunc::min {*}$places]] [microns [tcl::mathfunc::max {*}$places]]]
}
set edge_names {south west north east inside}
if {[llength $notch]} { set edge_names {south west north east notch_south notch_west inside} }
foreach edge $edge_names {
  set count [expr {[dict exists $edge_totals $edge] ? [dict get $edge_totals $edge] : 0}]
  line "total $edge $count"
}
dict for {net shapes} $supply_shapes {
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  if {![llength $notch]} {
    line "supply $net [llength $shapes] straps on [join $layers ,]"
    continue
  }
  set in_notch 0
  foreach shape $shapes {
    if {[overlaps [lrange $shape 1 4] $notch]} { incr in_notch }
  }
  line "supply $net [llength $shapes] straps on [join $layers ,], $in_notch over the notch"
}

# M6 TRACKS OVER THE TILE
# The engine's horizontal M6 tracks over each tile, against the tile's M6 pin and obstruction
# shapes. A track is free when a wire of the layer's width on it keeps the spacing that the
# technology LEF asks of the nearest shape over the tile's full width.
set layer [$tech findLayer M6]
set wire_width [$layer getWidth]
set tile_lef [[ord::get_db] findMaster $tile_master]
set tile_width [$tile_lef getWidth]
set tile_height [$tile_lef getHeight]
set shapes {}
foreach mterm [$tile_lef getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer} continue
      lappend shapes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach box [$tile_lef getObstructions] {
  if {[$box getTechLayer] ne $layer} continue
  lappend shapes [list obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set shape_names [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
lassign $tracks track_start track_count track_step

section "M6 TRACKS OVER THE TILE (pitch [microns $track_step] um, wire [microns $wire_width] um;\
  M6 shapes of the tile: [join $shape_names ,])"
foreach tile [lsort -dictionary [dict keys $tile_places]] {
  lassign [dict get $tile_places $tile] tile_x tile_y orientation
  if {$orientation ni {N FN}} { stop "$tile is placed $orientation; only N and FN keep the tile's M6 rows" }
  set total 0
  set covered 0
  set spaced 0
  set runs {}
  set run 0
  for {set index 0} {$index < $track_count} {incr index} {
    set track [expr {$track_start + $index * $track_step}]
    if {$track < $tile_y || $track > $tile_y + $tile_height} continue
    incr total
    set low [expr {$track - $tile_y - $wire_width / 2}]
    set high [expr {$track - $tile_y + $wire_width / 2}]
    set state free
    foreach shape $shapes {
      lassign $shape - x0 y0 x1 y1
      set spacing [$layer getSpacing [expr {min($x1 - $x0, $y1 - $y0)}] [expr {max($x1 - $x0, $y1 - $y0)}]]
      if {$low < $y1 && $high > $y0} { set state covered; break }
      if {$low < $y1 + $spacing && $high > $y0 - $spacing} { set state spaced }
    }
    if {$state eq "free"} {
      incr run
      continue
    }
    if {$run} { lappend runs $run }
    set run 0
    incr [expr {$state eq "covered" ? "covered" : "spaced"}]
  }
  if {$run} { lappend runs $run }
  set free [expr {$total - $covered - $spaced}]
  set histogram {}
  foreach length $runs { dict incr histogram $length }
  line [format "%-8s y %s to %s: %d tracks, %d under a shape, %d within its spacing, %d free (%.1f%%), free runs %s" \
    $tile [microns $tile_y] [microns [expr {$tile_y + $tile_height}]] $total $covered $spaced $free \
    [expr {100.0 * $free / $total}] [join [lmap {length count} $histogram { set _ "${count}x$length" }] { }]]
}

# PORT BUDGETS
# The SDC's delays as written back by the timer, grouped by bus, with the sign-off
# configuration's port limits beside them.
proc port_limits {level} {
  set blocks {}
  set current {}
  foreach line [configuration $level] {
    if {[regexp {^\[\[?([^\]]+)\]\]?} $line -> header]} {
      if {[dict size $current]} { lappend blocks $current }
      set current [expr {$header eq "timing.port" ? {kind port} : {}}]
      continue
    }
    if {![dict size $current] || ![regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} continue
    set value [string map {\[ "" \] "" \" "" , " "} $value]
    dict set current $key $value
  }
  if {[dict size $current]} { lappend blocks $current }
  return $blocks
}

proc limit_of {blocks port mode direction} {
  set found -
  foreach block $blocks {
    if {![dict exists $block ${direction}_ns]} continue
    if {[dict exists $block modes] && $mode ni [dict get $block modes]} continue
    foreach pattern [dict get $block name] {
      if {[string match $pattern $port] || [string match $pattern [lindex [port_base $port] 0]]} {
        set found [format %g [expr {1000 * [lindex [dict get $block ${direction}_ns] 1]}]]
      }
    }
  }
  return $found
}

foreach level {tile engine} {
  foreach mode {func shift} {
    foreach corner $corners {
      if {![llength [session_rows budget $level $mode $corner]]} { stop "the $level $mode session at $corner gave no budget" }
    }
  }
}
section "PORT BUDGETS (ps; level mode direction ports clock max min driver load_fF toml_max;\
  by corner the reference register's latency and name)"
foreach level {tile engine} {
  set blocks [port_limits $level]
  foreach mode {func shift} {
    set groups {}
    set references {}
    foreach row [session_rows budget] {
      lassign $row row_level row_mode corner port direction clock min max reference arrival driver load
      if {$row_level ne $level || $row_mode ne $mode} continue
      lassign [port_base $port] base bit
      set limit [limit_of $blocks $port $mode $direction]
      set key [list $direction $base $clock $max $min $driver $load $limit]
      if {$corner eq [lindex $corners 0]} { dict lappend groups $key $bit }
      dict set references $key $corner [list $reference $arrival]
    }
    foreach key [lsort -dictionary [dict keys $groups]] {
      lassign $key direction base clock max min driver load limit
      set refs [lmap corner $corners {
        lassign [dict get $references $key $corner] reference arrival
        format "%s %s %s" $corner $arrival $reference
      }]
      line [format "%-6s %-5s %-6s %-18s %-8s %5s %3s %-17s %2s %5s  %s" $level $mode $direction \
        [bus_label $base [dict get $groups $key]] $clock $max $min $driver $load $limit [join $refs ", "]]
    }
    set bounded {}
    foreach row [session_rows max_delay] {
      lassign $row row_level row_mode port value
      if {$row_level eq $level && $row_mode eq $mode} { dict lappend bounded $value $port }
    }
    dict for {value ports} $bounded {
      line [format "%-6s %-5s bound  %s max_delay %s, no hold check" $level $mode [join [lsort -unique $ports] ,] $value]
    }
  }
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $text \n]
close $channel
puts "integration figures: written to $output"
