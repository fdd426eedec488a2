# One corner a session: with several loaded, a view can take another corner's clock-to-output.
set corner $::env(FLOW_CORNERS)
set input [expr {[info exists ::env(FINISH_OUTPUT)] ? $::env(FINISH_OUTPUT) : "final"}]
read_stage $input

# The view's arcs start at the block's own pins, so the SDC is read without the driving cells,
# which would add their delay to every arc.
set ::env(SDC_VIEWS) 1
read_constraints 1
read_spef $results/$input.spef

write_timing_model -corner $corner -library_name ${top_module}_$corner $results/${top_module}_$corner.lib
