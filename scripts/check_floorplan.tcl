set ::utilization_procs_only 1
source [file join [file dirname [file normalize [info script]]] check_utilization.tcl]

set failures {}
set judged 0
proc verdict {item ok detail} {
  incr ::judged
  if {$ok} {
    puts "  ok    $item: $detail"
  } else {
    puts "  FAIL  $item: $detail"
    lappend ::failures $item
  }
}

proc stop {reason} {
  puts "FAIL floorplan: $reason"
  exit 1
}

proc microns {value} { format %.3f [expr {$value / double($::dbu)}] }

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_list {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

proc first_few {items} {
  set text [join [lrange $items 0 2] ", "]
  if {[llength $items] > 3} { append text " ..." }
  return $text
}

# A setting that holds a given count of numbers, or of whole numbers.
proc numbers {name count default {type double}} {
  set value [environment $name $default]
  if {$value eq ""} { stop "$name is not set" }
  set kind [expr {$type eq "integer" ? "whole number" : "number"}]
  set wanted [expr {$count == 1 ? "a $kind" : "$count ${kind}s"}]
  if {![string is list $value] || [llength $value] != $count} { stop "$name must be $wanted, not '$value'" }
  foreach number $value {
    if {![string is $type -strict $number]} { stop "$name must be $wanted, not '$value'" }
  }
  return $value
}

# SETTINGS
set level [environment CHECK_LEVEL]
if {$level ni {tile engine engine_rect}} { stop "CHECK_LEVEL must be tile, engine or engine_rect, not '$level'" }
set signal_layers [environment CHECK_SIGNAL_LAYERS]
if {$signal_layers eq ""} { stop "CHECK_SIGNAL_LAYERS (the flow's signal_layers) is not set" }
set top_layer [environment CHECK_TOP_LAYER [dict get {tile M5 engine M7 engine_rect M7} $level]]
set tile_master [environment CHECK_TILE_MASTER dsl_tile]
set halo [numbers CHECK_HALO 1 1.08]          ;# um, the engine flow's macro_halo
set tiles_expected [numbers CHECK_TILES 1 8 integer]
set chains_expected [numbers CHECK_CHAINS 1 [dict get {tile 2 engine 20 engine_rect 20} $level] integer]
set sync_patterns [environment CHECK_SYNC_PATTERN {*sync*stage1*}]

set scan_state [environment CHECK_SCAN stitched]
if {$scan_state ni {stitched pre-stitch}} { stop "CHECK_SCAN must be stitched or pre-stitch, not '$scan_state'" }

set pin_sides [environment CHECK_PIN_SIDES [dict get {
  tile {east *}
  engine {south {in_* out_*} west done}
  engine_rect {south {in_* out_* clk_fab rst_fab_n} west done}
} $level]]
if {[llength $pin_sides] % 2} { stop "CHECK_PIN_SIDES '$pin_sides' is not pairs of edge and patterns" }
dict for {edge patterns} $pin_sides {
  if {$edge ni {north south east west}} { stop "CHECK_PIN_SIDES names edge '$edge'" }
}

# The outline that the floorplan stage wrote: the tile's or the rectangle's width and height, or
# the engine's notch as x0 y0 x1 y1, in um.
if {$level eq "tile"} {
  set die_expected [numbers CHECK_DIE 2 ""]
  set low [numbers CHECK_UTILIZATION_MIN 1 55]
  set high [numbers CHECK_UTILIZATION_MAX 1 65]
} elseif {$level eq "engine"} {
  set notch [numbers CHECK_NOTCH 4 ""]
} else {
  set die_expected [numbers CHECK_DIE 2 ""]
  set tile_margin [numbers CHECK_TILE_MARGIN 1 2.16]       ;# um, tile to die edge
  set column_grid [numbers CHECK_COLUMN_GRID 1 0.432]      ;# um, macro grid in x
  set row_grid [numbers CHECK_ROW_GRID 1 2.16]             ;# um, macro grid in y
  set channel_limit [numbers CHECK_CHANNEL_MAX 1 10]       ;# um
  set edge_layers [environment CHECK_EDGE_LAYERS {west M4 east M4 south M5 north M5}]
  if {[llength $edge_layers] % 2 || [lsort [dict keys $edge_layers]] ne {east north south west}} {
    stop "CHECK_EDGE_LAYERS '$edge_layers' is not a layer for each of the four edges"
  }
}

# DESIGN
if {[catch { read_layout } block]} { stop $block }
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
if {[$tech findLayer $top_layer] eq "NULL"} { stop "CHECK_TOP_LAYER names no layer '$top_layer'" }
set die [box_list [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

# The DEF's outline, since the database hands its polygon to Tcl only as a pointer.
set def_file [environment CHECK_DEF]
set source [open $def_file]
set header ""
while {[gets $source line] >= 0} {
  append header $line "\n"
  if {[regexp {^\s*(COMPONENTS|PINS|NETS)\s} $line]} break
}
close $source
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $header -> def_units]} { stop "$def_file has no UNITS line" }
if {![regexp {DIEAREA([^;]*);} $header -> outline_text]} { stop "$def_file has no DIEAREA" }
set outline {}
foreach {- x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $outline_text] {
  lappend outline [expr {round($x * double($dbu) / $def_units)}] [expr {round($y * double($dbu) / $def_units)}]
}
if {[llength $outline] == 4} {
  lassign $outline x0 y0 x1 y1
  set outline [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
}
if {[llength $outline] < 8} { stop "cannot read DIEAREA '$outline_text'" }

proc polygon_area {points} {
  set area 0.0
  set count [expr {[llength $points] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set area [expr {$area + double([lindex $points [expr {2 * $i}]]) * [lindex $points [expr {2 * $j + 1}]] -
                    double([lindex $points [expr {2 * $j}]]) * [lindex $points [expr {2 * $i + 1}]]}]
  }
  expr {abs($area) / 2.0}
}
set die_area [expr {double($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]

# OUTLINE
if {$level eq "tile"} {
  lassign $die_expected width height
  set found [format "%s x %s um" [microns [expr {$die_x1 - $die_x0}]] [microns [expr {$die_y1 - $die_y0}]]]
  set ok [expr {abs(($die_x1 - $die_x0) - $width * $dbu) <= 1 && abs(($die_y1 - $die_y0) - $height * $dbu) <= 1 &&
                [llength $outline] == 8 && abs([polygon_area $outline] - $die_area) < 1}]
  verdict die $ok "$found, [expr {[llength $outline] / 2}] corners, $width x $height um expected"
} elseif {$level eq "engine_rect"} {
  lassign $die_expected width height
  set ok [expr {$die_x0 == 0 && $die_y0 == 0 && abs($die_x1 - $width * $dbu) <= 1 && abs($die_y1 - $height * $dbu) <= 1 &&
                [llength $outline] == 8 && abs([polygon_area $outline] - $die_area) < 1}]
  verdict outline $ok [format "%d corners, %s x %s um from (%s, %s), a %g x %g um rectangle expected" \
    [expr {[llength $outline] / 2}] [microns [expr {$die_x1 - $die_x0}]] [microns [expr {$die_y1 - $die_y0}]] \
    [microns $die_x0] [microns $die_y0] $width $height]
} else {
  set notch [lmap value $notch { expr {round($value * $dbu)} }]
  lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
  set notch_area [expr {double($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]
  set corner_found 0
  foreach {x y} $outline { if {$x == $notch_x0 && $y == $notch_y0} { set corner_found 1 } }
  set ok [expr {[llength $outline] == 12 && $corner_found && $notch_x1 == $die_x1 && $notch_y1 == $die_y1 &&
                $notch_x0 > $die_x0 && $notch_y0 > $die_y0 &&
                abs([polygon_area $outline] - ($die_area - $notch_area)) < 1}]
  verdict outline $ok [format "%d corners, %s x %s um with the notch from (%s, %s) to the north-east corner" \
    [expr {[llength $outline] / 2}] [microns [expr {$die_x1 - $die_x0}]] [microns [expr {$die_y1 - $die_y0}]] \
    [microns $notch_x0] [microns $notch_y0]]
}

# PINS
proc on_edge {box edge} {
  lassign $box x0 y0 x1 y1
  switch $edge {
    north { expr {$y1 == $::die_y1} }
    south { expr {$y0 == $::die_y0} }
    east  { expr {$x1 == $::die_x1} }
    west  { expr {$x0 == $::die_x0} }
  }
}

# At the rectangle each pin stands on exactly one edge, on that edge's layer.
set edge_faults {}
set edge_counts [dict create]
proc judge_edge {name box layer} {
  set edges {}
  foreach edge {south west north east} {
    if {[on_edge $box $edge]} { lappend edges $edge }
  }
  if {[llength $edges] != 1} {
    lappend ::edge_faults "$name on [expr {[llength $edges] ? "both the [join $edges { and }] edges" : "no edge"}]"
    return
  }
  set edge [lindex $edges 0]
  dict incr ::edge_counts "$edge $layer"
  if {$layer ne [dict get $::edge_layers $edge]} { lappend ::edge_faults "$name on $layer at the $edge edge" }
}

set unplaced {}
set misplaced {}
set high_pins {}
set pin_count 0
set pin_top 0
set pin_top_name none
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set side_counts [dict create]
dict for {edge patterns} $pin_sides {
  foreach pattern $patterns { dict set side_counts $edge $pattern 0 }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
    foreach box [$bpin getBoxes] {
      lappend boxes [box_list $box]
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      if {[$layer getRoutingLevel] > $pin_top} {
        set pin_top [$layer getRoutingLevel]
        set pin_top_name [$layer getName]
      }
      if {[$layer getRoutingLevel] > $top_level} { lappend high_pins "$name on [$layer getName]" }
      if {$level eq "engine_rect"} { judge_edge $name [lindex $boxes end] [$layer getName] }
    }
  }
  if {![llength $boxes]} {
    lappend unplaced $name
    continue
  }
  dict for {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {![string match $pattern $name]} continue
      dict set side_counts $edge $pattern [expr {[dict get $side_counts $edge $pattern] + 1}]
      foreach box $boxes {
        if {![on_edge $box $edge]} { lappend misplaced "$name off the $edge edge" ; break }
      }
    }
  }
  if {$level eq "engine"} {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set on_notch [expr {($x0 <= $notch_x0 && $x1 >= $notch_x0 && $y1 > $notch_y0) ||
                          ($y0 <= $notch_y0 && $y1 >= $notch_y0 && $x1 > $notch_x0)}]
      if {$on_notch || [overlaps $box $notch]} { lappend misplaced "$name on the notch" ; break }
    }
  }
}
set empty {}
set sides {}
dict for {edge counts} $side_counts {
  dict for {pattern count} $counts {
    if {!$count} { lappend empty "$pattern ($edge)" }
    lappend sides "$count $pattern on the $edge edge"
  }
}
set ok [expr {![llength $unplaced] && ![llength $misplaced] && ![llength $empty]}]
set detail "$pin_count signal pins; [join $sides {, }]"
if {[llength $unplaced]} { append detail "; [llength $unplaced] unplaced: [first_few $unplaced]" }
if {[llength $misplaced]} { append detail "; [llength $misplaced] misplaced: [first_few $misplaced]" }
if {[llength $empty]} { append detail "; no pin matches [join $empty {, }]" }
verdict pins $ok $detail

if {$level eq "engine_rect"} {
  set counts [lmap {key count} $edge_counts { format "%d %s on %s" $count {*}$key }]
  set wanted [lmap {edge layer} $edge_layers { format "%s %s" $layer $edge }]
  set detail "pin shapes [join $counts {, }]; [join $wanted {, }] wanted"
  if {[llength $edge_faults]} { append detail "; [llength $edge_faults] wrong: [first_few $edge_faults]" }
  verdict pin-layers [expr {[dict size $edge_counts] && ![llength $edge_faults]}] $detail
}

# ROUTING LAYERS
# Wires of a routed design are left to the sign-off's own routing check.
set setting_levels [regexp -all -inline {M(\d+)} $signal_layers]
if {![llength $setting_levels]} { stop "CHECK_SIGNAL_LAYERS '$signal_layers' names no metal layer" }
set setting_top [tcl::mathfunc::max {*}[lmap {- number} $setting_levels { set number }]]
if {[$tech findLayer M$setting_top] eq "NULL"} {
  stop "CHECK_SIGNAL_LAYERS '$signal_layers' names no layer M$setting_top"
}
set setting_level [[$tech findLayer M$setting_top] getRoutingLevel]
set detail "flow routes signals on $signal_layers, signal pins up to $pin_top_name, $top_layer at most"
if {$setting_level > $top_level} { append detail "; the flow's M$setting_top is above $top_layer" }
if {[llength $high_pins]} { append detail "; [llength $high_pins] pins above $top_layer: [first_few $high_pins]" }
verdict layers [expr {$setting_level <= $top_level && ![llength $high_pins]}] $detail

# UTILIZATION
if {$level eq "tile"} {
  if {[catch { utilization $block } figures]} {
    verdict utilization 0 $figures
  } else {
    lassign $figures percent cells taps core
    set rounded [format %.1f $percent]
    verdict utilization [expr {$rounded >= $low && $rounded <= $high}] \
      [format "%.1f%% (cells %.1f um2, core %.1f um2), band %g to %g%%" $percent $cells $core $low $high]
  }
}

# MACROS AND TILES
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {$level eq "engine"} {
  set tiles {}
  set wrong {}
  foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    set box [box_list [$inst getBBox]]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend wrong "$name unplaced"
      continue
    }
    if {[[$inst getMaster] getName] ne $tile_master} {
      if {$orientation ni {R0 MY}} { lappend wrong "$name in $orientation" }
      continue
    }

    # West of the notch the ports face east (R0); below it they face west (MY).
    lappend tiles $name
    set west [expr {([lindex $box 0] + [lindex $box 2]) / 2 < $notch_x0}]
    set wanted [expr {$west ? "R0" : "MY"}]
    if {$orientation ne $wanted} {
      lappend wrong "$name in $orientation, $wanted wanted"
      continue
    }
    set edge_x [lindex $box [expr {$west ? 2 : 0}]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [box_list [$iterm getBBox]]
      if {[lindex $pin [expr {$west ? 2 : 0}]] != $edge_x} {
        lappend wrong "$name pin [[$iterm getMTerm] getName] off its [expr {$west ? "east" : "west"}] edge"
        break
      }
    }
  }
  if {[llength $tiles] != $tiles_expected} { lappend wrong "[llength $tiles] tiles, $tiles_expected expected" }
  set detail "[llength $tiles] tiles and [expr {[llength $macros] - [llength $tiles]}] SRAM macros"
  if {[llength $wrong]} { append detail "; [first_few $wrong]" }
  verdict orientation [expr {![llength $wrong]}] $detail

  # NOTCH
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[overlaps [box_list [$inst getBBox]] $notch]} { lappend inside "cell [$inst getName]" }
  }
  set shape_count 0
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        incr shape_count
        if {[overlaps [box_list $sbox] $notch]} { lappend inside "wire of [$net getName]" ; break }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        incr shape_count
        if {[overlaps [box_list [$path_shape cget -shape]] $notch]} { lappend inside "wire of [$net getName]" }
      }
    }
  }
  set inside [lsort -unique $inside]
  if {[llength $inside]} {
    verdict notch 0 "[llength $inside] inside it: [first_few $inside]"
  } else {
    verdict notch 1 "every placed cell and all $shape_count wire shapes outside it"
  }
} elseif {$level eq "engine_rect"} {
  # The hub band lies between the two tile columns, each one margin in from its die edge.
  set master [[ord::get_db] findMaster $tile_master]
  if {$master eq "NULL"} { stop "no LEF in CHECK_LEFS gives $tile_master" }
  set margin [expr {round($tile_margin * $dbu)}]
  set hub_west [expr {$die_x0 + $margin + [$master getWidth]}]
  set hub_east [expr {$die_x1 - $margin - [$master getWidth]}]
  set middle [expr {($die_x0 + $die_x1) / 2}]

  # ORIENTATION
  # Tiles west of the middle face the hub with their east edge (R0), those east of it with their
  # west edge (MY). The ports are M4 pins on one vertical edge, so a rotated tile never passes.
  set tiles {}
  set wrong {}
  foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    set box [box_list [$inst getBBox]]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend wrong "$name unplaced"
      continue
    }
    if {[[$inst getMaster] getName] ne $tile_master} {
      if {$orientation ni {R0 MY}} { lappend wrong "$name in $orientation" }
      continue
    }
    set west [expr {([lindex $box 0] + [lindex $box 2]) / 2 < $middle}]
    lappend tiles [list $name [expr {$west ? "west" : "east"}] $box]
    set wanted [expr {$west ? "R0" : "MY"}]
    if {$orientation ne $wanted} {
      lappend wrong "$name in $orientation, $wanted wanted"
      continue
    }
    set edge_x [lindex $box [expr {$west ? 2 : 0}]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [box_list [$iterm getBBox]]
      if {[lindex $pin [expr {$west ? 2 : 0}]] != $edge_x} {
        lappend wrong "$name pin [[$iterm getMTerm] getName] off its [expr {$west ? "east" : "west"}] edge"
        break
      }
    }
  }
  if {[llength $tiles] != $tiles_expected} { lappend wrong "[llength $tiles] tiles, $tiles_expected expected" }
  set detail "[llength $tiles] tiles and [expr {[llength $macros] - [llength $tiles]}] SRAM macros"
  if {[llength $wrong]} { append detail "; [first_few $wrong]" }
  verdict orientation [expr {![llength $wrong]}] $detail

  # TILE COLUMNS
  # The first half of the tiles by index stand in the west column and the rest in the east
  # column, each from south to north, on the macro grid and one margin in from the die edges.
  set grid_x [expr {round($column_grid * $dbu)}]
  set grid_y [expr {round($row_grid * $dbu)}]
  set half [expr {$tiles_expected / 2}]
  set columns {west {} east {}}
  set wrong {}
  foreach tile $tiles {
    lassign $tile name side box
    lassign $box x0 y0 x1 y1
    if {![regexp {(\d+)$} $name -> index]} {
      lappend wrong "$name has no index"
      continue
    }
    dict lappend columns $side [list [scan $index %d] $name $box]
    if {($x0 - $die_x0) % $grid_x || ($y0 - $die_y0) % $grid_y} {
      lappend wrong "$name at ([microns $x0], [microns $y0]) off the grid"
    }
    set edge_gap [expr {$side eq "west" ? $x0 - $die_x0 : $die_x1 - $x1}]
    if {$edge_gap != $margin} { lappend wrong "$name [microns $edge_gap] um from the $side edge" }
    if {$y0 - $die_y0 < $margin || $die_y1 - $y1 < $margin} {
      lappend wrong "$name closer than $tile_margin um to the south or north edge"
    }
  }
  set indices {}
  for {set index 0} {$index < $tiles_expected} {incr index} { lappend indices $index }
  set found {}
  dict for {side column} $columns {
    set column [lsort -integer -index {2 1} $column]
    set order [lmap entry $column { lindex $entry 0 }]
    set wanted [expr {$side eq "west" ? [lrange $indices 0 [expr {$half - 1}]] : [lrange $indices $half end]}]
    if {$order ne $wanted} { lappend wrong "$side column holds tiles [join $order {, }] from south to north" }
    lappend found "$side [lindex $column 0 1] to [lindex $column end 1]"
  }
  set detail [format "%s from south to north, %s um in from the die edges, grid %g x %g um" \
    [join $found { and }] $tile_margin $column_grid $row_grid]
  if {[llength $wrong]} { append detail "; [first_few $wrong]" }
  verdict tiles [expr {![llength $wrong]}] $detail

  # CHANNELS
  set widths {}
  set wrong {}
  set widest {0 none}
  dict for {side column} $columns {
    set column [lsort -integer -index {2 1} $column]
    foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
      set width [expr {[lindex $upper 2 1] - [lindex $lower 2 3]}]
      set pair "[lindex $lower 1] | [lindex $upper 1]"
      lappend widths $width
      if {$width > [lindex $widest 0]} { set widest [list $width $pair] }
      if {$width <= 0} {
        lappend wrong "$pair overlap"
      } elseif {$width > round($channel_limit * $dbu)} {
        lappend wrong "$pair [microns $width] um apart"
      }
    }
  }
  set detail [format "%d channels, widest %s um (%s), limit %g um" [llength $widths] [microns [lindex $widest 0]] \
    [lindex $widest 1] $channel_limit]
  if {[llength $wrong]} { append detail "; [first_few $wrong]" }
  verdict channels [expr {[llength $widths] == $tiles_expected - 2 && ![llength $wrong]}] $detail

  # HUB BAND
  set cells 0
  set memories 0
  set outside {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] getName] eq $tile_master} continue
    if {[[$inst getMaster] isBlock]} { incr memories } else { incr cells }
    lassign [box_list [$inst getBBox]] x0 - x1 -
    if {$x0 < $hub_west || $x1 > $hub_east} { lappend outside [$inst getName] }
  }
  set detail [format "%d placed cells and %d memories between x = %s and %s um (%s um wide)" $cells $memories \
    [microns $hub_west] [microns $hub_east] [microns [expr {$hub_east - $hub_west}]]]
  if {[llength $outside]} { append detail "; [llength $outside] outside: [first_few $outside]" }
  verdict hub-band [expr {![llength $outside]}] $detail
}

# KEEP-OUTS
# Placed standard cells, taps included, stay clear of each macro grown by its halo, or by
# CHECK_HALO where the DEF gives none.
if {[llength $macros]} {
  # Cells are filed in squares of 10 um, so that each macro looks only at the cells near it.
  set bucket [expr {10 * $dbu}]
  set grid [dict create]
  set widest 0
  set placed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    incr placed
    set box [box_list [$inst getBBox]]
    set widest [expr {max($widest, [lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1])}]
    dict lappend grid "[expr {[lindex $box 0] / $bucket}] [expr {[lindex $box 1] / $bucket}]" [list $inst $box]
  }
  set intruders {}
  foreach macro $macros {
    lassign [box_list [$macro getBBox]] x0 y0 x1 y1
    set own [$macro getHalo]
    if {$own ne "NULL"} {
      set margins [list [$own xMin] [$own yMin] [$own xMax] [$own yMax]]
    } else {
      set margins [lrepeat 4 [expr {round($halo * $dbu)}]]
    }
    lassign $margins west south east north
    set grown [list [expr {$x0 - $west}] [expr {$y0 - $south}] [expr {$x1 + $east}] [expr {$y1 + $north}]]
    lassign $grown gx0 gy0 gx1 gy1
    for {set i [expr {($gx0 - $widest) / $bucket}]} {$i <= $gx1 / $bucket} {incr i} {
      for {set j [expr {($gy0 - $widest) / $bucket}]} {$j <= $gy1 / $bucket} {incr j} {
        if {![dict exists $grid "$i $j"]} continue
        foreach entry [dict get $grid "$i $j"] {
          lassign $entry inst box
          if {[overlaps $box $grown]} { lappend intruders "[$inst getName] by [$macro getName]" }
        }
      }
    }
  }
  set detail "$placed placed cells against [llength $macros] macros, halo $halo um"
  if {[llength $intruders]} { append detail "; [llength $intruders] inside: [first_few $intruders]" }
  verdict keep-outs [expr {![llength $intruders]}] $detail
} else {
  puts "  --    keep-outs: no macros"
}

# SCAN
proc is_scan_flop {master} { expr {[string match SDF* [$master getName]] && [$master findMTerm SI] ne "NULL"} }
proc is_buffer {master} { expr {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} }
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

proc flop_output {inst} {
  set net [pin_net $inst QN]
  expr {$net eq "NULL" ? [pin_net $inst Q] : $net}
}

# The net and those that it drives through buffers and inverters, nearest first.
proc buffered_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $found $net]} continue
    dict set found $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer [$inst getMaster]]} { lappend queue [output_net $inst] }
    }
  }
  dict keys $found
}

# What a net reaches through buffers and inverters: SI pins, a tile's scan inputs, scan outputs.
proc scan_hops {net} {
  set hops {}
  foreach net [buffered_nets $net] {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out(\[\d+\])?$} [$bterm getName]]} { lappend hops [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_scan_flop $master]} {
        lappend hops [list flop $inst]
      } elseif {[$master getName] eq $::tile_master && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend hops [list tile $inst $index]
      }
    }
  }
  return $hops
}

# The port or cell pin at the root of a clock net, through buffers, inverters and clock gates.
set clock_roots [dict create]
proc clock_root {net} {
  set start $net
  set trail {}
  set root ""
  for {set depth 0} {$depth < 64 && $root eq ""} {incr depth} {
    if {$net eq "NULL"} { set root unconnected ; break }
    if {[dict exists $::clock_roots $net]} { set root [dict get $::clock_roots $net] ; break }
    lappend trail $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    if {$root ne ""} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { set root "undriven [$net getName]" ; break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer [$inst getMaster]]} {
      set next NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set next [$iterm getNet] }
      }
      set net $next
    } elseif {[string match ICG* $master]} {
      set net [pin_net $inst CLK]
    } else {
      set root "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  if {$root eq ""} { set root "loop at [$start getName]" }
  foreach net $trail { dict set ::clock_roots $net $root }
  return $root
}

proc matches_sync {name} {
  foreach pattern $::sync_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Synchronizer first stages that a net reaches at a data pin, through buffers and inverters.
proc sync_loads {net} {
  set found {}
  foreach net [buffered_nets $net] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [matches_sync [[$iterm getInst] getName]]} {
        lappend found [[$iterm getInst] getName]
      }
    }
  }
  return $found
}

# Spare flops (spare_*) are scan flops like the rest: counted, and judged on the chains.
set scan_flops {}
set plain_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $master]} {
    lappend scan_flops $inst
    if {[string match spare_* [$inst getName]]} { incr spare_flops }
  } elseif {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
set detail "[llength $scan_flops] scan flops ($spare_flops spare, counted with the rest), [llength $plain_flops] without scan"
if {[llength $plain_flops]} { append detail ": [first_few $plain_flops]" }
verdict flops [expr {![llength $plain_flops]}] $detail

if {$scan_state eq "pre-stitch"} {
  puts "  --    chains: not judged (pre-stitch)"
} else {
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in(\[(\d+)\])?$} [$bterm getName] -> - index]} {
      lappend inputs [list [expr {$index eq "" ? 0 : $index}] $bterm]
    }
  }
  set on_chain [dict create]
  set spares_on_chain 0
  set all_clocks [dict create]
  set complete 0
  set faults {}
  set lengths {}
  set ends {}
  foreach entry [lsort -integer -index 0 $inputs] {
    set start [[lindex $entry 1] getName]
    set net [[lindex $entry 1] getNet]
    set flops 0
    set last $start
    set last_flop ""
    set clocks {}
    set end ""
    while {$end eq ""} {
      set hops [scan_hops $net]
      if {[llength $hops] != 1} {
        set end [expr {[llength $hops] ? "fork" : "open"}]
        lappend faults "$start [expr {[llength $hops] ? "forks" : "stops"}] after $flops flops at $last"
        break
      }
      lassign [lindex $hops 0] kind target index
      switch $kind {
        port {
          set end $target
          lappend ends $end
        }
        flop {
          if {[dict exists $on_chain $target]} {
            lappend faults "$start meets [$target getName] a second time"
            set end loop
            break
          }
          dict set on_chain $target $start
          if {[string match spare_* [$target getName]]} { incr spares_on_chain }
          set last [$target getName]
          set last_flop $target
          incr flops
          dict set clocks [clock_root [pin_net $target CLK]] 1
          set net [flop_output $target]
        }
        tile {
          set last "[$target getName] chain $index"
          set last_flop ""
          dict set clocks [clock_root [pin_net $target clk]] 1
          set net [pin_net $target "scan_out\[$index\]"]
        }
      }
    }
    if {$end in {open fork loop}} continue
    incr complete
    lappend lengths $flops
    if {[string map {scan_in scan_out} $start] ne $end} { lappend faults "$start ends at $end" }
    if {[dict size $clocks] > 1} { lappend faults "$start mixes [join [dict keys $clocks] { and }]" }
    foreach clock [dict keys $clocks] { dict set all_clocks $clock 1 }

    # The last flop neither is nor feeds the first stage of a synchronizer.
    if {$last_flop ne ""} {
      if {[matches_sync $last]} { lappend faults "$start ends on synchronizer stage $last" }
      set fed [sync_loads [flop_output $last_flop]]
      if {[llength $fed]} { lappend faults "$start ends on $last, which drives [first_few $fed]" }
    }
  }
  set off_chain [expr {[llength $scan_flops] - [dict size $on_chain]}]
  if {$off_chain} { lappend faults "$off_chain scan flops on no chain" }
  if {$complete != $chains_expected} { lappend faults "$complete chains, $chains_expected expected" }
  if {[llength [lsort -unique $ends]] != [llength $ends]} { lappend faults "two chains share a scan output" }
  set detail "$complete chains from [llength $inputs] scan inputs"
  if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    append detail ", [expr {$shortest == $longest ? $shortest : "$shortest to $longest"}] flops each"
  }
  append detail ", $spares_on_chain of them spare, clocks [join [lsort [dict keys $all_clocks]] {, }]"
  if {[llength $faults]} { append detail "; [llength $faults] faults: [first_few $faults]" }
  verdict chains [expr {![llength $faults]}] $detail
}

# VERDICT
if {[llength $failures]} {
  puts "FAIL floorplan $level: [join $failures {, }] ([llength $failures] of $judged items)"
  exit 1
}
set note [expr {$scan_state eq "pre-stitch" ? ", chains not judged" : ""}]
puts "PASS floorplan $level: $judged items hold$note"
