set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$spare_placement ni {grid cover}} { error "spares: spare_placement is grid or cover, not $spare_placement" }

# CLUSTER MIX
# Role, cell and count. The AO22 with one of the inverters on its select is the multiplexer, since
# the library has none. The flops are the design's own scan flop.
set spare_mix {
  flop    SDFHx1  2
  xnor    XNOR2x1 1
  ao22    AO22x1  1
  ao21    AO21x1  1
  oa21    OA21x2  1
  nand    NAND2x1 1
  nor     NOR2x1  1
  inv     INVx1   1
  invx2   INVx2   1
  buf     BUFx2   1
  tie     TIELOx1 1
}

set spare_cells {}
foreach {role cell count} $spare_mix {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} { error "spares: no master ${cell}_ASAP7_75t_$spare_vt" }
  for {set i 0} {$i < $count} {incr i} {
    lappend spare_cells [expr {$count > 1 ? "${role}_$i" : $role}] $master
  }
}

# Cells are packed row by row, no row wider than two flops.
set row_height [[lindex $spare_cells 1] getHeight]
set spare_row_width [expr {2 * [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_$spare_vt] getWidth]}]
set spare_layout {}
set row 0
set x 0
foreach {role master} $spare_cells {
  if {$x + [$master getWidth] > $spare_row_width} {
    incr row
    set x 0
  }
  lappend spare_layout $role $master $row $x
  incr x [$master getWidth]
}
set spare_rows [expr {$row + 1}]

# ROWS
# Row segments by height, each as its first and last x. The rows already leave out the macros
# with their halos, the tiles and the notch.
array unset row_segments
set site_step 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_step [$row getSpacing]
}
set row_ys [lsort -integer [array names row_segments]]

# Taps and any other fixed cells, by row.
array unset row_fixed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  lappend row_fixed([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Hard blockages and the channels that only their own cluster may use, as boxes in dbu. The soft
# blockages at the channel mouths keep out global placement alone.
set spare_keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spare_taken {}

proc spare_overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# The lower left corner of a cluster whose first row is row_ys(index), or "" where the rows there
# do not hold it whole.
proc spare_fits {index x} {
  set x [expr {$x - $x % $::site_step}]
  set x1 [expr {$x + $::spare_row_width}]
  set y [lindex $::row_ys $index]
  for {set row 0} {$row < $::spare_rows} {incr row} {
    set row_y [lindex $::row_ys [expr {$index + $row}]]
    if {$row_y eq "" || $row_y != $y + $row * $::row_height} { return "" }
    set held 0
    foreach segment $::row_segments($row_y) {
      if {[lindex $segment 0] <= $x && [lindex $segment 1] >= $x1} { set held 1 }
    }
    if {!$held} { return "" }
    if {[info exists ::row_fixed($row_y)]} {
      foreach fixed $::row_fixed($row_y) {
        if {[lindex $fixed 0] < $x1 && $x < [lindex $fixed 1]} { return "" }
      }
    }
  }
  set box [list $x $y $x1 [expr {$y + $::spare_rows * $::row_height}]]
  foreach keepout [concat $::spare_keepouts $::spare_taken] {
    if {[spare_overlaps $box $keepout]} { return "" }
  }
  list $index $x
}

proc spare_box {anchor} {
  lassign $anchor index x
  set y [lindex $::row_ys $index]
  list $x $y [expr {$x + $::spare_row_width}] [expr {$y + $::spare_rows * $::row_height}]
}

proc spare_take {name anchor} {
  lappend ::spare_places $name $anchor
  lappend ::spare_taken [spare_box $anchor]
}

proc spare_center {anchor} {
  lassign $anchor index x
  list [expr {$x + $::spare_row_width / 2}] [expr {[lindex $::row_ys $index] + $::spare_rows * $::row_height / 2}]
}

# The legal corner nearest to a wanted cluster centre, within a few microns.
proc spare_nearest_anchor {center_x center_y} {
  set reach [expr {round(8.0 * $::dbu)}]
  set best ""
  foreach y $::row_ys index [lsearch -all $::row_ys *] {
    set row_center [expr {$y + $::spare_rows * $::row_height / 2}]
    if {abs($row_center - $center_y) > $reach} continue
    for {set dx -$reach} {$dx <= $reach} {incr dx [expr {4 * $::site_step}]} {
      set anchor [spare_fits $index [expr {$center_x - $::spare_row_width / 2 + $dx}]]
      if {$anchor eq ""} continue
      lassign [spare_center $anchor] x y
      set distance [expr {hypot($x - $center_x, $y - $center_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $anchor
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error [format "spares: no room for a cluster near (%.2f, %.2f)" \
      [expr {$center_x / double($::dbu)}] [expr {$center_y / double($::dbu)}]]
  }
  return $best
}

# LOGIC CELLS
# Every placed standard cell but taps and fill, at its centre.
set logic_cells {}
set flop_centers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend logic_cells $x $y
  if {[string match SDF* [$master getName]]} { lappend flop_centers [list $x $y $inst] }
}
set logic_count [expr {[llength $logic_cells] / 2}]

# CLUSTER PLACES
set spare_places {}
set core [$block getCoreArea]
if {$spare_placement eq "grid"} {
  # A square grid over the core whose cells are small enough that a cell's farthest corner stays
  # spare_margin inside the reach.
  set side [expr {max([$core dx], [$core dy]) / double($dbu)}]
  set count [expr {int(ceil($side / (sqrt(2.0) * ($spare_reach - $spare_margin))))}]
  for {set row 0} {$row < $count} {incr row} {
    for {set column 0} {$column < $count} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $count}]
      set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $count}]
      spare_take [format c%02d [expr {[llength $spare_places] / 2}]] \
        [spare_nearest_anchor [expr {round($x)}] [expr {round($y)}]]
    }
  }
  puts "spares: grid of $count x $count clusters over the core"
}

if {$spare_placement eq "cover"} {
  # CHANNELS
  # Gaps between neighbouring macros of one row, at the row's height. Their cells are too far from
  # any place outside, so each takes one cluster at its middle and no other.
  set rows_of_macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $spare_channel_masters} continue
    set box [$inst getBBox]
    dict lappend rows_of_macros "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
  }
  set channels {}
  dict for {span edges} $rows_of_macros {
    lassign $span y0 y1
    set edges [lsort -integer -index 0 $edges]
    foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
      if {[lindex $east 0] - [lindex $west 1] > $dbu} {
        lappend channels [list [lindex $west 1] $y0 [lindex $east 0] $y1]
      }
    }
  }
  foreach channel [lsort -integer -index 1 [lsort -integer -index 0 $channels]] {
    lassign $channel x0 y0 x1 y1
    spare_take channel[expr {[llength $spare_places] / 2}] \
      [spare_nearest_anchor [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  set channel_count [llength $channels]
  lappend spare_keepouts {*}$channels
  puts "spares: $channel_count channels between [join $spare_channel_masters {, }]"

  # COVER
  # The placed cells are counted in squares of the bin size. Of the legal cluster places on a
  # lattice, the one that reaches the most cells not yet reached is taken, until every square that
  # a legal place can reach is reached. A square counts as reached when its centre lies within the
  # reach less the margin, which covers the square's own size and the moves of legalization and
  # repair.

  # Port buffers come after this stage and sit on the row nearest their pin, so each signal pin
  # counts as a cell there.
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest ""
      foreach y $row_ys {
        foreach segment $row_segments($y) {
          lassign $segment x0 x1
          set x [expr {min(max($pin_x, $x0), $x1)}]
          set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
          if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest [list $x [expr {$y + $row_height / 2}]]
            set nearest_distance $distance
          }
        }
      }
      lappend logic_cells {*}$nearest
    }
  }

  set spare_bin_size [expr {round($spare_bin * $dbu)}]
  set spare_radius [expr {($spare_reach - $spare_margin) * $dbu}]
  array unset bin_cells
  foreach {x y} $logic_cells {
    set key "[expr {$x / $spare_bin_size}],[expr {$y / $spare_bin_size}]"
    if {[info exists bin_cells($key)]} { incr bin_cells($key) } else { set bin_cells($key) 1 }
  }
  proc spare_bins_near {x y} {
    set found {}
    set span [expr {int(ceil($::spare_radius / $::spare_bin_size)) + 1}]
    set i0 [expr {$x / $::spare_bin_size}]
    set j0 [expr {$y / $::spare_bin_size}]
    for {set i [expr {$i0 - $span}]} {$i <= $i0 + $span} {incr i} {
      for {set j [expr {$j0 - $span}]} {$j <= $j0 + $span} {incr j} {
        if {![info exists ::bin_cells($i,$j)]} continue
        set distance [expr {hypot(($i + 0.5) * $::spare_bin_size - $x, ($j + 0.5) * $::spare_bin_size - $y)}]
        if {$distance <= $::spare_radius} { lappend found "$i,$j" }
      }
    }
    return $found
  }

  array unset reached
  foreach {name anchor} $spare_places {
    foreach key [spare_bins_near {*}[spare_center $anchor]] { set reached($key) 1 }
  }

  # The lattice is finer than the squares, so that narrow strips such as the open ends of the
  # link channels by the die edge get places too.
  set candidates {}
  set step_rows [expr {max(1, $spare_bin_size / $row_height / 4)}]
  set step_x [expr {$spare_bin_size / 2}]
  for {set index 0} {$index < [llength $row_ys]} {incr index $step_rows} {
    for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step_x} {
      set anchor [spare_fits $index $x]
      if {$anchor eq ""} continue
      set keys [spare_bins_near {*}[spare_center $anchor]]
      if {[llength $keys]} { lappend candidates [list $anchor $keys] }
    }
  }

  # Lazy greedy: a place's gain only falls as others are taken, so the stale gains bound the new.
  set gains [lmap candidate $candidates { expr {1 << 30} }]
  while 1 {
    set order [lsort -integer -decreasing -indices $gains]
    set best -1
    set best_gain 0
    foreach index $order {
      if {[lindex $gains $index] <= $best_gain} break
      set gain 0
      if {[spare_fits {*}[lindex $candidates $index 0]] ne ""} {
        foreach key [lindex $candidates $index 1] {
          if {![info exists reached($key)]} { incr gain $bin_cells($key) }
        }
      }
      lset gains $index $gain
      if {$gain > $best_gain} {
        set best $index
        set best_gain $gain
      }
    }
    if {$best < 0} break
    spare_take [format c%02d [expr {[llength $spare_places] / 2 - $channel_count}]] [lindex $candidates $best 0]
    foreach key [lindex $candidates $best 1] { set reached($key) 1 }
  }

  set missed 0
  set missed_at {}
  foreach key [lsort -dictionary [array names bin_cells]] {
    if {[info exists reached($key)]} continue
    incr missed $bin_cells($key)
    lassign [split $key ,] i j
    lappend missed_at [format "(%.1f, %.1f)" [expr {($i + 0.5) * $spare_bin_size / double($dbu)}] \
      [expr {($j + 0.5) * $spare_bin_size / double($dbu)}]]
  }
  puts "spares: [expr {[llength $spare_places] / 2 - $channel_count}] clusters cover the placed cells,\
    $missed cells beyond reach of every legal place[expr {$missed ? ", in squares at [join $missed_at {, }]" : ""}]"
}

# CLOCK OF THE SPARE FLOPS
# The port net at the root of a register's clock, through buffers, inverters and clock gates.
proc spare_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $net }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "spares: clock net [$net getName] has no driver" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "spares: clock net [$net getName] is driven by $master"
    }
  }
  error "spares: no clock port above [$net getName]"
}

# CLUSTERS
# Gate inputs and flop data sit on the cluster's tie cell, gate outputs stay open. Gates, tie and
# its net are dont_touch, and gates and tie are fixed on their sites, clear of the taps, so that
# legalization moves the logic around them and a cluster at a channel mouth stays out of the
# channel. The flops stay free and movable, because the tree builder must reconnect their clock
# pins and repair may resize them: each hangs on the root clock net of the nearest register, so
# that the tree clocks it from a leaf, and scan stitching puts it on a chain of that clock.
set scan_enable_net [scan_net $scan_enable]
set spare_count 0
foreach {cluster anchor} $spare_places {
  lassign $anchor index x0
  lassign [spare_center $anchor] center_x center_y
  set nearest ""
  foreach entry $flop_centers {
    lassign $entry x y inst
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set clock_net [spare_clock_root [[$nearest findITerm CLK] getNet]]

  set instances {}
  foreach {role master row x} $spare_layout {
    set inst [odb::dbInst_create $block $master spare_${cluster}_$role]
    set row_y [lindex $row_ys [expr {$index + $row}]]
    set orientation [lindex [lindex $row_segments($row_y) 0] 2]
    $inst setOrient $orientation
    $inst setLocation [expr {$x0 + $x}] $row_y
    $inst setPlacementStatus PLACED
    dict set instances $role $inst
    incr spare_count
  }

  set tie [dict get $instances tie]
  set low [odb::dbNet_create $block spare_${cluster}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $low }
  }
  dict for {role inst} $instances {
    if {$inst eq $tie} continue
    if {[string match SDF* [[$inst getMaster] getName]]} {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $scan_enable_net
      [$inst findITerm CLK] connect $clock_net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
  }
  $tie setDoNotTouch 1
  $tie setPlacementStatus FIRM
  $low setDoNotTouch 1
}

set placed [expr {$logic_count + $spare_count}]
set report [format "spares: %d clusters of %d cells, %d spare cells, %.2f%% of %d placed cells" \
  [expr {[llength $spare_places] / 2}] [expr {[llength $spare_cells] / 2}] $spare_count \
  [expr {100.0 * $spare_count / $placed}] $placed]
puts $report
set spare_report [open $results/reports/spares.txt w]
puts $spare_report $report
foreach {cluster anchor} $spare_places {
  lassign [spare_center $anchor] x y
  puts $spare_report [format "%s %.2f %.2f" $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $spare_report
