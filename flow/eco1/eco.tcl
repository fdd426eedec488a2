source [file join [file dirname [info script]] setup.tcl]
source $flow_common/scan.tcl

read_db $eco_start
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
source $eco_edits

# START
# Every start cell's master and place, so that the end can show that none has moved.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [string match DECAP* [[$inst getMaster] getName]]} { incr fillers }
}
remove_fillers
puts "eco: $fillers fill cells taken out, [dict size $start_cells] start cells"

global_route -start_incremental

# The database keeps the netlist's escaped brackets in instance names, and a new name must too, or
# the parasitics of its pins are not found.
proc eco_name {name} { string map {[ \\[ ] \\]} $name }

# NETS
# A net of the new netlist is the layout's net of the same function where the old netlist
# computes it, found at its driver's pin, or else a new net.
proc eco_net {name} {
  global eco_old_nets eco_prefix block
  if {[dict exists $eco_old_nets $name]} {
    set place [dict get $eco_old_nets $name]
    if {[lindex $place 0] eq "port"} {
      set net [[$block findBTerm [lindex $place 1]] getNet]
    } else {
      set inst [$block findInst [eco_name [lindex $place 1]]]
      if {$inst eq "NULL"} { error "eco: no cell [lindex $place 1] drives $name" }
      set net [[$inst findITerm [lindex $place 2]] getNet]
    }
    if {$net eq "NULL"} { error "eco: [lindex $place 1] has no net at [lindex $place 2]" }
    return $net
  }
  set net [$block findNet $eco_prefix$name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $eco_prefix$name] }
  return $net
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# REWIRED PINS
set freed_nets {}
foreach entry $eco_rewired {
  lassign $entry cell pin net
  set inst [$block findInst [eco_name $cell]]
  if {$inst eq "NULL"} { error "eco: no cell $cell to rewire" }
  set old_net [[$inst findITerm $pin] getNet]
  if {$old_net ne "NULL"} { lappend freed_nets [$old_net getName] }
  eco_connect $inst $pin [eco_net $net]
}

# Cells that take over a new register's role keep their place under its name.
foreach entry $eco_renamed {
  lassign $entry old new
  set inst [$block findInst [eco_name $old]]
  if {$inst eq "NULL"} { error "eco: no cell $old to rename" }
  if {![$inst rename [eco_name $new]]} { error "eco: $old can't be renamed $new" }
}

# NEW CELLS
# Registers become the scan flop of their master under their own names; the clock and the scan
# input are joined once they are placed.
set new_cells {}
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master pins
  set scan_master [scan_twin [[ord::get_db] findMaster $master]]
  if {$scan_master eq "NULL"} { error "eco: $master of $name has no scan twin" }
  set inst [odb::dbInst_create $block $scan_master [eco_name $name]]
  dict for {pin net} $pins {
    if {$pin eq "CLK"} continue
    eco_connect $inst $pin [eco_net $net]
  }
  lappend new_cells $inst
  lappend new_flops $inst
}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $eco_prefix$name]
  if {$inst eq "NULL"} { error "eco: $master of $name can't be made" }
  dict for {pin net} $pins { eco_connect $inst $pin [eco_net $net] }
  lappend new_cells $inst
}

# DEAD LOGIC
# Logic that drove only the rewired pins, buffers that the layout added included, goes.
proc eco_is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]
        && ![string match TAPCELL* [$master getName]]}
}
proc eco_sweep {names} {
  global block
  set removed {}
  set pending $names
  while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    if {![eco_is_logic $driver]} continue
    set used 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne $name} { set used 1 }
    }
    if {$used} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
        lappend pending [$input getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return $removed
}
set removed [eco_sweep $freed_nets]
puts "eco: [llength $new_cells] cells added, [llength $removed] removed"
foreach name [lmap cell $eco_dead_cells { eco_name $cell }] {
  if {[dict exists $start_cells $name] && [lsearch -exact $removed $name] < 0} {
    error "eco: $name should have no loads left, but stays"
  }
}

# PLACEMENT
# Each new cell starts at the mean of the cells that it connects to, new cells counted once
# they have a place, and is legalized into the nearest gap while every start cell is held.
proc eco_neighbour_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
      lassign [scan_center $neighbour] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return {} }
  list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { dict set placed [$inst getName] 1 }
}
set waiting $new_cells
for {set round 0} {[llength $waiting] && $round < 20} {incr round} {
  set still {}
  foreach inst $waiting {
    set centre [eco_neighbour_centre $inst $placed]
    if {$centre eq {}} { lappend still $inst; continue }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $still
}
if {[llength $waiting]} { error "eco: [llength $waiting] new cells connect to nothing placed" }

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# CLOCK AND SCAN
# A new flop joins the leaf net of the nearest flop of its unit whose chain goes on to a flop of
# the same leaf, and goes between the two, so that both its scan hops stay on one leaf.
set avoided_leaves {}
foreach flop [scan_flops] {
  foreach pattern $eco_avoid_leaves_of {
    if {[string match $pattern [$flop getName]]} { dict set avoided_leaves [[[$flop findITerm CLK] getNet] getName] 1 }
  }
}
set leaf_use {}

proc eco_nearest_flop {inst pattern} {
  global new_flops block avoided_leaves leaf_use eco_flops_per_leaf
  lassign [scan_center $inst] x y
  set best ""
  set best_distance 0
  foreach flop [scan_flops] {
    if {[lsearch -exact $new_flops $flop] >= 0 || ![string match $pattern [$flop getName]]} continue
    set clock [[$flop findITerm CLK] getNet]
    if {$clock eq "NULL" || [[$flop findITerm SI] getNet] eq "NULL"} continue
    set leaf [$clock getName]
    if {[dict exists $avoided_leaves $leaf]} continue
    if {[dict exists $leaf_use $leaf] && [dict get $leaf_use $leaf] >= $eco_flops_per_leaf} continue
    set next [scan_next_flop [[$flop findITerm QN] getNet]]
    if {$next eq "" || [[$next findITerm CLK] getNet] ne $clock} continue
    lassign [scan_center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

set scan_freed {}
foreach flop $new_flops {
  set pattern ""
  foreach {unit neighbours} $eco_neighbours {
    if {[string match $unit [$flop getName]]} { set pattern $neighbours; break }
  }
  if {$pattern eq ""} { error "eco: no unit is named for [$flop getName]" }
  set neighbour [eco_nearest_flop $flop $pattern]
  if {$neighbour eq ""} { error "eco: no flop of $pattern lies near [$flop getName]" }
  eco_connect $flop CLK [[$neighbour findITerm CLK] getNet]
  dict incr leaf_use [[[$neighbour findITerm CLK] getNet] getName]
  eco_connect $flop SE [[$neighbour findITerm SE] getNet]

  set hop [[$neighbour findITerm QN] getNet]
  set next [scan_next_flop $hop]
  if {$next eq ""} { error "eco: [$neighbour getName] ends its chain" }
  set next_input [[[$next findITerm SI] getNet] getName]
  eco_connect $flop SI $hop
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  lappend scan_freed $next_input
  puts "eco: [$flop getName] on leaf [[[$flop findITerm CLK] getNet] getName] after [$neighbour getName]"
}

# Buffers that carried only the broken scan hops have no loads left.
lappend removed {*}[eco_sweep $scan_freed]
connect_supplies

# HELD PLACES
# New flops that took the names of renamed start cells are new cells.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [lsearch -exact $new_cells $inst] >= 0} continue
  lassign [dict get $start_cells $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
}
if {[llength $moved]} { error "eco: [llength $moved] start cells moved, such as [lrange $moved 0 4]" }

# ROUTING
# The nets whose pins changed lose their wires and are routed again.
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach entry $eco_rewired {
  lassign $entry cell pin
  set inst [$block findInst [eco_name $cell]]
  if {$inst eq "NULL"} {
    foreach {old new} [join $eco_renamed] { if {$old eq $cell} { set inst [$block findInst [eco_name $new]] } }
  }
  set net [[$inst findITerm $pin] getNet]
  dict set touched [$net getName] $net
}
foreach name [concat $freed_nets $scan_freed] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
for {set round 1} {1} {incr round} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/reports/eco_edit_drc.rpt -verbose 0
  set channel [open $results/reports/eco_edit_drc.rpt]
  set marked [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
  close $channel
  if {![llength $marked]} break
  if {$round == 5} { error "eco: routing markers remain on [llength $marked] nets: $marked" }
  foreach entry $marked {
    set net [$block findNet [string range $entry 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: round $round left markers on [llength $marked] nets, routed again"
}
check_placement

# RECORD
set report [open $results/reports/eco_edit_changes.txt w]
puts $report "cells_added [llength $new_cells]"
puts $report "flops_added [llength $new_flops]"
puts $report "cells_removed [llength $removed]"
puts $report "cells_renamed [llength $eco_renamed]"
puts $report "pins_rewired [llength $eco_rewired]"
puts $report "nets_rerouted [dict size $touched]"
foreach name [lsort $removed] { puts $report "removed $name" }
foreach entry $eco_renamed { puts $report "renamed [join $entry { as }]" }
close $report

write_stage eco_edit
extract_wires eco_edit
report_stage eco_edit
