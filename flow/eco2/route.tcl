source [file join [file dirname [info script]] setup.tcl]

# SCRATCH SESSION
# Only the ECO's nets are routed. Every other net keeps its wiring as special wires, which the
# router neither moves nor rips up. A net that gained pins keeps its wiring on a held copy, less
# one segment near its new pins, which becomes a pin of the net: the router joins the new pins to
# that segment, and the splice adds the new branch to the old wiring.
read_def $::results/eco_edit.def
source $::results/eco2_nets.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
lassign [split $eco_route_layers -] bottom_layer top_layer

proc hold_wiring {net held {skip {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set swire [odb::dbSWire_create $held ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set box [$shape getBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
    } else {
      set rect [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$rect eq $skip} continue
      odb::dbSBox_create $swire [$shape getTechLayer] {*}[lrange $rect 1 end] NONE
    }
  }
  odb::dbWire_destroy $wire
}

# HELD NETS
set routed [concat $eco_new_nets $eco_rerouted_nets [lmap entry $eco_extended_nets { lindex $entry 0 }]]
set held_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed} continue
  hold_wiring $net $net
  $net setSpecial
  incr held_count
}

# TAPS
set report [open $::results/reports/eco2_taps.txt w]
set taps [open $::results/eco2_taps.txt w]
foreach entry $eco_extended_nets {
  lassign $entry name new_pins
  set net [$block findNet $name]
  set tap [tap_segment $net $new_pins]
  if {$tap eq ""} { error "eco2: no segment of $name to tap" }
  lassign $tap segment distance
  set held [odb::dbNet_create $block ${name}_held]
  hold_wiring $net $held $segment
  $held setSpecial
  foreach iterm [$net getITerms] {
    set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {$pin ni $new_pins} {
      $iterm disconnect
      $iterm connect $held
    }
  }
  set port [odb::dbBTerm_create $net ${name}_tap]
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [$tech findLayer [lindex $segment 0]] {*}[lrange $segment 1 end]
  $pin setPlacementStatus FIRM
  puts $taps "$name $segment"
  puts $report [format "%s tap %s %.3f %.3f %.3f %.3f, %.1f um from the new pins" $name [lindex $segment 0] \
    {*}[lmap value [lrange $segment 1 end] { expr {$value / double($dbu)} }] [expr {$distance / $dbu}]]
}
close $report
close $taps
puts "eco2: $held_count nets held, [llength $routed] routed"

# ROUTING
set_routing_layers -signal $eco_route_layers -clock $eco_route_layers
global_route -allow_congestion
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::results/reports/eco2_route_drc.rpt -verbose 1
write_def $::results/eco_scratch.def
set channel [open $::results/eco2_routed_nets.txt w]
puts $channel [join $routed \n]
close $channel
