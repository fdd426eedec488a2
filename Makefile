THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
BUILD ?= build

include tools/tools.mk

.PHONY: all tile synth floorplan global-place place cts route finish eco ci-tile equivalence-tile \
  scan-shift-tile scan-shift-tile-cut clean-tile FORCE
all: tile

# CONTENT STAMPS
# A stage runs again only when the content of its inputs or its settings change: each stamp
# holds the hash of what the stage last ran on, and dates do not count.
# $(call stage,stamp,input files,settings,command)
define stage
@mkdir -p $(dir $(1))logs $(dir $(1))reports
@name=$(basename $(notdir $(1))); \
for file in $(2); do test -f "$$file" || { echo "$$name: no input $$file"; exit 1; }; done; \
hash=$$( { echo '$(3)'; for file in $(2); do echo "$$file"; sha256sum < "$$file"; done; } | sha256sum | cut -c1-64 ); \
if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then echo "$$name: inputs unchanged"; exit 0; fi; \
rm -f $(1); echo "$$name: running, log in $(dir $(1))logs/$$name.log"; start=$$(date +%s); \
( $(4) ) > $(dir $(1))logs/$$name.log 2>&1 || { tail -30 $(dir $(1))logs/$$name.log; echo "$$name: failed"; exit 1; }; \
echo "$$name $$(( $$(date +%s) - start )) s" >> $(dir $(1))reports/runtimes.txt; \
echo "$$hash" > $(1); echo "$$name: done in $$(( $$(date +%s) - start )) s"
endef

# TILE
TILE := $(BUILD)/tile
TILE_TOP := dsl_tile
TILE_PARAMETERS ?=
TILE_BLACKBOXES ?=
TILE_SDC ?= constraints/tile_func.sdc
# The sources are those of the sign-off design description.
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL ?= $(call design_files,designs/tile.json)
TILE_PNR = $(call place_and_route,flow/tile/$(1).tcl,$(TILE),$(TILE)/synth.v,$(TILE_SDC))

FLOW_SETUP := flow/common/setup.tcl flow/common/checks.tcl flow/tile/setup.tcl tools/hooks/repair_hold.tcl
FLOORPLAN_SCRIPTS := $(FLOW_SETUP) flow/common/pins.tcl flow/common/scan.tcl flow/tile/floorplan.tcl flow/tile/pdn.tcl
GLOBAL_PLACE_SCRIPTS := $(FLOW_SETUP) flow/common/scan.tcl flow/common/global_place.tcl flow/common/spares.tcl \
  flow/tile/global_place.tcl
PLACE_SCRIPTS := $(FLOW_SETUP) flow/common/place.tcl flow/tile/place.tcl
CTS_SCRIPTS := $(FLOW_SETUP) flow/common/scan.tcl flow/common/cts.tcl flow/tile/cts.tcl tools/hooks/cts.tcl
ROUTE_SCRIPTS := $(FLOW_SETUP) flow/common/route.tcl flow/tile/route.tcl
FINISH_SCRIPTS := $(FLOW_SETUP) flow/common/finish.tcl flow/tile/finish.tcl
VIEWS_SCRIPTS := $(FLOW_SETUP) flow/common/views.tcl flow/tile/views.tcl
ECO_SCRIPTS := $(FLOW_SETUP) flow/common/eco.tcl flow/tile/eco.tcl

tile: $(TILE)/finish.stamp $(TILE)/views.stamp $(TILE)/gds.stamp
synth: $(TILE)/synth.stamp
floorplan: $(TILE)/floorplan.stamp
global-place: $(TILE)/global_place.stamp
place: $(TILE)/place.stamp
cts: $(TILE)/cts.stamp
route: $(TILE)/route.stamp
eco: $(TILE)/eco.stamp
finish: $(TILE)/finish.stamp $(TILE)/views.stamp $(TILE)/gds.stamp

$(TILE)/synth.stamp: FORCE
	@test -f "$(TILE_SDC)" || { echo "synth: no constraints at $(TILE_SDC)"; exit 1; }
	@test -n "$(TILE_RTL)" || { echo "synth: no RTL under rtl/"; exit 1; }
	$(call stage,$@,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl,$(TILE_PARAMETERS) $(TILE_BLACKBOXES),\
	  rm -rf $(TILE)/stages && $(call synthesize,$(TILE_TOP),$(TILE_RTL),$(TILE_SDC),$(TILE),$(TILE_PARAMETERS),$(TILE_BLACKBOXES)))

$(TILE)/floorplan.stamp: $(TILE)/synth.stamp FORCE
	$(call stage,$@,$(TILE)/synth.v $(TILE_SDC) $(FLOORPLAN_SCRIPTS),,$(call TILE_PNR,floorplan))

$(TILE)/global_place.stamp: $(TILE)/floorplan.stamp FORCE
	$(call stage,$@,$(TILE)/floorplan.odb $(TILE_SDC) $(GLOBAL_PLACE_SCRIPTS),,$(call TILE_PNR,global_place))

$(TILE)/place.stamp: $(TILE)/global_place.stamp FORCE
	$(call stage,$@,$(TILE)/global_place.odb $(TILE_SDC) $(PLACE_SCRIPTS),,$(call TILE_PNR,place))

$(TILE)/cts.stamp: $(TILE)/place.stamp FORCE
	$(call stage,$@,$(TILE)/place.odb $(TILE_SDC) $(CTS_SCRIPTS),,$(call TILE_PNR,cts))

$(TILE)/route.stamp: $(TILE)/cts.stamp FORCE
	$(call stage,$@,$(TILE)/cts.odb $(TILE_SDC) $(ROUTE_SCRIPTS),,$(call TILE_PNR,route))

# ECO
# The last repairs, as a script on the routed database; it passes the layout through unchanged
# when nothing misses. TILE_ECO_SPEF_DIR may name a sign-off run's parasitics folder.
TILE_ECO_SPEF_DIR ?=
$(TILE)/eco.stamp: $(TILE)/route.stamp FORCE
	$(call stage,$@,$(TILE)/route.odb $(TILE_SDC) $(ECO_SCRIPTS) $(wildcard $(TILE_ECO_SPEF_DIR)/*.spef),$(TILE_ECO_SPEF_DIR),\
	  ECO_SPEF_DIR='$(if $(TILE_ECO_SPEF_DIR),$(abspath $(TILE_ECO_SPEF_DIR)))' $(call TILE_PNR,eco))

$(TILE)/finish.stamp: $(TILE)/eco.stamp FORCE
	$(call stage,$@,$(TILE)/eco.odb $(TILE_SDC) $(FINISH_SCRIPTS),,FINISH_INPUT=eco $(call TILE_PNR,finish))

# VIEWS
# One session a corner, each from the SDC without its driving cells.
TILE_VIEW_CORNERS := ss tt ff
$(TILE)/views.stamp: $(TILE)/finish.stamp FORCE
	$(call stage,$@,$(TILE)/final.odb $(TILE)/final.spef $(TILE_SDC) $(VIEWS_SCRIPTS),,\
	  $(foreach corner,$(TILE_VIEW_CORNERS),FLOW_CORNERS=$(corner) $(call TILE_PNR,views) &&) true)

# GDS
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELLS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
merge_gds = $(PYTHON) flow/common/def2gds.py --def $(1) --tech $(GDS_TECH) \
  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) --out $(2)

$(TILE)/gds.stamp: $(TILE)/finish.stamp FORCE
	$(call stage,$@,$(TILE)/final.def flow/common/def2gds.py,,$(call merge_gds,$(TILE)/final.def,$(TILE)/final.gds))

# SCAN SHIFT
# A random stream through every chain of the final netlist. The second target cuts one chain in a
# copy of the netlist, where the check must fail.
scan-shift-tile: $(TILE)/finish.stamp
	PLATFORM_DIR='$(PLATFORM_DIR)' scripts/scan_shift_sim $(TILE)/final.v $(TILE)/scan_shift
	$(call simulate_netlist,$(TILE)/scan_shift/files.f,scan_shift_tb,$(TILE)/scan_shift/sim.log)

scan-shift-tile-cut: $(TILE)/finish.stamp
	PLATFORM_DIR='$(PLATFORM_DIR)' scripts/scan_shift_sim --cut $(TILE)/final.v $(TILE)/scan_shift_cut
	! ( $(call simulate_netlist,$(TILE)/scan_shift_cut/files.f,scan_shift_tb,$(TILE)/scan_shift_cut/sim.log) )

# The same through the engine, with the tile's netlist in every tile and the models of the SRAMs
# and register files. Its cut copy ties low one hub flop's scan input and one inside the tile,
# and the run must fail on exactly the chains that these break. ENGINE is set further down, so
# the prerequisites name its folder in full.
.PHONY: scan-shift-engine scan-shift-engine-cut
# $(call SCAN_SHIFT_ENGINE,folder[,options[,engine netlist]])
SCAN_SHIFT_ENGINE = PLATFORM_DIR='$(PLATFORM_DIR)' scripts/scan_shift_sim $(or $(3),$(ENGINE)/final.v) $(1) \
  --block $(TILE)/final.v $(foreach model,$(ENGINE_MODELS),--model $(model)) $(2)

scan-shift-engine: $(BUILD)/engine/finish.stamp $(TILE)/finish.stamp
	$(call SCAN_SHIFT_ENGINE,$(ENGINE)/scan_shift)
	$(call simulate_netlist,$(ENGINE)/scan_shift/files.f,scan_shift_tb,$(ENGINE)/scan_shift/sim.log)

scan-shift-engine-cut: $(BUILD)/engine/finish.stamp $(TILE)/finish.stamp
	$(call SCAN_SHIFT_ENGINE,$(ENGINE)/scan_shift_cut,--cut --cut-block)
	! ( $(call simulate_netlist,$(ENGINE)/scan_shift_cut/files.f,scan_shift_tb,$(ENGINE)/scan_shift_cut/sim.log) )
	grep -qxF -f $(ENGINE)/scan_shift_cut/expected_failure.txt $(ENGINE)/scan_shift_cut/sim.log || \
	  { echo "scan shift: the cut engine did not fail on exactly its cut chains"; exit 1; }

# The same through the rectangular engine, whose layout stitches its own chains. The cut stays on
# the L, because the check reads both netlists alike.
.PHONY: scan-shift-engine-rect
scan-shift-engine-rect: $(BUILD)/engine_rect/finish.stamp $(TILE)/finish.stamp
	$(call SCAN_SHIFT_ENGINE,$(ENGINE_RECT)/scan_shift,,$(ENGINE_RECT)/final.v)
	$(call simulate_netlist,$(ENGINE_RECT)/scan_shift/files.f,scan_shift_tb,$(ENGINE_RECT)/scan_shift/sim.log)

# CI
# Through global placement, where the stage stops on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply.
ci-tile: $(TILE)/global_place.stamp

equivalence-tile: $(TILE)/global_place.stamp
	$(call equivalence,$(TILE_TOP),$(TILE_RTL),$(TILE)/global_place.v,$(TILE)/stages,$(TILE)/equivalence,\
	  $(TILE_PARAMETERS),$(TILE_BLACKBOXES),scan_out,scan_en=0,clk)

clean-tile:
	rm -rf $(TILE)

FORCE:

# ENGINE
# The tiles are the hardened block of the tile targets, read in layout from their LEF and Liberty;
# the SRAMs and register files are the kit's abstract macros. Synthesis keeps all three as black
# boxes, declared by the tile RTL and by the macros' own models.
ENGINE := $(BUILD)/engine
ENGINE_TOP := dsl_engine
ENGINE_SDC ?= constraints/engine_func.sdc
ENGINE_PARAMETERS ?=
ENGINE_BLACKBOXES := dsl_tile fakeram_256x128 fakeregfile_128x64
ENGINE_MODELS := models/fakeram_256x128.sv models/fakeregfile_128x64.sv
ENGINE_RTL ?= $(call design_files,designs/engine.json) $(ENGINE_MODELS)

.PHONY: engine engine-synth engine-floorplan engine-global-place engine-place engine-cts engine-route \
  engine-eco engine-finish ci-engine equivalence-engine clean-engine

engine-synth: $(ENGINE)/synth.stamp

$(ENGINE)/synth.stamp: FORCE
	@test -f "$(ENGINE_SDC)" || { echo "engine-synth: no constraints at $(ENGINE_SDC)"; exit 1; }
	$(call stage,$@,$(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl,$(ENGINE_PARAMETERS) $(ENGINE_BLACKBOXES),\
	  rm -rf $(ENGINE)/stages && $(call synthesize,$(ENGINE_TOP),$(ENGINE_RTL),$(ENGINE_SDC),$(ENGINE),$(ENGINE_PARAMETERS),$(ENGINE_BLACKBOXES)))

# SIZE BY UNIT
# The hub's cells by unit, from a synthesis that keeps every module with its own ports. Its total
# stays within a few cells of the flat netlist's. The specification's planned sizes come from it.
ENGINE_UNITS := $(BUILD)/engine_units
.PHONY: engine-unit-cells
engine-unit-cells:
	@mkdir -p $(ENGINE_UNITS)
	SYNTH_BY_UNIT=1 $(call synthesize,$(ENGINE_TOP),$(ENGINE_RTL),$(ENGINE_SDC),$(ENGINE_UNITS),$(ENGINE_PARAMETERS),$(ENGINE_BLACKBOXES)) \
	  > $(ENGINE_UNITS)/synth.log 2>&1 || { tail $(ENGINE_UNITS)/synth.log; exit 1; }
	$(PYTHON) scripts/unit_cells.py $(ENGINE_UNITS)/synth_cells.txt --expand dsl_gather > $(ENGINE_UNITS)/unit_cells.txt
	@cat $(ENGINE_UNITS)/unit_cells.txt

# What layout added to each level's synthesized netlist, by kind with its area, and where the
# hold buffers sit. The whole engine, eight tiles and the hub, places at most 227,313 cells at
# either engine level: release 2.0's 216,489 and 5% more. Release 1.0's 213,192 stood as the bar
# until 2.0, whose timing repair at 833 ps adds cells that 1.0 did not have, as its area goal
# records. Hold
# buffers stay at most at half of 1.0's area (tile 87.95 um2, hub 198.68 um2). In count the hub
# keeps 1.1's 69 plus one for each register file input on clk_fab (four write ports of 72 pins,
# two read ports of 8) and one for each stage flop (257), which is 630, since release 2.0 adds no
# hub flop that needs hold delay. The tile's bar of release 2.0 replaces 1.1's 82: at 833 ps its
# setup repair puts faster cells on the input ports, whose registers take data with no delay
# while their clock comes about 100 ps late at FF, so 90 port ends take 116 cells and 25 scan hops
# one each (141 against 1.4's 79), and the bar is that count with a tenth more for the spread
# between layouts, 156.
CELL_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SIZE_GOALS := --max-placed 227313 --max-hold 156 43.97 630 99.34
.PHONY: size-report
size-report: engine-unit-cells tile engine engine_rect engine_rf64
	$(PYTHON) scripts/added_cells.py --synth $(TILE)/synth.v --final $(TILE)/final.v --def $(TILE)/final.def \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) > $(TILE)/reports/added_cells.txt
	@cat $(TILE)/reports/added_cells.txt
	$(foreach level,$(ENGINE) $(ENGINE_RECT) $(ENGINE_RF64),\
	  $(PYTHON) scripts/added_cells.py --synth $(if $(filter $(ENGINE_RF64),$(level)),$(ENGINE_RF64),$(ENGINE))/synth.v \
	    --final $(level)/final.v --def $(level)/final.def \
	    $(foreach lef,$(CELL_LEFS) $(ENGINE_MACRO_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef,--lef $(lef)) \
	    > $(level)/reports/added_cells.txt && \
	  echo "$(notdir $(level)):" && cat $(level)/reports/added_cells.txt && \
	  $(PYTHON) scripts/size_goals.py --tile $(TILE)/reports/added_cells.txt --engine $(level)/reports/added_cells.txt \
	    $(SIZE_GOALS) &&) true

# POWER AND HOLD CAUSES
# Power by unit and by group from each level's last sign-off run, and the cause of every hold
# buffer from a fast-corner session on the final database and that run's parasitics.
# The tile is always taken. BREAKDOWN_ENGINES can name a single engine level when only that
# level's sign-off run is at hand.
BREAKDOWN_SIGNOFF ?= $(BUILD)/signoff
BREAKDOWN_ENGINES ?= engine engine_rect engine_rf64
.PHONY: power-breakdown hold-causes
power-breakdown:
	@mkdir -p $(foreach level,tile $(BREAKDOWN_ENGINES),$(BUILD)/$(level)/reports)
	$(PYTHON) scripts/power_breakdown.py --run $(BREAKDOWN_SIGNOFF)/tile --config signoff/tile.toml \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) > $(TILE)/reports/power_breakdown.txt
	$(foreach level,$(BREAKDOWN_ENGINES),\
	  $(PYTHON) scripts/power_breakdown.py --run $(BREAKDOWN_SIGNOFF)/$(level) --config signoff/$(level).toml \
	    --block dsl_tile=$(BREAKDOWN_SIGNOFF)/tile --expand u_gather \
	    $(foreach lef,$(CELL_LEFS) $(ENGINE_MACRO_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef,--lef $(lef)) \
      > $(BUILD)/$(level)/reports/power_breakdown.txt &&) true
	@cat $(foreach level,tile $(BREAKDOWN_ENGINES),$(BUILD)/$(level)/reports/power_breakdown.txt)

# $(call hold_causes,level,build folder)
hold_causes = mkdir -p $(2)/logs $(2)/reports && PLATFORM_DIR='$(PLATFORM_DIR)' HOLD_THREADS='$(THREADS)' \
  HOLD_LEVEL=$(1) HOLD_DB=$(abspath $(2)/final.odb) HOLD_RUN=$(abspath $(BREAKDOWN_SIGNOFF)/$(1)) \
  HOLD_TILE_VIEWS=$(abspath $(ENGINE_TILE_VIEWS)) HOLD_OUT=$(abspath $(2)/reports/hold_causes.txt) \
  $(call timing_session,scripts/hold_causes.tcl) > $(2)/logs/hold_causes.log 2>&1 || \
  { tail -5 $(2)/logs/hold_causes.log; echo "hold causes: $(1) failed"; exit 1; }

hold-causes:
	$(call hold_causes,tile,$(TILE))
	$(foreach level,$(BREAKDOWN_ENGINES),$(call hold_causes,$(level),$(BUILD)/$(level)) &&) true
	@cat $(foreach level,tile $(BREAKDOWN_ENGINES),$(BUILD)/$(level)/reports/hold_causes.txt)

# The derivative's hold cells by cause on a trial after the clock tree, before routing, on wires
# estimated from placement.
.PHONY: hold-causes-trial
hold-causes-trial: $(BUILD)/engine_rf64/cts.stamp
	PLATFORM_DIR='$(PLATFORM_DIR)' HOLD_THREADS='$(THREADS)' HOLD_LEVEL=engine_rf64 HOLD_ESTIMATE=1 \
	  HOLD_DB=$(abspath $(ENGINE_RF64)/cts.odb) HOLD_TILE_VIEWS=$(abspath $(ENGINE_TILE_VIEWS)) \
	  HOLD_OUT=$(abspath $(ENGINE_RF64)/reports/hold_causes_cts.txt) \
	  $(call timing_session,scripts/hold_causes.tcl) > $(ENGINE_RF64)/logs/hold_causes_cts.log 2>&1 || \
	  { tail -5 $(ENGINE_RF64)/logs/hold_causes_cts.log; echo "hold causes: the trial failed"; exit 1; }
	@cat $(ENGINE_RF64)/reports/hold_causes_cts.txt

# LAYOUT
# The tile's views are read as they stand in the tile's build folder; `make engine` builds the
# tile first.
ENGINE_TILE_VIEWS ?= $(TILE)/dsl_tile
ENGINE_TILE_GDS ?= $(TILE)/final.gds
ENGINE_TILE_FILES = $(ENGINE_TILE_VIEWS).lef $(foreach corner,ss tt ff,$(ENGINE_TILE_VIEWS)_$(corner).lib)
ENGINE_PNR = TILE_VIEWS='$(abspath $(ENGINE_TILE_VIEWS))' \
  $(call place_and_route,flow/engine/$(1).tcl,$(ENGINE),$(ENGINE)/synth.v,$(ENGINE_SDC))

ENGINE_SETUP := flow/common/setup.tcl flow/common/checks.tcl flow/engine/setup.tcl tools/hooks/repair_hold.tcl
ENGINE_FLOORPLAN_SCRIPTS := $(ENGINE_SETUP) flow/common/scan.tcl flow/engine/floorplan.tcl flow/engine/macros.tcl \
  flow/engine/pins.tcl flow/engine/pdn.tcl
ENGINE_GLOBAL_PLACE_SCRIPTS := $(ENGINE_SETUP) flow/common/scan.tcl flow/common/global_place.tcl \
  flow/common/spares.tcl flow/engine/global_place.tcl
ENGINE_PLACE_SCRIPTS := $(ENGINE_SETUP) flow/common/place.tcl flow/engine/place.tcl
ENGINE_CTS_SCRIPTS := $(ENGINE_SETUP) flow/common/scan.tcl flow/engine/cts.tcl tools/hooks/cts.tcl
ENGINE_ROUTE_SCRIPTS := $(ENGINE_SETUP) flow/common/route.tcl flow/engine/route.tcl
ENGINE_ECO_SCRIPTS := $(ENGINE_SETUP) flow/common/eco.tcl flow/engine/eco.tcl
ENGINE_FINISH_SCRIPTS := $(ENGINE_SETUP) flow/common/finish.tcl flow/engine/finish.tcl
ENGINE_VIEWS_SCRIPTS := $(ENGINE_SETUP) flow/common/views.tcl flow/engine/views.tcl

engine: tile $(ENGINE)/finish.stamp $(ENGINE)/views.stamp $(ENGINE)/gds.stamp $(ENGINE)/image.stamp
engine-floorplan: $(ENGINE)/floorplan.stamp
engine-global-place: $(ENGINE)/global_place.stamp
engine-place: $(ENGINE)/place.stamp
engine-cts: $(ENGINE)/cts.stamp
engine-route: $(ENGINE)/route.stamp
engine-eco: $(ENGINE)/eco.stamp
engine-finish: $(ENGINE)/finish.stamp $(ENGINE)/views.stamp $(ENGINE)/gds.stamp $(ENGINE)/image.stamp

$(ENGINE)/floorplan.stamp: $(ENGINE)/synth.stamp FORCE
	$(call stage,$@,$(ENGINE)/synth.v $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_FLOORPLAN_SCRIPTS),,$(call ENGINE_PNR,floorplan))

$(ENGINE)/global_place.stamp: $(ENGINE)/floorplan.stamp FORCE
	$(call stage,$@,$(ENGINE)/floorplan.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_GLOBAL_PLACE_SCRIPTS),,\
	  $(call ENGINE_PNR,global_place))

$(ENGINE)/place.stamp: $(ENGINE)/global_place.stamp FORCE
	$(call stage,$@,$(ENGINE)/global_place.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_PLACE_SCRIPTS),,$(call ENGINE_PNR,place))

$(ENGINE)/cts.stamp: $(ENGINE)/place.stamp FORCE
	$(call stage,$@,$(ENGINE)/place.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_CTS_SCRIPTS),,$(call ENGINE_PNR,cts))

$(ENGINE)/route.stamp: $(ENGINE)/cts.stamp FORCE
	$(call stage,$@,$(ENGINE)/cts.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_ROUTE_SCRIPTS),,$(call ENGINE_PNR,route))

ENGINE_ECO_SPEF_DIR ?=
$(ENGINE)/eco.stamp: $(ENGINE)/route.stamp FORCE
	$(call stage,$@,$(ENGINE)/route.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_ECO_SCRIPTS) \
	  $(wildcard $(ENGINE_ECO_SPEF_DIR)/*.spef),$(ENGINE_ECO_SPEF_DIR),\
	  ECO_SPEF_DIR='$(if $(ENGINE_ECO_SPEF_DIR),$(abspath $(ENGINE_ECO_SPEF_DIR)))' $(call ENGINE_PNR,eco))

$(ENGINE)/finish.stamp: $(ENGINE)/eco.stamp FORCE
	$(call stage,$@,$(ENGINE)/eco.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_FINISH_SCRIPTS),,\
	  FINISH_INPUT=eco $(call ENGINE_PNR,finish))

# VIEWS
# One session a corner, as for the tile.
$(ENGINE)/views.stamp: $(ENGINE)/finish.stamp FORCE
	$(call stage,$@,$(ENGINE)/final.odb $(ENGINE)/final.spef $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_VIEWS_SCRIPTS),,\
	  $(foreach corner,$(TILE_VIEW_CORNERS),FLOW_CORNERS=$(corner) $(call ENGINE_PNR,views) &&) true)

# GDS
# The kit's SRAMs and register files have no layout and stay empty cells, as black boxes. The
# reader takes relative LEF paths from the DEF's folder, so the tile's are given in full. The
# DEF's placement blockages reach past the die and stay out of the GDS.
ENGINE_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(ENGINE_TILE_VIEWS).lef
$(ENGINE)/gds.stamp: $(ENGINE)/finish.stamp FORCE
	$(call stage,$@,$(ENGINE)/final.def $(ENGINE_MACRO_LEFS) $(ENGINE_TILE_GDS) flow/common/def2gds.py,,\
	  $(call merge_gds,$(ENGINE)/final.def,$(ENGINE)/final.gds) $(foreach lef,$(ENGINE_MACRO_LEFS),--lef $(abspath $(lef))) \
	    --gds $(abspath $(ENGINE_TILE_GDS)) --allow-empty 'fakeram_.*' --allow-empty 'fakeregfile_.*' \
	    --no-placement-blockages)

# PICTURE
$(ENGINE)/image.stamp: $(ENGINE)/finish.stamp FORCE
	$(call stage,$@,$(ENGINE)/final.def $(ENGINE_TILE_VIEWS).lef flow/engine/image.tcl,,\
	  QT_QPA_PLATFORM=offscreen PLATFORM_DIR='$(PLATFORM_DIR)' TILE_VIEWS='$(abspath $(ENGINE_TILE_VIEWS))' \
	  DEF='$(ENGINE)/final.def' PNG='$(ENGINE)/engine.png' openroad -no_init -gui flow/engine/image.tcl)

# CI
# Through global placement, where the stage stops on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply. The engine reads the tile's
# views, so the tile is built to them first.
ci-engine: $(TILE)/views.stamp $(ENGINE)/global_place.stamp

equivalence-engine: $(ENGINE)/global_place.stamp
	$(call equivalence,$(ENGINE_TOP),$(ENGINE_RTL),$(ENGINE)/global_place.v,$(ENGINE)/stages,$(ENGINE)/equivalence,\
	  $(ENGINE_PARAMETERS),$(ENGINE_BLACKBOXES),scan_out,scan_en=0,clk_core clk_fab,asynchronous)

clean-engine:
	rm -rf $(ENGINE)

# DERIVATIVE
# The rectangular engine of the second node chip: the L's netlist, constraints and tile views on
# a floorplan of its own, and the L's stages from global placement on.
ENGINE_RECT := $(BUILD)/engine_rect
ENGINE_RECT_PNR = TILE_VIEWS='$(abspath $(ENGINE_TILE_VIEWS))' \
  $(call place_and_route,$(1),$(ENGINE_RECT),$(ENGINE)/synth.v,$(ENGINE_SDC))
ENGINE_RECT_SETUP := $(ENGINE_SETUP) flow/engine_rect/setup.tcl
ENGINE_RECT_FLOORPLAN_SCRIPTS := $(ENGINE_RECT_SETUP) flow/common/scan.tcl flow/engine_rect/floorplan.tcl \
  flow/engine_rect/macros.tcl flow/engine_rect/pins.tcl flow/engine_rect/pdn.tcl flow/engine/abstract_1.4.lef

.PHONY: engine_rect engine-rect-floorplan engine-rect-global-place engine-rect-place engine-rect-cts \
  engine-rect-route engine-rect-finish ci-engine-rect equivalence-engine-rect clean-engine-rect
engine_rect: tile $(ENGINE_RECT)/finish.stamp $(ENGINE_RECT)/views.stamp $(ENGINE_RECT)/gds.stamp \
  $(ENGINE_RECT)/image.stamp
engine-rect-floorplan: $(ENGINE_RECT)/floorplan.stamp
engine-rect-global-place: $(ENGINE_RECT)/global_place.stamp
engine-rect-place: $(ENGINE_RECT)/place.stamp
engine-rect-cts: $(ENGINE_RECT)/cts.stamp
engine-rect-route: $(ENGINE_RECT)/route.stamp
engine-rect-finish: $(ENGINE_RECT)/finish.stamp $(ENGINE_RECT)/views.stamp $(ENGINE_RECT)/gds.stamp \
  $(ENGINE_RECT)/image.stamp

$(ENGINE_RECT)/floorplan.stamp: $(ENGINE)/synth.stamp FORCE
	$(call stage,$@,$(ENGINE)/synth.v $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_RECT_FLOORPLAN_SCRIPTS),,\
	  $(call ENGINE_RECT_PNR,flow/engine_rect/floorplan.tcl))

$(ENGINE_RECT)/global_place.stamp: $(ENGINE_RECT)/floorplan.stamp FORCE
	$(call stage,$@,$(ENGINE_RECT)/floorplan.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_GLOBAL_PLACE_SCRIPTS),,\
	  $(call ENGINE_RECT_PNR,flow/engine/global_place.tcl))

$(ENGINE_RECT)/place.stamp: $(ENGINE_RECT)/global_place.stamp FORCE
	$(call stage,$@,$(ENGINE_RECT)/global_place.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_PLACE_SCRIPTS),,\
	  $(call ENGINE_RECT_PNR,flow/engine/place.tcl))

$(ENGINE_RECT)/cts.stamp: $(ENGINE_RECT)/place.stamp FORCE
	$(call stage,$@,$(ENGINE_RECT)/place.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_CTS_SCRIPTS),,\
	  $(call ENGINE_RECT_PNR,flow/engine/cts.tcl))

$(ENGINE_RECT)/route.stamp: $(ENGINE_RECT)/cts.stamp FORCE
	$(call stage,$@,$(ENGINE_RECT)/cts.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_ROUTE_SCRIPTS),,\
	  $(call ENGINE_RECT_PNR,flow/engine/route.tcl))

# The L's ECO, then a repair of the scan enable tree that the L's layout did not need.
$(ENGINE_RECT)/eco.stamp: $(ENGINE_RECT)/route.stamp FORCE
	$(call stage,$@,$(ENGINE_RECT)/route.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_ECO_SCRIPTS) \
	  flow/engine_rect/setup.tcl flow/engine_rect/eco.tcl,,\
	  ECO_SPEF_DIR= $(call ENGINE_RECT_PNR,flow/engine_rect/eco.tcl))

$(ENGINE_RECT)/finish.stamp: $(ENGINE_RECT)/eco.stamp FORCE
	$(call stage,$@,$(ENGINE_RECT)/eco.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_FINISH_SCRIPTS),,\
	  FINISH_INPUT=eco $(call ENGINE_RECT_PNR,flow/engine/finish.tcl))

$(ENGINE_RECT)/views.stamp: $(ENGINE_RECT)/finish.stamp FORCE
	$(call stage,$@,$(ENGINE_RECT)/final.odb $(ENGINE_RECT)/final.spef $(ENGINE_SDC) $(ENGINE_TILE_FILES) \
	  $(ENGINE_VIEWS_SCRIPTS),,\
	  $(foreach corner,$(TILE_VIEW_CORNERS),FLOW_CORNERS=$(corner) $(call ENGINE_RECT_PNR,flow/engine/views.tcl) &&) true)

$(ENGINE_RECT)/gds.stamp: $(ENGINE_RECT)/finish.stamp FORCE
	$(call stage,$@,$(ENGINE_RECT)/final.def $(ENGINE_MACRO_LEFS) $(ENGINE_TILE_GDS) flow/common/def2gds.py,,\
	  $(call merge_gds,$(ENGINE_RECT)/final.def,$(ENGINE_RECT)/final.gds) \
	    $(foreach lef,$(ENGINE_MACRO_LEFS),--lef $(abspath $(lef))) \
	    --gds $(abspath $(ENGINE_TILE_GDS)) --allow-empty 'fakeram_.*' --allow-empty 'fakeregfile_.*' \
	    --no-placement-blockages)

$(ENGINE_RECT)/image.stamp: $(ENGINE_RECT)/finish.stamp FORCE
	$(call stage,$@,$(ENGINE_RECT)/final.def $(ENGINE_TILE_VIEWS).lef flow/engine/image.tcl,,\
	  QT_QPA_PLATFORM=offscreen PLATFORM_DIR='$(PLATFORM_DIR)' TILE_VIEWS='$(abspath $(ENGINE_TILE_VIEWS))' \
	  DEF='$(ENGINE_RECT)/final.def' PNG='$(ENGINE_RECT)/engine_rect.png' openroad -no_init -gui flow/engine/image.tcl)

# GLOBAL ROUTE PROBE
# Global routing of each engine's placed database, for comparing floorplans before any detailed
# routing: overflow, congestion markers by third of the die and as a picture, and timing on
# global routes.
.PHONY: route-probe
ROUTE_PROBE_LEVELS ?= engine engine_rect engine_rf64
probe_netlist = $(if $(filter engine_rf64,$(1)),$(BUILD)/engine_rf64/synth.v,$(ENGINE)/synth.v)
probe_lefs = $(if $(filter engine_rf64,$(1)),$(ENGINE_RF64_MACRO_LEFS),$(ENGINE_MACRO_LEFS))
route_probe = PROBE_SETUP=$(abspath flow/$(1)/setup.tcl) PROBE_STAGE=place \
  $(call place_and_route,flow/common/route_probe.tcl,$(2),$(call probe_netlist,$(1)),$(ENGINE_SDC))
route-probe: $(foreach level,$(ROUTE_PROBE_LEVELS),$(BUILD)/$(level)/place.stamp)
	$(foreach level,$(ROUTE_PROBE_LEVELS),TILE_VIEWS='$(abspath $(ENGINE_TILE_VIEWS))' \
	  $(call route_probe,$(level),$(BUILD)/$(level)) > $(BUILD)/$(level)/logs/probe_place.log 2>&1 || \
	  { tail $(BUILD)/$(level)/logs/probe_place.log; exit 1; };)
	$(foreach level,$(ROUTE_PROBE_LEVELS),$(PYTHON) scripts/congestion_map.py $(BUILD)/$(level)/place.def \
	  $(BUILD)/$(level)/reports/probe_place_congestion.rpt doc/images/congestion_place_$(level).png --width 500 \
	  $(foreach lef,$(call probe_lefs,$(level)),--lef $(lef)) &&) true
	@for level in $(ROUTE_PROBE_LEVELS); do echo "$$level:"; grep -A11 'GRT-0096' $(BUILD)/$$level/logs/probe_place.log | tail -1; \
	  cat $(BUILD)/$$level/reports/probe_place_summary.txt; sed -n '3,8p' $(BUILD)/$$level/reports/probe_place.txt; done

# STALL REPLICAS
# Each tile's stall replica stands within 10 um of the hub edge that faces the tile, level with
# it. The L's layout of release 2.0 has no rule for them, and the replicas of u_tile_0 and u_tile_3
# stand on the right edge but beside the channels next to their tiles; those two misses are
# expected there, so any change to the L shows. The engine on 64-word files has no rule either:
# its two FIFO rows fill the south of the hub, and the replicas of the south tiles u_tile_0,
# u_tile_4 and u_tile_6 stand on their edges but north of their tiles. A rule that fixed all eight
# at their tiles' stall pins cost 0.25 mW in the clock tree. The cut moves the rectangle's replica
# of u_tile_5 into the middle of the hub.
.PHONY: stall-replicas stall-replicas-cut
stall_replicas = $(PYTHON) scripts/check_stall_replicas.py $(1) --tile-lef $(ENGINE_TILE_VIEWS).lef $(2)
stall-replicas: $(ENGINE)/finish.stamp $(ENGINE_RECT)/finish.stamp $(BUILD)/engine_rf64/finish.stamp
	$(call stall_replicas,$(ENGINE)/final.def,--known-misses 0$(comma)3)
	$(call stall_replicas,$(ENGINE_RECT)/final.def)
	$(call stall_replicas,$(ENGINE_RF64)/final.def,--known-misses 0$(comma)4$(comma)6)

stall-replicas-cut: $(ENGINE_RECT)/finish.stamp
	mkdir -p $(ENGINE_RECT)/stall_cut
	sed -E 's/^( *- u_gather\.u_gather_control\.tile_stall\\\[5\\\]\S* \S+ \+ PLACED \( )[0-9]+ /\1150000 /' \
	  $(ENGINE_RECT)/final.def > $(ENGINE_RECT)/stall_cut/final.def
	! $(call stall_replicas,$(ENGINE_RECT)/stall_cut/final.def) > $(ENGINE_RECT)/stall_cut/check.txt
	cat $(ENGINE_RECT)/stall_cut/check.txt
	grep -q '^FAIL stall replicas: tiles \[5\] miss' $(ENGINE_RECT)/stall_cut/check.txt || \
	  { echo "stall replicas: the moved replica of u_tile_5 was not found"; exit 1; }

# BUILD COMPARISON
# The views of the tile and of the engines in REFERENCE_LEVELS against another build folder, byte for
# byte: the synthesized and final netlists, DEF, LEF, GDS and the tile's Liberty. GDS files differ in
# the dates of their library and cell records alone, which the comparison skips. Release 2.1 has no
# engine_rf64, so compare against its build with REFERENCE_LEVELS='engine engine_rect'. The rectangle
# is laid out from the L's synthesized netlist.
REFERENCE_BUILD ?=
REFERENCE_LEVELS ?= engine engine_rect engine_rf64
REFERENCE_VIEWS = $(foreach view,synth.v final.v final.def dsl_tile.lef final.gds,tile/$(view)) \
  $(foreach corner,ss tt ff,tile/dsl_tile_$(corner).lib) \
  $(foreach level,$(REFERENCE_LEVELS),$(if $(filter engine_rect,$(level)),,$(level)/synth.v) \
    $(foreach view,final.v final.def dsl_engine.lef final.gds,$(level)/$(view)))
.PHONY: release-compare release-compare-cut
release-compare: tile $(REFERENCE_LEVELS)
	@test -n "$(REFERENCE_BUILD)" || { echo "release-compare: set REFERENCE_BUILD to another build folder"; exit 1; }
	$(PYTHON) scripts/compare_builds.py $(REFERENCE_BUILD) $(BUILD) $(REFERENCE_VIEWS)

# Two one-box libraries that differ in their dates alone compare equal, and one with a box moved
# by one unit does not.
release-compare-cut:
	rm -rf $(CI)/compare && mkdir -p $(CI)/compare/old/x $(CI)/compare/new/x
	$(PYTHON) tests/cases/gds_dates.py $(CI)/compare/old/x/same.gds 2024 100
	$(PYTHON) tests/cases/gds_dates.py $(CI)/compare/new/x/same.gds 2026 100
	$(PYTHON) tests/cases/gds_dates.py $(CI)/compare/old/x/moved.gds 2024 100
	$(PYTHON) tests/cases/gds_dates.py $(CI)/compare/new/x/moved.gds 2026 101
	$(PYTHON) scripts/compare_builds.py $(CI)/compare/old $(CI)/compare/new x/same.gds
	! $(PYTHON) scripts/compare_builds.py $(CI)/compare/old $(CI)/compare/new x/moved.gds > $(CI)/compare/cut.txt 2>&1
	cat $(CI)/compare/cut.txt
	grep -q '^FAIL x/moved.gds: record 9 ' $(CI)/compare/cut.txt || { echo "release-compare: the moved box was not found"; exit 1; }

# Through global placement, as for the L.
ci-engine-rect: $(TILE)/views.stamp $(ENGINE_RECT)/global_place.stamp

equivalence-engine-rect: $(ENGINE_RECT)/global_place.stamp
	$(call equivalence,$(ENGINE_TOP),$(ENGINE_RTL),$(ENGINE_RECT)/global_place.v,$(ENGINE)/stages,$(ENGINE_RECT)/equivalence,\
	  $(ENGINE_PARAMETERS),$(ENGINE_BLACKBOXES),scan_out,scan_en=0,clk_core clk_fab,asynchronous)

clean-engine-rect:
	rm -rf $(ENGINE_RECT)

# DERIVATIVE ON 64-WORD REGISTER FILES
# The engine of the first node chip's second lot: the L's sources with the register file wrapper
# exchanged for one of two 64-word halves, synthesized on their own, on a floorplan of their own
# in the L's outline and pins, and the L's stages from global placement on.
ENGINE_RF64 := $(BUILD)/engine_rf64
ENGINE_RF64_BLACKBOXES := dsl_tile fakeram_256x128 fakeregfile_64x64
ENGINE_RF64_MODELS := models/fakeram_256x128.sv models/fakeregfile_64x64.sv
ENGINE_RF64_RTL = $(call design_files,designs/engine_rf64.json) $(ENGINE_RF64_MODELS)
ENGINE_RF64_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(ENGINE_TILE_VIEWS).lef
ENGINE_RF64_PNR = TILE_VIEWS='$(abspath $(ENGINE_TILE_VIEWS))' \
  $(call place_and_route,$(1),$(ENGINE_RF64),$(ENGINE_RF64)/synth.v,$(ENGINE_SDC))
ENGINE_RF64_SETUP := $(ENGINE_SETUP) flow/engine_rf64/setup.tcl
ENGINE_RF64_FLOORPLAN_SCRIPTS := $(ENGINE_RF64_SETUP) flow/common/scan.tcl flow/engine_rf64/floorplan.tcl \
  flow/engine_rf64/macros.tcl flow/engine/pins.tcl flow/engine_rf64/pdn.tcl flow/engine/abstract_1.4.lef

.PHONY: engine_rf64 engine-rf64-synth engine-rf64-floorplan engine-rf64-global-place engine-rf64-place \
  engine-rf64-cts engine-rf64-route engine-rf64-finish ci-engine-rf64 equivalence-engine-rf64 clean-engine-rf64
engine_rf64: tile $(ENGINE_RF64)/finish.stamp $(ENGINE_RF64)/views.stamp $(ENGINE_RF64)/gds.stamp \
  $(ENGINE_RF64)/image.stamp
engine-rf64-synth: $(ENGINE_RF64)/synth.stamp
engine-rf64-floorplan: $(ENGINE_RF64)/floorplan.stamp
engine-rf64-global-place: $(ENGINE_RF64)/global_place.stamp
engine-rf64-place: $(ENGINE_RF64)/place.stamp
engine-rf64-cts: $(ENGINE_RF64)/cts.stamp
engine-rf64-route: $(ENGINE_RF64)/route.stamp
engine-rf64-finish: $(ENGINE_RF64)/finish.stamp $(ENGINE_RF64)/views.stamp $(ENGINE_RF64)/gds.stamp \
  $(ENGINE_RF64)/image.stamp

$(ENGINE_RF64)/synth.stamp: FORCE
	$(call stage,$@,$(ENGINE_RF64_RTL) $(ENGINE_SDC) tools/synth.tcl,$(ENGINE_PARAMETERS) $(ENGINE_RF64_BLACKBOXES),\
	  rm -rf $(ENGINE_RF64)/stages && \
	  $(call synthesize,$(ENGINE_TOP),$(ENGINE_RF64_RTL),$(ENGINE_SDC),$(ENGINE_RF64),$(ENGINE_PARAMETERS),$(ENGINE_RF64_BLACKBOXES)))

$(ENGINE_RF64)/floorplan.stamp: $(ENGINE_RF64)/synth.stamp FORCE
	$(call stage,$@,$(ENGINE_RF64)/synth.v $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_RF64_FLOORPLAN_SCRIPTS),,\
	  $(call ENGINE_RF64_PNR,flow/engine_rf64/floorplan.tcl))

$(ENGINE_RF64)/global_place.stamp: $(ENGINE_RF64)/floorplan.stamp FORCE
	$(call stage,$@,$(ENGINE_RF64)/floorplan.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_GLOBAL_PLACE_SCRIPTS),,\
	  $(call ENGINE_RF64_PNR,flow/engine/global_place.tcl))

# The L's placement, then the hold cells before the forks to the halves.
$(ENGINE_RF64)/place.stamp: $(ENGINE_RF64)/global_place.stamp FORCE
	$(call stage,$@,$(ENGINE_RF64)/global_place.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_PLACE_SCRIPTS) \
	  $(ENGINE_RF64_SETUP) flow/engine_rf64/fork.tcl,,\
	  $(call ENGINE_RF64_PNR,flow/engine/place.tcl) && $(call ENGINE_RF64_PNR,flow/engine_rf64/fork.tcl))

$(ENGINE_RF64)/cts.stamp: $(ENGINE_RF64)/place.stamp FORCE
	$(call stage,$@,$(ENGINE_RF64)/place.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_CTS_SCRIPTS),,\
	  $(call ENGINE_RF64_PNR,flow/engine/cts.tcl))

# The L's routing and ECO, with design repair held to the nets that miss a limit, then the
# rectangle's repair of the scan enable tree, held to that tree, and its hold recovery.
$(ENGINE_RF64)/route.stamp: $(ENGINE_RF64)/cts.stamp FORCE
	$(call stage,$@,$(ENGINE_RF64)/cts.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_ROUTE_SCRIPTS) \
	  $(ENGINE_RF64_SETUP) flow/engine_rf64/held_repair.tcl flow/engine_rf64/route.tcl,,\
	  $(call ENGINE_RF64_PNR,flow/engine_rf64/route.tcl))

$(ENGINE_RF64)/eco.stamp: $(ENGINE_RF64)/route.stamp FORCE
	$(call stage,$@,$(ENGINE_RF64)/route.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_ECO_SCRIPTS) \
	  $(ENGINE_RF64_SETUP) flow/engine_rf64/held_repair.tcl flow/engine_rf64/eco.tcl,,\
	  ECO_SPEF_DIR= $(call ENGINE_RF64_PNR,flow/engine_rf64/eco.tcl))

$(ENGINE_RF64)/finish.stamp: $(ENGINE_RF64)/eco.stamp FORCE
	$(call stage,$@,$(ENGINE_RF64)/eco.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_FINISH_SCRIPTS),,\
	  FINISH_INPUT=eco $(call ENGINE_RF64_PNR,flow/engine/finish.tcl))

$(ENGINE_RF64)/views.stamp: $(ENGINE_RF64)/finish.stamp FORCE
	$(call stage,$@,$(ENGINE_RF64)/final.odb $(ENGINE_RF64)/final.spef $(ENGINE_SDC) $(ENGINE_TILE_FILES) \
	  $(ENGINE_VIEWS_SCRIPTS),,\
	  $(foreach corner,$(TILE_VIEW_CORNERS),FLOW_CORNERS=$(corner) $(call ENGINE_RF64_PNR,flow/engine/views.tcl) &&) true)

$(ENGINE_RF64)/gds.stamp: $(ENGINE_RF64)/finish.stamp FORCE
	$(call stage,$@,$(ENGINE_RF64)/final.def $(ENGINE_RF64_MACRO_LEFS) $(ENGINE_TILE_GDS) flow/common/def2gds.py,,\
	  $(call merge_gds,$(ENGINE_RF64)/final.def,$(ENGINE_RF64)/final.gds) \
	    $(foreach lef,$(ENGINE_RF64_MACRO_LEFS),--lef $(abspath $(lef))) \
	    --gds $(abspath $(ENGINE_TILE_GDS)) --allow-empty 'fakeram_.*' --allow-empty 'fakeregfile_.*' \
	    --no-placement-blockages)

$(ENGINE_RF64)/image.stamp: $(ENGINE_RF64)/finish.stamp FORCE
	$(call stage,$@,$(ENGINE_RF64)/final.def $(ENGINE_TILE_VIEWS).lef flow/engine/image.tcl,,\
	  QT_QPA_PLATFORM=offscreen PLATFORM_DIR='$(PLATFORM_DIR)' TILE_VIEWS='$(abspath $(ENGINE_TILE_VIEWS))' \
	  DEF='$(ENGINE_RF64)/final.def' PNG='$(ENGINE_RF64)/engine_rf64.png' openroad -no_init -gui flow/engine/image.tcl)

# Through global placement, as for the L.
ci-engine-rf64: $(TILE)/views.stamp $(ENGINE_RF64)/global_place.stamp

equivalence-engine-rf64: $(ENGINE_RF64)/global_place.stamp
	$(call equivalence,$(ENGINE_TOP),$(ENGINE_RF64_RTL),$(ENGINE_RF64)/global_place.v,$(ENGINE_RF64)/stages,\
	  $(ENGINE_RF64)/equivalence,$(ENGINE_PARAMETERS),$(ENGINE_RF64_BLACKBOXES),scan_out,scan_en=0,clk_core clk_fab,asynchronous)

clean-engine-rf64:
	rm -rf $(ENGINE_RF64)

# FUNCTIONAL ECO
# The tooling of ECO 1, kept for a functional change that the spare cells cannot take: it applies
# the patches in eco/ to a copy of the sources, resynthesizes it and copies the changed cones into
# the engine's final database. ECO1_TAKES_PLACE names the new registers
# that take the places of old ones. No level of the main build or of the landing checks uses it.
ECO1 := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_COPIED := $(sort $(wildcard rtl/*/*.sv tb/*.sv models/*.sv))

.PHONY: eco1-source
eco1-source: $(ECO1)/source.stamp

$(ECO1)/source.stamp: FORCE
	$(call stage,$@,$(ECO1_PATCHES) $(ECO1_COPIED),,\
	  rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE) && cp -r rtl tb models $(ECO1_SOURCE)/ && \
	  for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; done)

# SYNTHESIS
# The released RTL is synthesized again to write its operator choices, and must give the engine's
# netlist byte for byte; the patched RTL is then built like it.
ECO1_RTL = $(addprefix $(ECO1_SOURCE)/,$(call design_files,designs/engine.json) $(ENGINE_MODELS))
ECO1_BASE := $(ECO1)/base

.PHONY: eco1 eco1-synth eco1-edits eco1-edit eco1-repair eco1-finish
eco1-synth: $(ECO1)/synth.stamp

$(ECO1)/synth.stamp: $(ENGINE)/synth.stamp $(ECO1)/source.stamp FORCE
	$(call stage,$@,$(ENGINE_RTL) $(ECO1_RTL) $(ENGINE)/synth.v $(ENGINE_SDC) tools/synth.tcl tools/synth_eco.tcl,\
	  $(ENGINE_PARAMETERS) $(ENGINE_BLACKBOXES),\
	  rm -rf $(ECO1_BASE) $(ECO1)/stages && mkdir -p $(ECO1_BASE) && \
	  $(call synthesize_eco,$(ENGINE_TOP),$(ENGINE_RTL),$(ENGINE_SDC),$(ECO1_BASE),$(ENGINE_PARAMETERS),$(ENGINE_BLACKBOXES),$(ECO1_BASE)/choices.txt,) && \
	  { cmp $(ECO1_BASE)/synth.v $(ENGINE)/synth.v || { echo "eco1-synth: the released RTL no longer gives the engine's netlist"; exit 1; }; } && \
	  $(call synthesize_eco,$(ENGINE_TOP),$(ECO1_RTL),$(ENGINE_SDC),$(ECO1),$(ENGINE_PARAMETERS),$(ENGINE_BLACKBOXES),,$(ECO1_BASE)/choices.txt))

# LOGIC DIFFERENCE
# The per-run twist factor takes the place of the flops that held the configured factor beside the
# multiplier, so that the multiplier and its operand wires stay as they are; the configured factor
# gets new flops.
ECO1_TAKES_PLACE ?=
ECO1_CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
eco1-edits: $(ECO1)/edits.stamp

$(ECO1)/edits.stamp: $(ECO1)/synth.stamp FORCE
	$(call stage,$@,$(ENGINE)/synth.v $(ECO1)/synth.v $(ENGINE_MACRO_LEFS) scripts/eco_diff.py,$(ECO1_TAKES_PLACE),\
	  $(PYTHON) scripts/eco_diff.py --old $(ENGINE)/synth.v --new $(ECO1)/synth.v \
	    $(foreach lef,$(ECO1_CELL_LEFS) $(ENGINE_MACRO_LEFS),--lef $(lef)) --macros $(ENGINE_BLACKBOXES) \
	    $(if $(ECO1_TAKES_PLACE),--takes-place $(ECO1_TAKES_PLACE)) --out $(ECO1)/edits.json --tcl $(ECO1)/edits.tcl \
	    > $(ECO1)/reports/edits.txt && cat $(ECO1)/reports/edits.txt)

# LAYOUT
# The edits on the engine's final database, then a timing repair that holds every start cell,
# then the engine's own finishing, views and GDS on the result.
ECO1_SETUP := $(ENGINE_SETUP) flow/eco1/setup.tcl
ECO1_PNR = TILE_VIEWS='$(abspath $(ENGINE_TILE_VIEWS))' ECO_START='$(abspath $(ENGINE)/final.odb)' \
  ECO_EDITS='$(abspath $(ECO1)/edits.tcl)' $(call place_and_route,$(1),$(ECO1),$(ECO1)/synth.v,$(ENGINE_SDC))

eco1-edit: $(ECO1)/eco_edit.stamp
eco1-repair: $(ECO1)/eco.stamp
eco1-finish: $(ECO1)/finish.stamp $(ECO1)/views.stamp $(ECO1)/gds.stamp $(ECO1)/image.stamp
eco1: engine $(ECO1)/finish.stamp $(ECO1)/views.stamp $(ECO1)/gds.stamp $(ECO1)/image.stamp

$(ECO1)/eco_edit.stamp: $(ECO1)/edits.stamp $(ENGINE)/finish.stamp FORCE
	$(call stage,$@,$(ENGINE)/final.odb $(ECO1)/edits.tcl $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ECO1_SETUP) \
	  flow/common/scan.tcl flow/eco1/eco.tcl,,$(call ECO1_PNR,flow/eco1/eco.tcl))

$(ECO1)/eco.stamp: $(ECO1)/eco_edit.stamp FORCE
	$(call stage,$@,$(ECO1)/eco_edit.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ECO1_SETUP) flow/eco1/repair.tcl,,\
	  $(call ECO1_PNR,flow/eco1/repair.tcl))

$(ECO1)/finish.stamp: $(ECO1)/eco.stamp FORCE
	$(call stage,$@,$(ECO1)/eco.odb $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_FINISH_SCRIPTS),,\
	  FINISH_INPUT=eco $(call ECO1_PNR,flow/engine/finish.tcl))

$(ECO1)/views.stamp: $(ECO1)/finish.stamp FORCE
	$(call stage,$@,$(ECO1)/final.odb $(ECO1)/final.spef $(ENGINE_SDC) $(ENGINE_TILE_FILES) $(ENGINE_VIEWS_SCRIPTS),,\
	  $(foreach corner,$(TILE_VIEW_CORNERS),FLOW_CORNERS=$(corner) $(call ECO1_PNR,flow/engine/views.tcl) &&) true)

$(ECO1)/gds.stamp: $(ECO1)/finish.stamp FORCE
	$(call stage,$@,$(ECO1)/final.def $(ENGINE_MACRO_LEFS) $(ENGINE_TILE_GDS) flow/common/def2gds.py,,\
	  $(call merge_gds,$(ECO1)/final.def,$(ECO1)/final.gds) $(foreach lef,$(ENGINE_MACRO_LEFS),--lef $(abspath $(lef))) \
	    --gds $(abspath $(ENGINE_TILE_GDS)) --allow-empty 'fakeram_.*' --allow-empty 'fakeregfile_.*' \
	    --no-placement-blockages)

$(ECO1)/image.stamp: $(ECO1)/finish.stamp FORCE
	$(call stage,$@,$(ECO1)/final.def $(ENGINE_TILE_VIEWS).lef flow/engine/image.tcl,,\
	  QT_QPA_PLATFORM=offscreen PLATFORM_DIR='$(PLATFORM_DIR)' TILE_VIEWS='$(abspath $(ENGINE_TILE_VIEWS))' \
	  DEF='$(ECO1)/final.def' PNG='$(ECO1)/engine_eco1.png' openroad -no_init -gui flow/engine/image.tcl)

# LONG_DONE BENCH CUT
# The long_done test on copies of the sources, each with one fault from tests/cases. Every part
# listed for a copy must build, start and end in BENCH FAIL, and print the line given, which comes
# from the check that the fault breaks.
LONG_DONE_CUT := $(BUILD)/long_done_cut
LONG_DONE_BENCH_FILES = $(call design_files,designs/engine.json) $(ENGINE_MODELS) $(CLOCK_GATE_MODEL) \
  $(call bench_field,designs/engine.json,files)
LONG_DONE_CUT_RUNS := done_one_cycle.setting done_one_cycle.back_to_back done_one_cycle.reset_in_pulse \
  done_one_cycle.config_race done_one_cycle.sampler done_always_long.sampler done_held.back_to_back \
  done_reset_late.reset_in_pulse done_after_reset.reset_in_pulse long_done_fabric_clear.setting \
  long_done_core_keeps.setting config_waits_done.config_race
long_done_cut_line.done_one_cycle.setting := done falls after one cycle
long_done_cut_line.done_one_cycle.back_to_back := back-to-back: pulse 0 lasts 1 cycles
long_done_cut_line.done_one_cycle.reset_in_pulse := reset request in cycle 2 of a pulse: done lasts 1 cycles
long_done_cut_line.done_one_cycle.config_race := done falls after one cycle
long_done_cut_line.done_one_cycle.sampler := missed a two-cycle pulse
long_done_cut_line.done_always_long.sampler := missed no one-cycle pulse
long_done_cut_line.done_held.back_to_back := back-to-back: no low cycle between pulses
long_done_cut_line.done_reset_late.reset_in_pulse := reset request in cycle 1 of a pulse: done lasts 2 cycles
long_done_cut_line.done_after_reset.reset_in_pulse := done with no run pending
long_done_cut_line.long_done_fabric_clear.setting := done falls after one cycle
long_done_cut_line.long_done_core_keeps.setting := done is high for 2 cycles
long_done_cut_line.config_waits_done.config_race := done falls after one cycle

# $(call long_done_cut_run,copy,part,line)
long_done_cut_run = log=$(LONG_DONE_CUT)/$(1)/$(2).log; \
  $(call simulate,$(LONG_DONE_CUT)/$(1)/files.f,dsl_engine_tb,1,+test=long_done +part=$(2)) > $$log 2>&1; \
  if grep -q "^test " $$log && tail -1 $$log | grep -q "^BENCH FAIL" && grep -qF "$(3)" $$log; \
  then echo "long_done bench cut: $(1), part $(2): $$(tail -1 $$log), $(3)"; \
  else tail -5 $$log; echo "long_done bench cut: $(1) did not fail part $(2) with: $(3)"; failed=$$((failed + 1)); fi;

.PHONY: long-done-bench-cut
long-done-bench-cut:
	@rm -rf $(LONG_DONE_CUT)
	@for copy in $(sort $(basename $(LONG_DONE_CUT_RUNS))); do \
	  mkdir -p $(LONG_DONE_CUT)/$$copy && cp -r rtl tb models $(LONG_DONE_CUT)/$$copy/ && \
	  patch -s -p1 --no-backup-if-mismatch -d $(LONG_DONE_CUT)/$$copy < tests/cases/long_done_$$copy.patch && \
	  printf '%s\n' $(foreach file,$(LONG_DONE_BENCH_FILES),$(if $(filter rtl/% tb/% models/%,$(file)),$(LONG_DONE_CUT)/$$copy/$(file),$(file))) \
	    > $(LONG_DONE_CUT)/$$copy/files.f || exit 1; \
	done
	@failed=0; $(foreach run,$(LONG_DONE_CUT_RUNS),$(call long_done_cut_run,$(basename $(run)),$(patsubst .%,%,$(suffix $(run))),$(long_done_cut_line.$(run)))) \
	  test $$failed -eq 0 || { echo "long_done bench cut: $$failed parts passed a faulty copy"; exit 1; }

# TILE CHECKS CUT
# The engine bench on copies of the sources, each with a fault at the tile's inputs or in its result
# beats that the hub cannot produce. Every copy must stop on the tile's assertion given for it.
TILE_CHECKS_CUT := $(BUILD)/tile_checks_cut
TILE_CHECKS_CUTS := spin_beat_12 link_beat_9 start_mid_slot stray_res_valid beat_repeated
tile_check.spin_beat_12 := u_projector.spin_beat_range
tile_check.link_beat_9 := u_multiplier.link_beat_range
tile_check.start_mid_slot := u_sequencer.site_start_in_slot
tile_check.stray_res_valid := u_sequencer.beat_once
tile_check.beat_repeated := u_sequencer.beat_advances

.PHONY: tile-checks-cut
tile-checks-cut:
	@rm -rf $(TILE_CHECKS_CUT)
	@for copy in $(TILE_CHECKS_CUTS); do \
	  mkdir -p $(TILE_CHECKS_CUT)/$$copy && cp -r rtl tb models $(TILE_CHECKS_CUT)/$$copy/ && \
	  patch -s -p1 --no-backup-if-mismatch -d $(TILE_CHECKS_CUT)/$$copy < tests/cases/tile_$$copy.patch && \
	  printf '%s\n' $(foreach file,$(LONG_DONE_BENCH_FILES),$(if $(filter rtl/% tb/% models/%,$(file)),$(TILE_CHECKS_CUT)/$$copy/$(file),$(file))) \
	    > $(TILE_CHECKS_CUT)/$$copy/files.f || exit 1; \
	done
	@$(foreach copy,$(TILE_CHECKS_CUTS),( $(call simulate,$(TILE_CHECKS_CUT)/$(copy)/files.f,dsl_engine_tb,1,+test=workload) \
	  > $(TILE_CHECKS_CUT)/$(copy)/run.log 2>&1; echo $$? > $(TILE_CHECKS_CUT)/$(copy)/status ) &) wait
	@failed=0; $(foreach copy,$(TILE_CHECKS_CUTS),log=$(TILE_CHECKS_CUT)/$(copy)/run.log; \
	  if grep -q "^test " $$log && [ "$$(cat $(TILE_CHECKS_CUT)/$(copy)/status)" != 0 ] && \
	    grep -qF "$(tile_check.$(copy))" $$log; \
	  then echo "tile checks cut: $(copy) stopped on $(tile_check.$(copy))"; \
	  else tail -5 $$log; echo "tile checks cut: $(copy) did not stop on $(tile_check.$(copy))"; failed=$$((failed + 1)); fi;) \
	  test $$failed -eq 0 || { echo "tile checks cut: $$failed faulty copies passed their check"; exit 1; }

# BENCH AT ONE AND TWO MULTIPLIERS
# The requirements accept one to three multipliers a tile, and every layout has three. The engine bench
# runs each of its tests on copies of the sources with one and with two, which build branches of the
# tile that three leaves out. A run passes only with BENCH PASS, the count in its first line and no
# failed assertion.
MULTIPLIERS_BENCH := $(BUILD)/multipliers_bench
MULTIPLIERS_COUNTS := 1 2
MULTIPLIERS_RUNS = $(call bench_field,designs/engine.json,plusargs)
MULTIPLIERS_LINE := localparam int MULTIPLIERS = 3;

# $(call multipliers_copy,folder,count[,patch])
multipliers_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb models $(1)/ && \
  { test "$$(grep -cF '$(MULTIPLIERS_LINE)' $(1)/rtl/common/dsl_pkg.sv)" = 1 || \
    { echo "multipliers bench: no single line '$(MULTIPLIERS_LINE)' in rtl/common/dsl_pkg.sv"; exit 1; }; } && \
  sed -i "s/$(MULTIPLIERS_LINE)/localparam int MULTIPLIERS = $(2);/" $(1)/rtl/common/dsl_pkg.sv && \
  $(if $(3),patch -s -p1 --no-backup-if-mismatch -d $(1) < $(3) &&) \
  printf '%s\n' $(foreach file,$(LONG_DONE_BENCH_FILES),$(if $(filter rtl/% tb/% models/%,$(file)),$(1)/$(file),$(file))) \
    > $(1)/files.f

# $(call multipliers_run,folder,count,test)
multipliers_run = $(call simulate,$(1)/files.f,dsl_engine_tb,1,$(3)) > $(1)/$(subst +test=,,$(3)).log 2>&1; \
  status=$$?; log=$(1)/$(subst +test=,,$(3)).log; \
  if [ $$status = 0 ] && grep -q "^test .*, $(2) multipliers$$" $$log && tail -1 $$log | grep -q "^BENCH PASS"; \
  then echo "multipliers bench: $(2), $(3): $$(tail -1 $$log)"; \
  else tail -5 $$log; echo "multipliers bench: $(2), $(3) failed, log in $$log"; fi

.PHONY: multipliers-bench multipliers-bench-cut
multipliers-bench:
	@$(foreach count,$(MULTIPLIERS_COUNTS),$(call multipliers_copy,$(MULTIPLIERS_BENCH)/$(count),$(count)) && ) true
	@test -n "$(MULTIPLIERS_RUNS)" || { echo "multipliers bench: no runs in designs/engine.json"; exit 1; }
	@printf '%s\n' $(foreach count,$(MULTIPLIERS_COUNTS),$(foreach run,$(MULTIPLIERS_RUNS),'$(call multipliers_run,$(MULTIPLIERS_BENCH)/$(count),$(count),$(run))')) \
	  | xargs -d '\n' -P $(THREADS) -I {} sh -c {} > $(MULTIPLIERS_BENCH)/summary.txt
	@sort $(MULTIPLIERS_BENCH)/summary.txt
	@runs=$$(grep -c "^multipliers bench: .*BENCH PASS" $(MULTIPLIERS_BENCH)/summary.txt); \
	  wanted=$(words $(foreach count,$(MULTIPLIERS_COUNTS),$(MULTIPLIERS_RUNS))); \
	  test "$$runs" -eq "$$wanted" || { echo "multipliers bench: $$runs of $$wanted runs passed"; exit 1; }; \
	  echo "multipliers bench: all $$wanted runs passed"

# A copy with a fault in the link register's turns at each count must fail the workload run.
MULTIPLIERS_CUTS := link_turn_pairs:1 link_turn_every:2

multipliers-bench-cut:
	@failed=0; for cut in $(MULTIPLIERS_CUTS); do name=$${cut%%:*}; count=$${cut#*:}; \
	  folder=$(MULTIPLIERS_BENCH)/cut_$$name; log=$$folder/workload.log; \
	  $(call multipliers_copy,$$folder,$$count,tests/cases/tile_$$name.patch) || exit 1; \
	  $(call simulate,$$folder/files.f,dsl_engine_tb,1,+test=workload) > $$log 2>&1; \
	  if grep -q "^test .*, $$count multipliers$$" $$log && tail -1 $$log | grep -q "^BENCH FAIL"; \
	  then echo "multipliers bench cut: $$name at $$count: $$(tail -1 $$log)"; \
	  else tail -5 $$log; echo "multipliers bench cut: $$name at $$count did not fail"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0 || { echo "multipliers bench cut: $$failed faulty copies passed"; exit 1; }

# INGRESS FIFO BENCH
# The ingress FIFO's own bench, one simulator run for each run of its unit design, with the
# register-file row checker and the stage clock-gate checker bound in and required by +pins. Every
# run must end in BENCH PASS. Sign-off's runs of the same bench leave the checkers out, because its
# bench may not look inside the design.
INGRESS := $(BUILD)/ingress_fifo
INGRESS_DESIGN := designs/ingress_fifo.json
INGRESS_TOP := dsl_ingress_fifo_tb
bench_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(item.replace(" ", ",") for item in json.load(open(sys.argv[1]))["bench"][sys.argv[2]]))' $(1) $(2))
INGRESS_FILES = $(call design_files,$(INGRESS_DESIGN)) models/fakeregfile_128x64.sv $(CLOCK_GATE_MODEL) \
  $(call bench_field,$(INGRESS_DESIGN),files) tb/dsl_ingress_fifo_rows.sv tb/dsl_ingress_fifo_data.sv \
  tb/dsl_ingress_fifo_gates.sv tb/dsl_ingress_fifo_bind.sv
INGRESS_RUNS = $(call bench_field,$(INGRESS_DESIGN),plusargs)

# $(call ingress_runs,folder,runs,verdict)
# Each run is named as sign-off names it, and its log lies in the folder. The verdict is a shell
# test on the run's exit status and log, which the target takes as the run's pass.
define ingress_runs
@test -n "$(2)" || { echo "ingress bench: no runs in $(INGRESS_DESIGN)"; exit 1; }
@failed=0; for run in $(2); do \
  name=$$(echo "$$run" | tr -d +); log=$(1)/$$name.log; start=$$(date +%s%N); \
  $(call simulate,$(1)/files.f,$(INGRESS_TOP),1,+pins $$(echo "$$run" | tr , ' ')) > $$log 2>&1; status=$$?; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  if $(3); then echo "ingress bench: $$name $$(tail -1 $$log), $$milliseconds ms"; \
  else tail -5 $$log; echo "ingress bench: $$name failed, log in $$log"; failed=$$((failed + 1)); fi; \
done; test $$failed -eq 0 || { echo "ingress bench: $$failed runs failed"; exit 1; }
endef

.PHONY: ingress-bench ingress-bench-cut ingress-mutants
ingress-bench:
	@rm -rf $(INGRESS)/bench && mkdir -p $(INGRESS)/bench
	@printf '%s\n' $(INGRESS_FILES) > $(INGRESS)/bench/files.f
	$(call ingress_runs,$(INGRESS)/bench,$(INGRESS_RUNS),\
	  [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log)

# The same bench on a copy of the RTL whose fullness ignores the staged beat. Every run that fills
# the FIFO must build, start and end in BENCH FAIL.
INGRESS_CUT_PATCH := tests/cases/ingress_fifo_no_stage_count.patch
INGRESS_CUT_RUNS := +test=full +test=reset_core +test=reset_fab +test=reset_both +test=random +test=random,+seed=2
ingress-bench-cut:
	@rm -rf $(INGRESS)/cut && mkdir -p $(INGRESS)/cut/src
	cp -r rtl $(INGRESS)/cut/src/
	patch -p1 --no-backup-if-mismatch -d $(INGRESS)/cut/src < $(INGRESS_CUT_PATCH)
	@printf '%s\n' $(patsubst rtl/%,$(INGRESS)/cut/src/rtl/%,$(INGRESS_FILES)) > $(INGRESS)/cut/files.f
	$(call ingress_runs,$(INGRESS)/cut,$(INGRESS_CUT_RUNS),\
	  grep -q "^test " $$log && tail -1 $$log | grep -q "^BENCH FAIL")

# Sign-off's function checks on the unit design of the ingress FIFO with this bench, mutants
# among them.
ingress-mutants:
	$(SIGNOFF) run tests/ingress_fifo.toml -j $(SIGNOFF_JOBS) --only design,bench,coverage,mutants --out $(INGRESS)/signoff

# FIFO ENABLES CUT
# The ingress bench on copies of the RTL whose register-file read enable, read clock gate or one
# stage clock gate stays on, which only power shows at the ports. Each run must build, start and end
# in BENCH FAIL with the line given, which comes from the bound checker that the fault breaks.
ENABLES_CUT := $(INGRESS)/enables_cut
ENABLES_CUTS := read_enable_on read_gate_on stage_gate_on
enables_cut_line.read_enable_on := macro read enable 1 at an edge that moved no word
enables_cut_line.read_gate_on := read clock gate enable 1 at an edge that moved no word
enables_cut_line.stage_gate_on := stage clock gate enable 1 in a cycle that pushed no beat

# $(call bench_cut,folder,patch,files,top,plusargs,line)
# The patch goes on a copy of rtl/, and the files under rtl/ are taken from the copy.
bench_cut = rm -rf $(1) && mkdir -p $(1)/src && cp -r rtl $(1)/src/ && \
  patch -s -p1 --no-backup-if-mismatch -d $(1)/src < $(strip $(2)) && \
  printf '%s\n' $(patsubst rtl/%,$(1)/src/rtl/%,$(3)) > $(1)/files.f && \
  $(call simulate,$(1)/files.f,$(4),1,$(5)) > $(1)/run.log 2>&1; \
  if grep -q "^test " $(1)/run.log && tail -1 $(1)/run.log | grep -q "^BENCH FAIL" && grep -qF "$(strip $(6))" $(1)/run.log; \
  then echo "bench cut: $(notdir $(2)), $(strip $(5)): $$(tail -1 $(1)/run.log), $(strip $(6))"; \
  else tail -5 $(1)/run.log; echo "bench cut: $(notdir $(2)) did not fail $(strip $(5)) with: $(strip $(6))"; \
    failed=$$((failed + 1)); fi;

.PHONY: ingress-enables-cut
ingress-enables-cut:
	@failed=0; $(foreach cut,$(ENABLES_CUTS),$(call bench_cut,$(ENABLES_CUT)/$(cut),tests/cases/ingress_fifo_$(cut).patch,\
	  $(INGRESS_FILES),$(INGRESS_TOP),+pins +test=full,$(enables_cut_line.$(cut)))) \
	  test $$failed -eq 0 || { echo "ingress enables cut: $$failed faulty copies passed"; exit 1; }

# INGRESS FIFO ON 64-ROW HALVES
# The same bench on the unit design whose register files are each two fakeregfile_64x64 halves.
# The row and read data checkers bind to the wrapper's ports, and +split adds a half checker to
# each macro, which requires its enables and clock gates to open only for an access to its half.
INGRESS_RF64 := $(BUILD)/ingress_fifo_rf64
INGRESS_RF64_DESIGN := designs/ingress_fifo_rf64.json
INGRESS_RF64_FILES = $(call design_files,$(INGRESS_RF64_DESIGN)) models/fakeregfile_64x64.sv $(CLOCK_GATE_MODEL) \
  $(call bench_field,$(INGRESS_RF64_DESIGN),files) tb/dsl_ingress_fifo_rows.sv tb/dsl_ingress_fifo_data.sv \
  tb/dsl_ingress_fifo_half.sv tb/dsl_ingress_fifo_gates.sv tb/dsl_ingress_fifo_bind_split.sv
INGRESS_RF64_RUNS = $(call bench_field,$(INGRESS_RF64_DESIGN),plusargs)

.PHONY: ingress-bench-rf64 ingress-mutants-rf64
ingress-bench-rf64:
	@rm -rf $(INGRESS_RF64)/bench && mkdir -p $(INGRESS_RF64)/bench
	@printf '%s\n' $(INGRESS_RF64_FILES) > $(INGRESS_RF64)/bench/files.f
	$(call ingress_runs,$(INGRESS_RF64)/bench,$(addsuffix $(comma)+split,$(INGRESS_RF64_RUNS)),\
	  [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log)

# Sign-off's function checks on that unit design, with its mutants drawn in the FIFO and the
# wrapper of the halves.
ingress-mutants-rf64:
	$(SIGNOFF) run tests/ingress_fifo_rf64.toml -j $(SIGNOFF_JOBS) --only design,bench,coverage,mutants --out $(INGRESS_RF64)/signoff

# The halves test on copies of the RTL with one fault each, as a patch in tests/cases. In the
# wrapper of the halves: the read select loaded on every read clock edge, the low half's write
# clock gate on the inverted clock, the low half's read clock gate, the high half's read clock and
# enable, or its macro read or write enable open for no access to the half, and the low half
# written for every row. In the FIFO: one stage clock gate always open. All but the last wrapper
# fault change nothing at the FIFO's ports, so the bound checkers alone see them, among them the
# survivors of the unit's mutant draw. The low half written for every row must fail without the
# checkers. Each run must build, start and end in BENCH FAIL with the line given.
HALVES_CUT := $(INGRESS_RF64)/halves_cut
HALVES_CUTS := regfile_split_select_every_edge regfile_split_write_gate_low_inverted regfile_split_read_gate_low_on \
  regfile_split_read_high_any_edge regfile_split_read_enable_high_on regfile_split_write_enable_high_on \
  regfile_split_write_low_any_row ingress_fifo_stage_gate_on
INGRESS_RF64_PORT_FILES = $(call design_files,$(INGRESS_RF64_DESIGN)) models/fakeregfile_64x64.sv $(CLOCK_GATE_MODEL) \
  $(call bench_field,$(INGRESS_RF64_DESIGN),files)
halves_cut_line.regfile_split_select_every_edge := at no enabled read, last read of row 63
halves_cut_line.regfile_split_write_gate_low_inverted := u_macro_low.u_half: write clock gate closed with macro write enable 1 at a write edge that writes row 0
halves_cut_line.regfile_split_read_gate_low_on := u_macro_low.u_half: read clock gate open at a read edge with no read of the half
halves_cut_line.regfile_split_read_high_any_edge := u_macro_high.u_half: read clock gate open at a read edge with no read of the half
halves_cut_line.regfile_split_read_enable_high_on := u_macro_high.u_half: read clock gate closed with macro read enable 1 at a read edge with no read
halves_cut_line.regfile_split_write_enable_high_on := u_macro_high.u_half: write clock gate closed with macro write enable 1 at a write edge that writes row 0
halves_cut_line.regfile_split_write_low_any_row := beat 64 delivered, expected beat 0
halves_cut_line.ingress_fifo_stage_gate_on := stage clock gate enable 1 in a cycle that pushed no beat
halves_cut_files = $(if $(filter %_any_row,$(1)),$(INGRESS_RF64_PORT_FILES),$(INGRESS_RF64_FILES))
halves_cut_run = $(if $(filter %_any_row,$(1)),+test=halves,+pins +split +test=halves)

.PHONY: ingress-halves-cut
ingress-halves-cut:
	@failed=0; $(foreach cut,$(HALVES_CUTS),$(call bench_cut,$(HALVES_CUT)/$(cut),tests/cases/$(cut).patch,\
	  $(call halves_cut_files,$(cut)),$(INGRESS_TOP),$(call halves_cut_run,$(cut)),$(halves_cut_line.$(cut)))) \
	  test $$failed -eq 0 || { echo "ingress halves cut: $$failed faulty copies passed"; exit 1; }

# REGISTER FILE SPLIT EQUIVALENCE
# The wrapper of two 64-row halves against the one-macro wrapper, both driven by the same random
# traffic on two unrelated clocks, with the read data compared at and between the edges. Both
# modules are named dsl_regfile_128x64, so the one-macro wrapper is simulated from a copy under a
# name of its own, written here from rtl/common. Every seed must end in BENCH PASS.
SPLIT := $(BUILD)/regfile_split
SPLIT_TOP := dsl_regfile_split_tb
SPLIT_SEEDS := 1 2 3 4 5 6 7 8
SPLIT_ONE := $(SPLIT)/dsl_regfile_128x64_one.sv
SPLIT_FILES = models/fakeregfile_64x64.sv models/fakeregfile_128x64.sv $(CLOCK_GATE_MODEL) \
  rtl/engine_rf64/dsl_regfile_128x64.sv $(SPLIT_ONE) tb/dsl_regfile_split_tb.sv

.PHONY: regfile-split-one regfile-split-equivalence regfile-split-equivalence-cut
regfile-split-one:
	@mkdir -p $(SPLIT)
	sed 's/^module dsl_regfile_128x64 (/module dsl_regfile_128x64_one (/' rtl/common/dsl_regfile_128x64.sv > $(SPLIT_ONE)
	@test "$$(grep -c '^module ' $(SPLIT_ONE))" = 1 && grep -q '^module dsl_regfile_128x64_one ($$' $(SPLIT_ONE) || \
	  { echo "split equivalence: the one-macro wrapper was not renamed"; exit 1; }

regfile-split-equivalence: regfile-split-one
	@rm -rf $(SPLIT)/bench && mkdir -p $(SPLIT)/bench
	@printf '%s\n' $(SPLIT_FILES) > $(SPLIT)/bench/files.f
	@failed=0; for seed in $(SPLIT_SEEDS); do \
	  log=$(SPLIT)/bench/seed$$seed.log; start=$$(date +%s%N); \
	  $(call simulate,$(SPLIT)/bench/files.f,$(SPLIT_TOP),1,+seed=$$seed) > $$log 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    grep "^split equivalence: [0-9]* comparisons" $$log; echo "split equivalence: seed $$seed BENCH PASS, $$milliseconds ms"; \
	  else tail -5 $$log; echo "split equivalence: seed $$seed failed, log in $$log"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0 || { echo "split equivalence: $$failed seeds failed"; exit 1; }

# The same bench on a copy of the RTL whose split wrapper loads its read select on every read clock
# edge. The read data then leaves the word last read at the first edge with no read of its half,
# which must end the run in BENCH FAIL with a difference between edges.
regfile-split-equivalence-cut: regfile-split-one
	@failed=0; $(call bench_cut,$(SPLIT)/cut,tests/cases/regfile_split_select_every_edge.patch,$(SPLIT_FILES),\
	  $(SPLIT_TOP),+seed=1,read data differs between clock edges) \
	  test $$failed -eq 0 || { echo "split equivalence cut: the faulty copy passed"; exit 1; }

# ENGINE CASES BENCH
# The engine's second bench, of loads of no rows and of runs offered while the core is in reset,
# which sign-off counts in its coverage and mutants. Its files and runs are those of its
# [[extra_bench]] in signoff/engine_common.toml, which both engines include, and the project's runs
# add the run checker bound in the gather, which +bound requires. Every run must end in BENCH PASS.
CASES := $(BUILD)/engine_cases
CASES_TOP := dsl_engine_cases_tb
extra_bench_field = $(shell $(PYTHON) -c 'import sys, tomllib; \
  benches = tomllib.load(open(sys.argv[1], "rb"))["extra_bench"]; \
  bench = next(bench for bench in benches if bench["top"] == sys.argv[2]); \
  print(" ".join(item.replace(" ", ",") for item in bench[sys.argv[3]]))' $(1) $(2) $(3))
CASES_FILES = $(call design_files,designs/engine.json) $(ENGINE_MODELS) $(CLOCK_GATE_MODEL) \
  $(call extra_bench_field,signoff/engine_common.toml,$(CASES_TOP),files) tb/dsl_engine_cases_runs.sv
CASES_RUNS = $(call extra_bench_field,signoff/engine_common.toml,$(CASES_TOP),plusargs)

.PHONY: engine-cases engine-cases-cut
engine-cases:
	@rm -rf $(CASES)/bench && mkdir -p $(CASES)/bench
	@printf '%s\n' $(CASES_FILES) > $(CASES)/bench/files.f
	@test -n "$(CASES_RUNS)" || { echo "engine cases: no runs in signoff/engine_common.toml"; exit 1; }
	@failed=0; for run in $(CASES_RUNS); do \
	  name=$$(echo "$$run" | tr -d +); log=$(CASES)/bench/$$name.log; start=$$(date +%s%N); \
	  $(call simulate,$(CASES)/bench/files.f,$(CASES_TOP),1,+bound $$(echo "$$run" | tr , ' ')) > $$log 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "engine cases: $$name BENCH PASS, $$milliseconds ms"; \
	  else tail -5 $$log; echo "engine cases: $$name failed, log in $$log"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0 || { echo "engine cases: $$failed runs failed"; exit 1; }

# The same bench on copies of the RTL with the two faults that the engine's mutant draw of release
# 1.4 left alive, a load of no rows that takes the next beat as payload and a run offered to the
# walker while the core is held, and with two more faults for the bench's own checks: a load that
# does not wait behind a run, and an ingress port that stays open in a reset. The second fault
# changes nothing at the ports within the specification's resets, so only the bound run checker
# sees it.
ENGINE_CASES_CUT := $(CASES)/cut
ENGINE_CASES_CUTS := ingress_feeder_zero_rows_loading ingress_feeder_run_in_hold ingress_feeder_load_no_wait \
  ingress_fifo_open_in_reset
engine_cases_cut_run.ingress_feeder_zero_rows_loading := +test=zero_rows
engine_cases_cut_line.ingress_feeder_zero_rows_loading := zero_rows: a run behind a spinor load of no rows: timeout
engine_cases_cut_run.ingress_feeder_run_in_hold := +bound +test=reset_run
engine_cases_cut_line.ingress_feeder_run_in_hold := the gather took a run while the core was held
engine_cases_cut_run.ingress_feeder_load_no_wait := +test=zero_rows
engine_cases_cut_line.ingress_feeder_load_no_wait := zero_rows: the run behind a load of no rows gave its first word
engine_cases_cut_run.ingress_fifo_open_in_reset := +test=reset_run
engine_cases_cut_line.ingress_fifo_open_in_reset := in_ready is high at clk_fab edge

engine-cases-cut:
	@failed=0; $(foreach cut,$(ENGINE_CASES_CUTS),$(call bench_cut,$(ENGINE_CASES_CUT)/$(cut),\
	  tests/cases/$(cut).patch,$(CASES_FILES),$(CASES_TOP),$(engine_cases_cut_run.$(cut)),\
	  $(engine_cases_cut_line.$(cut)))) \
	  test $$failed -eq 0 || { echo "engine cases cut: $$failed faulty copies passed"; exit 1; }

# LANDING CHECKS
# The README's test command. Sign-off's function groups at both levels, the tile's flow to
# global placement with its equivalence proof, the engine's flow to global placement on the
# tile's views, then both levels legalized for the early sign-off and the project's floorplan
# and scan checks, which judge keep-outs only on legal placements. Every signoff run gets its own folder, since a run empties it.
CI := $(BUILD)/ci
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= $(THREADS)
# The floorplan stages write the outline that they derived, and the checks hold the layout to it.
outline = $(shell sed -n 's/^$(2) //p' $(1)/reports/outline.txt 2>/dev/null)

.PHONY: ci ci-function ci-flow ci-early ci-checks signoff signoff-tile signoff-engine signoff-engine-rect own-checks
ci: ci-function ci-flow ci-early ci-checks ingress-bench ingress-bench-cut ingress-enables-cut ingress-mutants \
  ingress-bench-rf64 ingress-halves-cut ingress-mutants-rf64 regfile-split-equivalence regfile-split-equivalence-cut \
  engine-cases engine-cases-cut clock-tree-cut long-done-bench-cut tile-checks-cut multipliers-bench \
  multipliers-bench-cut lef-compare-cut mutants-changed release-compare-cut
	@echo "ci: every landing check passed"

# The mutant draw of the units that release 2.0 changed, with every other unit simulated as written.
.PHONY: mutants-changed
mutants-changed:
	$(SIGNOFF) run tests/engine_changed.toml -j $(SIGNOFF_JOBS) --only design,bench,coverage,mutants --out $(CI)/engine-changed

ci-function:
	$(SIGNOFF) run signoff/tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI)/tile-function
	$(SIGNOFF) run signoff/engine.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI)/engine-function

ci-flow: ci-tile equivalence-tile ci-engine equivalence-engine ci-engine-rect equivalence-engine-rect ci-engine-rf64 \
  equivalence-engine-rf64 $(TILE)/place.stamp $(ENGINE)/place.stamp $(ENGINE_RECT)/place.stamp $(ENGINE_RF64)/place.stamp

# The four early runs go side by side, each with a share of the threads, since each spends most
# of its time in one timing session.
EARLY_RUNS := tile:$(TILE) engine:$(ENGINE) engine_rect:$(ENGINE_RECT) engine_rf64:$(ENGINE_RF64)
EARLY_JOBS ?= $(shell echo $$(( ($(SIGNOFF_JOBS) + 3) / 4 )))
ci-early: ci-flow
	@mkdir -p $(CI)
	@for run in $(EARLY_RUNS); do level=$${run%%:*}; folder=$${run#*:}; \
	  ( $(SIGNOFF) run signoff/$$level.toml -j $(EARLY_JOBS) --early $$folder/place.def --out $(CI)/$$level-early \
	    > $(CI)/$$level-early.log 2>&1; echo $$? > $(CI)/$$level-early.status ) & \
	done; wait; failed=0; \
	for run in $(EARLY_RUNS); do level=$${run%%:*}; cat $(CI)/$$level-early.log; \
	  test "$$(cat $(CI)/$$level-early.status 2>/dev/null)" = 0 || { echo "ci-early: $$level failed"; failed=1; }; \
	done; test $$failed -eq 0

ci-checks: ci-flow ci-engine-rect $(ENGINE_RECT)/place.stamp $(ENGINE_RF64)/place.stamp floorplan-cut
	CHECK_LEVEL=tile CHECK_DEF=$(TILE)/place.def CHECK_DIE="$(call outline,$(TILE),die)" \
	  CHECK_SIGNAL_LAYERS=M2-M5 CHECK_UTILIZATION_MIN=50 CHECK_UTILIZATION_MAX=65 \
	  openroad -exit -no_init scripts/check_floorplan.tcl
	CHECK_LEVEL=engine CHECK_DEF=$(ENGINE)/place.def CHECK_NOTCH="$(call outline,$(ENGINE),notch)" \
	  CHECK_LEFS="$(ENGINE_MACRO_LEFS)" CHECK_SIGNAL_LAYERS=M2-M7 \
	  openroad -exit -no_init scripts/check_floorplan.tcl
	$(call check_rect_floorplan,$(ENGINE_RECT)/place.def)
	$(PYTHON) scripts/check_channels.py $(ENGINE)/place.def --lef $(ENGINE_TILE_VIEWS).lef
	$(PYTHON) scripts/check_channels.py $(ENGINE_RECT)/place.def --lef $(ENGINE_TILE_VIEWS).lef --channels 6
	$(PYTHON) scripts/check_vt_share.py $(TILE)/place.def
	$(PYTHON) scripts/check_vt_share.py $(ENGINE)/place.def
	$(PYTHON) scripts/check_vt_share.py $(ENGINE_RECT)/place.def
	CHECK_LEVEL=engine CHECK_DEF=$(ENGINE_RF64)/place.def CHECK_NOTCH="$(call outline,$(ENGINE_RF64),notch)" \
	  CHECK_LEFS="$(ENGINE_RF64_MACRO_LEFS)" CHECK_SIGNAL_LAYERS=M2-M7 \
	  openroad -exit -no_init scripts/check_floorplan.tcl
	$(PYTHON) scripts/check_channels.py $(ENGINE_RF64)/place.def --lef $(ENGINE_TILE_VIEWS).lef
	$(PYTHON) scripts/check_vt_share.py $(ENGINE_RF64)/place.def

# The rectangle's floorplan check, on a DEF given.
check_rect_floorplan = CHECK_LEVEL=engine_rect CHECK_DEF=$(1) CHECK_DIE="$(call outline,$(ENGINE_RECT),die)" \
  CHECK_LEFS="$(ENGINE_MACRO_LEFS)" CHECK_SIGNAL_LAYERS=M2-M7 openroad -exit -no_init scripts/check_floorplan.tcl

# The floorplan check must fail on a copy of the rectangle's placed DEF with u_tile_1 turned to
# R90, and on its orientation alone. The channel check must fail on a copy with u_tile_3 moved
# one row grid north, which widens its channel to 10.8 um. On that copy the floorplan check fails
# on the channel and on the keep-outs too, since the tile's halo then covers the taps that end
# the hub rows beside the channel.
FLOORPLAN_CUT := $(ENGINE_RECT)/floorplan_cut
.PHONY: floorplan-cut
floorplan-cut: $(ENGINE_RECT)/place.stamp
	mkdir -p $(FLOORPLAN_CUT)
	awk '$$1 == "-" && $$2 == "u_tile_1" && $$3 == "dsl_tile" && $$10 == "N" { $$10 = "W"; $$0 = "    " $$0 } { print }' \
	  $(ENGINE_RECT)/place.def > $(FLOORPLAN_CUT)/rotated.def
	test $$(diff $(ENGINE_RECT)/place.def $(FLOORPLAN_CUT)/rotated.def | grep -c '^[<>]') -eq 2 || \
	  { echo "floorplan cut: the copy does not hold the rotated tile"; exit 1; }
	! ( $(call check_rect_floorplan,$(FLOORPLAN_CUT)/rotated.def) > $(FLOORPLAN_CUT)/rotated.txt )
	grep FAIL $(FLOORPLAN_CUT)/rotated.txt
	grep -qE '^FAIL floorplan engine_rect: orientation \(1 of [0-9]+ items\)$$' $(FLOORPLAN_CUT)/rotated.txt && \
	  grep -qF 'u_tile_1 in R90, R0 wanted' $(FLOORPLAN_CUT)/rotated.txt || \
	  { echo "floorplan cut: the rotated tile did not fail the orientation alone"; exit 1; }
	awk '/^UNITS DISTANCE MICRONS / { step = 2.16 * $$4 } \
	  $$1 == "-" && $$2 == "u_tile_3" && $$3 == "dsl_tile" { $$8 += step; $$0 = "    " $$0 } { print }' \
	  $(ENGINE_RECT)/place.def > $(FLOORPLAN_CUT)/moved.def
	test $$(diff $(ENGINE_RECT)/place.def $(FLOORPLAN_CUT)/moved.def | grep -c '^[<>]') -eq 2 || \
	  { echo "floorplan cut: the copy does not hold the moved tile"; exit 1; }
	! ( $(PYTHON) scripts/check_channels.py $(FLOORPLAN_CUT)/moved.def --lef $(ENGINE_TILE_VIEWS).lef --channels 6 \
	  > $(FLOORPLAN_CUT)/moved_channels.txt )
	tail -1 $(FLOORPLAN_CUT)/moved_channels.txt
	grep -qxF 'FAIL channels: widest 10.800 um (u_tile_2 | u_tile_3, vertical) of 6 channels, limit 10 um' \
	  $(FLOORPLAN_CUT)/moved_channels.txt || { echo "channel cut: the moved tile did not fail its channel"; exit 1; }
	! ( $(call check_rect_floorplan,$(FLOORPLAN_CUT)/moved.def) > $(FLOORPLAN_CUT)/moved.txt )
	grep FAIL $(FLOORPLAN_CUT)/moved.txt
	grep -qE '^FAIL floorplan engine_rect: channels, keep-outs \(2 of [0-9]+ items\)$$' $(FLOORPLAN_CUT)/moved.txt && \
	  grep -qF 'u_tile_2 | u_tile_3 10.800 um apart' $(FLOORPLAN_CUT)/moved.txt || \
	  { echo "floorplan cut: the moved tile did not fail the channels and keep-outs alone"; exit 1; }

# SIGN-OFF
# Every level from the committed files to GDS, then the sign-off command at each level, the tile
# first, one whole run at a time, then the project's own checks.
signoff: signoff-tile signoff-engine signoff-engine-rect signoff-engine-rf64 own-checks

# The kit's model of the RVT clock gate, for simulation only.
CLOCK_GATE_MODEL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The release bars apply, so an open item fails, and the figures must match runs/signoff.csv.
# After a change that moves them, SIGNOFF_FLAGS=--record writes them in a run without the bars.
SIGNOFF_FLAGS ?= --release

signoff-tile: tile
	$(SIGNOFF) run signoff/tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-engine: engine signoff-tile
	$(SIGNOFF) run signoff/engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-engine-rect: engine_rect signoff-tile
	$(SIGNOFF) run signoff/engine_rect.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-engine-rf64: engine_rf64 signoff-tile
	$(SIGNOFF) run signoff/engine_rf64.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The flat timing splits every path into the tiles' spinor, control, link and gate ports at the
# tile pin, by the hub registers that launch it, in func mode at SS: the low and high beats from the
# bank data and hold registers, the selects, and the registered spinor controls. It runs on each
# engine's sign-off run with the tile's, the rectangle's from build/signoff/engine_rect.
FLAT_SPLIT := low spin_data* u_gather.u_crossbar.data_register* high spin_data* u_gather.u_crossbar.hold_register* \
  select spin_data* u_gather.u_crossbar.select* control spin_* u_gather.u_crossbar.spin_* \
  start site_start * stall stall * reset rst_n * link link_* * config cfg_dir* *

own-checks: own-checks-rf64 tile engine engine_rect scan-shift-tile scan-shift-engine scan-shift-engine-rect spares-tile spares-engine \
  spares-engine-rect spares-cut clock-tree-cut reset-xcheck-final reset-xcheck-final-rect reset-xcheck-netlist-cut \
  lef-compare lef-compare-cut floorplan-cut stall-replicas stall-replicas-cut size-report
	$(PYTHON) scripts/check_clock_tree.py $(ENGINE)/final.def --clock clk_fab
	$(PYTHON) scripts/check_clock_tree.py $(ENGINE_RECT)/final.def --clock clk_fab
	CHECK_LEVEL=tile CHECK_DEF=$(TILE)/final.def CHECK_DIE="$(call outline,$(TILE),die)" \
	  CHECK_SIGNAL_LAYERS=M2-M5 openroad -exit -no_init scripts/check_floorplan.tcl
	CHECK_LEVEL=engine CHECK_DEF=$(ENGINE)/final.def CHECK_NOTCH="$(call outline,$(ENGINE),notch)" \
	  CHECK_LEFS="$(ENGINE_MACRO_LEFS)" CHECK_SIGNAL_LAYERS=M2-M7 \
	  openroad -exit -no_init scripts/check_floorplan.tcl
	$(call check_rect_floorplan,$(ENGINE_RECT)/final.def)
	CHECK_DEF=$(TILE)/final.def openroad -exit -no_init scripts/check_utilization.tcl
	$(PYTHON) scripts/check_channels.py $(ENGINE)/final.def --lef $(ENGINE_TILE_VIEWS).lef
	$(PYTHON) scripts/check_channels.py $(ENGINE_RECT)/final.def --lef $(ENGINE_TILE_VIEWS).lef --channels 6
	$(PYTHON) scripts/check_vt_share.py $(TILE)/final.def
	$(PYTHON) scripts/check_vt_share.py $(ENGINE)/final.def
	$(PYTHON) scripts/check_vt_share.py $(ENGINE_RECT)/final.def
	printf '%s\n' $(ENGINE_RTL) $(CLOCK_GATE_MODEL) tb/dsl_reset_xcheck_tb.sv > $(BUILD)/reset_xcheck.f
	$(call simulate,$(BUILD)/reset_xcheck.f,dsl_reset_xcheck_tb,1,+period_ns=$(RESET_XCHECK_PERIOD)) > $(BUILD)/reset_xcheck.log 2>&1 || \
	  { tail $(BUILD)/reset_xcheck.log; echo "reset check: failed"; exit 1; }
	@tail -1 $(BUILD)/reset_xcheck.log
	FLAT_TILE_DIR=$(BUILD)/signoff/tile FLAT_ENGINE_DIR=$(BUILD)/signoff/engine PLATFORM_DIR='$(PLATFORM_DIR)' \
	  FLAT_THREADS=$(THREADS) FLAT_SPLIT='$(FLAT_SPLIT)' $(call timing_session,scripts/flat_timing.tcl)
	FLAT_TILE_DIR=$(BUILD)/signoff/tile FLAT_ENGINE_DIR=$(BUILD)/signoff/engine_rect PLATFORM_DIR='$(PLATFORM_DIR)' \
	  FLAT_REPORT_DIR=$(ENGINE_RECT)/flat_timing FLAT_THREADS=$(THREADS) FLAT_SPLIT='$(FLAT_SPLIT)' \
	  $(call timing_session,scripts/flat_timing.tcl)

# OWN CHECKS OF THE ENGINE ON 64-WORD FILES
# The L's checks on the derivative's final layout, netlist and sign-off run. It has the L's outline,
# pins and tiles, so the floorplan check judges it by the L's rules. The scan shift and reset check
# take its own models of the register file halves.
.PHONY: own-checks-rf64 scan-shift-engine-rf64 spares-engine-rf64 reset-xcheck-final-rf64
own-checks-rf64: engine_rf64 scan-shift-engine-rf64 spares-engine-rf64 reset-xcheck-final-rf64
	$(PYTHON) scripts/check_clock_tree.py $(ENGINE_RF64)/final.def --clock clk_fab
	CHECK_LEVEL=engine CHECK_DEF=$(ENGINE_RF64)/final.def CHECK_NOTCH="$(call outline,$(ENGINE_RF64),notch)" \
	  CHECK_LEFS="$(ENGINE_RF64_MACRO_LEFS)" CHECK_SIGNAL_LAYERS=M2-M7 \
	  openroad -exit -no_init scripts/check_floorplan.tcl
	$(PYTHON) scripts/check_channels.py $(ENGINE_RF64)/final.def --lef $(ENGINE_TILE_VIEWS).lef
	$(PYTHON) scripts/check_vt_share.py $(ENGINE_RF64)/final.def
	FLAT_TILE_DIR=$(BUILD)/signoff/tile FLAT_ENGINE_DIR=$(BUILD)/signoff/engine_rf64 PLATFORM_DIR='$(PLATFORM_DIR)' \
	  FLAT_REPORT_DIR=$(ENGINE_RF64)/flat_timing FLAT_THREADS=$(THREADS) FLAT_SPLIT='$(FLAT_SPLIT)' \
	  $(call timing_session,scripts/flat_timing.tcl)

scan-shift-engine-rf64: $(BUILD)/engine_rf64/finish.stamp $(TILE)/finish.stamp
	PLATFORM_DIR='$(PLATFORM_DIR)' scripts/scan_shift_sim $(ENGINE_RF64)/final.v $(ENGINE_RF64)/scan_shift \
	  --block $(TILE)/final.v $(foreach model,$(ENGINE_RF64_MODELS),--model $(model))
	$(call simulate_netlist,$(ENGINE_RF64)/scan_shift/files.f,scan_shift_tb,$(ENGINE_RF64)/scan_shift/sim.log)

spares-engine-rf64: $(BUILD)/engine_rf64/finish.stamp $(TILE)/finish.stamp
	$(call check_spares,engine,$(ENGINE_RF64)/final.def,$(ENGINE_RF64_MACRO_LEFS))

reset-xcheck-final-rf64: $(BUILD)/engine_rf64/finish.stamp $(TILE)/finish.stamp
	PLATFORM_DIR='$(PLATFORM_DIR)' scripts/reset_xcheck_netlist $(ENGINE_RF64)/final.v $(ENGINE_RF64)/reset_xcheck_final \
	  --block $(word 2,$(RESET_XCHECK_FINAL)) $(foreach model,$(ENGINE_RF64_MODELS),--model $(model)) \
	  --bench tb/dsl_reset_xcheck_tb.sv
	$(call reset_xcheck_verdict,$(ENGINE_RF64)/final.v,$(ENGINE_RF64)/reset_xcheck_final)

# SPARE CELLS
# Count, mix, share and reach of the spare clusters on each level's final layout. The cut target
# removes the first channel cluster from a copy of the engine's final DEF, and the check must fail
# on that channel and on the reach of the cells around it.
.PHONY: spares-tile spares-engine spares-engine-rect spares-cut
check_spares = $(PYTHON) scripts/check_spares.py $(2) --level $(1) $(foreach lef,$(CELL_LEFS) $(3),--lef $(lef))

spares-tile: $(TILE)/finish.stamp
	$(call check_spares,tile,$(TILE)/final.def)

spares-engine: $(ENGINE)/finish.stamp $(TILE)/finish.stamp
	$(call check_spares,engine,$(ENGINE)/final.def,$(ENGINE_MACRO_LEFS))

# The rectangular engine keeps the L's six crossbar channels and hub reach.
spares-engine-rect: $(ENGINE_RECT)/finish.stamp $(TILE)/finish.stamp
	$(call check_spares,engine_rect,$(ENGINE_RECT)/final.def,$(ENGINE_MACRO_LEFS))

SPARES_CUT := $(ENGINE)/spares_cut
spares-cut: $(ENGINE)/finish.stamp $(TILE)/finish.stamp
	mkdir -p $(SPARES_CUT)
	removed=$$(awk '/^COMPONENTS /,/^END COMPONENTS/' $(ENGINE)/final.def | grep -c '^ *- spare_channel0_') && \
	  test "$$removed" -gt 0 && \
	  awk -v removed=$$removed '/^COMPONENTS [0-9]+ ;/ { $$2 -= removed; inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    !(inside && /^ *- spare_channel0_/)' $(ENGINE)/final.def > $(SPARES_CUT)/final.def
	! ( $(call check_spares,engine,$(SPARES_CUT)/final.def,$(ENGINE_MACRO_LEFS)) > $(SPARES_CUT)/check.txt )
	cat $(SPARES_CUT)/check.txt
	grep -q '^  FAIL  channels: .* holds 0 clusters' $(SPARES_CUT)/check.txt && \
	  grep -q '^FAIL spares engine: distance, channels;' $(SPARES_CUT)/check.txt || \
	  { echo "spares: the engine without cluster channel0 did not fail on its channel and the reach"; exit 1; }

# RESET CHECK ON NETLISTS
# The four-state reset check on the engine's synthesized netlist, with the tile's netlist in every
# tile and the models of the SRAMs and register files, at the core period given. The final target
# takes both final netlists. RESET_XCHECK_ENGINE and RESET_XCHECK_TILE name other netlists, such as
# a release's, and then nothing is built. The cut copy takes the reset off the done register, and
# the check must fail on done.
.PHONY: reset-xcheck-netlist reset-xcheck-final reset-xcheck-final-rect reset-xcheck-netlist-cut
RESET_XCHECK_PERIOD ?= 0.833
RESET_XCHECK_ENGINE ?=
RESET_XCHECK_TILE ?=
RESET_XCHECK_BUILT = $(if $(RESET_XCHECK_ENGINE)$(RESET_XCHECK_TILE),,$(ENGINE)/$(1).stamp $(TILE)/$(1).stamp)

# $(call reset_xcheck_files,engine netlist,tile netlist,folder[,--cut])
reset_xcheck_files = PLATFORM_DIR='$(PLATFORM_DIR)' scripts/reset_xcheck_netlist $(1) $(3) --block $(2) \
  $(foreach model,$(ENGINE_MODELS),--model $(model)) --bench tb/dsl_reset_xcheck_tb.sv $(4)
reset_xcheck_run = $(call simulate_netlist,$(1)/files.f,dsl_reset_xcheck_tb,$(1)/sim.log,+period_ns=$(RESET_XCHECK_PERIOD))
reset_xcheck_verdict = ( $(call reset_xcheck_run,$(2)) ) && [ "$$(tail -1 $(2)/sim.log)" = "BENCH PASS" ] && \
  echo "reset check on $(1): passed" || { echo "reset check on $(1): failed"; exit 1; }
RESET_XCHECK_SYNTH = $(or $(RESET_XCHECK_ENGINE),$(ENGINE)/synth.v) $(or $(RESET_XCHECK_TILE),$(TILE)/synth.v)
RESET_XCHECK_FINAL = $(or $(RESET_XCHECK_ENGINE),$(ENGINE)/final.v) $(or $(RESET_XCHECK_TILE),$(TILE)/final.v)

reset-xcheck-netlist: $(call RESET_XCHECK_BUILT,synth)
	$(call reset_xcheck_files,$(word 1,$(RESET_XCHECK_SYNTH)),$(word 2,$(RESET_XCHECK_SYNTH)),$(ENGINE)/reset_xcheck)
	$(call reset_xcheck_verdict,$(word 1,$(RESET_XCHECK_SYNTH)),$(ENGINE)/reset_xcheck)

reset-xcheck-final: $(call RESET_XCHECK_BUILT,finish)
	$(call reset_xcheck_files,$(word 1,$(RESET_XCHECK_FINAL)),$(word 2,$(RESET_XCHECK_FINAL)),$(ENGINE)/reset_xcheck_final)
	$(call reset_xcheck_verdict,$(word 1,$(RESET_XCHECK_FINAL)),$(ENGINE)/reset_xcheck_final)

# The rectangular engine's final netlist, with the tile's final netlist or RESET_XCHECK_TILE.
reset-xcheck-final-rect: $(ENGINE_RECT)/finish.stamp $(TILE)/finish.stamp
	$(call reset_xcheck_files,$(ENGINE_RECT)/final.v,$(word 2,$(RESET_XCHECK_FINAL)),$(ENGINE_RECT)/reset_xcheck_final)
	$(call reset_xcheck_verdict,$(ENGINE_RECT)/final.v,$(ENGINE_RECT)/reset_xcheck_final)

reset-xcheck-netlist-cut: $(call RESET_XCHECK_BUILT,synth)
	$(call reset_xcheck_files,$(word 1,$(RESET_XCHECK_SYNTH)),$(word 2,$(RESET_XCHECK_SYNTH)),$(ENGINE)/reset_xcheck_cut,--cut)
	! ( $(call reset_xcheck_run,$(ENGINE)/reset_xcheck_cut) )
	grep -q "done is unknown" $(ENGINE)/reset_xcheck_cut/sim.log || \
	  { echo "reset check: the cut netlist did not fail on done"; exit 1; }

# After an ECO that uses spare cells, the check reads the list of the spares taken into use. The
# cut puts the first listed input back on its tie net in a copy of the DEF and takes one free gate
# input of the same cluster off it, and the check must fail on both pins. spares-sample runs the
# check, the marked spare list and the cut on a copy of the engine's final DEF wired as the sample
# list in tests/cases says.
.PHONY: spares-sample
check_spares_used = $(call check_spares,engine,$(1),$(ENGINE_MACRO_LEFS)) --used $(2)

# $(call spares_used_cut,DEF,used list,folder)
define spares_used_cut
mkdir -p $(3)
$(PYTHON) scripts/rewire_spares.py $(1) --used $(2) --cut --out $(3)/final.def \
  $(foreach lef,$(CELL_LEFS),--lef $(lef)) > $(3)/cut.txt || { cat $(3)/cut.txt; exit 1; }
cat $(3)/cut.txt
! ( $(call check_spares_used,$(3)/final.def,$(2)) > $(3)/check.txt )
cat $(3)/check.txt
moved=$$(sed -n 's/^cut: \(\S*\) \(\S*\) moved from \(\S*\) to \(\S*\)$$/\1 \2 on \4, listed \3/p' $(3)/cut.txt) && \
  untied=$$(sed -n 's/^cut: spare_\([a-z]*[0-9]*\)_\(\S*\) \(\S*\) taken off \S*$$/\1 (\2 \3 not tied)/p' $(3)/cut.txt) && \
  test -n "$$moved" && test -n "$$untied" && \
  grep '^  FAIL  used: ' $(3)/check.txt | grep -qF "$$moved" && \
  grep '^  FAIL  clusters: ' $(3)/check.txt | grep -qF "$$untied" && \
  grep -q '^FAIL spares [a-z0-9_]*: clusters, used;' $(3)/check.txt || \
  { echo "spares: the cut copy of $(1) did not fail on the moved listed pin and the untied free pin"; exit 1; }
endef

SPARES_SAMPLE := $(BUILD)/spares_sample
SPARES_SAMPLE_USED := tests/cases/spares_used_sample.json
spares-sample: $(ENGINE)/finish.stamp $(TILE)/finish.stamp
	mkdir -p $(SPARES_SAMPLE)
	$(PYTHON) scripts/rewire_spares.py $(ENGINE)/final.def --used $(SPARES_SAMPLE_USED) \
	  --out $(SPARES_SAMPLE)/final.def > $(SPARES_SAMPLE)/rewire.txt || { cat $(SPARES_SAMPLE)/rewire.txt; exit 1; }
	tail -1 $(SPARES_SAMPLE)/rewire.txt
	$(call check_spares_used,$(SPARES_SAMPLE)/final.def,$(SPARES_SAMPLE_USED))
	$(PYTHON) scripts/spare_list.py $(SPARES_SAMPLE)/final.def --used $(SPARES_SAMPLE_USED) \
	  --out $(SPARES_SAMPLE)/spare_cells.txt
	$(call spares_used_cut,$(SPARES_SAMPLE)/final.def,$(SPARES_SAMPLE_USED),$(SPARES_SAMPLE)/cut)

# The ECO's own checks: the scan shift through every chain of its netlist, and its LEF held equal to
# the released engine's.
.PHONY: scan-shift-eco1 lef-compare-eco1 lef-compare-cut

# The ECO keeps the released engine's pins, outline and obstructions. The cut target compares the
# release abstract with a copy in which one pin is moved by a track and one blockage is removed,
# and the check must report exactly those two.
lef-compare-eco1: $(ENGINE)/finish.stamp $(ECO1)/finish.stamp
	$(PYTHON) scripts/compare_lef.py $(ENGINE)/dsl_engine.lef $(ECO1)/dsl_engine.lef --macro dsl_engine

# GDS READ-BACK
# A GDS against its DEF and LEF: one top cell, the abstract's outline, a label for every pin, the
# DEF's instances by master, and layout in every cell but the black boxes. The cut target reads the
# engine's GDS against the tile's DEF and LEF, where the top cell, the outline, the pin labels and
# the instance counts must each fail.
GDS_BLACK_BOXES := --empty 'fakeram_.*' --empty 'fakeregfile_.*'
# $(call gds_readback,gds,def,lef,top,options)
gds_readback = $(PYTHON) scripts/gds_readback.py --gds $(1) --def $(2) --lef $(3) --top $(4) $(5)

.PHONY: gds-readback-cut
gds-readback-cut: $(ENGINE)/gds.stamp $(TILE)/finish.stamp
	! ( $(call gds_readback,$(ENGINE)/final.gds,$(TILE)/final.def,$(TILE)/dsl_tile.lef,dsl_tile,$(GDS_BLACK_BOXES)) \
	  > $(ENGINE)/gds_readback_cut.txt )
	cat $(ENGINE)/gds_readback_cut.txt
	for check in 'top cell' 'bounding box' 'pin labels' 'instances'; do \
	  grep -q "^FAIL $$check: " $(ENGINE)/gds_readback_cut.txt || \
	    { echo "gds read-back: the mismatched pair passed $$check"; exit 1; }; \
	done
	grep -qxF 'gds read-back: 4 failures' $(ENGINE)/gds_readback_cut.txt || \
	  { echo "gds read-back: the mismatched pair did not fail exactly its 4 checks"; exit 1; }

# ABSTRACTS
# The engine's abstract equals release 1.4's, from which the floorplan places its ports. The cut
# moves the done pin by one M4 track and drops the first obstruction in a copy of that abstract,
# and the check must report exactly those two.
ENGINE_ABSTRACT := flow/engine/abstract_1.4.lef
LEF_CUT := $(BUILD)/lef_cut
# The tile may grow, and keeps 1.4's pin rows: names, layers, sizes, order and steps along the edge.
# Its cut moves the stall pin by half a step, which must change exactly two steps.
TILE_ABSTRACT := tests/fixtures/dsl_tile_1.4.lef
# The rectangle keeps the L's south row of fabric ports at an offset of its own. Its cut is a copy
# of the L's abstract with that row moved 2.592 um east, as the rectangle's floorplan moves it,
# and out_data[127], the row's last pin, one step further, so that CI needs no routed rectangle.
# The check must report exactly that pin's step.
SOUTH_ROW_PINS := 'in_*' 'out_*' clk_fab rst_fab_n
.PHONY: lef-compare
lef-compare: $(ENGINE)/finish.stamp $(TILE)/finish.stamp $(ENGINE_RECT)/finish.stamp $(BUILD)/engine_rf64/finish.stamp
	$(PYTHON) scripts/compare_lef.py $(ENGINE_ABSTRACT) $(ENGINE)/dsl_engine.lef --macro dsl_engine
	$(PYTHON) scripts/compare_lef.py $(ENGINE_ABSTRACT) $(ENGINE_RF64)/dsl_engine.lef --macro dsl_engine
	cmp $(ENGINE)/dsl_engine.lef $(ENGINE_RF64)/dsl_engine.lef && echo "lef compare: engine_rf64's LEF is byte-equal to the L's"
	$(PYTHON) scripts/compare_lef.py $(TILE_ABSTRACT) $(TILE)/dsl_tile.lef --macro dsl_tile --pin-rows
	$(PYTHON) scripts/compare_lef.py $(ENGINE_ABSTRACT) $(ENGINE_RECT)/dsl_engine.lef --macro dsl_engine --pin-rows \
	  --pins $(SOUTH_ROW_PINS)

lef-compare-cut:
	mkdir -p $(LEF_CUT)
	awk '/^  PIN done$$/ { pin = 1 } pin && /^ *RECT / && !moved { sub(/ 77.952 /, " 78.048 "); sub(/ 77.976 /, " 78.072 "); moved = 1 } \
	  /^  END done$$/ { pin = 0 } /^  OBS$$/ { obstruction = 1 } obstruction && /^ *RECT / && !dropped { dropped = 1; next } { print }' \
	  $(ENGINE_ABSTRACT) > $(LEF_CUT)/dsl_engine.lef
	test $$(diff $(ENGINE_ABSTRACT) $(LEF_CUT)/dsl_engine.lef | grep -c '^[<>]') -eq 3 || \
	  { echo "lef compare: the cut copy does not hold the two changes"; exit 1; }
	! ( $(PYTHON) scripts/compare_lef.py $(ENGINE_ABSTRACT) $(LEF_CUT)/dsl_engine.lef \
	  --macro dsl_engine > $(LEF_CUT)/compare.txt )
	cat $(LEF_CUT)/compare.txt
	grep -qxF 'lef compare: 2 differences' $(LEF_CUT)/compare.txt || \
	  { echo "lef compare: the changed abstract did not give exactly its 2 differences"; exit 1; }
	awk '/^  PIN stall$$/ { pin = 1 } pin && /^ *RECT / && !moved { sub(/ 35.52 /, " 35.64 "); sub(/ 35.544 /, " 35.664 "); moved = 1 } \
	  /^  END stall$$/ { pin = 0 } { print }' $(TILE_ABSTRACT) > $(LEF_CUT)/dsl_tile.lef
	test $$(diff $(TILE_ABSTRACT) $(LEF_CUT)/dsl_tile.lef | grep -c '^[<>]') -eq 2 || \
	  { echo "lef compare: the cut tile copy does not hold the moved pin"; exit 1; }
	! ( $(PYTHON) scripts/compare_lef.py $(TILE_ABSTRACT) $(LEF_CUT)/dsl_tile.lef \
	  --macro dsl_tile --pin-rows > $(LEF_CUT)/compare_tile.txt )
	cat $(LEF_CUT)/compare_tile.txt
	grep -qxF 'lef compare: 2 pin row differences' $(LEF_CUT)/compare_tile.txt || \
	  { echo "lef compare: the moved tile pin did not give exactly its 2 step differences"; exit 1; }
	awk '/^  PIN / { pin = $$2; row = pin ~ /^(in|out)_/ || pin == "clk_fab" || pin == "rst_fab_n" } /^  (END|OBS)/ { row = 0 } \
	  row && $$1 == "RECT" { shift = 2.592 + (pin == "out_data[127]" ? 0.096 : 0); \
	  $$0 = sprintf("        RECT  %.3f %s %.3f %s ;", $$2 + shift, $$3, $$4 + shift, $$5) } { print }' \
	  $(ENGINE_ABSTRACT) > $(LEF_CUT)/south_row.lef
	test $$(diff $(ENGINE_ABSTRACT) $(LEF_CUT)/south_row.lef | grep -c '^>') -eq 391 || \
	  { echo "lef compare: the cut copy does not move the 391 pins of the south row"; exit 1; }
	! ( $(PYTHON) scripts/compare_lef.py $(ENGINE_ABSTRACT) $(LEF_CUT)/south_row.lef \
	  --macro dsl_engine --pin-rows --pins $(SOUTH_ROW_PINS) > $(LEF_CUT)/compare_south_row.txt )
	cat $(LEF_CUT)/compare_south_row.txt
	grep -qxF 'lef compare: 1 pin row difference' $(LEF_CUT)/compare_south_row.txt && \
	  grep -qE '^  south edge pin 390: out_data\[127\] .* 0\.096 -> out_data\[127\] .* 0\.192$$' $(LEF_CUT)/compare_south_row.txt || \
	  { echo "lef compare: the moved south row pin did not give exactly its step difference"; exit 1; }

scan-shift-eco1: $(ECO1)/finish.stamp $(TILE)/finish.stamp
	PLATFORM_DIR='$(PLATFORM_DIR)' scripts/scan_shift_sim $(ECO1)/final.v $(ECO1)/scan_shift \
	  --block $(TILE)/final.v $(foreach model,$(ENGINE_MODELS),--model $(model))
	$(call simulate_netlist,$(ECO1)/scan_shift/files.f,scan_shift_tb,$(ECO1)/scan_shift/sim.log)

# CLOCK TREE
# The fabric tree may hold no buffer whose only load is another buffer, that is no buffer whose
# only job is delay. The cut target runs the check on a tree with such a chain, where it must fail.
.PHONY: clock-tree-cut
clock-tree-cut:
	! $(PYTHON) scripts/check_clock_tree.py tests/cases/clock_tree_delay_chain.def --clock clk_fab

# INTEGRATION FIGURES
# Every figure that the integration notes quote, measured again from the views under $(BUILD) and
# the last sign-off runs under $(BUILD)/signoff, which it reads as they stand. An ECO's views and
# run may be named instead; the bumps and feed points, which an ECO keeps, come from the engine's
# floorplan.
FIGURES_ENGINE_VIEWS ?= $(ENGINE)
FIGURES_ENGINE_RUN ?= $(BUILD)/signoff/engine
FIGURES_ENGINE_DIR := $(BUILD)/integration/engine
.PHONY: integration-figures
integration-figures: integration-figures-engine-rect integration-figures-engine-rf64
	rm -rf $(FIGURES_ENGINE_DIR) && mkdir -p $(FIGURES_ENGINE_DIR)
	ln -s $(abspath $(FIGURES_ENGINE_VIEWS))/dsl_engine.lef $(abspath $(FIGURES_ENGINE_VIEWS))/dsl_engine_*.lib \
	  $(abspath $(ENGINE))/bumps_*.csv $(abspath $(ENGINE))/feed_points.toml $(FIGURES_ENGINE_DIR)/
	FIGURES_BUILD='$(abspath $(BUILD))' FIGURES_OUT='$(abspath $(BUILD))/integration/figures.txt' \
	  FIGURES_ENGINE_DIR='$(abspath $(FIGURES_ENGINE_DIR))' FIGURES_ENGINE_RUN='$(abspath $(FIGURES_ENGINE_RUN))' \
	  FIGURES_THREADS='$(THREADS)' PLATFORM_DIR='$(PLATFORM_DIR)' FIGURES_SESSION_PROGRAM='$(TIMING_SESSION_PROGRAM)' \
	  openroad -no_init -no_splash -exit scripts/integration_figures.tcl

# The rectangular engine's figures, from its views, floorplan and sign-off run, go to a folder of their
# own beside the L's.
FIGURES_RECT_VIEWS ?= $(ENGINE_RECT)
FIGURES_RECT_RUN ?= $(BUILD)/signoff/engine_rect
FIGURES_RECT := $(BUILD)/integration/engine_rect
.PHONY: integration-figures-engine-rect
integration-figures-engine-rect:
	rm -rf $(FIGURES_RECT) && mkdir -p $(FIGURES_RECT)/views
	ln -s $(abspath $(FIGURES_RECT_VIEWS))/dsl_engine.lef $(abspath $(FIGURES_RECT_VIEWS))/dsl_engine_*.lib \
	  $(abspath $(ENGINE_RECT))/bumps_*.csv $(abspath $(ENGINE_RECT))/feed_points.toml $(FIGURES_RECT)/views/
	FIGURES_BUILD='$(abspath $(BUILD))' FIGURES_OUT='$(abspath $(FIGURES_RECT))/figures.txt' \
	  FIGURES_ENGINE_DIR='$(abspath $(FIGURES_RECT))/views' FIGURES_ENGINE_RUN='$(abspath $(FIGURES_RECT_RUN))' \
	  FIGURES_ENGINE_CONFIG='$(abspath signoff/engine_rect.toml)' FIGURES_THREADS='$(THREADS)' \
	  PLATFORM_DIR='$(PLATFORM_DIR)' FIGURES_SESSION_PROGRAM='$(TIMING_SESSION_PROGRAM)' \
	  openroad -no_init -no_splash -exit scripts/integration_figures.tcl

# The engine on 64-word files alike.
FIGURES_RF64_VIEWS ?= $(ENGINE_RF64)
FIGURES_RF64_RUN ?= $(BUILD)/signoff/engine_rf64
FIGURES_RF64 := $(BUILD)/integration/engine_rf64
.PHONY: integration-figures-engine-rf64
integration-figures-engine-rf64:
	rm -rf $(FIGURES_RF64) && mkdir -p $(FIGURES_RF64)/views
	ln -s $(abspath $(FIGURES_RF64_VIEWS))/dsl_engine.lef $(abspath $(FIGURES_RF64_VIEWS))/dsl_engine_*.lib \
	  $(abspath $(ENGINE_RF64))/bumps_*.csv $(abspath $(ENGINE_RF64))/feed_points.toml $(FIGURES_RF64)/views/
	FIGURES_BUILD='$(abspath $(BUILD))' FIGURES_OUT='$(abspath $(FIGURES_RF64))/figures.txt' \
	  FIGURES_ENGINE_DIR='$(abspath $(FIGURES_RF64))/views' FIGURES_ENGINE_RUN='$(abspath $(FIGURES_RF64_RUN))' \
	  FIGURES_ENGINE_CONFIG='$(abspath signoff/engine_rf64.toml)' FIGURES_THREADS='$(THREADS)' \
	  PLATFORM_DIR='$(PLATFORM_DIR)' FIGURES_SESSION_PROGRAM='$(TIMING_SESSION_PROGRAM)' \
	  openroad -no_init -no_splash -exit scripts/integration_figures.tcl

# PICTURES
# The committed pictures under doc/images are written by this target from the final layouts.
IMAGE = QT_QPA_PLATFORM=offscreen PLATFORM_DIR='$(PLATFORM_DIR)' openroad -no_init -gui flow/engine/image.tcl
.PHONY: pictures
pictures: tile engine engine_rect engine_rf64
	TILE_VIEWS='$(abspath $(ENGINE_TILE_VIEWS))' DEF=$(ENGINE)/final.def PNG=doc/images/engine_placement.png \
	  IMAGE_CELLS_ONLY=1 IMAGE_WIDTH=1600 $(IMAGE)
	TILE_VIEWS='$(abspath $(ENGINE_TILE_VIEWS))' DEF=$(ENGINE)/final.def PNG=doc/images/engine_routing.png $(IMAGE)
	TILE_VIEWS='$(abspath $(ENGINE_TILE_VIEWS))' DEF=$(ENGINE_RECT)/final.def PNG=doc/images/engine_rect_placement.png \
	  IMAGE_CELLS_ONLY=1 IMAGE_WIDTH=1300 $(IMAGE)
	TILE_VIEWS='$(abspath $(ENGINE_TILE_VIEWS))' DEF=$(ENGINE_RECT)/final.def PNG=doc/images/engine_rect_routing.png $(IMAGE)
	TILE_VIEWS='$(abspath $(ENGINE_TILE_VIEWS))' DEF=$(ENGINE_RF64)/final.def PNG=doc/images/engine_rf64_placement.png \
	  IMAGE_CELLS_ONLY=1 IMAGE_WIDTH=1600 $(IMAGE)
	TILE_VIEWS='$(abspath $(ENGINE_TILE_VIEWS))' DEF=$(ENGINE_RF64)/final.def PNG=doc/images/engine_rf64_routing.png $(IMAGE)
	DEF=$(TILE)/final.def PNG=doc/images/tile_placement.png IMAGE_CELLS_ONLY=1 IMAGE_WIDTH=400 $(IMAGE)
	DEF=$(TILE)/final.def PNG=doc/images/tile_routing.png IMAGE_WIDTH=600 $(IMAGE)

# HAND-OFF
# The views for chip integration, one folder a level under $(HANDOFF), from the final databases and
# the last sign-off runs. A level whose run did not give SIGNOFF PASS, or whose views or constraints
# changed since that run, stops the target; HANDOFF_UNSIGNED=1 hands it off all the same and marks
# its manifest. Nothing under $(HANDOFF) is committed. The rectangular engine has a folder of its
# own, engine_rect, which holds dsl_engine's views like the L's.
HANDOFF := $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_UNSIGNED ?=
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_SCRIPTS := scripts/handoff.py scripts/handoff_timing.tcl scripts/write_sdc.tcl scripts/readback.tcl
handoff_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
# The level of a folder is its name up to the first underscore, and its top is dsl_ and the level.
handoff_level = $(firstword $(subst _, ,$(1)))
handoff_top = dsl_$(call handoff_level,$(1))

.PHONY: handoff handoff-readback $(foreach level,tile engine engine-rect engine-rf64,handoff-$(level) handoff-collect-$(level))

handoff: handoff-tile handoff-engine handoff-engine-rect handoff-engine-rf64
	@echo "hand-off: views and manifests under $(HANDOFF)/tile, $(HANDOFF)/engine, $(HANDOFF)/engine_rect and $(HANDOFF)/engine_rf64"

# Each level is handed off from its own build and sign-off run. After an ECO that uses spare cells,
# HANDOFF_ENGINE_USED names its list, which the spare list then marks.
HANDOFF_ENGINE_BUILD ?= $(ENGINE)
HANDOFF_ENGINE_RUN ?= engine
HANDOFF_ENGINE_USED ?=
HANDOFF_ENGINE_RECT_BUILD ?= $(ENGINE_RECT)
HANDOFF_ENGINE_RECT_RUN ?= engine_rect
HANDOFF_ENGINE_RF64_BUILD ?= $(ENGINE_RF64)
HANDOFF_ENGINE_RF64_RUN ?= engine_rf64

# $(call handoff_collect,folder,build folder,sign-off run[,list of spares in use])
# The list of spare cells is written from the final DEF beside the views.
handoff_collect = mkdir -p $(HANDOFF)/work/$(1) && \
  $(PYTHON) scripts/spare_list.py $(2)/final.def $(if $(4),--used $(4)) --out $(HANDOFF)/work/$(1)/spare_cells.txt && \
  $(PYTHON) scripts/handoff.py collect --top $(call handoff_top,$(1)) --signoff $(HANDOFF_SIGNOFF)/$(3) \
  --out $(HANDOFF)/$(1) --work $(HANDOFF)/work/$(1) $(if $(HANDOFF_UNSIGNED),--unsigned) \
  --file $(2)/final.gds=$(call handoff_top,$(1)).gds --file $(2)/$(call handoff_top,$(1)).lef=$(call handoff_top,$(1)).lef \
  --file $(2)/final.v=$(call handoff_top,$(1)).v \
  --file $(HANDOFF)/work/$(1)/spare_cells.txt=$(call handoff_top,$(1))_spare_cells.txt \
  $(foreach corner,$(HANDOFF_CORNERS),--file $(2)/$(call handoff_top,$(1))_$(corner).lib=$(call handoff_top,$(1))_$(corner).lib \
    --file $(HANDOFF_SIGNOFF)/$(3)/parasitics/$(call handoff_corner,$(corner)).spef=$(call handoff_top,$(1))_$(corner).spef)

handoff-collect-tile:
	$(call handoff_collect,tile,$(TILE),tile)

handoff-collect-engine: handoff-collect-tile
	$(call handoff_collect,engine,$(HANDOFF_ENGINE_BUILD),$(HANDOFF_ENGINE_RUN),$(HANDOFF_ENGINE_USED))

handoff-collect-engine-rect: handoff-collect-tile
	$(call handoff_collect,engine_rect,$(HANDOFF_ENGINE_RECT_BUILD),$(HANDOFF_ENGINE_RECT_RUN))

handoff-collect-engine-rf64: handoff-collect-tile
	$(call handoff_collect,engine_rf64,$(HANDOFF_ENGINE_RF64_BUILD),$(HANDOFF_ENGINE_RF64_RUN))

# STAND-ALONE SDC
# One session a mode and corner writes the SDC on the layout and the run's parasitics, with the
# port budgets resolved to numbers. A fresh session then reads it alone with the handed-off netlist
# and SPEF, and must find the same constraints and slacks.
# $(call handoff_sdc,folder,build folder,mode,corner)
define handoff_sdc
$(HANDOFF)/work/$(1)/sdc_$(3)_$(4).stamp: handoff-collect-$(subst _,-,$(1)) handoff-collect-tile FORCE
	$$(call stage,$$@,$(2)/final.def $(HANDOFF)/$(1)/$(call handoff_top,$(1))_$(4).spef $(HANDOFF)/$(1)/$(call handoff_top,$(1)).v \
	  constraints/$(call handoff_level,$(1))_$(3).sdc $(HANDOFF)/tile/dsl_tile.lef $(HANDOFF)/tile/dsl_tile_$(4).lib \
	  $(HANDOFF_SCRIPTS),,\
	  PLATFORM_DIR='$$(PLATFORM_DIR)' THREADS='$$(THREADS)' HANDOFF_LEVEL=$(call handoff_level,$(1)) HANDOFF_MODE=$(3) \
	    HANDOFF_CORNER=$(4) HANDOFF_DEF=$$(abspath $(2)/final.def) \
	    HANDOFF_SPEF=$$(abspath $(HANDOFF)/$(1)/$(call handoff_top,$(1))_$(4).spef) \
	    HANDOFF_TILE_VIEWS=$$(abspath $(HANDOFF)/tile/dsl_tile) \
	    HANDOFF_SDC_OUT=$$(abspath $(HANDOFF)/$(1)/$(call handoff_top,$(1))_$(3)_$(4).sdc) \
	    HANDOFF_SUMMARY=$$(abspath $(HANDOFF)/work/$(1)/$(3)_$(4).written) \
	    openroad -no_init -exit scripts/write_sdc.tcl && \
	  PLATFORM_DIR='$$(PLATFORM_DIR)' THREADS='$$(THREADS)' READBACK_VIEW=netlist READBACK_LEVEL=$(call handoff_level,$(1)) \
	    READBACK_DIR=$$(abspath $(HANDOFF)/$(1)) READBACK_TILE_DIR=$$(abspath $(HANDOFF)/tile) READBACK_MODE=$(3) \
	    READBACK_CORNER=$(4) READBACK_SUMMARY=$$(abspath $(HANDOFF)/work/$(1)/$(3)_$(4)/summary) \
	    sta -no_init -no_splash -exit scripts/readback.tcl && \
	  $$(PYTHON) scripts/handoff.py compare $(HANDOFF)/work/$(1)/$(3)_$(4).written $(HANDOFF)/work/$(1)/$(3)_$(4)/summary \
	    --sdc $(HANDOFF)/$(1)/$(call handoff_top,$(1))_$(3)_$(4).sdc $(HANDOFF)/work/$(1)/$(3)_$(4)/read.sdc \
	    --label "$(1) $(3) $(4)")
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,tile,$(TILE),$(mode),$(corner)))\
  $(eval $(call handoff_sdc,engine,$(HANDOFF_ENGINE_BUILD),$(mode),$(corner)))\
  $(eval $(call handoff_sdc,engine_rect,$(HANDOFF_ENGINE_RECT_BUILD),$(mode),$(corner)))\
  $(eval $(call handoff_sdc,engine_rf64,$(HANDOFF_ENGINE_RF64_BUILD),$(mode),$(corner)))))

# MANIFESTS
handoff_sdc_names = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(call handoff_top,$(1))_$(mode)_$(corner).sdc))
handoff_sdc_stamps = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/work/$(1)/sdc_$(mode)_$(corner).stamp))
handoff_manifest = $(PYTHON) scripts/handoff.py manifest --out $(HANDOFF)/$(1) --work $(HANDOFF)/work/$(1) \
  --extra $(call handoff_sdc_names,$(1))

handoff-tile: handoff-collect-tile $(call handoff_sdc_stamps,tile)
	$(call handoff_manifest,tile)

handoff-engine: handoff-collect-engine $(call handoff_sdc_stamps,engine)
	$(call handoff_manifest,engine)

handoff-engine-rect: handoff-collect-engine-rect $(call handoff_sdc_stamps,engine_rect)
	$(call handoff_manifest,engine_rect)

handoff-engine-rf64: handoff-collect-engine-rf64 $(call handoff_sdc_stamps,engine_rf64)
	$(call handoff_manifest,engine_rf64)

# READ-BACK
# Fresh sessions on the hand-off folders alone: each LEF with the kit's technology LEF, then the
# engine at SS and at FF in each mode, once by its Liberty in a top of its own and once by its
# netlist and SPEF. The table sets the engine's port slacks beside those of its sign-off run.
HANDOFF_READBACK := $(HANDOFF)/readback
# $(call handoff_readback,tool,view,folder,mode,corner[,read-back folder])
# Each session writes VIEW_LEVEL_MODE_CORNER under the read-back folder, by default $(HANDOFF_READBACK).
handoff_readback_dir = $(or $(6),$(HANDOFF_READBACK))/$(2)_$(call handoff_level,$(3))_$(4)_$(5)
handoff_readback = mkdir -p $(handoff_readback_dir) && \
  PLATFORM_DIR='$(PLATFORM_DIR)' THREADS='$(THREADS)' READBACK_VIEW=$(2) READBACK_LEVEL=$(call handoff_level,$(3)) \
  READBACK_DIR=$(abspath $(HANDOFF)/$(3)) READBACK_TILE_DIR=$(abspath $(HANDOFF)/tile) READBACK_MODE=$(4) \
  READBACK_CORNER=$(5) READBACK_SUMMARY=$(abspath $(handoff_readback_dir))/summary \
  $(1) scripts/readback.tcl > $(handoff_readback_dir)/log 2>&1 && \
  tail -1 $(handoff_readback_dir)/log || \
  { tail -20 $(handoff_readback_dir)/log; echo "read-back: $(2) $(3) $(4) $(5) failed"; exit 1; }

# The read-back must stop on a clock gate that passes no rising edge. The cut copy of the engine's
# shift-mode SDC at FF lacks the lines that leave the gates' held inputs unknown.
HANDOFF_GATE_CUT := $(HANDOFF)/work/gate_cut
.PHONY: handoff-gate-cut
handoff-gate-cut: handoff-engine
	rm -rf $(HANDOFF_GATE_CUT) && mkdir -p $(HANDOFF_GATE_CUT)/engine
	grep -q '^set_logic_dc ' $(HANDOFF)/engine/dsl_engine_shift_ff.sdc || \
	  { echo "read-back cut: dsl_engine_shift_ff.sdc sets no clock gate input to don't care"; exit 1; }
	grep -v '^set_logic_dc ' $(HANDOFF)/engine/dsl_engine_shift_ff.sdc > $(HANDOFF_GATE_CUT)/engine/dsl_engine_shift_ff.sdc
	ln -s $(abspath $(HANDOFF)/engine)/dsl_engine.v $(abspath $(HANDOFF)/engine)/dsl_engine_ff.spef $(HANDOFF_GATE_CUT)/engine/
	! ( PLATFORM_DIR='$(PLATFORM_DIR)' THREADS='$(THREADS)' READBACK_VIEW=netlist READBACK_LEVEL=engine \
	  READBACK_DIR=$(abspath $(HANDOFF_GATE_CUT)/engine) READBACK_TILE_DIR=$(abspath $(HANDOFF)/tile) \
	  READBACK_MODE=shift READBACK_CORNER=ff READBACK_SUMMARY=$(abspath $(HANDOFF_GATE_CUT))/work/summary \
	  sta -no_init -no_splash -exit scripts/readback.tcl > $(HANDOFF_GATE_CUT)/log 2>&1 )
	grep '^FAIL hand-off: [0-9]* clock gates pass no rising edge in shift mode' $(HANDOFF_GATE_CUT)/log || \
	  { tail -5 $(HANDOFF_GATE_CUT)/log; echo "read-back cut: the SDC with held clock gates did not fail its check"; exit 1; }

handoff-readback: handoff gds-readback-cut handoff-gate-cut handoff-readback-engine-rect handoff-readback-engine-rf64
	rm -rf $(HANDOFF_READBACK)
	@$(foreach level,tile engine,$(call handoff_readback,openroad -no_init -exit,lef,$(level),func,ss);) true
	$(call gds_readback,$(HANDOFF)/tile/dsl_tile.gds,$(TILE)/final.def,$(HANDOFF)/tile/dsl_tile.lef,dsl_tile)
	$(call gds_readback,$(HANDOFF)/engine/dsl_engine.gds,$(HANDOFF_ENGINE_BUILD)/final.def,\
	  $(HANDOFF)/engine/dsl_engine.lef,dsl_engine,$(GDS_BLACK_BOXES))
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,$(foreach view,liberty netlist,\
	  $(call handoff_readback,sta -no_init -no_splash -exit,$(view),engine,$(mode),$(corner));))) true
	$(PYTHON) scripts/handoff.py table --signoff $(HANDOFF_SIGNOFF)/$(HANDOFF_ENGINE_RUN) --readback $(HANDOFF_READBACK) \
	  --modes $(HANDOFF_MODES) --out $(HANDOFF_READBACK)/port_slacks.txt

# The rectangular engine's views, read back alike into a folder of their own, with its table against
# its own sign-off run. The read-back's cuts stay on the L.
HANDOFF_READBACK_RECT := $(HANDOFF)/readback_engine_rect
.PHONY: handoff-readback-engine-rect
handoff-readback-engine-rect: handoff-tile handoff-engine-rect
	rm -rf $(HANDOFF_READBACK_RECT)
	@$(call handoff_readback,openroad -no_init -exit,lef,engine_rect,func,ss,$(HANDOFF_READBACK_RECT))
	$(call gds_readback,$(HANDOFF)/engine_rect/dsl_engine.gds,$(HANDOFF_ENGINE_RECT_BUILD)/final.def,\
	  $(HANDOFF)/engine_rect/dsl_engine.lef,dsl_engine,$(GDS_BLACK_BOXES))
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,$(foreach view,liberty netlist,\
	  $(call handoff_readback,sta -no_init -no_splash -exit,$(view),engine_rect,$(mode),$(corner),$(HANDOFF_READBACK_RECT));))) true
	$(PYTHON) scripts/handoff.py table --signoff $(HANDOFF_SIGNOFF)/$(HANDOFF_ENGINE_RECT_RUN) \
	  --readback $(HANDOFF_READBACK_RECT) --modes $(HANDOFF_MODES) --out $(HANDOFF_READBACK_RECT)/port_slacks.txt

# The engine on 64-word files alike, into a folder of its own.
HANDOFF_READBACK_RF64 := $(HANDOFF)/readback_engine_rf64
.PHONY: handoff-readback-engine-rf64
handoff-readback-engine-rf64: handoff-tile handoff-engine-rf64
	rm -rf $(HANDOFF_READBACK_RF64)
	@$(call handoff_readback,openroad -no_init -exit,lef,engine_rf64,func,ss,$(HANDOFF_READBACK_RF64))
	$(call gds_readback,$(HANDOFF)/engine_rf64/dsl_engine.gds,$(HANDOFF_ENGINE_RF64_BUILD)/final.def,\
	  $(HANDOFF)/engine_rf64/dsl_engine.lef,dsl_engine,$(GDS_BLACK_BOXES))
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,$(foreach view,liberty netlist,\
	  $(call handoff_readback,sta -no_init -no_splash -exit,$(view),engine_rf64,$(mode),$(corner),$(HANDOFF_READBACK_RF64));))) true
	$(PYTHON) scripts/handoff.py table --signoff $(HANDOFF_SIGNOFF)/$(HANDOFF_ENGINE_RF64_RUN) \
	  --readback $(HANDOFF_READBACK_RF64) --modes $(HANDOFF_MODES) --out $(HANDOFF_READBACK_RF64)/port_slacks.txt
