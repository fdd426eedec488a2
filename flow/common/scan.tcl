proc scan_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "scan: no net $name" }
  return $net
}

# Tie cells that drive nothing once scan has taken their loads.
proc scan_remove_dead_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set used 1 }
    }
    if {!$used} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { odb::dbNet_destroy $net }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# A test pin that the RTL ties off gets the scan enable; one that the RTL drives keeps its logic.
proc scan_tied {net} {
  if {$net eq "NULL"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# The scan flop that replaces a DFFHQN or DFFLQN master, of the same Vt, or NULL.
proc scan_twin {master {scan_size x1}} {
  if {![regexp {^DFF([HL])QNx\d_ASAP7_75t_(\w+)$} [$master getName] -> edge vt]} { return NULL }
  [ord::get_db] findMaster SDF${edge}${scan_size}_ASAP7_75t_$vt
}

# OpenROAD's own scan commands fail on ASAP7, so scan is inserted on the database. Every DFFHQN
# and DFFLQN becomes the scan flop of its Vt under the same name, and the scan enable goes to the
# flops and to the test pin of every clock gate. The scan flops have QN alone, like the flops
# that they replace, so every chain inverts at each stage.
proc scan_replace_flops {enable_port {scan_size x1}} {
  set block [ord::get_db_block]
  set enable [scan_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master] && [$inst findITerm SE] ne "NULL"} {
      if {[scan_tied [[$inst findITerm SE] getNet]]} { scan_connect $inst SE $enable }
      continue
    }
    set scan_master [scan_twin [$inst getMaster] $scan_size]
    if {$scan_master eq "NULL"} continue
    set name [$inst getName]
    set scan [odb::dbInst_create $block $scan_master ${name}__scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { [$scan findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  set ties [scan_remove_dead_ties]
  puts "scan: $swapped flops swapped, $ties tie cells removed"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cuts the flops into horizontal slabs of equal count, south first.
proc scan_slabs {flops count} {
  set ranked [lsort -integer -index 0 [lmap inst $flops { list [lindex [scan_center $inst] 1] $inst }]]
  set slabs {}
  set total [llength $ranked]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend slabs [lmap entry [lrange $ranked $first $last] { lindex $entry 1 }]
  }
  return $slabs
}

# Orders a slab as a serpentine of horizontal bands. The first band is the one nearest the
# scan input and runs away from it; an even number of bands brings the chain back to that side.
proc scan_serpentine {flops port} {
  set points [lmap inst $flops { concat [scan_center $inst] [list $inst] }]
  set ys [lmap point $points { lindex $point 1 }]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set bands [expr {max(2, 2 * round(sqrt([llength $flops]) / 4.0))}]
  set height [expr {max(1.0, double($high - $low + 1) / $bands)}]

  set pin_box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set die [[ord::get_db_block] getDieArea]
  set from_top [expr {abs($pin_y - $high) < abs($pin_y - $low)}]
  set away_west [expr {[$pin_box xMin] >= ([$die xMin] + [$die xMax]) / 2}]

  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set members {}
    foreach point $points {
      set slot [expr {min($bands - 1, int(([lindex $point 1] - $low) / $height))}]
      if {$from_top} { set slot [expr {$bands - 1 - $slot}] }
      if {$slot == $band} { lappend members $point }
    }
    set westward [expr {($band % 2 == 0) == $away_west}]
    set members [lsort -integer -index 0 [expr {$westward ? "-decreasing" : "-increasing"}] $members]
    foreach point $members { lappend order [lindex $point 2] }
  }
  return $order
}

# Splits flops by the net at their clock pin, in the order of the nets' names.
proc scan_domains {flops} {
  set domains {}
  foreach flop $flops {
    dict lappend domains [[[$flop findITerm CLK] getNet] getName] $flop
  }
  lmap name [lsort [dict keys $domains]] { dict get $domains $name }
}

# Index of the flop nearest a port, leaving out the first stages of synchronizers.
proc scan_nearest {flops port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  foreach flop $flops index [lsearch -all $flops *] {
    if {[string match *stage1* [$flop getName]]} continue
    lassign [scan_center $flop] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} { error "scan: no flop may end the chain to $port" }
  return $best
}

# Threads one chain: scan_in -> SI, QN -> next SI, last QN -> the port's driver.
proc scan_stitch {flops in_port out_port} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm $in_port] getNet]
  set count 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set out [$flop findITerm QN]
    set previous [$out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]__scan_out"]
      $out connect $previous
    }
    incr count
  }

  # The RTL ties the scan output low, mostly behind a port buffer: that buffer now takes the
  # chain, and a bare tie cell gives way to a new buffer.
  set port_net [[$block findBTerm $out_port] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set buffer_input ""
  if {$driver ne "" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { lappend buffer_input $iterm }
    }
    if {[llength $buffer_input] != 1 || ![scan_tied [[lindex $buffer_input 0] getNet]]} {
      error "scan: $out_port is driven by logic, not by a tied port buffer"
    }
  }
  if {$buffer_input ne ""} {
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    if {$driver ne ""} { $driver disconnect }
    set name [string map {[ _ ] {}} $out_port]_scan_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [scan_center [lindex $flops end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "scan: chain $in_port -> $out_port, $count flops"
}

# The scan flop whose SI the net reaches, through buffers and inverters alone, or "" at the
# chain's end. Placement repair can put an inverter pair into a hop.
proc scan_next_flop {net} {
  set pending [list $net]
  set seen [dict create [$net getName] 1]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend pending $next
        }
      }
    }
  }
  if {[llength $found] > 1} { error "scan: [$net getName] reaches [llength $found] scan inputs" }
  return [lindex $found 0]
}

# Orders a chain's flops by the tree's leaf nets once the tree stands, so that a hop crosses
# between leaves only where one leaf's flops end. The leaves follow each other in the order in
# which the placed chain first reaches them, and the flops of a leaf keep their order. The first
# and last flops stay, so the chain keeps its ports.
proc scan_group_by_leaf {in_port} {
  set block [ord::get_db_block]
  set order {}
  set flop [scan_next_flop [[$block findBTerm $in_port] getNet]]
  while {$flop ne ""} {
    lappend order $flop
    if {[llength $order] > 100000} { error "scan: the chain from $in_port does not end" }
    set flop [scan_next_flop [[$flop findITerm QN] getNet]]
  }
  if {[llength $order] < 3} { return $order }

  set first [lindex $order 0]
  set last [lindex $order end]
  set leaves {}
  foreach flop [lrange $order 1 end-1] {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set grouped [list $first]
  dict for {leaf flops} $leaves { lappend grouped {*}$flops }
  lappend grouped $last

  set hops 0
  foreach previous [lrange $grouped 0 end-1] flop [lrange $grouped 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} { incr hops }
  }
  foreach flop [lrange $grouped 1 end] { [$flop findITerm SI] disconnect }
  foreach previous [lrange $grouped 0 end-1] flop [lrange $grouped 1 end] {
    [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
  }

  # Buffers and inverters that served only scan inputs are left without loads.
  set removed 0
  for {set again 1} {$again} {} {
    set again 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {!([string match BUF* $master] || [string match INV* $master]) || [$inst isDoNotTouch]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
  puts "scan: chain from $in_port, [llength $grouped] flops on [dict size $leaves] leaves, $hops hops between leaves,\
    $removed buffers and inverters removed"
  return $order
}
