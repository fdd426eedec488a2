source [file join [file dirname [info script]] setup.tcl]
source $flow_common/scan.tcl

read_verilog $::env(NETLIST)
link_design $top_module
read_constraints

# OUTLINE
# The L's outline, tiles and pins, so that the engine drops into the L's slot on the chip.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc grid_floor {microns grid} {
  set step [expr {round($grid * $::dbu)}]
  expr {int(floor(round($microns * $::dbu) / double($step))) * $step / double($::dbu)}
}
set tile_master [[ord::get_db] findMaster dsl_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set tile_pitch_x [grid_floor [expr {$die_width - $tile_margin - $tile_width - $notch_x}] $column_grid]
set tile_pitch_y [grid_floor [expr {$notch_y - 2 * $tile_margin - $tile_height}] $row_grid]
if {$tile_pitch_x <= $tile_width || $tile_pitch_y <= $tile_height} {
  error "floorplan: tiles of $tile_width x $tile_height um leave no channel inside the outline"
}

set die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_area {}
foreach {x y} $die_area {
  lappend core_area [expr {$x == 0 ? $core_margin : $x - $core_margin}] \
    [expr {$y == 0 ? $core_margin : $y - $core_margin}]
}
puts [format "floorplan: L of %.3f x %.3f um, notch from (%.3f, %.3f)" $die_width $die_height $notch_x $notch_y]
puts [format "floorplan: tiles %.2f x %.2f um at a pitch of %.3f x %.3f um" \
  $tile_width $tile_height $tile_pitch_x $tile_pitch_y]
set outline [open $results/reports/outline.txt w]
puts $outline "die $die_width $die_height"
puts $outline "notch $notch_x $notch_y $die_width $die_height"
close $outline

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl

# MACROS
source $flow_level/macros.tcl

# NOTCH
# The notch belongs to the node's torus-link controller. The router works on the bounding box,
# so every metal is obstructed over the notch as well, and no wire can stray into it.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || ![regexp {^M\d$} [$layer getName]]} continue
  odb::dbObstruction_create $block $layer [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [$die xMax] [$die yMax]
}
odb::dbBlockage_create $block [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]

# CHANNEL MOUTHS
# Soft blockages over both ends of each crossbar channel, where its wires turn into the open
# hub, keep global placement from packing logic there. Legalization and repair may still use them.
set mouth_depth 5.4
foreach west_column {0 2} {
  set channel_west [expr {[lindex $bank_columns $west_column] + $bank_width}]
  set channel_east [lindex $bank_columns [expr {$west_column + 1}]]
  set south [lindex $spinor_rows 0]
  set north [expr {$link_row + $bank_height}]
  foreach {low high} [list [expr {$south - $mouth_depth}] [expr {$south + $mouth_depth}] \
                           [expr {$north - $mouth_depth}] [expr {$north + $mouth_depth}]] {
    set mouth [odb::dbBlockage_create $block [expr {round($channel_west * $dbu)}] [expr {round($low * $dbu)}] \
      [expr {round($channel_east * $dbu)}] [expr {round($high * $dbu)}]]
    $mouth setSoft
  }
}

# HUB ROWS
# Cells go in the hub band alone. The tiles, the channels between them and their margins hold
# wires only, so the rows there are taken out before the taps go in.
set row_low [expr {round($hub_west * $dbu)}]
set row_high [expr {round($hub_east * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $row_low && [$box xMax] <= $row_high} continue
  lassign [$row getOrigin] origin_x origin_y
  set step [$row getSpacing]
  set first [expr {$origin_x + max(0, ($row_low - $origin_x + $step - 1) / $step) * $step}]
  set sites [expr {(min([$box xMax], $row_high) - $first) / $step}]
  set name [$row getName]
  set row_site [$row getSite]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site $first $origin_y $orientation HORIZONTAL $sites $step
  }
}

# TAPS
# The tap cell also serves as end cap, so the short rows in the macro channels get a tap each.
# The halo keeps cells off the macros' and tiles' pin edges.
set macro_halo 1.08
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source [file join $flow_common .. engine pins.tcl]

# POWER GRID
source $flow_level/pdn.tcl

# SCAN FLOPS
# Swapped before placement, so that placement and repair see the scan flops' real size and pins.
scan_replace_flops $scan_enable
connect_supplies

# STALL REPLICAS
# Each tile's stall replica is fixed at the hub edge that faces the tile, level with the tile's
# stall pin. The two FIFO rows fill the south of the hub, and placement otherwise draws the south
# tiles' replicas north of their tiles, away from the pins that they drive.
set stall_reach 2.16
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set other [$inst getBBox]
  lappend taken [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
}
proc free_at {box} {
  lassign $box x0 y0 x1 y1
  foreach other $::taken {
    lassign $other ox0 oy0 ox1 oy1
    if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} { return 0 }
  }
  return 1
}
set replicas {}
foreach inst [$block getInsts] {
  if {[regexp {^u_gather\.u_gather_control\.tile_stall\\?\[(\d)\\?\]} [$inst getName] -> index]} {
    dict set replicas $index $inst
  }
}
foreach tile $tiles index {0 1 2 3 4 5 6 7} {
  if {![dict exists $replicas $index]} { error "floorplan: no stall replica of u_tile_$index" }
  set replica [dict get $replicas $index]
  set pin [[$tile findITerm stall] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$replica getMaster] getWidth]
  set placed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $pin_y - 5 * [$box dy] || [$box yMin] > $pin_y + 5 * [$box dy]} continue
    lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}] $row]
  }
  foreach entry [lsort -real -index 0 $candidates] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set step [$row getSpacing]
    for {set offset [expr {round($stall_reach * $dbu)}]} {$offset < round(3 * $stall_reach * $dbu)} {incr offset $step} {
      set x [expr {$index < 4 ? round($hub_west * $dbu) + $offset : round($hub_east * $dbu) - $offset - $width}]
      set x [expr {[$box xMin] + ($x - [$box xMin]) / $step * $step}]
      if {[free_at [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]]} {
        $replica setOrient [$row getOrient]
        $replica setLocation $x [$box yMin]
        $replica setPlacementStatus FIRM
        lappend taken [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
        set placed 1
        break
      }
    }
    if {$placed} break
  }
  unset candidates
  if {!$placed} { error "floorplan: no free site for the stall replica of u_tile_$index" }
}
puts "floorplan: 8 stall replicas fixed at the hub edges"

check_macros $macro_orientations
write_stage floorplan
report_stage floorplan
