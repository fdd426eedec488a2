# The router's own wiring and rule checks of a spliced layout, whose counts the stage judges.
set wiring_faults [check_wiring]
drt::check_drc -output_file $::results/reports/eco2_drc.rpt
set channel [open $::results/reports/eco2_drc.rpt]
set rule_faults [regexp -all {violation type} [read $channel]]
close $channel
