source [file join [file dirname [file normalize [info script]]] .. engine setup.tcl]
set flow_level [file dirname [file normalize [info script]]]

# FLOORPLAN
# The second node chip keeps its torus-link controller outside the row of engines, so the engine
# slot is a plain rectangle. Its width holds two tile columns and the hub band between them, and
# its height the L's macro stack with a narrower crossbar corridor.
set die_width 303.264
set die_height 347.76
unset notch_x notch_y

# Tiles stand on the macro grid in both columns, four rows apart.
set tile_channel_rows 4
