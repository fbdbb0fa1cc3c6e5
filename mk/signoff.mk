#------------------------------------------------------------------------------
# signoff.mk  Sign-off run and the project's own layout checks
#------------------------------------------------------------------------------

LAYOUT_DB    ?= $(FLOW_BUILD)/6_final.odb
LAYOUT_BUILD  = build/layout_checks
LAYOUT_RUN    = openroad -no_init -no_splash -threads 1 -exit -db

SIGNOFF       ?= signoff
SIGNOFF_FLAGS ?=
# Variables of the configuration that a target sets for itself (B0's build folder), kept apart from SIGNOFF_FLAGS,
# which is often given on the command line and would override a target's own addition to it.
SIGNOFF_VARS  ?=
SIGNOFF_OUT    = build/signoff/full
SIGNOFF_LOGS   = build/signoff/logs
SIGNOFF_STEPS  = layout-checks scan-shift xcheck handshake layout-faults scan-shift-fault xcheck-fault handshake-fault views \
                 views-check views-faults
SIGNOFF_MAKE   = $(MAKE) --no-print-directory

.PHONY: layout-checks layout-faults layout-fault-slvt layout-fault-pins layout-fault-utilization layout-fault-port-register
.PHONY: signoff signoff-a0 signoff-checks

#------------------------------------------------------------------------------
# Layout checks
#------------------------------------------------------------------------------

# Both checks run even when the first one fails.
layout-checks:
	@test -f $(LAYOUT_DB) || { echo "layout-checks: $(LAYOUT_DB) does not exist"; exit 1; }
	@mkdir -p $(LAYOUT_BUILD)
	@set -o pipefail; status=0; \
	for check in check_floorplan check_cells; do \
	  echo "$$check on $(LAYOUT_DB)"; \
	  $(LAYOUT_RUN) $(LAYOUT_DB) scripts/$$check.tcl 2>&1 | tee $(LAYOUT_BUILD)/$$check.log || status=1; \
	done; \
	exit $$status

#------------------------------------------------------------------------------
# Fault runs
#------------------------------------------------------------------------------

# The fault is planted in a copy of LAYOUT_DB, and the check must fail on it with the given message.
# Arguments: fault script, check, pattern of the FAIL line.
define layout_fault
	@test -f $(LAYOUT_DB) || { echo "$(1): $(LAYOUT_DB) does not exist"; exit 1; }
	@mkdir -p $(LAYOUT_BUILD)
	FAULT_DB=$(LAYOUT_BUILD)/$(1).odb $(LAYOUT_RUN) $(LAYOUT_DB) tests/faults/$(1).tcl \
	    > $(LAYOUT_BUILD)/$(1)_plant.log 2>&1 || { tail -5 $(LAYOUT_BUILD)/$(1)_plant.log; exit 1; }
	if $(LAYOUT_RUN) $(LAYOUT_BUILD)/$(1).odb scripts/$(2).tcl > $(LAYOUT_BUILD)/$(1).log 2>&1; then \
	    echo "$(2) passed the $(1) fault"; exit 1; fi
	@grep -q "^$(2): [0-9]* failures" $(LAYOUT_BUILD)/$(1).log || \
	    { echo "$(2) stopped before its verdict, see $(LAYOUT_BUILD)/$(1).log"; exit 1; }
	@grep -E '^FAIL $(3)' $(LAYOUT_BUILD)/$(1).log || \
	    { echo "$(2) failed, but not on the $(1) fault, see $(LAYOUT_BUILD)/$(1).log"; exit 1; }
	@echo "$(1): reported by $(2)"
endef

layout-fault-slvt:
	$(call layout_fault,slvt_swap,check_cells,SLVT share .* is above)

layout-fault-pins:
	$(call layout_fault,pin_band,check_floorplan,ring_cw_rx_.* is outside .* of the height)

layout-fault-utilization:
	$(call layout_fault,utilization,check_floorplan,utilization .* is more than 3 points from)

layout-fault-port-register:
	$(call layout_fault,port_register,check_floorplan,u_tile_stream.tile_in_ready.* from its pins)

layout-faults: layout-fault-slvt layout-fault-pins layout-fault-utilization layout-fault-port-register

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------

# Every step runs even when one before it fails. The command counts as passed only on SIGNOFF PASS,
# because SIGNOFF OPEN also exits 0 while rows of the pending list are still unmet.
define signoff_run
@set -o pipefail; mkdir -p $(SIGNOFF_LOGS); failed=0; steps=(); results=(); details=(); \
$(SIGNOFF) run $(CONFIG) -D flow=$(FLOW_BUILD) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_VARS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/signoff.log; \
status=$$?; \
verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_LOGS)/signoff.log | tail -n 1); \
word=$$(echo "$$verdict" | cut -d ' ' -f 2); \
steps+=(signoff); \
if [ $$status -eq 0 ] && [ "$$word" = PASS ]; then \
  results+=(pass); details+=("SIGNOFF PASS"); \
elif [ -n "$$word" ]; then \
  failed=$$((failed + 1)); results+=(FAIL); details+=("SIGNOFF $$word, exit $$status, not signed off"); \
else \
  failed=$$((failed + 1)); results+=(FAIL); details+=("no verdict, exit $$status"); \
fi; \
for step in $(SIGNOFF_STEPS); do \
  steps+=($$step); details+=("$(SIGNOFF_LOGS)/$$step.log"); \
  if $(SIGNOFF_MAKE) $$step 2>&1 | tee $(SIGNOFF_LOGS)/$$step.log; then \
    results+=(pass); \
  else \
    failed=$$((failed + 1)); results+=(FAIL); \
  fi; \
done; \
echo "------------------------------------------------------------------------------"; \
printf '%-16s %-8s %s\n' step result detail; \
for index in $${!steps[@]}; do \
  printf '%-16s %-8s %s\n' "$${steps[$$index]}" "$${results[$$index]}" "$${details[$$index]}"; \
done; \
echo "------------------------------------------------------------------------------"; \
echo "$${verdict:-no verdict line in $(SIGNOFF_LOGS)/signoff.log}"; \
if [ $$failed -gt 0 ]; then \
  echo "make signoff: $$failed of $${#steps[@]} steps failed, the design is not signed off"; exit 1; \
fi; \
echo "make signoff: SIGNOFF PASS and every own check passed"
endef

# A0's sign-off run. make signoff (mk/b0.mk) runs it beside the B0 flow. The sign-off run and its pin map
# (views-pins, a prerequisite of signoff-checks) read the flow's final files, so they start in a make of their own
# once the flow is finished; as prerequisites of this target they would start beside the flow under make -j.
signoff-a0: flow-final
	@$(SIGNOFF_MAKE) signoff-checks

signoff-checks:
	$(signoff_run)
