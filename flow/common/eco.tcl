read_stage route
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# Sign-off's own parasitics, where given, so that the repair sees the misses that it reported.
# Its files are named by the corner in capitals.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get $corner_tag $corner].spef
  }
} else {
  extract_wires eco_before
}
report_stage eco_before

# ROUTING
# The router can leave a few markers where new cells crowd a pin. The nets that the markers name
# lose their wires and are routed again, at most five times.
proc route_again {} {
  lassign [split $::signal_layers -] bottom_layer top_layer
  for {set round 1} {1} {incr round} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $::results/reports/eco_drc.rpt -verbose 0
    set channel [open $::results/reports/eco_drc.rpt]
    set marked [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
    close $channel
    if {![llength $marked]} break
    if {$round == 5} { error "eco: routing markers remain on [llength $marked] nets: $marked" }
    foreach entry $marked {
      set net [[ord::get_db_block] findNet [string range $entry 4 end]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: round $round left markers on [llength $marked] nets, routed again"
  }
}

# Each signal net's pins and their places, to find the wiring that the repair invalidates.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The ECO acts on misses alone, and then repairs up to the margins: repair also pads ends that
# meet hold narrowly, which would reroute a clean layout for nothing. A level may count hold
# under eco_hold_trigger as missed, where the flow's extraction reads hold better than sign-off.
with_output_to_variable limits { report_check_types -violators -max_slew -max_capacitance -max_fanout }
set misses [expr {[worst_slack -max] < 0 || [worst_slack -min] < $eco_hold_trigger || [string match *VIOLATED* $limits]}]

if {$misses} {
  set before [net_signatures]
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # REPAIR
  global_route -start_incremental
  repair_design
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only

  # Only new and resized cells move; the rest is held where the router found it.
  set held {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set current [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $placed $name] || [dict get $placed $name] ne $current} {
      incr changed
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  connect_supplies

  set after [net_signatures]
  set rewired 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rewired
  }
  puts "eco: $changed cells new or changed, $rewired nets to route again"
  global_route -end_incremental

  route_again
  check_placement
} else {
  puts "eco: no timing or design rule misses, the routed layout stands"
}

# SIGN-OFF DRC MARKERS
# The router's own check does not model every via rule of the kit. A level lists the markers that
# sign-off's DRC found on its routed layout as drc_swaps, a point in microns and a master each: the
# logic cell under the point takes that master, another drive of its function whose pins the
# router reaches differently, and its nets lose their wires and are routed again.
if {[info exists drc_swaps] && [llength $drc_swaps]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rewired {}
  global_route -start_incremental
  foreach swap $drc_swaps {
    lassign $swap x y master_name
    set point_x [expr {round($x * $dbu)}]
    set point_y [expr {round($y * $dbu)}]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name for a DRC swap" }
    set found {}
    foreach inst [$block getInsts] {
      set bounds [$inst getBBox]
      if {[[$inst getMaster] isFiller] || $point_x < [$bounds xMin] || $point_x > [$bounds xMax] ||
          $point_y < [$bounds yMin] || $point_y > [$bounds yMax]} continue
      lappend found $inst
    }
    if {[llength $found] != 1} { error "eco: [llength $found] cells under the DRC marker at ($x, $y)" }
    set inst [lindex $found 0]
    puts "eco: [$inst getName] [[$inst getMaster] getName] becomes $master_name for the marker at ($x, $y)"
    $inst swapMaster $master
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      lappend rewired [$net getName]
    }
  }
  check_placement
  global_route -end_incremental
  puts "eco: [llength $drc_swaps] cells swapped for sign-off DRC markers, [llength $rewired] nets routed again"
  route_again
}

write_stage eco
extract_wires eco
report_stage eco
