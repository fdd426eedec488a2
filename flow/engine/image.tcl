set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The memories are those that the DEF places, by name pattern.
set channel [open $::env(DEF)]
foreach master [lsort -unique [regexp -all -inline {\mfake(?:ram|regfile)_\w+} [read $channel]]] {
  read_lef $platform/lef/$master.lef
}
close $channel
if {[info exists ::env(TILE_VIEWS)]} {
  read_lef $::env(TILE_VIEWS).lef
}
read_def $::env(DEF)

# The supply nets and fill would hide the cells and signal wires below them.
gui::set_display_controls "*" visible false
foreach control {Layers/* Nets/* Instances/* "Shape Types/*" "Misc/Scale bar"} {
  gui::set_display_controls $control visible true
}
foreach control {Nets/Power Nets/Ground Instances/Physical/*} {
  gui::set_display_controls $control visible false
}

# A placement view leaves out the nets' wires, so that the macros and the cell density show.
if {[info exists ::env(IMAGE_CELLS_ONLY)] && $::env(IMAGE_CELLS_ONLY) eq "1"} {
  gui::set_display_controls "Nets/*" visible false
}

set box [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
save_image -area $area -width $width $::env(PNG)
exit
