THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
BUILD ?= build

include tools/tools.mk

.PHONY: all tile synth floorplan global-place place cts route finish eco ci-tile equivalence-tile clean-tile FORCE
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

FLOW_SETUP := flow/common/setup.tcl flow/common/checks.tcl flow/tile/setup.tcl
FLOORPLAN_SCRIPTS := $(FLOW_SETUP) flow/common/pins.tcl flow/common/scan.tcl flow/tile/floorplan.tcl flow/tile/pdn.tcl
GLOBAL_PLACE_SCRIPTS := $(FLOW_SETUP) flow/common/scan.tcl flow/common/global_place.tcl flow/tile/global_place.tcl
PLACE_SCRIPTS := $(FLOW_SETUP) flow/common/place.tcl flow/tile/place.tcl
CTS_SCRIPTS := $(FLOW_SETUP) flow/common/cts.tcl flow/tile/cts.tcl tools/hooks/cts.tcl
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
finish: $(TILE)/finish.stamp $(TILE)/views.stamp $(TILE)/gds.stamp
eco: $(TILE)/eco_final.stamp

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

$(TILE)/finish.stamp: $(TILE)/route.stamp FORCE
	$(call stage,$@,$(TILE)/route.odb $(TILE_SDC) $(FINISH_SCRIPTS),,$(call TILE_PNR,finish))

# One session a corner for the timing views.
$(TILE)/views.stamp: $(TILE)/finish.stamp FORCE
	$(call stage,$@,$(TILE)/final.odb $(TILE)/final.spef $(TILE_SDC) $(VIEWS_SCRIPTS),,\
	  FLOW_CORNERS=ss $(call TILE_PNR,views) && FLOW_CORNERS=ff $(call TILE_PNR,views))

# GDS
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELLS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
merge_gds = $(PYTHON) flow/common/def2gds.py --def $(1) --tech $(GDS_TECH) \
  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) --out $(2)

$(TILE)/gds.stamp: $(TILE)/finish.stamp FORCE
	$(call stage,$@,$(TILE)/final.def flow/common/def2gds.py,,$(call merge_gds,$(TILE)/final.def,$(TILE)/final.gds))

# ECO
# Repairs on the routed database; the frozen stages stay as they are and the ECO's own
# layout, netlist and views are written beside them.
$(TILE)/eco.stamp: $(TILE)/route.stamp FORCE
	$(call stage,$@,$(TILE)/route.odb $(TILE_SDC) $(ECO_SCRIPTS),,$(call TILE_PNR,eco))

$(TILE)/eco_final.stamp: $(TILE)/eco.stamp FORCE
	$(call stage,$@,$(TILE)/eco.odb $(TILE_SDC) $(FINISH_SCRIPTS) $(VIEWS_SCRIPTS) flow/common/def2gds.py,,\
	  export FINISH_INPUT=eco FINISH_OUTPUT=eco_final && $(call TILE_PNR,finish) && \
	  FLOW_CORNERS=ss $(call TILE_PNR,views) && FLOW_CORNERS=ff $(call TILE_PNR,views) && \
	  $(call merge_gds,$(TILE)/eco_final.def,$(TILE)/eco_final.gds))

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
