# PINS FROM THE L'S ABSTRACT
# The ports keep the layers, sizes and order that they have in release 1.4's abstract of the L.
# The south row of the hub (the fabric ports, clk_core, rst_core_n, scan_en and the hub's scan
# ports) moves east with the hub band's centre, so the fabric channel's wiring keeps its steps.
# The west column stands as in the L and keeps its pins. The east column's scan pins mirror
# those of the west column, tile 4 for tile 0 and so on, on M4 at the east edge or M5 at the
# south and north edges.
set abstract [file join $flow_level .. engine abstract_1.4.lef]
set channel [open $abstract]
set text [read $channel]
close $channel

set shapes {}
set name ""
foreach line [split $text \n] {
  if {[regexp {^  PIN (\S+)$} $line - name]} {
    set use ""
    set layer ""
    continue
  }
  if {$name eq ""} continue
  regexp {^\s+USE (\S+) ;} $line - use
  regexp {^\s+LAYER (\S+) ;} $line - layer
  if {[regexp {^\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;} $line - x1 y1 x2 y2] && $use ni {POWER GROUND}} {
    dict lappend shapes $name [list $layer $x1 $y1 $x2 $y2]
  }
  if {$line eq "  END $name"} { set name "" }
}
if {![regexp {\n  SIZE ([\d.]+) BY ([\d.]+) ;} $text - abstract_width abstract_height]} {
  error "pins: no SIZE in $abstract"
}

# The L's hub band ends at its notch, 220.32 um from the west edge.
set l_hub_west $hub_west
set l_hub_east 220.32
set hub_shift [on_grid [expr {($hub_west + $hub_east - $l_hub_west - $l_hub_east) / 2}] $column_grid]
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin - m5_step

# A mirrored M5 pin keeps its width and lands on the nearest track.
proc mirrored_track {low high} {
  set centre [expr {round(($::die_width - ($low + $high) / 2) * $::dbu)}]
  set centre [expr {$::m5_origin + round(($centre - $::m5_origin) / double($::m5_step)) * $::m5_step}]
  set offset [expr {($high - $low) / 2}]
  list [expr {$centre / double($::dbu) - $offset}] [expr {$centre / double($::dbu) + $offset}]
}

set moved {shifted 0 kept 0 mirrored 0}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set source $name
  set role shifted
  if {$name eq "done"} {
    set role kept
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name - direction bit] && $bit < 16} {
    set role kept
    if {$bit >= 8} {
      set source "scan_${direction}\[[expr {$bit - 8}]\]"
      set role mirrored
    }
  }
  if {![dict exists $shapes $source]} { error "pins: port $source is not in $abstract" }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $shapes $source] {
    lassign $shape layer x1 y1 x2 y2
    if {$y2 >= $abstract_height - 0.001} {
      set y1 [expr {$y1 - $abstract_height + $die_height}]
      set y2 $die_height
    }
    if {$role eq "mirrored" && $layer eq "M4"} {
      lassign [list [expr {$die_width - $x2}] [expr {$die_width - $x1}]] x1 x2
    } elseif {$role eq "mirrored"} {
      lassign [mirrored_track $x1 $x2] x1 x2
    } elseif {$role eq "shifted"} {
      if {$layer ne "M5" || $x1 < $l_hub_west || $x2 > $l_hub_east} { error "pins: $name is not in the L's hub row" }
      set x1 [expr {$x1 + $hub_shift}]
      set x2 [expr {$x2 + $hub_shift}]
    }
    dict incr moved $role
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  $bpin setPlacementStatus PLACED
  incr placed
}
puts "pins: $placed ports from $abstract, [dict get $moved shifted] shapes shifted by $hub_shift um,\
  [dict get $moved kept] kept, [dict get $moved mirrored] mirrored"
