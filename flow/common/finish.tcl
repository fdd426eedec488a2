set input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "route"}]
set output [expr {[info exists ::env(FINISH_OUTPUT)] ? $::env(FINISH_OUTPUT) : "final"}]
read_stage $input
read_constraints 1

# FILL
filler_placement $fill_cells
connect_supplies
check_placement

# NETLISTS AND LAYOUT
write_stage $output
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $results/$output.v
write_verilog -include_pwr_gnd $results/${output}_pg.v
write_sdc $results/$output.sdc

# ABSTRACT
# The routing layers are blocked whole. The strap layer keeps its pins alone, so that the
# engine's wires can cross the block between the straps, and the layers above stay free.
set abstract_file $results/$top_module.lef
write_abstract_lef -bloat_occupied_layers $abstract_file
set channel [open $abstract_file]
set abstract [read $channel]
close $channel
set offset [string first "\n  OBS" $abstract]
set obstructions [string range $abstract $offset end]
set pattern [string map [list LAYER_NAME $supply_pin_layer] {\n\s*LAYER LAYER_NAME ;\n\s*RECT\s[^;]*;}]
if {![regsub $pattern $obstructions "" obstructions]} {
  error "finish: no $supply_pin_layer blockage in the abstract"
}

# An L-shaped die leaves its notch to the chip, so a blockage over the whole bounding box is
# written as one rectangle for each band of the die.
set block [ord::get_db_block]
set die [$block getDieAreaPolygon]
if {![$die isRect]} {
  set dbu [$block getDbUnitsPerMicron]
  set points [lmap point [$die getPoints] { lmap value $point { expr {double($value) / $dbu} } }]
  set box [$block getDieArea]
  set box_rect [format "RECT  0 0 %s %s ;" [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set ys [lsort -real -unique [lmap point $points { lindex $point 1 }]]
  set band_rects {}
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    set crossings {}
    foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
      lassign $start x0 y0
      lassign $end x1 y1
      if {$x0 == $x1 && min($y0, $y1) <= $bottom && max($y0, $y1) >= $top} { lappend crossings $x0 }
    }
    foreach {left right} [lsort -real $crossings] {
      lappend band_rects "RECT  $left $bottom $right $top ;"
    }
  }
  set count [regsub -all [string map {. \\.} $box_rect] $obstructions [join $band_rects "\n     "] obstructions]
  if {!$count} { error "finish: no blockage over the bounding box in the abstract" }
}

set channel [open $abstract_file w]
puts -nonewline $channel [string range $abstract 0 [expr {$offset - 1}]]$obstructions
close $channel

# PARASITICS
extract_wires $output
report_stage $output
