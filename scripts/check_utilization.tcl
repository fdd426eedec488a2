proc environment {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# The kit's technology and cell LEFs, then those that CHECK_LEFS adds, then the DEF.
proc read_layout {} {
  # The LEF and DEF readers' progress notes
  foreach id {127 128 129 130 131 132 133 134 227 394} { suppress_message ODB $id }
  suppress_message ODB 99
  set platform [environment PLATFORM_DIR [environment FLOW_HOME]/platforms/asap7]
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {L SL R} { lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  lappend lefs {*}[environment CHECK_LEFS]
  set def [environment CHECK_DEF]
  if {$def eq ""} { error "CHECK_DEF is not set" }
  foreach file [concat $lefs [list $def]] {
    if {![file readable $file]} { error "cannot read $file" }
  }
  foreach lef $lefs {
    if {[catch { read_lef $lef } message]} { error "cannot read $lef ($message)" }
  }
  if {[catch { read_def $def } message]} { error "cannot read $def ($message)" }
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$def holds no design" }
  return $block
}

proc area_of {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Standard cells with taps and without fill or decap, over the area of the rows less the
# macros that cover them. Returns percent, cell area, tap area and core area in square microns.
proc utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set taps 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros [$inst getBBox]
      continue
    }
    if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
    set area [area_of $master $dbu]
    if {[$master getType] eq "CORE_WELLTAP"} { set taps [expr {$taps + $area}] }
    set cells [expr {$cells + $area}]
  }

  set core 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    foreach macro $macros {
      set width [expr {min([$box xMax], [$macro xMax]) - max([$box xMin], [$macro xMin])}]
      set height [expr {min([$box yMax], [$macro yMax]) - max([$box yMin], [$macro yMin])}]
      if {$width > 0 && $height > 0} { set area [expr {$area - double($width) * $height}] }
    }
    set core [expr {$core + $area / $dbu / $dbu}]
  }
  if {$core <= 0} { error "no rows outside the macros" }
  if {$cells == 0} { error "no standard cells" }
  list [expr {100.0 * $cells / $core}] $cells $taps $core
}

if {[info exists ::utilization_procs_only]} return

# UTILIZATION
set low [environment CHECK_UTILIZATION_MIN 55]
set high [environment CHECK_UTILIZATION_MAX 65]
if {[catch {
  if {![string is double -strict $low] || ![string is double -strict $high] || $low > $high} {
    error "bad band $low to $high"
  }
  lassign [utilization [read_layout]] percent cells taps core
} message]} {
  puts "FAIL utilization: $message"
  exit 1
}
set summary [format "%.1f%% (cells %.1f um2 with %.1f um2 of taps, core %.1f um2; band %g to %g%%)" \
  $percent $cells $taps $core $low $high]
if {[format %.1f $percent] < $low || [format %.1f $percent] > $high} {
  puts "FAIL utilization: $summary"
  exit 1
}
puts "PASS utilization: $summary"
