source [file join [file dirname [info script]] setup.tcl]
source $flow_level/held_repair.tcl
source $flow_common/route.tcl
report_clock_balance route
