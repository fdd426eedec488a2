source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# QUERIES
proc fail {message} { error "eco2: $message" }

proc master_kind {inst} {
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+} [[$inst getMaster] getName] -> kind]} {
    fail "no cell kind in [[$inst getMaster] getName]"
  }
  return $kind
}

# A register is found by its RTL name, which synthesis extends by its own suffix.
proc find_register {name} {
  set escaped [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getName] eq $escaped || [string first "$escaped\$" [$inst getName]] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { fail "[llength $found] cells for register $name" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { fail "[$inst getName]/$pin is open" }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  fail "no cell drives [$net getName]"
}

proc expect_kind {inst kinds what} {
  if {[master_kind $inst] ni $kinds} {
    fail "$what is [[$inst getMaster] getName], not one of $kinds"
  }
}

# The net ahead of a chain of repair buffers.
proc before_buffers {net} {
  while {[master_kind [driver $net]] eq "BUF"} {
    set net [pin_net [driver $net] A]
  }
  return $net
}

# The inverter that a register's QN drives gives the register's value.
proc register_value {register} {
  foreach iterm [[pin_net $register QN] getITerms] {
    if {![$iterm isOutputSignal] && [master_kind [$iterm getInst]] eq "INV"} {
      return [pin_net [$iterm getInst] Y]
    }
  }
  fail "no inverter on [$register getName]/QN"
}

# The clock port that reaches a pin through the tree's buffers and gates.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set inst [driver $net]
    switch [master_kind $inst] {
      BUF - CKINVDC - INV { set net [pin_net $inst A] }
      ICG { set net [pin_net $inst CLK] }
      default { fail "clock of [$net getName] passes [[$inst getMaster] getName]" }
    }
  }
  fail "clock of [$net getName] too deep"
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc distance {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# DONE REGISTERS
# The done register's next state is a NOR of its clear and the run-done register's QN.
set done_register [find_register $eco_done_register]
set run_done_register [find_register $eco_run_done_register]
set done_gate [driver [pin_net $done_register D]]
expect_kind $done_gate NOR2 "the done register's D driver"
set run_done_n [pin_net $run_done_register QN]
if {[pin_net $done_gate B] ne $run_done_n} { fail "[$done_gate getName]/B is not on the run-done register's QN" }
set done_clear [pin_net $done_gate A]

# HEADER BIT 68
# Its next state is header & hold | fifo_data & load, an AO32 with the hold enable on A2 and A3.
set header_register [find_register $eco_header_register]
set header_gate [driver [pin_net $header_register D]]
expect_kind $header_gate AO32 "header bit 68's D driver"
set header_value [pin_net $header_gate A1]
if {$header_value ne [register_value $header_register]} { fail "header bit 68's hold term is not its own value" }
set header_hold [pin_net $header_gate A2]
if {[pin_net $header_gate A3] ne $header_hold} { fail "header bit 68's hold term has two enables" }
set header_load [pin_net $header_gate B2]
set hold_source [before_buffers $header_hold]
expect_kind [driver $hold_source] INV "header bit 68's hold enable"
set header_hold_n [pin_net [driver $hold_source] A]

# The output slot multiplexer of bit 68 tells which select goes with which slot.
lassign [lmap name $eco_slot_registers { find_register $name }] slot0_68 slot1_68 slot0_69 slot1_69
set slot_gate [driver [pin_net $header_gate B1]]
expect_kind $slot_gate AO32 "fifo_data\[68\]'s driver"
if {[pin_net $slot_gate A2] ne [register_value $slot1_68] || [pin_net $slot_gate A3] ne [register_value $slot1_68]} {
  fail "fifo_data\[68\]'s A term is not slot 1"
}
if {[pin_net $slot_gate B1] ne [register_value $slot0_68]} { fail "fifo_data\[68\]'s B term is not slot 0" }
set select1 [pin_net $slot_gate A1]
set select0 [pin_net $slot_gate B2]
set slot0_value [register_value $slot0_69]

# CONFIGURATION
# cfg_plain_map's next state is ~hold & ~clear & header[68] | cfg_plain_map & hold.
set config_register [find_register $eco_config_register]
set config_gate [driver [pin_net $config_register D]]
expect_kind $config_gate AO32 "cfg_plain_map's D driver"
if {[pin_net $config_gate A3] ne $header_value} { fail "cfg_plain_map does not load header bit 68" }
if {[pin_net $config_gate B1] ne [register_value $config_register]} { fail "cfg_plain_map's hold term is not its own value" }
set config_load_n [pin_net $config_gate A1]
set config_kept [pin_net $config_gate A2]
set config_hold [pin_net $config_gate B2]
if {[before_buffers $config_hold] ne [pin_net [driver [before_buffers $config_load_n]] A]} {
  fail "cfg_plain_map's A1 is not the complement of its hold enable"
}

# SPARE CLUSTERS
# Cells are spare_<cluster>_<kind>; a cluster is free while its cells' inputs are on its tie net.
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z]+[0-9]+)_(.+)$} [$inst getName] -> cluster kind]} {
    dict set clusters $cluster $kind $inst
  }
}
puts "eco2: [dict size $clusters] spare clusters"
set used_clusters {}

proc free_flops {cluster} {
  set flops {}
  foreach kind [dict keys [dict get $::clusters $cluster] flop_*] {
    set flop [dict get $::clusters $cluster $kind]
    if {[clock_source [pin_net $flop CLK]] eq "clk_core"} { lappend flops $flop }
  }
  return $flops
}

# The nearest unused cluster to an anchor that holds the gates and a clk_core flop, which must
# sit on the given clock net when one is given.
proc take_cluster {anchor kinds {clock_net ""}} {
  set best ""
  foreach cluster [dict keys $::clusters] {
    if {$cluster in $::used_clusters} continue
    set complete 1
    foreach kind $kinds {
      if {![dict exists $::clusters $cluster $kind]} { set complete 0 }
    }
    if {!$complete} continue
    foreach flop [free_flops $cluster] {
      if {$clock_net ne "" && [pin_net $flop CLK] ne $clock_net} continue
      set score [distance $anchor $flop]
      if {$best eq "" || $score < [lindex $best 2]} { set best [list $cluster $flop $score] }
    }
  }
  if {$best eq ""} { fail "no free cluster with $kinds near [$anchor getName]" }
  lappend ::used_clusters [lindex $best 0]
  puts [format "eco2: cluster %s, flop %s, %.1f um from %s" [lindex $best 0] [[lindex $best 1] getName] [lindex $best 2] [$anchor getName]]
  return [lrange $best 0 1]
}

# The nearest unused cluster to an anchor that holds the gates, for drivers of long wires.
proc take_drivers {anchor kinds} {
  set best ""
  foreach cluster [dict keys $::clusters] {
    if {$cluster in $::used_clusters} continue
    set complete 1
    foreach kind $kinds {
      if {![dict exists $::clusters $cluster $kind]} { set complete 0 }
    }
    if {!$complete} continue
    set score [distance $anchor [dict get $::clusters $cluster [lindex $kinds 0]]]
    if {$best eq "" || $score < [lindex $best 1]} { set best [list $cluster $score] }
  }
  if {$best eq ""} { fail "no free cluster with $kinds near [$anchor getName]" }
  lappend ::used_clusters [lindex $best 0]
  puts [format "eco2: cluster %s, %.1f um from %s" {*}$best [$anchor getName]]
  return [lindex $best 0]
}

proc spare {cluster kind} { dict get $::clusters $cluster $kind }

# EDITS
# Every pin that leaves a net is recorded, so that the net's wiring can be routed again, and every
# pin that joins an existing net, so that the router can add a branch to it.
set new_nets {}
set left_nets {}
set joined {}
set used_cells {}
set untouchable {}

proc new_net {name} {
  set net [odb::dbNet_create $::block $::eco_prefix$name]
  if {$net eq "NULL"} { fail "net $::eco_prefix$name exists" }
  lappend ::new_nets $net
  return $net
}

proc join_net {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  # Spare cells and their tie nets are kept from repair; the edit lifts that while it connects.
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::untouchable $object
    }
  }
  if {$old ne "NULL"} {
    if {$old eq $net} return
    lappend ::left_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  if {$net ni $::new_nets} { lappend ::joined [list $net $iterm] }
  if {$inst ni $::used_cells && [string match spare_* [$inst getName]]} { lappend ::used_cells $inst }
}

# HEADER BIT 69
# header[69] <= load ? fifo_data[69] : hold & header[69], with the clear inside both enables.
# The output slots lie far from the header, so a cluster beside them drives bit 69 of each slot up
# to it: a buffer after slot 0's inverter, and an inverter on slot 1's QN.
lassign [take_cluster $header_register {ao22 nor ao21}] header_cluster header_flop
set slot_cluster [take_drivers $slot1_69 {buf invx2}]
set slot0_far [new_net slot0_69]
join_net [spare $slot_cluster buf] A $slot0_value
join_net [spare $slot_cluster buf] Y $slot0_far
set slot1_far [new_net slot1_69]
join_net [spare $slot_cluster invx2] A [pin_net $slot1_69 QN]
join_net [spare $slot_cluster invx2] Y $slot1_far
set fifo_data_69 [new_net fifo_data_69]
join_net [spare $header_cluster ao22] A1 $select1
join_net [spare $header_cluster ao22] A2 $slot1_far
join_net [spare $header_cluster ao22] B1 $select0
join_net [spare $header_cluster ao22] B2 $slot0_far
join_net [spare $header_cluster ao22] Y $fifo_data_69
set header_69_n [pin_net $header_flop QN]
set header_69_held [new_net header_69_held]
join_net [spare $header_cluster nor] A $header_hold_n
join_net [spare $header_cluster nor] B $header_69_n
join_net [spare $header_cluster nor] Y $header_69_held
set header_69_next [new_net header_69_next]
join_net [spare $header_cluster ao21] A1 $header_load
join_net [spare $header_cluster ao21] A2 $fifo_data_69
join_net [spare $header_cluster ao21] B $header_69_held
join_net [spare $header_cluster ao21] Y $header_69_next
join_net $header_flop D $header_69_next

# LONG DONE
# cfg_long_done <= ~hold & ~clear & header[69] | hold & cfg_long_done; AO21's B stays tied, so it
# is an AND.
lassign [take_cluster $config_register {inv invx2 ao21 ao22 buf}] config_cluster config_flop
set long_done_n [pin_net $config_flop QN]

# The flop's QN is too weak for the long wire to the done register's cluster, so a buffer drives it.
set long_done_n_far [new_net long_done_n]
join_net [spare $config_cluster buf] A $long_done_n
join_net [spare $config_cluster buf] Y $long_done_n_far
set header_69 [new_net header_69]
join_net [spare $config_cluster inv] A $header_69_n
join_net [spare $config_cluster inv] Y $header_69
set long_done [new_net long_done]
join_net [spare $config_cluster invx2] A $long_done_n
join_net [spare $config_cluster invx2] Y $long_done
set long_done_load [new_net long_done_load]
join_net [spare $config_cluster ao21] A1 $config_load_n
join_net [spare $config_cluster ao21] A2 $config_kept
join_net [spare $config_cluster ao21] Y $long_done_load
set long_done_next [new_net long_done_next]
join_net [spare $config_cluster ao22] A1 $long_done_load
join_net [spare $config_cluster ao22] A2 $header_69
join_net [spare $config_cluster ao22] B1 $config_hold
join_net [spare $config_cluster ao22] B2 $long_done
join_net [spare $config_cluster ao22] Y $long_done_next
join_net $config_flop D $long_done_next

# DELAYED RUN DONE
# The delay flop sits on the run-done register's own clock leaf, so the new hop has no skew.
# done's gate then takes ~(run_done | long_done & delayed) on B in place of ~run_done.
lassign [take_cluster $run_done_register {nor oa21} [pin_net $run_done_register CLK]] delay_cluster delay_flop
set delayed_next [new_net run_done_delayed_next]
join_net [spare $delay_cluster nor] A $done_clear
join_net [spare $delay_cluster nor] B $run_done_n
join_net [spare $delay_cluster nor] Y $delayed_next
join_net $delay_flop D $delayed_next
set done_next_n [new_net done_next_n]
join_net [spare $delay_cluster oa21] A1 $long_done_n_far
join_net [spare $delay_cluster oa21] A2 [pin_net $delay_flop QN]
join_net [spare $delay_cluster oa21] B $run_done_n
join_net [spare $delay_cluster oa21] Y $done_next_n
join_net $done_gate B $done_next_n

foreach flop [list $header_flop $config_flop $delay_flop] {
  if {[clock_source [pin_net $flop CLK]] ne "clk_core"} { fail "[$flop getName] is not on clk_core" }
}
if {[pin_net $delay_flop CLK] ne [pin_net $run_done_register CLK]} { fail "the delay flop is off the run-done leaf" }

# WIRING
# A net that lost a pin is routed again whole, so it must have no wiring on the held layers. A net
# that only gained pins keeps its wiring, and the routing session joins its new pins to it.
set left_nets [lsort -unique $left_nets]
set rerouted {}
foreach net $left_nets {
  if {[llength [held_boxes $net]]} { fail "[$net getName] lost a pin and has wiring on held layers" }
  odb::dbWire_destroy [$net getWire]
  lappend rerouted [$net getName]
}

# A short local net with no segment to land on is routed again whole, if nothing of it is held.
set extended {}
foreach net [lsort -unique [lmap entry $joined { lindex $entry 0 }]] {
  if {$net in $left_nets} continue
  set new_pins [lmap entry $joined { expr {[lindex $entry 0] eq $net ? [lindex $entry 1] : [continue]} }]
  set new_pins [lmap iterm $new_pins { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  if {[tap_segment $net $new_pins] eq ""} {
    if {[llength [held_boxes $net]]} { fail "no segment of [$net getName] to tap clear of its held wiring" }
    odb::dbWire_destroy [$net getWire]
    lappend rerouted [$net getName]
    puts "eco2: [$net getName] routed again whole, with no segment of $eco_tap_length um to tap"
    continue
  }
  lappend extended [list [$net getName] $new_pins]
}

foreach object [lsort -unique $untouchable] { $object setDoNotTouch 1 }

# OUTPUTS
# The nets for the routing session, and the spares used with every pin's net.
set channel [open $::results/eco2_nets.tcl w]
puts $channel "set eco_new_nets [list [lmap net $new_nets { $net getName }]]"
puts $channel "set eco_rerouted_nets [list $rerouted]"
puts $channel "set eco_extended_nets [list $extended]"
close $channel

set entries {}
foreach inst $used_cells {
  regexp {^spare_([a-z]+[0-9]+)_} [$inst getName] -> cluster
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend pins "\"[[$iterm getMTerm] getName]\": \"[$net getName]\""
  }
  lappend entries "    {\"cell\": \"[$inst getName]\", \"master\": \"[[$inst getMaster] getName]\", \"cluster\": \"$cluster\",\n     \"pins\": {[join $pins {, }]}}"
  puts "eco2: uses [$inst getName] ([[$inst getMaster] getName]) of cluster $cluster"
}
set channel [open $::results/spares_used.json w]
puts $channel "{\"level\": \"engine_eco2\", \"cells\": \[\n[join $entries ",\n"]\n\]}"
close $channel

puts "eco2: [llength $used_cells] spare cells used in [llength $used_clusters] clusters, [llength $new_nets] new nets,\
  [llength $rerouted] nets routed again, [llength $extended] nets extended"
write_db $::results/eco_edit.odb
write_def $::results/eco_edit.def
