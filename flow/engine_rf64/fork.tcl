source [file join [file dirname [info script]] setup.tcl]
read_stage place
read_constraints

# HOLD CELLS BEFORE THE FORK
# Each ingress data bit and write address bit reaches a pin of both halves, at FF about 20 ps
# short of the 50 ps hold of the register files. Hold repair pads each pin that misses on its own
# branch, which would cost two cells a bit, so one delay cell goes on the net before it forks to
# the halves, and repair mends only what that leaves. The cell starts at its driver.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $fork_delay_cell]
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set file_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    set inst [$iterm getInst]
    regsub {\[\d+\]$} [[$iterm getMTerm] getName] {} pin
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
    foreach {pattern pins} $fork_inputs {
      if {[string match $pattern [$inst getName]] && $pin in $pins} { lappend file_pins $iterm }
    }
  }
  if {$driver eq "" || [llength $file_pins] < 2} continue
  set cell [odb::dbInst_create $block $delay_master hold_fork_$added]
  set fork [odb::dbNet_create $block hold_fork_net_$added]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $fork
  foreach iterm $file_pins {
    $iterm disconnect
    $iterm connect $fork
  }
  lassign [$driver getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr added
}
puts "fork: $added delay cells before the forks to the register file halves"
if {!$added} { error "fork: no net forks to two register file halves" }

detailed_placement
connect_supplies
check_placement
write_stage place
report_stage place
