GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# The SDCs take their port budget helper from the sign-off installation.
SDC_HELPER_DIR ?= /opt/signoff

# LIBRARIES
# Slow corner, every Vt that a netlist may hold: synthesis maps to LVT, layout repair adds SLVT,
# and the RTL places RVT clock gates by name.
CELL_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS = $(foreach vt,LVT SLVT RVT,\
  $(CELL_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,AO OA SIMPLE,$(CELL_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(CELL_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# SYNTHESIS
# $(call synthesize,top,sources,sdc,output folder,parameters,black boxes)
synthesize = SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT_DIR='$(4)' \
  SYNTH_PARAMETERS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_INCLUDE_DIRS='$(SYNTH_INCLUDE_DIRS)' \
  SDC_HELPER_DIR='$(SDC_HELPER_DIR)' PLATFORM_DIR='$(PLATFORM_DIR)' THREADS='$(THREADS)' \
  $(GATESYN) tools/synth.tcl

# $(call synthesize_eco,top,sources,sdc,output folder,parameters,black boxes,choices written,choices followed)
# The same synthesis for a functional ECO: a run can write its operator choices, and a run of the
# changed RTL can build its operators like them.
synthesize_eco = SYNTH_CHOICES='$(7)' SYNTH_LIKE='$(8)' SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' \
  SYNTH_OUT_DIR='$(4)' SYNTH_PARAMETERS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_INCLUDE_DIRS='$(SYNTH_INCLUDE_DIRS)' \
  SDC_HELPER_DIR='$(SDC_HELPER_DIR)' PLATFORM_DIR='$(PLATFORM_DIR)' THREADS='$(THREADS)' \
  $(GATESYN) tools/synth_eco.tcl

# PLACE AND ROUTE
# $(call place_and_route,stage script,results folder,netlist,sdc)
# The stages source their hooks from tools/hooks.
place_and_route = PLATFORM_DIR='$(PLATFORM_DIR)' RESULTS_DIR='$(abspath $(2))' NUM_CORES='$(THREADS)' \
  FLOW_HOOKS='$(abspath tools/hooks)' \
  NETLIST='$(abspath $(3))' SDC_FILE='$(abspath $(4))' $(LAYPNR) -exit $(1)

# TIMING
# $(call timing_session,script)
# A stand-alone timing script in OpenROAD's Tcl, such as the flat timing across the hierarchy.
timing_session = $(LAYPNR) -exit -no_init $(1)
# The program of the timing sessions that a script in OpenROAD starts, where the script itself
# needs OpenROAD's Tcl packages.
TIMING_SESSION_PROGRAM = $(LAYPNR)

# SIMULATION
# $(call simulate,file list,top,seed,further options)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) $(4)

# $(call simulate_netlist,file list,top,log[,further options])
# A netlist runs from X on the kit's cell models, without their timing paths and checks.
simulate_netlist = $(POPPY) sim -f $(1) --top $(2) --seed 1 -nospecify --timescale 1ns/1ps $(4) > $(3) 2>&1; \
  status=$$?; tail -5 $(3); exit $$status

# EQUIVALENCE
# $(call equivalence,top,sources,netlist,synthesis stages,work folder,parameters,black boxes,
#   removed outputs,constants,clocks[,asynchronous])
# The checker refuses paths through links and inputs in its own folder, so it runs in the work
# folder's real path with its inputs one level down. Scan outputs come off both designs, and
# the constants hold scan off.
# A design of several unrelated clocks passes asynchronous as the last argument. The checker's
# guard against new pulses on clocks and crossings finds no proof there, so it is turned off,
# and registers beside both clocks are compared as well as it can. Glitches and crossings are
# then left to the crossing checks of sign-off.
define equivalence
rm -rf $(5) && mkdir -p $(5)/in
$(GATESYN) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach name,$(6),-G $(name)) \
  $(foreach box,$(7),--blackbox $(box)) $(foreach port,$(8),--remove-port $(port)) \
  --findings $(5)/in/ref.findings -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1
tclsh tools/remove_outputs.tcl $(3) $(5)/in/netlist.v $(8)
cp -r $(4) $(5)/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(call yaml_list,$(SLOW_LIBS))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(call yaml_list,$(10))]" \
  $(if $(filter asynchronous,$(11)),"control_rule: off" "crossings: best_effort") \
  "constants: {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(9))))}" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIVALENCE_WALL_S)" \
  "report_json: report.json" \
  "log_file: eqcheck.log" > $(5)/job.yaml
cd "$$(realpath $(5))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
  status=$$?; tail -5 run.log; exit $$status
endef
EQUIVALENCE_WALL_S ?= 1800
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))

