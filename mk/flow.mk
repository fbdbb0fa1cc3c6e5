#------------------------------------------------------------------------------
# flow.mk  Synthesis, floorplan and placement targets
#------------------------------------------------------------------------------

FLOW_BUILD   ?= build/flow
# A stage's result can change with its thread count (the same RTL on 8 threads up to the global route gave another
# layout than on 4), so each stage's count is pinned: these are the counts of the run that runs/signoff.csv records
# (run 026), and the flow repeats that run only on them.
# Synthesis to the global route:
FLOW_THREADS ?= 4
# The first detailed route:
FLOW_FIRST_ROUTE_THREADS ?= 10
# The stages after it (threshold swaps, slew ECO, finishing):
FLOW_ECO_THREADS ?= 14
# The routes and mends of the slew ECO rounds, which have the machine to themselves:
FLOW_ROUTE_THREADS ?= 14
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

# Arguments: stage script, the log's name where a script runs more than once, and a thread count other than
# FLOW_THREADS. scripts/run_stage.sh starts the script again in a new session for as long as it exits with 75.
FLOW_RUN = mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports && \
           FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(or $(3),$(FLOW_THREADS)) FLOW_MODE=$(FLOW_MODE) \
           scripts/run_stage.sh $(FLOW_BUILD)/logs $(or $(2),$(1)) $(or $(3),$(FLOW_THREADS)) flow/$(1).tcl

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
# Clock tree, routing and finishing
#------------------------------------------------------------------------------

$(FLOW_BUILD)/5_1_cts.odb: $(FLOW_BUILD)/4_place.odb flow/cts.tcl flow/clock_balance.tcl flow/report.tcl $(FLOW_SDC)
	$(call FLOW_RUN,cts)

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_1_cts.odb flow/global_route.tcl
	$(call FLOW_RUN,global_route)

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_grt.odb flow/route.tcl
	$(call FLOW_RUN,route,,$(FLOW_FIRST_ROUTE_THREADS))

# The ECO stage (hold, slew and setup repair on the extracted routed layout, then a route of every net) is left out of
# the flow (eco_vt_source in flow/settings.tcl); its rules stay for make flow-eco, to compare against.
$(FLOW_BUILD)/5_3_eco_before.spef: $(FLOW_BUILD)/5_2_route.odb flow/extract.tcl
	export ECO_ROUND=1 && $(call FLOW_RUN,extract)

$(FLOW_BUILD)/5_3_eco_unrouted.odb: $(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/5_3_eco_before.spef flow/eco.tcl
	export ECO_ROUND=1 && $(call FLOW_RUN,eco)

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_3_eco_unrouted.odb flow/eco_route.tcl
	export ECO_ROUND=1 && $(call FLOW_RUN,eco_route,,$(FLOW_ROUTE_THREADS))

# Threshold swaps on the first route, then two slew ECO rounds (slew_rounds), each with its route of the changed nets,
# the mend of the nets that its route left markers on, and swaps again.
$(FLOW_BUILD)/5_4_vt.odb: $(FLOW_BUILD)/5_2_route.odb flow/eco_vt.tcl flow/report.tcl flow/settings.tcl
	$(call FLOW_RUN,eco_vt,,$(FLOW_ECO_THREADS))

$(FLOW_BUILD)/5_5_slew_unrouted.odb: $(FLOW_BUILD)/5_4_vt.odb flow/eco_slew.tcl flow/guides.tcl flow/report.tcl
	$(call FLOW_RUN,eco_slew,,$(FLOW_ECO_THREADS))

$(FLOW_BUILD)/5_5_slew.odb: $(FLOW_BUILD)/5_5_slew_unrouted.odb flow/eco_route.tcl flow/guides.tcl
	export ECO_STAGE=5_5_slew && $(call FLOW_RUN,eco_route,eco_slew_route,$(FLOW_ROUTE_THREADS))

$(FLOW_BUILD)/5_6_mend.odb: $(FLOW_BUILD)/5_5_slew.odb flow/eco_mend.tcl flow/guides.tcl
	export ECO_STAGE=5_5_slew && $(call FLOW_RUN,eco_mend,eco_mend,$(FLOW_ROUTE_THREADS))

$(FLOW_BUILD)/5_7_vt.odb: $(FLOW_BUILD)/5_6_mend.odb flow/eco_vt.tcl flow/report.tcl
	export ECO_VT_ROUND=2 && $(call FLOW_RUN,eco_vt,eco_vt2,$(FLOW_ECO_THREADS))

$(FLOW_BUILD)/5_8_slew_unrouted.odb: $(FLOW_BUILD)/5_7_vt.odb flow/eco_slew.tcl flow/guides.tcl flow/corridor.tcl \
                                      flow/report.tcl
	export ECO_SLEW_ROUND=2 && $(call FLOW_RUN,eco_slew,eco_slew2,$(FLOW_ECO_THREADS))

$(FLOW_BUILD)/5_8_slew.odb: $(FLOW_BUILD)/5_8_slew_unrouted.odb flow/eco_route.tcl flow/guides.tcl
	export ECO_STAGE=5_8_slew && $(call FLOW_RUN,eco_route,eco_slew2_route,$(FLOW_ROUTE_THREADS))

$(FLOW_BUILD)/5_9_mend.odb: $(FLOW_BUILD)/5_8_slew.odb flow/eco_mend.tcl flow/guides.tcl
	export ECO_STAGE=5_8_slew && $(call FLOW_RUN,eco_mend,eco_mend2,$(FLOW_ROUTE_THREADS))

$(FLOW_BUILD)/5_10_vt.odb: $(FLOW_BUILD)/5_9_mend.odb flow/eco_vt.tcl flow/report.tcl
	export ECO_VT_ROUND=3 && $(call FLOW_RUN,eco_vt,eco_vt3,$(FLOW_ECO_THREADS))

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_10_vt.odb flow/finish.tcl
	$(call FLOW_RUN,finish,,$(FLOW_ECO_THREADS))

$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb

# KLayout reads the LEFs by the absolute paths written into this technology file.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_LEFS     = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                $(FLOW_PLATFORM)/lef/fakeram_256x128.lef
FLOW_GDS      = $(wildcard $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)

$(FLOW_BUILD)/objects/klayout.lyt: $(FLOW_PLATFORM)/KLayout/asap7.lyt
	mkdir -p $(FLOW_BUILD)/objects
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(FLOW_LEFS) --reference-dir $(CURDIR)/$(FLOW_BUILD)

# The SRAM views have no layout, so their cells stay empty in the stream.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/objects/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram_.*' /usr/bin/time -f '%e s %M kB' -o $(FLOW_BUILD)/logs/gds.time \
	  klayout -zz -rd design_name=ventspils_age -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(FLOW_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/objects/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1)

#------------------------------------------------------------------------------
# Layout pictures
#------------------------------------------------------------------------------

FLOW_PYTHON   ?= $(or $(PYTHON_EXE),python3)
FLOW_PICTURES = $(FLOW_BUILD)/reports/layout_placed.png $(FLOW_BUILD)/reports/layout_routed.png

$(FLOW_BUILD)/4_place.def: $(FLOW_BUILD)/4_place.odb
	STAGE_DB=$< STAGE_DEF=$@ openroad -no_init -no_splash -threads 1 -exit scripts/write_def.tcl

$(FLOW_BUILD)/reports/layout_placed.png: $(FLOW_BUILD)/4_place.def scripts/layout_picture.py
	$(FLOW_PYTHON) scripts/layout_picture.py $< $@

$(FLOW_BUILD)/reports/layout_routed.png: $(FLOW_BUILD)/6_final.def scripts/layout_picture.py
	$(FLOW_PYTHON) scripts/layout_picture.py $< $@

#------------------------------------------------------------------------------
# Entry points
#------------------------------------------------------------------------------

.PHONY: flow-synth flow-floorplan flow-grid flow-global flow-place flow-check flow-early flow-clean
.PHONY: flow-cts flow-grt flow-route flow-eco flow-slew flow-final flow-picture

flow-synth:     $(FLOW_BUILD)/synth/1_2_yosys.v
flow-floorplan: $(FLOW_BUILD)/2_floorplan.odb
flow-grid:      $(FLOW_BUILD)/3_grid.odb
flow-global:    $(FLOW_BUILD)/4_1_global.odb
flow-place:     $(FLOW_BUILD)/4_place.odb
flow-cts:       $(FLOW_BUILD)/5_1_cts.odb
flow-grt:       $(FLOW_BUILD)/5_1_grt.odb
flow-route:     $(FLOW_BUILD)/5_2_route.odb
flow-eco:       $(FLOW_BUILD)/5_3_eco.odb
flow-slew:      $(FLOW_BUILD)/5_9_mend.odb
flow-final:     $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds
flow-picture:   $(FLOW_PICTURES)

flow-check: $(FLOW_BUILD)/4_place.odb
	openroad -no_init -no_splash -threads 1 -exit -db $(FLOW_BUILD)/4_place.odb scripts/check_floorplan.tcl

flow-early: $(FLOW_BUILD)/4_place.odb
	signoff run signoff/ventspils_age.toml --early $(FLOW_BUILD)/4_place.odb

flow-clean:
	rm -rf $(FLOW_BUILD)
