source [file join [file dirname [info script]] setup.tcl]
source $flow_common/place.tcl
