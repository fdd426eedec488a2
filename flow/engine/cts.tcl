source [file join [file dirname [info script]] setup.tcl]
read_stage place
read_constraints
set block [ord::get_db_block]

# MEMORY CLOCK PINS
# The tree builder puts the SRAMs and register files on the macro tree with the tiles, which
# balances them against the tiles' insertion delay and clocks them well before the registers
# that talk to them. Their clock pins are therefore taken off the clock nets here and hung on
# the register tree once it stands.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memory_masters} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni $memory_clock_pin_names || $net eq "NULL"} continue
    lappend memory_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $memory_clock_pins] memory clock pins taken off the tree"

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
  error "cts: clock net [$net getName] has no driver"
}

# Memories whose data inputs come straight from the ports, through port buffers at most.
proc fed_by_ports {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $::memory_clock_pin_names} continue
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 3} {incr depth} {
      if {[llength [$net getBTerms]]} { return 1 }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  return 0
}

# Each memory clock pin gets a buffer of its own beside it, on the parent net of the nearest
# leaf buffer of its clock, so that it sees the clock when the registers beside it do. A memory
# clock pin loads as much as some fifty register clock pins, so the buffer is the strongest of
# the tree's. The write clock of a memory that the ports feed comes from one level further up:
# the port data then needs less hold delay, and the write side has most of its period to spare.
set dbu [$block getDbUnitsPerMicron]
set leaves_of {}
foreach entry $memory_clock_pins {
  lassign $entry iterm root
  if {![dict exists $leaves_of $root]} {
    set leaves [register_leaves [$block findNet $root]]
    if {![llength $leaves]} { error "cts: the tree of $root reaches no register" }
    dict set leaves_of $root $leaves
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
  set parent [[$best findITerm A] getNet]
  if {[[$iterm getMTerm] getName] in {clk wclk} && [fed_by_ports $memory]} {
    set upper [net_driver $parent]
    if {[string match BUF* [[$upper getMaster] getName]]} { set parent [[$upper findITerm A] getNet] }
  }
  set name [string map {. _ [ _ ] _ \\ {}} "[$memory getName]_[[$iterm getMTerm] getName]"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers end]] clkbuf_memory_$name]
  set net [odb::dbNet_create $block clknet_memory_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s behind %s on %s, beside %s %.1f um away" [$memory getName] [[$iterm getMTerm] getName] \
    [$buffer getName] [$parent getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
connect_supplies
detailed_placement

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
read_constraints 1
estimate_parasitics -placement
report_clock_balance cts_tree
repair_setup_and_hold
detailed_placement
connect_supplies
check_placement

write_stage cts
report_stage cts
report_clock_balance cts
