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
# scan ports carry a share of the period in functional mode, and their buffers can stand only
# in the hub band, so each tile's chains take the way through the hub that is shortest from
# its scan pins. A west column tile uses the south or north edge of the hub band, or the west
# edge through the channel between the two middle tiles, whichever is nearest. The south-east
# tiles use the south edge east of the egress FIFOs, which the far column reaches across the
# near one. The hub's core chains are stitched over slabs from south to north, so the first
# leaves by the south edge and the others by the north edge, and the fabric chain leaves beside
# the egress FIFOs.
proc tile_scan_ports {tile} {
  set ports {}
  set heights {}
  foreach iterm [$tile getITerms] {
    if {![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} continue
    foreach bterm [[$iterm getNet] getBTerms] { lappend ports [$bterm getName] }
    set box [$iterm getBBox]
    lappend heights [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }
  if {[llength $ports] != 4} { error "pins: [$tile getName] reaches [llength $ports] scan ports, 4 expected" }
  list $ports [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
}

lassign [box_of [lindex $tiles 1]] - - - middle_low
lassign [box_of [lindex $tiles 2]] - middle_high
set middle_channel [expr {($middle_low + $middle_high) / 2}]

set south_west {clk_core rst_core_n scan_en}
set south_east {}
set north {}
set west {}
foreach tile $tiles {
  lassign [tile_scan_ports $tile] ports height
  if {[lindex [box_of $tile] 0] >= $hub_east} {
    lappend south_east {*}$ports
    continue
  }
  set ways [list [list $height south_west] [list [expr {$die_height - $height}] north] \
    [list [expr {$tile_width + abs($height - $middle_channel)}] west]]
  lappend [lindex [lsort -real -index 0 $ways] 0 1] {*}$ports
}
set core_chains [dict get $scan_chains clk_core]
lappend south_west {*}[lindex $core_chains 0]
foreach chain [lrange $core_chains 1 end] { lappend north {*}$chain }
foreach chain [dict get $scan_chains clk_fab] { lappend south_east {*}$chain }

set_io_pin_constraint -pin_names $south_west \
  -region [span bottom [expr {$hub_west + 1.0}] [expr {$ingress_low_west - 1.0}]]
set_io_pin_constraint -pin_names $south_east -region [span bottom [expr {$egress_east + 1.0}] [expr {$hub_east - 1.0}]]
set_io_pin_constraint -pin_names $north -region [span top [expr {$hub_west + 1.0}] [expr {$hub_east - 1.0}]]
if {[llength $west]} {
  set_io_pin_constraint -pin_names $west -region [span left [expr {$middle_low + 1.0}] [expr {$middle_high - 1.0}]]
}
puts [format "pins: %d ports south-west, %d west, %d north, %d south-east" \
  [llength $south_west] [llength $west] [llength $north] [llength $south_east]]

place_pins -hor_layers M4 -ver_layers M5
