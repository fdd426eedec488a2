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
set channel [open $abstract_file w]
puts -nonewline $channel [string range $abstract 0 [expr {$offset - 1}]]$obstructions
close $channel

# PARASITICS
extract_wires $output
report_stage $output
