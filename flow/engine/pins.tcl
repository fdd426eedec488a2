# Bits of a bus port from low to high, as the design has them.
proc bus_ports {name low high} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]$" [$bterm getName] -> bit] && $bit >= $low && $bit <= $high} {
      lappend found [list $bit [$bterm getName]]
    }
  }
  if {[llength $found] != $high - $low + 1} { error "pins: $name\[$high:$low\] has [llength $found] bits" }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc span {edge from to} { format "%s:%.3f-%.3f" $edge $from $to }

# INGRESS AND EGRESS
# On the south edge under the FIFO pairs that take them, in bit order, so that each lane's bits
# enter the channel of its own register file. The fabric clock, its reset and the ingress
# handshake sit where the two ingress pairs meet.
lassign [box_of [lindex $fifos 0]] ingress_low_west
lassign [box_of [lindex $fifos 1]] - - ingress_low_east
lassign [box_of [lindex $fifos 2]] ingress_high_west
lassign [box_of [lindex $fifos 3]] - - ingress_high_east
lassign [box_of [lindex $fifos 4]] egress_west
lassign [box_of [lindex $fifos 5]] - - egress_east
set handshake_width 4.0

set_io_pin_constraint -group -order -pin_names [bus_ports in_data 0 127] \
  -region [span bottom $ingress_low_west $ingress_low_east]
set_io_pin_constraint -group -order -pin_names [bus_ports in_data 128 255] \
  -region [span bottom $ingress_high_west $ingress_high_east]
set_io_pin_constraint -pin_names {in_valid in_first in_ready clk_fab rst_fab_n} \
  -region [span bottom [expr {$ingress_high_west - $handshake_width}] [expr {$ingress_high_west + $handshake_width}]]
set_io_pin_constraint -group -order -pin_names [concat out_valid out_ready [bus_ports out_data 0 127]] \
  -region [span bottom $egress_west $egress_east]

# CORE CLOCK AND RESET
# South edge, west of the ingress FIFOs, where the tree's root enters the hub.
set_io_pin_constraint -pin_names {clk_core rst_core_n} \
  -region [span bottom [expr {$hub_west + 1.0}] [expr {$ingress_low_west - 1.0}]]

# DONE
# West edge, through the channel between u_tile_0 and u_tile_1.
lassign [box_of [lindex $tiles 0]] - - - channel_low
lassign [box_of [lindex $tiles 1]] - channel_high
set_io_pin_constraint -pin_names done -region [span left [expr {$channel_low + 1.0}] [expr {$channel_high - 1.0}]]

# SCAN
# North edge of the hub band, clear of the tiles and the notch.
set_io_pin_constraint -group -order \
  -pin_names [concat scan_en [bus_ports scan_in 0 19] [bus_ports scan_out 0 19]] \
  -region [span top [expr {$hub_west + 1.0}] [expr {$hub_east - 1.0}]]

place_pins -hor_layers M4 -ver_layers M5
