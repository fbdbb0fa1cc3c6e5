#------------------------------------------------------------------------------
# flow.mk  Synthesis, floorplan and placement targets
#------------------------------------------------------------------------------

FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 8
FLOW_MODE    ?= func

#------------------------------------------------------------------------------
# Synthesis (ORFS)
#------------------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin, and barring it leaves every flip-flop a DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
       RESULTS_DIR=$(CURDIR)/$(FLOW_BUILD)/synth \
       LOG_DIR=$(CURDIR)/$(FLOW_BUILD)/logs \
       REPORTS_DIR=$(CURDIR)/$(FLOW_BUILD)/reports \
       OBJECTS_DIR=$(CURDIR)/$(FLOW_BUILD)/objects \
       NUM_CORES=$(FLOW_THREADS) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ORFS_ARGS)

FLOW_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_SDC = $(wildcard constraints/*.sdc)

$(FLOW_BUILD)/synth/1_2_yosys.v: $(FLOW_RTL) $(FLOW_SDC) flow/config.mk
	$(ORFS) synth
	$(ORFS) vars

$(FLOW_BUILD)/objects/vars.tcl: $(FLOW_BUILD)/synth/1_2_yosys.v

#------------------------------------------------------------------------------
# Physical stages (OpenROAD)
#------------------------------------------------------------------------------

FLOW_RUN = mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports && \
           FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_MODE=$(FLOW_MODE) \
           /usr/bin/time -f '%e s %M kB' -o $(FLOW_BUILD)/logs/$(1).time \
           openroad -no_init -no_splash -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/$(1).log \
           -exit flow/$(1).tcl

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/synth/1_2_yosys.v flow/settings.tcl flow/setup.tcl flow/floorplan.tcl \
                                flow/pins.tcl
	$(call FLOW_RUN,floorplan)

$(FLOW_BUILD)/3_grid.odb: $(FLOW_BUILD)/2_floorplan.odb flow/grid.tcl
	$(call FLOW_RUN,grid)

$(FLOW_BUILD)/4_1_global.odb: $(FLOW_BUILD)/3_grid.odb flow/global_place.tcl flow/scan_replace.tcl \
                               flow/scan_stitch.tcl $(FLOW_SDC)
	$(call FLOW_RUN,global_place)

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/4_1_global.odb flow/place.tcl
	$(call FLOW_RUN,place)

#------------------------------------------------------------------------------
# Entry points
#------------------------------------------------------------------------------

.PHONY: flow-synth flow-floorplan flow-grid flow-global flow-place flow-check flow-early flow-clean

flow-synth:     $(FLOW_BUILD)/synth/1_2_yosys.v
flow-floorplan: $(FLOW_BUILD)/2_floorplan.odb
flow-grid:      $(FLOW_BUILD)/3_grid.odb
flow-global:    $(FLOW_BUILD)/4_1_global.odb
flow-place:     $(FLOW_BUILD)/4_place.odb

flow-check: $(FLOW_BUILD)/4_place.odb
	openroad -no_init -no_splash -threads 1 -exit -db $(FLOW_BUILD)/4_place.odb scripts/check_floorplan.tcl

flow-early: $(FLOW_BUILD)/4_place.odb
	signoff run signoff/ventspils_age.toml --early $(FLOW_BUILD)/4_place.odb

flow-clean:
	rm -rf $(FLOW_BUILD)
