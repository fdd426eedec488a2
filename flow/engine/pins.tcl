# PINS FROM THE ABSTRACT
# Every port keeps the place, layer and shapes that it has in release 1.4's abstract, so that the
# engine drops into the chip's floorplan as before. The tiles and the hub move inside the outline,
# and the routing finds the ports where they are.
set abstract [file join [file dirname [file normalize [info script]]] abstract_1.4.lef]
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

set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $shapes $name]} { error "pins: port $name is not in $abstract" }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $shapes $name] {
    lassign $shape layer x1 y1 x2 y2
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  $bpin setPlacementStatus PLACED
  dict unset shapes $name
  incr placed
}
if {[dict size $shapes]} { error "pins: $abstract has ports the design lacks: [dict keys $shapes]" }
puts "pins: $placed ports placed from $abstract"
