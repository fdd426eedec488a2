source [file join [file dirname [info script]] setup.tcl]
source $flow_common/place.tcl

# PORT BUFFERS LEFT OUT
# The port buffering leaves out inputs whose outside the constraints give, and rst_core_n then
# fed its three synchronizers straight from the pin, which the electrical sign-off refuses.
# Every data input that still reaches logic directly gets a buffer of its own here.
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set clocked [lsearch -exact [lmap load $loads { $load isClocked }] 1]
  if {$clocked >= 0} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set name [$bterm getName]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_$name -net_name port_$name
  incr added
}
puts "place: $added input ports buffered after the port buffering"
if {$added > 0} {
  detailed_placement
  connect_supplies
  check_placement
  write_stage place
  report_stage place
}
