# Global routing of a placed stage for judging a floorplan before detailed routing. The stage's
# database is read and nothing is written back: the overflow, the congestion markers and the
# timing on global routes go to reports of their own.
source $::env(PROBE_SETUP)
read_stage $::env(PROBE_STAGE)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set probe probe_$::env(PROBE_STAGE)
global_route -allow_congestion -verbose -congestion_report_file $results/reports/${probe}_congestion.rpt
estimate_parasitics -global_routing
report_stage $probe

# CONGESTION BY REGION
# Overflowed gcells from the marker file, counted in the hub's thirds from south to north, so that
# runs of different floorplans compare by where their congestion lies.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set third [expr {([$die yMax] - [$die yMin]) / 3.0 / $dbu}]
set counts {south 0 middle 0 north 0}
set markers 0
set channel [open $results/reports/${probe}_congestion.rpt]
foreach line [split [read $channel] \n] {
  if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line - x1 y1 x2 y2]} continue
  incr markers
  set y [expr {($y1 + $y2) / 2}]
  dict incr counts [lindex {south middle north} [expr {min(2, int($y / $third))}]]
}
close $channel
set summary [open $results/reports/${probe}_summary.txt w]
puts $summary "markers $markers"
dict for {region count} $counts { puts $summary "markers_$region $count" }
close $summary
puts "probe: $markers congestion markers, by third $counts"
