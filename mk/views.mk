#------------------------------------------------------------------------------
# views.mk  Hand-off views of one revision's final layout
#------------------------------------------------------------------------------

REVISION      ?= a0
VIEWS_FLOW    ?= $(FLOW_BUILD)
VIEWS_BUILD   ?= build/views_$(REVISION)
VIEWS_FAULTS   = $(VIEWS_BUILD)_faults
VIEWS_PIN_MAP ?= doc/views/ventspils_age_$(REVISION)_pins.csv
VIEWS_B0_FLOW ?= $(or $(B0_BUILD),build/b0)

# Each OpenROAD session takes one thread, and the sub-make runs two of them at a time.
VIEWS_JOBS    ?= 2
VIEWS_THREADS ?= 1
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)

VIEWS_CORNERS  = ss tt ff
VIEWS_MODES    = func shift capture
VIEWS_FILES    = ventspils_age.gds ventspils_age.lef ventspils_age.v ventspils_age_physical.v ventspils_age_pins.csv \
                 $(VIEWS_CORNERS:%=ventspils_age_%.lib) $(VIEWS_CORNERS:%=ventspils_age_%.spef) \
                 $(VIEWS_MODES:%=ventspils_age_%.sdc)
VIEWS_INPUTS   = $(VIEWS_FLOW)/6_final.odb $(VIEWS_FLOW)/6_final.v $(VIEWS_FLOW)/6_final.gds \
                 $(VIEWS_FLOW)/objects/vars.tcl

.PHONY: views views-build views-pins views-pin-map views-check views-faults views-fault-missing views-fault-broken views-inputs
.PHONY: views-a0 views-pins-a0 views-check-a0 views-faults-a0 views-b0 views-pins-b0 views-check-b0 views-faults-b0

#------------------------------------------------------------------------------
# Entry points
#------------------------------------------------------------------------------

# The thread budget holds even under a parent make started with more jobs.
views:
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-build
	@cd $(VIEWS_BUILD) && ls -l $(VIEWS_FILES)

views-build: $(addprefix $(VIEWS_BUILD)/,$(VIEWS_FILES))

# A revision's views, check and fault runs, A0's from FLOW_BUILD and B0's from its own build folder
views-a0 views-pins-a0 views-check-a0 views-faults-a0:
	@$(MAKE) --no-print-directory $(patsubst %-a0,%,$@) REVISION=a0

views-b0 views-pins-b0 views-check-b0 views-faults-b0:
	@$(MAKE) --no-print-directory $(patsubst %-b0,%,$@) REVISION=b0 VIEWS_FLOW=$(VIEWS_B0_FLOW)

# The committed pin map is renewed from the built one, and the sign-off run compares the two, so the built one is
# made before the run.
views-pin-map: $(VIEWS_BUILD)/ventspils_age_pins.csv
	mkdir -p $(dir $(VIEWS_PIN_MAP))
	cp $< $(VIEWS_PIN_MAP)

signoff-checks: views-pins

views-pins:
	@$(MAKE) --no-print-directory $(VIEWS_BUILD)/ventspils_age_pins.csv

#------------------------------------------------------------------------------
# Flow inputs
#------------------------------------------------------------------------------

# The views follow the flow's final files by name, size and time, through a stamp that changes only when they do.
# No rule here can start the flow, so a finished build folder of any run can be given as FLOW_BUILD.
$(VIEWS_BUILD)/flow.stamp: views-inputs
	@mkdir -p $(@D)/logs
	@stat -c '%n %s %Y' $(VIEWS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

VIEWS_RUN = FLOW_BUILD=$(VIEWS_FLOW) VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_REVISION=$(REVISION) \
            VIEWS_THREADS=$(VIEWS_THREADS) $(3) \
            /usr/bin/time -f '%e s %M kB' -o $(VIEWS_BUILD)/logs/$(1).time \
            openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views/$(2).tcl \
            > $(VIEWS_BUILD)/logs/$(1).log 2>&1 || \
            { rm -f $(4); tail -20 $(VIEWS_BUILD)/logs/$(1).log; exit 1; }

#------------------------------------------------------------------------------
# Layout and netlists
#------------------------------------------------------------------------------

$(VIEWS_BUILD)/ventspils_age.gds: $(VIEWS_BUILD)/flow.stamp
	cp $(VIEWS_FLOW)/6_final.gds $@

$(VIEWS_BUILD)/ventspils_age.v: $(VIEWS_BUILD)/flow.stamp
	cp $(VIEWS_FLOW)/6_final.v $@

VIEWS_ABSTRACT = $(addprefix $(VIEWS_BUILD)/,ventspils_age.lef ventspils_age_physical.v ventspils_age_pins.csv)

$(VIEWS_ABSTRACT) &: $(VIEWS_BUILD)/flow.stamp scripts/views/abstract.tcl
	$(call VIEWS_RUN,abstract,abstract,,$(VIEWS_ABSTRACT))

#------------------------------------------------------------------------------
# Timing models and parasitics
#------------------------------------------------------------------------------

# The models are timed without the clock ports' driving cell, because write_timing_model would count its delay
# into every arc. Both lines must be found, so that a change of the SDC can't pass here unnoticed.
$(VIEWS_BUILD)/model/func.sdc: constraints/func.sdc constraints/ventspils_age.sdc
	mkdir -p $(@D)
	sed -E 's/^(set_driving_cell .*)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' constraints/ventspils_age.sdc \
	    > $(@D)/ventspils_age.sdc
	sed 's|^source constraints/ventspils_age.sdc$$|source $(@D)/ventspils_age.sdc|' constraints/func.sdc > $@
	@grep -q -- '-no_clocks\]$$' $(@D)/ventspils_age.sdc || \
	    { rm $@; echo "views: no set_driving_cell on all_inputs in constraints/ventspils_age.sdc"; exit 1; }
	@grep -q '^source $(@D)/ventspils_age.sdc$$' $@ || \
	    { rm $@; echo "views: constraints/func.sdc does not source constraints/ventspils_age.sdc"; exit 1; }

$(VIEWS_BUILD)/ventspils_age_%.lib $(VIEWS_BUILD)/ventspils_age_%.spef: $(VIEWS_BUILD)/flow.stamp \
                                    $(VIEWS_BUILD)/model/func.sdc scripts/views/timing_model.tcl
	$(call VIEWS_RUN,timing_model_$*,timing_model,VIEWS_CORNER=$*,\
	    $(VIEWS_BUILD)/ventspils_age_$*.lib $(VIEWS_BUILD)/ventspils_age_$*.spef)

#------------------------------------------------------------------------------
# Constraints by mode
#------------------------------------------------------------------------------

$(VIEWS_BUILD)/ventspils_age_%.sdc: $(VIEWS_BUILD)/flow.stamp $(VIEWS_BUILD)/ventspils_age_ss.spef \
                                    constraints/%.sdc constraints/ventspils_age.sdc scripts/views/constraints.tcl
	$(call VIEWS_RUN,constraints_$*,constraints,VIEWS_MODE=$*,$@)

#------------------------------------------------------------------------------
# Check and its fault runs
#------------------------------------------------------------------------------

# Both checks run even when the first one fails.
VIEWS_CHECK = status=0; \
              FLOW_BUILD=$(VIEWS_FLOW) VIEWS_BUILD=$(1) openroad -no_init -no_splash -threads $(VIEWS_THREADS) \
                -exit scripts/views/check_views.tcl || status=1; \
              $(VIEWS_PYTHON) scripts/views/check_gds.py $(1) || status=1; \
              exit $$status

views-check:
	@mkdir -p $(VIEWS_BUILD)/logs
	@set -o pipefail; ( $(call VIEWS_CHECK,$(VIEWS_BUILD)) ) 2>&1 | tee $(VIEWS_BUILD)/logs/check.log

# Each fault is planted in a copy of the views, whose files are hard links to the built ones, and the check must
# fail on it with the given message. Arguments: fault name, planting command, pattern of the FAIL line.
define views_fault
	@test -d $(VIEWS_BUILD) || { echo "$(1): $(VIEWS_BUILD) does not exist"; exit 1; }
	rm -rf $(VIEWS_FAULTS)/$(1)
	mkdir -p $(VIEWS_FAULTS)/$(1)
	for name in $(VIEWS_FILES); do ln $(VIEWS_BUILD)/$$name $(VIEWS_FAULTS)/$(1)/$$name || exit 1; done
	$(2)
	if ( $(call VIEWS_CHECK,$(VIEWS_FAULTS)/$(1)) ) > $(VIEWS_FAULTS)/$(1).log 2>&1; then \
	    echo "check_views passed the $(1) fault"; exit 1; fi
	@grep -q "^check_views: [0-9]* failures" $(VIEWS_FAULTS)/$(1).log || \
	    { echo "check_views stopped before its verdict, see $(VIEWS_FAULTS)/$(1).log"; exit 1; }
	@grep -E '^FAIL $(strip $(3))' $(VIEWS_FAULTS)/$(1).log || \
	    { echo "check_views failed, but not on the $(1) fault, see $(VIEWS_FAULTS)/$(1).log"; exit 1; }
	@echo "$(1): reported by check_views"
endef

views-fault-missing:
	$(call views_fault,missing_lef,rm $(VIEWS_FAULTS)/missing_lef/ventspils_age.lef,ventspils_age.lef is missing)

# The TT model is cut in the middle of a table, and the link is replaced so that the built file stays whole.
views-fault-broken:
	$(call views_fault,broken_liberty,rm $(VIEWS_FAULTS)/broken_liberty/ventspils_age_tt.lib && \
	    head -c 700000 $(VIEWS_BUILD)/ventspils_age_tt.lib > $(VIEWS_FAULTS)/broken_liberty/ventspils_age_tt.lib,\
	    ventspils_age_tt.lib does not read)

views-faults: views-fault-missing views-fault-broken
