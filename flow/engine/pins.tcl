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

# DONE
# West edge, through the channel between u_tile_0 and u_tile_1.
lassign [box_of [lindex $tiles 0]] - - - channel_low
lassign [box_of [lindex $tiles 1]] - channel_high
set_io_pin_constraint -pin_names done -region [span left [expr {$channel_low + 1.0}] [expr {$channel_high - 1.0}]]

# CORE CLOCK, RESET AND SCAN
# The core clock and its reset enter the hub at the south-west, beside the ingress FIFOs. The
# scan ports carry a share of the period in functional mode, so each tile's chains leave by
# the edge nearest the tile: the north or south edge of the hub band for the west column, the
# south edge east of the egress FIFOs for the near column, and the channel between the far
# tiles on the east edge. The hub's core chains are stitched over slabs from south to north, so
# the first leaves by the south edge and the others by the north edge, and the fabric chain
# leaves beside the egress FIFOs.
proc tile_scan_ports {tile} {
  set ports {}
  foreach iterm [$tile getITerms] {
    if {![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} continue
    foreach bterm [[$iterm getNet] getBTerms] { lappend ports [$bterm getName] }
  }
  if {[llength $ports] != 4} { error "pins: [$tile getName] reaches [llength $ports] scan ports, 4 expected" }
  return $ports
}

set south_west {clk_core rst_core_n scan_en}
set south_east {}
set north {}
set east {}
set far_tiles {}
foreach tile $tiles {
  lassign [box_of $tile] tile_west tile_south - tile_north
  if {$tile_west < $hub_west} {
    if {$tile_south + $tile_north < $die_height} {
      lappend south_west {*}[tile_scan_ports $tile]
    } else {
      lappend north {*}[tile_scan_ports $tile]
    }
  } elseif {$tile_west < $notch_x + $tile_width} {
    lappend south_east {*}[tile_scan_ports $tile]
  } else {
    lappend east {*}[tile_scan_ports $tile]
    lappend far_tiles $tile
  }
}
set core_chains [dict get $scan_chains clk_core]
lappend south_west {*}[lindex $core_chains 0]
foreach chain [lrange $core_chains 1 end] { lappend north {*}$chain }
foreach chain [dict get $scan_chains clk_fab] { lappend south_east {*}$chain }

lassign [box_of [lindex $far_tiles 0]] - - - far_channel_low
lassign [box_of [lindex $far_tiles 1]] - far_channel_high
set_io_pin_constraint -pin_names $south_west -region [span bottom [expr {$hub_west + 1.0}] [expr {$ingress_low_west - 1.0}]]
set_io_pin_constraint -pin_names $south_east -region [span bottom [expr {$egress_east + 1.0}] [expr {$hub_east - 1.0}]]
set_io_pin_constraint -pin_names $north -region [span top [expr {$hub_west + 1.0}] [expr {$hub_east - 1.0}]]
set_io_pin_constraint -pin_names $east -region [span right [expr {$far_channel_low + 1.0}] [expr {$far_channel_high - 1.0}]]

place_pins -hor_layers M4 -ver_layers M5
