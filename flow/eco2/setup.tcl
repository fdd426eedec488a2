source [file join [file dirname [file normalize [info script]]] .. engine setup.tcl]

# ECO 2
# The two-cycle done pulse, built from the hub's spare cells on release 1.3's final layout. Every
# object is found from the registers of the RTL named here.
set eco_prefix eco2_
set eco_done_register done
set eco_run_done_register u_egress_feeder.done
set eco_config_register u_ingress_feeder.cfg_plain_map

# Bit 69 of the header copies the logic of bit 68, whose output slots give the selects.
set eco_header_register {u_ingress_feeder.header[68]}
set eco_slot_registers {
  {u_ingress_fifo.slot_data[0][68]} {u_ingress_fifo.slot_data[1][68]}
  {u_ingress_fifo.slot_data[0][69]} {u_ingress_fifo.slot_data[1][69]}
}

# The new branches are routed on these layers alone, so that the wiring from V5 up stays as it was.
set eco_route_layers M2-M5
set eco_held_layers {V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad}

# A tap keeps this far from the net's wiring on the held layers, in microns.
set eco_tap_clearance 1.0

# A segment gives the router room to land a via only if it spans a few tracks.
set eco_tap_length 0.3

# The boxes of a net's wiring that touch the held layers.
proc held_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $boxes }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL"} { lappend layers [[$box getTechLayer] getName] }
      }
    } else {
      set layers [[$shape getTechLayer] getName]
    }
    foreach layer $layers {
      if {$layer in $::eco_held_layers} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        break
      }
    }
  }
  return $boxes
}

# The segment on the routing layers nearest to the new pins, clear of the held layers' wiring.
proc tap_segment {net new_pins} {
  set block [$net getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[$block getDataBase] getTech]
  lassign [lmap layer [split $::eco_route_layers -] { [$tech findLayer $layer] getRoutingLevel }] bottom top
  set held [held_boxes $net]
  set clearance [expr {round($::eco_tap_clearance * $dbu)}]
  lassign {0 0} cx cy
  foreach pin $new_pins {
    set box [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
    set cx [expr {$cx + ([$box xMin] + [$box xMax]) / 2.0 / [llength $new_pins]}]
    set cy [expr {$cy + ([$box yMin] + [$box yMax]) / 2.0 / [llength $new_pins]}]
  }
  set best ""
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {[$shape isVia]} continue
    set level [[$shape getTechLayer] getRoutingLevel]
    if {$level < $bottom || $level > $top} continue
    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {max([$shape getDX], [$shape getDY]) < $::eco_tap_length * $dbu} continue
    set clear 1
    foreach hbox $held {
      lassign $hbox x0 y0 x1 y1
      if {[lindex $rect 2] + $clearance > $x0 && [lindex $rect 0] - $clearance < $x1 &&
          [lindex $rect 3] + $clearance > $y0 && [lindex $rect 1] - $clearance < $y1} { set clear 0; break }
    }
    if {!$clear} continue
    set dx [expr {max(0, max([lindex $rect 0] - $cx, $cx - [lindex $rect 2]))}]
    set dy [expr {max(0, max([lindex $rect 1] - $cy, $cy - [lindex $rect 3]))}]
    set score [expr {$dx + $dy}]
    if {$best eq "" || $score < [lindex $best 1]} {
      set best [list [concat [[$shape getTechLayer] getName] $rect] $score]
    }
  }
  return $best
}
