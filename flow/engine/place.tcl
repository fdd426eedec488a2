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

# PORT DELAY CELLS
# Each ingress data pin feeds one stage flop with no register delay, and at FF each of these ends
# needs about 20 ps of hold delay that no placement gives. Its port buffer becomes the delay cell,
# where a buffer and a delay cell would otherwise stand in series.
set block [ord::get_db_block]
set delayed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match $port_delay_ports [$bterm getName]]} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set flops 1
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    if {![string match SDF* [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "D"} { set flops 0 }
  }
  if {!$flops} continue
  $buffer swapMaster [[ord::get_db] findMaster $port_delay_cell]
  $buffer rename hold_port_[string map {[ _ ] {}} [$bterm getName]]
  incr delayed
}
puts "place: $delayed port buffers made delay cells"
if {$delayed != $port_delay_count} { error "place: $delayed port delay cells, $port_delay_count expected" }
detailed_placement
connect_supplies
check_placement
write_stage place
report_stage place
