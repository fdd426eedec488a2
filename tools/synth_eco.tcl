# gatesyn tools/synth_eco.tcl
# Settings come from the environment that tools/tools.mk exports.

# The ECO runs tools/synth.tcl unchanged. A run of the released RTL also writes its operator
# choices, and a run of the changed RTL builds its operators like them, so that the logic that the
# change leaves alone comes out as it was wherever it can.
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  rename synthesize synthesize_as_written
  proc synthesize {args} { synthesize_as_written {*}$args -like $::env(SYNTH_LIKE) }
}
if {[info exists ::env(SYNTH_CHOICES)] && $::env(SYNTH_CHOICES) ne ""} {
  rename write_netlist write_netlist_as_written
  proc write_netlist {args} {
    write_netlist_as_written {*}$args
    report_choices > $::env(SYNTH_CHOICES)
  }
}

source [file join [file dirname [info script]] synth.tcl]
