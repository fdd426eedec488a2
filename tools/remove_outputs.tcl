# Makes the named outputs of the netlist's top module plain wires, so that an equivalence
# check leaves out what scan insertion drives there.
lassign $argv source target
set ports [lrange $argv 2 end]
set channel [open $source]
set text [read $channel]
close $channel

set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $ports {
  if {![regsub -all "\\s*\\m$port\\M," $header "" header] && ![regsub -all ",\\s*\\m$port\\M" $header "" header]} {
    error "remove_outputs: $port is not a port of the top module"
  }
  if {![regsub "\\moutput(\\s*\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $body "wire\\1 $port;" body]} {
    error "remove_outputs: $port is not declared as an output"
  }
}

set channel [open $target w]
puts -nonewline $channel $header$body
close $channel
