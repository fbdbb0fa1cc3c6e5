#------------------------------------------------------------------------------
# b0.mk  B0 refit flow, pin comparison and sign-off checks
#------------------------------------------------------------------------------

# B0 starts from A0's final layout in A0_BUILD and keeps its netlist. Only the floorplan stage is B0's own. The
# later stages are A0's scripts, run with B0's settings on top of A0's, so their rules follow those of mk/flow.mk.
A0_BUILD    ?= $(FLOW_BUILD)
B0_BUILD    ?= build/b0
# make signoff runs B0's flow beside A0's sign-off run (THREADS, 8), which lasts about as long as B0's stages to the
# first detailed route (runs 026 and 028), so those stages take what that run leaves of the 15 cores. The slew ECO
# rounds come after it and have the machine to themselves, as A0's do. A stage's result can change with its thread
# count, so these counts are pinned.
# Floorplan to the global route:
B0_THREADS  ?= 4
# The first detailed route:
B0_FIRST_ROUTE_THREADS ?= 7
# Threshold swaps, slew ECO and finishing:
B0_ECO_THREADS ?= 14
# The routes and mends of the slew ECO rounds:
B0_ROUTE_THREADS ?= 14
# B0's sign-off run, after A0's:
B0_SIGNOFF_THREADS ?= 14
B0_MODE     ?= func
B0_SETTINGS  = flow/b0/settings.tcl
B0_CONFIG    = signoff/ventspils_age_b0.toml

#------------------------------------------------------------------------------
# Stages (OpenROAD)
#------------------------------------------------------------------------------

# Arguments: stage name, script, and a thread count other than B0_THREADS (scripts/run_stage.sh, as in mk/flow.mk)
B0_RUN = mkdir -p $(B0_BUILD)/logs $(B0_BUILD)/reports && \
         FLOW_BUILD=$(B0_BUILD) FLOW_THREADS=$(or $(3),$(B0_THREADS)) FLOW_MODE=$(B0_MODE) FLOW_SETTINGS=$(B0_SETTINGS) \
         B0_START=$(A0_BUILD)/6_final.odb \
         scripts/run_stage.sh $(B0_BUILD)/logs $(1) $(or $(3),$(B0_THREADS)) $(2)

# The libraries and corners are those that A0's synthesis resolved.
$(B0_BUILD)/objects/vars.tcl: $(A0_BUILD)/objects/vars.tcl
	mkdir -p $(@D)
	cp $< $@

$(B0_BUILD)/2_floorplan.odb: $(A0_BUILD)/6_final.odb $(B0_BUILD)/objects/vars.tcl flow/setup.tcl flow/settings.tcl \
                              $(B0_SETTINGS) flow/b0/floorplan.tcl
	$(call B0_RUN,floorplan,flow/b0/floorplan.tcl)

$(B0_BUILD)/3_grid.odb: $(B0_BUILD)/2_floorplan.odb flow/grid.tcl
	$(call B0_RUN,grid,flow/grid.tcl)

$(B0_BUILD)/4_1_global.odb: $(B0_BUILD)/3_grid.odb flow/global_place.tcl flow/scan_replace.tcl flow/scan_stitch.tcl \
                             $(FLOW_SDC)
	$(call B0_RUN,global_place,flow/global_place.tcl)

$(B0_BUILD)/4_place.odb: $(B0_BUILD)/4_1_global.odb flow/place.tcl
	$(call B0_RUN,place,flow/place.tcl)

$(B0_BUILD)/5_1_cts.odb: $(B0_BUILD)/4_place.odb flow/cts.tcl flow/clock_balance.tcl flow/report.tcl $(FLOW_SDC)
	$(call B0_RUN,cts,flow/cts.tcl)

$(B0_BUILD)/5_1_grt.odb: $(B0_BUILD)/5_1_cts.odb flow/global_route.tcl
	$(call B0_RUN,global_route,flow/global_route.tcl)

$(B0_BUILD)/5_2_route.odb: $(B0_BUILD)/5_1_grt.odb flow/route.tcl
	$(call B0_RUN,route,flow/route.tcl,$(B0_FIRST_ROUTE_THREADS))

# B0, as A0, leaves out the ECO stage (eco_vt_source in flow/settings.tcl).
$(B0_BUILD)/5_4_vt.odb: $(B0_BUILD)/5_2_route.odb flow/eco_vt.tcl flow/report.tcl flow/settings.tcl $(B0_SETTINGS)
	$(call B0_RUN,eco_vt,flow/eco_vt.tcl,$(B0_ECO_THREADS))

$(B0_BUILD)/5_5_slew_unrouted.odb: $(B0_BUILD)/5_4_vt.odb flow/eco_slew.tcl flow/guides.tcl flow/report.tcl
	$(call B0_RUN,eco_slew,flow/eco_slew.tcl,$(B0_ECO_THREADS))

$(B0_BUILD)/5_5_slew.odb: $(B0_BUILD)/5_5_slew_unrouted.odb flow/eco_route.tcl flow/guides.tcl
	export ECO_STAGE=5_5_slew && $(call B0_RUN,eco_slew_route,flow/eco_route.tcl,$(B0_ROUTE_THREADS))

$(B0_BUILD)/5_6_mend.odb: $(B0_BUILD)/5_5_slew.odb flow/eco_mend.tcl flow/guides.tcl
	export ECO_STAGE=5_5_slew && $(call B0_RUN,eco_mend,flow/eco_mend.tcl,$(B0_ROUTE_THREADS))

$(B0_BUILD)/5_7_vt.odb: $(B0_BUILD)/5_6_mend.odb flow/eco_vt.tcl flow/report.tcl
	export ECO_VT_ROUND=2 && $(call B0_RUN,eco_vt2,flow/eco_vt.tcl,$(B0_ECO_THREADS))

# A second slew ECO round (slew_rounds in flow/settings.tcl) on the first round's swaps (run 018).
$(B0_BUILD)/5_8_slew_unrouted.odb: $(B0_BUILD)/5_7_vt.odb flow/eco_slew.tcl flow/guides.tcl flow/corridor.tcl flow/report.tcl
	export ECO_SLEW_ROUND=2 && $(call B0_RUN,eco_slew2,flow/eco_slew.tcl,$(B0_ECO_THREADS))

$(B0_BUILD)/5_8_slew.odb: $(B0_BUILD)/5_8_slew_unrouted.odb flow/eco_route.tcl flow/guides.tcl
	export ECO_STAGE=5_8_slew && $(call B0_RUN,eco_slew2_route,flow/eco_route.tcl,$(B0_ROUTE_THREADS))

$(B0_BUILD)/5_9_mend.odb: $(B0_BUILD)/5_8_slew.odb flow/eco_mend.tcl flow/guides.tcl
	export ECO_STAGE=5_8_slew && $(call B0_RUN,eco_mend2,flow/eco_mend.tcl,$(B0_ROUTE_THREADS))

$(B0_BUILD)/5_10_vt.odb: $(B0_BUILD)/5_9_mend.odb flow/eco_vt.tcl flow/report.tcl
	export ECO_VT_ROUND=3 && $(call B0_RUN,eco_vt3,flow/eco_vt.tcl,$(B0_ECO_THREADS))

$(B0_BUILD)/6_final.odb: $(B0_BUILD)/5_10_vt.odb flow/finish.tcl
	$(call B0_RUN,finish,flow/finish.tcl,$(B0_ECO_THREADS))

$(B0_BUILD)/6_final.def $(B0_BUILD)/6_final.v: $(B0_BUILD)/6_final.odb

$(B0_BUILD)/4_place.def: $(B0_BUILD)/4_place.odb
	STAGE_DB=$< STAGE_DEF=$@ openroad -no_init -no_splash -threads 1 -exit scripts/write_def.tcl

$(B0_BUILD)/objects/klayout.lyt: $(FLOW_PLATFORM)/KLayout/asap7.lyt
	mkdir -p $(B0_BUILD)/objects
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(FLOW_LEFS) --reference-dir $(CURDIR)/$(B0_BUILD)

# The SRAM views have no layout, so their cells stay empty in the stream.
$(B0_BUILD)/6_final.gds: $(B0_BUILD)/6_final.def $(B0_BUILD)/objects/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram_.*' /usr/bin/time -f '%e s %M kB' -o $(B0_BUILD)/logs/gds.time \
	  klayout -zz -rd design_name=ventspils_age -rd in_def=$(B0_BUILD)/6_final.def -rd in_files="$(FLOW_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(B0_BUILD)/objects/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B0_BUILD)/logs/gds.log 2>&1 || (tail -20 $(B0_BUILD)/logs/gds.log; exit 1)

#------------------------------------------------------------------------------
# Entry points
#------------------------------------------------------------------------------

.PHONY: b0-floorplan b0-grid b0-global b0-place b0-cts b0-grt b0-route b0-eco b0-final b0-flow b0-early b0-clean

b0-floorplan: $(B0_BUILD)/2_floorplan.odb
b0-grid:      $(B0_BUILD)/3_grid.odb
b0-global:    $(B0_BUILD)/4_1_global.odb
b0-place:     $(B0_BUILD)/4_place.odb
b0-cts:       $(B0_BUILD)/5_1_cts.odb
b0-grt:       $(B0_BUILD)/5_1_grt.odb
b0-route:     $(B0_BUILD)/5_2_route.odb
b0-eco:       $(B0_BUILD)/5_9_mend.odb
b0-final:     $(B0_BUILD)/6_final.odb $(B0_BUILD)/6_final.gds
b0-flow:      b0-final

b0-early: $(B0_BUILD)/4_place.odb
	signoff run $(B0_CONFIG) --early $(B0_BUILD)/4_place.odb -D flow=$(A0_BUILD) -D b0=$(B0_BUILD) \
	  --out $(B0_BUILD)_early -j $(B0_THREADS)

b0-clean:
	rm -rf $(B0_BUILD)

#------------------------------------------------------------------------------
# Pin comparison
#------------------------------------------------------------------------------

B0_CHECKS       = $(B0_BUILD)_checks
B0_LAYOUT_DB   ?= $(B0_BUILD)/6_final.odb
B0_NETLIST     ?= $(B0_BUILD)/6_final.v
COMPARE_A0_DEF ?= $(A0_BUILD)/6_final.def
COMPARE_B0_DEF ?= $(B0_BUILD)/6_final.def

.PHONY: compare-pins compare-pins-fault

# The layouts are taken as they stand; make signoff builds them first.
compare-pins:
	$(PYTHON) scripts/compare_pins.py $(COMPARE_A0_DEF) $(COMPARE_B0_DEF)

# A west pin moved by one track in a copy of B0's layout must be the only failure.
compare-pins-fault:
	@test -f $(B0_LAYOUT_DB) || { echo "compare-pins-fault: $(B0_LAYOUT_DB) does not exist"; exit 1; }
	@mkdir -p $(B0_CHECKS)
	FAULT_DEF=$(B0_CHECKS)/move_pin.def $(LAYOUT_RUN) $(B0_LAYOUT_DB) tests/faults/move_pin.tcl \
	    > $(B0_CHECKS)/move_pin_plant.log 2>&1 || { tail -5 $(B0_CHECKS)/move_pin_plant.log; exit 1; }
	if $(PYTHON) scripts/compare_pins.py $(COMPARE_A0_DEF) $(B0_CHECKS)/move_pin.def > $(B0_CHECKS)/move_pin.log 2>&1; then \
	    echo "compare_pins passed a moved pin"; exit 1; fi
	@grep -q "^compare_pins: 1 failures" $(B0_CHECKS)/move_pin.log || \
	    { echo "compare_pins did not report exactly one failure, see $(B0_CHECKS)/move_pin.log"; exit 1; }
	@grep -E '^FAIL ring_cw_rx_.* \(west\) moved' $(B0_CHECKS)/move_pin.log || \
	    { echo "compare_pins failed, but not on the moved pin, see $(B0_CHECKS)/move_pin.log"; exit 1; }
	@echo "compare-pins-fault: the moved pin was reported"

#------------------------------------------------------------------------------
# Own checks on B0
#------------------------------------------------------------------------------

# B0 takes A0's RTL unchanged. An RTL change would be a patch in eco/, applied to a copy named here.
B0_RTL ?= .

.PHONY: b0-layout-checks b0-scan-shift b0-scan-shift-fault b0-xcheck b0-signoff-checks

# check_floorplan.tcl reads flow/settings.tcl from its working folder, so B0's checks run in a folder whose
# settings file adds B0's settings to A0's.
b0-layout-checks:
	@test -f $(B0_LAYOUT_DB) || { echo "b0-layout-checks: $(B0_LAYOUT_DB) does not exist"; exit 1; }
	@mkdir -p $(B0_CHECKS)/flow
	@printf 'source %s\nsource %s\n' $(CURDIR)/flow/settings.tcl $(CURDIR)/$(B0_SETTINGS) > $(B0_CHECKS)/flow/settings.tcl
	@set -o pipefail; status=0; \
	for check in check_floorplan check_cells; do \
	  echo "$$check on $(B0_LAYOUT_DB) with B0 settings"; \
	  (cd $(B0_CHECKS) && $(LAYOUT_RUN) $(abspath $(B0_LAYOUT_DB)) $(CURDIR)/scripts/$$check.tcl) 2>&1 | \
	    tee $(B0_CHECKS)/$$check.log || status=1; \
	done; \
	exit $$status

b0-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(B0_NETLIST) SCAN_BUILD=$(B0_CHECKS)/scan

b0-scan-shift-fault:
	$(MAKE) --no-print-directory scan-shift-fault SCAN_NETLIST=$(B0_NETLIST) SCAN_BUILD=$(B0_CHECKS)/scan

b0-xcheck:
	$(MAKE) --no-print-directory xcheck XCHECK_SOURCE=$(B0_RTL) XCHECK_BUILD=$(B0_CHECKS)/xcheck

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------

# The sign-off run of mk/signoff.mk, on B0's configuration and steps. Its 'flow' variable is A0's build folder.
b0-signoff-checks: CONFIG        = $(B0_CONFIG)
b0-signoff-checks: FLOW_BUILD   := $(A0_BUILD)
b0-signoff-checks: THREADS       = $(B0_SIGNOFF_THREADS)
b0-signoff-checks: SIGNOFF_VARS   = -D b0=$(B0_BUILD)
b0-signoff-checks: SIGNOFF_OUT   = $(B0_BUILD)_signoff/full
b0-signoff-checks: SIGNOFF_LOGS  = $(B0_BUILD)_signoff/logs
b0-signoff-checks: SIGNOFF_STEPS = b0-layout-checks b0-scan-shift b0-xcheck compare-pins compare-pins-fault \
                                   b0-scan-shift-fault views-b0 views-check-b0
# The committed pin map is compared with the built one in the run, so the built one is made first.
b0-signoff-checks: views-pins-b0
	$(signoff_run)

# make signoff runs two jobs: A0's sign-off run, and beside it the B0 flow from A0's final layout followed by B0's
# sign-off run, so that the B0 flow is not queued behind A0's sign-off. Each run prints its own table; the last
# lines repeat both verdicts. make signoff-checks stays with A0's layout, so that it runs where no B0 layout has
# been built.
.PHONY: signoff-b0
signoff-b0: b0-final
	@$(SIGNOFF_MAKE) b0-signoff-checks

signoff:
	@set -o pipefail; status=0; \
	$(MAKE) --no-print-directory -j 2 -k --output-sync=target signoff-a0 signoff-b0 || status=1; \
	echo "------------------------------------------------------------------------------"; \
	for log in $(SIGNOFF_LOGS)/signoff.log $(B0_BUILD)_signoff/logs/signoff.log; do \
	  printf '%-48s %s\n' "$$log" "$$(grep -E '^SIGNOFF [A-Z]+' $$log 2>/dev/null | tail -n 1 || echo 'no verdict')"; \
	done; \
	if [ $$status -ne 0 ]; then echo "make signoff: A0 or B0 is not signed off"; exit 1; fi; \
	echo "make signoff: SIGNOFF PASS on A0 and B0, and every own check passed"
