# One corner a session: with several loaded, a view can take another corner's clock-to-output.
set corner $::env(FLOW_CORNERS)
set input [expr {[info exists ::env(FINISH_OUTPUT)] ? $::env(FINISH_OUTPUT) : "final"}]
read_stage $input

# The view's arcs start at the block's own pins, so the SDC is read without the driving cells
# of the slow library, which would add their delay to every arc.
set source [open $::env(SDC_FILE)]
set text [string map {"\\\n" " "} [read $source]]
close $source
set filtered $results/views/[file rootname [file tail $::env(SDC_FILE)]]_undriven.sdc
file mkdir [file dirname $filtered]
set sink [open $filtered w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $sink $line }
}
close $sink
set ::env(SDC_FILE) $filtered
read_constraints 1

read_spef $results/$input.spef
write_timing_model -corner $corner -library_name ${top_module}_$corner $results/${input}_$corner.lib
