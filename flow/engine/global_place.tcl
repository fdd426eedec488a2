source [file join [file dirname [info script]] setup.tcl]
source $flow_common/scan.tcl
source $flow_common/global_place.tcl
