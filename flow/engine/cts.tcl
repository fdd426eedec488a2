source [file join [file dirname [info script]] setup.tcl]
read_stage place
read_constraints
set block [ord::get_db_block]

# HOLD CELLS OF IDEAL CLOCKS
# Setup repair before the tree also pads hold against ideal clocks, mostly at memory inputs that
# the tree then clocks early. Those cells go, and hold is repaired on the tree.
set ideal_hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} { lappend ideal_hold_cells [$inst getName] }
}
if {[llength $ideal_hold_cells]} { remove_buffers {*}$ideal_hold_cells }
puts "cts: [llength $ideal_hold_cells] hold cells of ideal clocks removed"

# MEMORY CLOCK GATES
# Each memory clock pin sits behind a clock gate of its own. The tree builder would balance the
# gates against the registers, and the memories would then be clocked a gate and a buffer after
# them, which costs hold delay on every memory input. The gates' clock pins are therefore taken
# off the clock nets here and hung on the tree once it stands, far enough up to clock the memories
# ahead of the registers.
set memory_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memory_masters} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni $memory_clock_pin_names || $net eq "NULL"} continue
    set gate ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set gate [$other getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    lappend memory_gates [list $iterm $gate [[$gate_clock getNet] getName]]
    $gate_clock disconnect
  }
}
puts "cts: [llength $memory_gates] memory clock gates taken off the tree"

# EARLY CLOCK GATES
# The ingress stage takes the port data with no register delay, so its inputs need hold, which
# the register files' inputs, fed from the stage, can spare. The stage's gates are taken off the
# tree as well and hang, after it, on a tap of their own on the port net, so that the stage is
# clocked ahead of the other fabric registers and its gates load no tree buffer. Each gate is
# sized up to drive its 16 flops alone.
set early_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach pattern $early_clock_gates {
    if {[string match $pattern [$inst getName]]} { lappend early_gates $inst; break }
  }
}
set early_clock_net ""
foreach gate $early_gates {
  set net [[$gate findITerm CLK] getNet]
  if {[llength [$net getBTerms]] != 1} { error "cts: [$gate getName] is not clocked from a port" }
  if {$early_clock_net ne "" && $net ne $early_clock_net} { error "cts: the early gates are on two clocks" }
  set early_clock_net $net
  [$gate findITerm CLK] disconnect
  $gate swapMaster [[ord::get_db] findMaster $early_clock_gate_master]
}
puts "cts: [llength $early_gates] early clock gates taken off the tree"

# CLOCK TREE
# The tiles stay on the tree as sinks with the insertion delay of their Liberty view, so each
# tile's clk pin is fed early by that delay.
set clock_tree_options [list -buf_list $clock_buffers]
source_hook cts
clock_tree_synthesis {*}$clock_tree_options

# Leaf nets of the tree under a root net: nets behind tree buffers alone, never behind a clock
# gate, that reach register clock pins.
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The early gates' tap sits amid them, so that the port net stays short.
if {[llength $early_gates]} {
  set xs {}
  set ys {}
  foreach gate $early_gates {
    lassign [$gate getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set root_net $early_clock_net
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $early_clock_tap] clkbuf_early_[$early_clock_net getName]]
  set net [odb::dbNet_create $block clknet_early_[$early_clock_net getName]]
  $net setSigType CLOCK
  [$tap findITerm A] connect $root_net
  [$tap findITerm Y] connect $net
  foreach gate $early_gates { [$gate findITerm CLK] connect $net }
  $tap setLocation [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  $tap setPlacementStatus PLACED
  puts "cts: [llength $early_gates] early clock gates on [$net getName], tapped from [$root_net getName]"
}

# Each memory clock gate hangs on the tree net, on the path from the root to the leaf buffer
# nearest its memory, that is latest while still early enough: a tap buffer beside the net's
# driver and the gate beside the memory clock pin must bring the clock to the pin
# memory_clock_lead ahead of the mean register arrival at the slow corner. The tap keeps the long
# wire to the gate off the tree's own nets, whose other sinks would be slowed by it. The fabric
# tree is too shallow for that lead, so its gates end on the port net itself, and hold repair
# pads what is left at the register files' pins.
read_constraints 1
estimate_parasitics -placement
proc mean_leaf_arrival {leaves} {
  set arrivals {}
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
      lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Arrival at a tree net: at its buffer's output, or zero at a clock port.
proc tree_net_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq ""} { return 0.0 }
  get_property [get_pins [$driver getName]/Y] arrival_max_rise
}

set leaves_of {}
set means {}
set memory_taps {}
foreach entry $memory_gates {
  lassign $entry iterm gate root
  if {![dict exists $leaves_of $root]} {
    set leaves [register_leaves [$block findNet $root]]
    if {![llength $leaves]} { error "cts: the tree of $root reaches no register" }
    dict set leaves_of $root $leaves
    dict set means $root [mean_leaf_arrival $leaves]
  }
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  foreach leaf [dict get $leaves_of $root] {
    lassign [[net_driver $leaf] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [net_driver $leaf]
      set best_distance $distance
    }
  }
  set memory [$iterm getInst]
  set target [expr {[dict get $means $root] - $memory_clock_lead - $memory_gate_delay}]
  set parent [[$best findITerm A] getNet]
  while {[tree_net_arrival $parent] > $target} {
    set driver [net_driver $parent]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set parent [[$driver findITerm A] getNet]
  }

  set name [string map {. _ [ _ ] _ \\ {}} "[$memory getName]_[[$iterm getMTerm] getName]"]
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  puts [format "cts: %s/%s behind %s on %s, which the clock reaches %.1f ps ahead of the registers' %.1f ps" \
    [$memory getName] [[$iterm getMTerm] getName] [$gate getName] [$parent getName] \
    [expr {[dict get $means $root] - [tree_net_arrival $parent]}] [dict get $means $root]]

  # A gate that ends on the port net hangs on it directly, since no tap can make it earlier. It
  # sits by the pin and drives the long wire itself, which keeps the port's load light and the
  # whole tree early, and it takes the faster Vt, since the memory still comes late.
  set driver [net_driver $parent]
  if {$driver eq ""} {
    set box [[lindex [[lindex [$parent getBTerms] 0] getBPins] 0] getBBox]
    $gate setLocation [$box xMin] [$box yMax]
    $gate swapMaster [[ord::get_db] findMaster $port_memory_gate_master]
    [$gate findITerm CLK] connect $parent
    continue
  }
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $memory_tap_buffer] clkbuf_memory_$name]
  set net [odb::dbNet_create $block clknet_memory_$name]
  $net setSigType CLOCK
  [$tap findITerm A] connect $parent
  [$tap findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  $tap setLocation {*}[$driver getLocation]
  $tap setPlacementStatus PLACED
  lappend memory_taps [list $iterm $gate $tap [expr {[dict get $means $root] - $memory_clock_lead}]]
}

# The gate delay is an estimate, and the wire from a tap to its gate can be long. A tap whose
# memory still misses its lead moves one tree level up, for at most three rounds.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set moved 0
  foreach entry $memory_taps {
    lassign $entry iterm gate tap target
    set arrival [get_property [get_pins [$gate getName]/GCLK] arrival_max_rise]
    if {$arrival <= $target + 5.0} continue
    set driver [net_driver [[$tap findITerm A] getNet]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set upper [[$driver findITerm A] getNet]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $upper
    set upper_driver [net_driver $upper]
    if {$upper_driver ne ""} { $tap setLocation {*}[$upper_driver getLocation] }
    incr moved
    puts [format "cts: round %d, %s at %.1f ps against %.1f, moved to %s" $round [$gate getName] $arrival $target \
      [$upper getName]]
  }
  if {!$moved} break
}

# SCAN ORDER BY LEAF
source $flow_common/scan.tcl
set chained 0
foreach {clock chains} $scan_chains {
  foreach chain $chains { incr chained [llength [scan_group_by_leaf [lindex $chain 0]]] }
}
if {$chained != [llength [scan_flops]]} { error "scan: the chains hold $chained of [llength [scan_flops]] flops" }
connect_supplies
detailed_placement

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
read_constraints 1
estimate_parasitics -placement
report_clock_balance cts_tree
set hold_margin $cts_hold_margin
repair_setup_and_hold
detailed_placement
connect_supplies
check_placement

write_stage cts
report_stage cts
report_clock_balance cts
