# Ports of each bus in bit order. A group names whole ports, as written in the RTL.
proc ports_of_group {group} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(.*?)(\[(\d+)\])?$} $name -> base - bit]} continue
    set rank [lsearch -exact $group $base]
    if {$rank < 0} continue
    lappend found [list $rank [expr {$bit eq "" ? 0 : $bit}] $name]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] { lindex $entry 2 }
}

# Length in microns of the edge that place_edge_pins needs for the groups, from the layer's
# pitch, so that an outline can be sized before its tracks exist.
proc edge_pins_length {layer groups step gap} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {[$tech_layer getPitch] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set gap_tracks [expr {int(ceil($gap / $pitch))}]
  set tracks [expr {-$gap_tracks}]
  foreach group $groups {
    incr tracks [expr {[llength [ports_of_group $group]] * $step + $gap_tracks}]
  }
  expr {($tracks + 1) * $pitch}
}

# Places the groups in order along a die edge, from the start of the span towards its end and
# centred in it, on every step-th track of the layer, with a gap in microns between groups.
# The span defaults to the whole edge, north to south or west to east. Every signal port must
# be in a group.
proc place_edge_pins {edge layer groups step gap {span {}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set vertical [expr {$edge in {east west}}]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set length 0.4
  set size [expr {$vertical ? [list $length $width] : [list $width $length]}]

  if {$span eq ""} {
    set span [expr {$vertical ? [list [$die yMax] [$die yMin]] : [list [$die xMin] [$die xMax]]}]
  } else {
    set span [lmap value $span { expr {round($value * $dbu)} }]
  }
  lassign $span from to
  set tracks {}
  foreach track [lsort -integer [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}]] {
    if {$track >= min($from, $to) && $track <= max($from, $to)} { lappend tracks $track }
  }
  if {$to < $from} { set tracks [lreverse $tracks] }
  set gap_tracks [expr {int(ceil($gap * $dbu / abs([lindex $tracks 1] - [lindex $tracks 0])))}]

  set ordered {}
  set needed [expr {-$gap_tracks}]
  foreach group $groups {
    set ports [ports_of_group $group]
    if {![llength $ports]} { error "pins: no port matches group {$group}" }
    lappend ordered $ports
    incr needed [expr {[llength $ports] * $step + $gap_tracks}]
  }
  if {$needed > [llength $tracks]} { error "pins: $needed tracks needed on the $edge edge, [llength $tracks] there" }

  set index [expr {([llength $tracks] - $needed) / 2}]
  set placed {}
  foreach ports $ordered {
    foreach port $ports {
      set position [expr {[lindex $tracks $index] / double($dbu)}]
      switch $edge {
        east  { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $position] }
        west  { set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $position] }
        north { set location [list $position [expr {[$die yMax] / double($dbu) - $length / 2}]] }
        south { set location [list $position [expr {[$die yMin] / double($dbu) + $length / 2}]] }
      }
      place_pin -pin_name $port -layer $layer -location $location -pin_size $size
      lappend placed $port
      incr index $step
    }
    incr index $gap_tracks
  }

  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { lappend missing [$bterm getName] }
  }
  if {[llength $missing]} { error "pins: ports in no group: $missing" }
  puts "pins: [llength $placed] ports on the $edge edge, $layer"
}
