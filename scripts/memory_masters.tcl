# MEMORY MASTERS
# The SRAMs and register files that a netlist or DEF instantiates, by name pattern, since the
# engine levels use different register files.
proc memory_masters_in {file} {
  set channel [open $file]
  set masters [lsort -unique [regexp -all -inline {\mfake(?:ram|regfile)_\w+} [read $channel]]]
  close $channel
  if {![llength $masters]} { error "no fakeram_* or fakeregfile_* instance in $file" }
  return $masters
}
