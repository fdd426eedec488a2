# gatesyn tools/synth.tcl
# Settings come from the environment that tools/tools.mk exports.
set platform $::env(PLATFORM_DIR)
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# LVT maps the logic. RVT is read only for cells that the RTL places by name (the clock gate), and
# SLVT is left to timing repair in layout.
foreach vt {L R} {
  set tag [dict get {L LVT R RVT} $vt]
  foreach group {INVBUF_${tag}_SS_nldm_220122.lib.gz AO_${tag}_SS_nldm_211120.lib.gz OA_${tag}_SS_nldm_211120.lib.gz
                 SIMPLE_${tag}_SS_nldm_211120.lib.gz SEQ_${tag}_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
flow_source $platform/setRC.tcl

# Every flop must have a scan twin of the same polarity: DFFHQx4 and DFFLQx4 drive Q, the
# set-reset flop has none, and latches have none.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set rtl_options [list -top $top]
foreach {name value} [split $::env(SYNTH_PARAMETERS) " ="] {
  if {$name ne ""} { lappend rtl_options -parameter $name=$value }
}
foreach folder $::env(SYNTH_INCLUDE_DIRS) { lappend rtl_options -include $folder }
foreach box $::env(SYNTH_BLACKBOXES) { lappend rtl_options -blackbox $box }
# The size report by unit keeps every module whole, with its own ports; the layout's netlist is flat.
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT) ne ""} { set_keep_hierarchy -all -ports }
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# An always-enabled clock gate would otherwise be swept.
set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# BUILD
synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
