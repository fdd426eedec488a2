source [file join [file dirname [info script]] setup.tcl]

read_stage eco_edit
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
read_spef $results/eco_edit.spef

with_output_to_variable limits { report_check_types -violators -max_slew -max_capacitance -max_fanout }
set misses [expr {[worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin || [string match *VIOLATED* $limits]}]

if {$misses} {
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }

  # REPAIR
  # Design repair runs only on limits that the extracted layout breaks, since on the whole engine
  # it would buffer long wires that meet every limit.
  global_route -start_incremental
  if {[string match *VIOLATED* $limits]} { repair_design }
  if {[worst_slack -max] < $setup_margin} { repair_timing -setup -setup_margin $setup_margin }
  if {[worst_slack -min] < $hold_margin} {
    set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}]
    unset_dont_use $delay_cells
    set ::hold_repair_options {}
    source_hook repair_hold
    repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
    set_dont_use $delay_cells
  }

  # A resized cell keeps its new size only where that fits in its place: its box must stay inside
  # a free stretch of its row. Every cell of the start stays where it is, and only new buffers
  # are legalized.
  set rows {}
  foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  proc eco_fits {inst rows} {
    set box [$inst getBBox]
    if {[$box xMax] > [[[ord::get_db_block] getCoreArea] xMax]} { return 0 }
    if {![dict exists $rows [$box yMin]]} { return 1 }
    foreach other [dict get $rows [$box yMin]] {
      lassign $other left right name
      if {$name ne [$inst getName] && $left < [$box xMax] && $right > [$box xMin]} { return 0 }
    }
    return 1
  }

  set reverted 0
  set resized 0
  set held {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      lappend moving $inst
      continue
    }
    lassign [dict get $placed $name] master location
    if {[[$inst getMaster] getName] ne $master} {
      if {[eco_fits $inst $rows]} {
        incr resized
      } else {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr reverted
      }
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  connect_supplies
  puts "eco repair: [llength $moving] cells new, $resized resized in place, $reverted sizes taken back"

  set moved {}
  foreach inst $held {
    lassign [dict get $placed [$inst getName]] master location
    if {[$inst getLocation] ne $location} { lappend moved [$inst getName] }
  }
  if {[llength $moved]} { error "eco repair: [llength $moved] start cells moved, such as [lrange $moved 0 4]" }

  set rewired 0
  foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rewired
  }
  foreach inst $moving {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco repair: $rewired nets to route again"
  global_route -end_incremental

  # ROUTING
  lassign [split $signal_layers -] bottom_layer top_layer
  for {set round 1} {1} {incr round} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $results/reports/eco_drc.rpt -verbose 0
    set channel [open $results/reports/eco_drc.rpt]
    set marked [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
    close $channel
    if {![llength $marked]} break
    if {$round == 5} { error "eco repair: routing markers remain on [llength $marked] nets: $marked" }
    foreach entry $marked {
      set net [$block findNet [string range $entry 4 end]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco repair: round $round left markers on [llength $marked] nets, routed again"
  }
  check_placement
} else {
  puts "eco repair: no timing or design rule misses, the edited layout stands"
}

write_stage eco
extract_wires eco
report_stage eco
