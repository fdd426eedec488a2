connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# The M9 straps are the engine's supply pins, which the node's bumps feed.
define_pdn_grid -name engine -voltage_domains CORE -pins M9

# RAILS
# Rows exist in the hub band alone, so the rails do too.
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# HUB STRAPS
# Over the tiles, whose own M1 to M6 these layers would hit, the straps are cut.
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# TOP STRAPS
# M7 runs over the whole engine and lands on the tiles' M6 supply pins. M8 and M9 carry
# nothing else, at the widest strap the rules allow. Their VSS straps are centred on 5 um
# modulo 10 and their VDD straps on 0 modulo 10, so that every bump pad of the model below
# covers two straps of its own net.
add_pdn_stripe -grid engine -layer M7 -width 0.544 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid engine -layer M8 -width 2.0 -pitch 10.0 -offset 3.92
add_pdn_stripe -grid engine -layer M9 -width 2.0 -pitch 10.0 -offset 3.92

# The default via arrays break cut spacing above M6: V6 needs a cut pitch of 0.078 um and V8
# one of 0.114 um.
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# TILES
# The halo keeps the hub's M5 and M6 straps a micron off each tile, so that no M7 strap carries
# the tile's V6 array and the hub's side by side at the tile edge.
define_pdn_grid -name tiles -macro -cells dsl_tile -voltage_domains CORE -halo 1.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# MEMORIES
# The SRAMs and register files have M4 supply pins, joined by the M5 straps that cross them.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_128x64} -voltage_domains CORE \
  -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# FEED POINTS
# The node's bump map is not known here, so sign-off feeds the grid from a model of it. The node
# is flip-chip on micro-bumps, and every bump over an engine carries supply, because the
# engine's signals stay on the die. Each rail's bumps form a square array of 50 um pitch, the VSS
# array offset by half a pitch in x and y, so bumps of the two rails alternate 35 um apart. A
# bump pad is 16 um wide and feeds every M9 strap of its net that it covers, at points along
# the strap under the pad. The arrays are taken a quarter pitch in from the engine's origin, so
# that both rails lose the same at its edges, and a bump counts when its centre lies on the
# engine outside the notch. A C4 pitch of 150 um would leave an engine four or five bumps a
# rail, too few for 1.5% of drop at the power density of the tiles.
set bump_pitch 50.0
set bump_pad 16.0
set bump_offsets {VDD 0.25 VSS 0.75}

proc on_engine {x y} {
  expr {$x > 0 && $y > 0 && $x < $::die_width && $y < $::die_height && !($x > $::notch_x && $y > $::notch_y)}
}

# The points go to feed_points.toml for the [power] table of the sign-off configuration, and
# the pads, with the typical supply, to bumps_VDD.csv and bumps_VSS.csv for analyze_power_grid.
set feed_points [open $results/feed_points.toml w]
puts $feed_points "\[power\]"
foreach {net offset} $bump_offsets {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
      lappend straps [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
        expr {$value / double($dbu)}
      }]
    }
  }
  set sources {}
  set bumps 0
  set pads [open $results/bumps_$net.csv w]
  for {set x [expr {$offset * $bump_pitch}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$offset * $bump_pitch}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {![on_engine $x $y]} continue
      incr bumps
      puts $pads [format "%.3f, %.3f, %.1f, %s" $x $y $bump_pad [expr {$net eq "VDD" ? 0.7 : 0.0}]]
      foreach strap $straps {
        lassign $strap low_x low_y high_x high_y
        set strap_x [expr {($low_x + $high_x) / 2}]
        if {abs($strap_x - $x) > $bump_pad / 2} continue
        foreach step {-0.375 -0.125 0.125 0.375} {
          set point_y [expr {$y + $step * $bump_pad}]
          if {$point_y >= $low_y && $point_y <= $high_y} {
            lappend sources [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
    }
  }
  close $pads
  puts $feed_points "sources.$net = \[[join $sources {, }]\]"
  puts "pdn: $net fed by $bumps bumps at [llength $sources] points"
}
close $feed_points
