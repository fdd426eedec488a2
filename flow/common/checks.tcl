# Checks that stop the flow on a constraint or floorplan fault, before time is spent on it.

# A query in the SDC that finds nothing leaves its constraint out with a warning alone, so
# queries are watched while the constraints are read.
proc note_empty_query {command code result operation} {
  if {$code == 0 && [llength $result] == 0 && "-quiet" ni $command} {
    lappend ::empty_queries $command
  }
}

proc read_constraints_strictly {{tree_built 0}} {
  set ::empty_queries {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries { trace add execution $query leave note_empty_query }
  read_constraints $tree_built
  foreach query $queries { trace remove execution $query leave note_empty_query }
  if {[llength $::empty_queries]} {
    error "checks: [llength $::empty_queries] constraint queries match nothing: [join $::empty_queries {; }]"
  }
}

proc check_constrained {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  if {[string match -nocase *unconstrained* $text]} {
    error "checks: unconstrained endpoints\n$text"
  }
  puts "checks: every endpoint is constrained"
}

# Macros are placed and fixed, inside the core, on the manufacturing grid, in one of the allowed
# orientations, and clear of each other.
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
    if {[$inst getOrient] ni $orientations} { lappend faults "$name is in orientation [$inst getOrient]" }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    foreach other [lrange $macros [expr {$i + 1}] end] {
      set b [$other getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} { error "checks: illegal macros: [join $faults {; }]" }
  puts "checks: [llength $macros] macros legal"
}

# Every supply pin is on a supply net, and each supply net is one grid. Before legalization the
# cells' rails lie off the grid, so only the grid itself is checked then.
proc check_supplies {nets {legal 1}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "checks: [llength $open] supply pins unconnected, first [lrange $open 0 9]"
  }
  foreach net $nets {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch { check_power_grid -net $net {*}$options -error_file $::results/reports/grid_$net.rpt } message]} {
      error "checks: supply net $net is not one grid: $message"
    }
  }
  puts "checks: supplies connected"
}
