#------------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of Ventspils-AGE
#------------------------------------------------------------------------------
SHELL   := /bin/bash
PYTHON  ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
CONFIG  := signoff/ventspils_age.toml
THREADS ?= 8

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all test bench mutants vectors model-check ring place early check-floorplan check-floorplan-fault picture clean

all: test

-include mk/flow.mk
-include mk/model.mk
-include mk/scan.mk
-include mk/xcheck.mk
-include mk/handshake.mk
-include mk/signoff.mk
-include mk/views.mk
-include mk/b0.mk

#------------------------------------------------------------------------------
# Function
#------------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants -j $(THREADS)

vectors:
	$(PYTHON) model/make_vectors.py --check

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/ring_timing.py --check

ring:
	bash tests/ring/run.sh

#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------
place: flow-place

early: flow-early

check-floorplan: flow-check

# The floorplan check must fail on a flipped macro
check-floorplan-fault: build/flow/4_place.odb
	mkdir -p build/faults
	FAULT_DB=build/faults/flipped_macro.odb \
	    openroad -no_init -no_splash -threads 1 -exit -db build/flow/4_place.odb tests/faults/flip_macro.tcl
	if openroad -no_init -no_splash -threads 1 -exit -db build/faults/flipped_macro.odb scripts/check_floorplan.tcl \
	    > build/faults/flipped_macro.log 2>&1; then \
	    echo "check_floorplan passed a flipped macro"; exit 1; fi
	grep -q "bank 3 low macro is R0" build/faults/flipped_macro.log
	@echo "check-floorplan-fault: the flipped macro was reported"

# Picture of the placed layout for the README
picture: build/flow/4_place.odb
	mkdir -p build/picture
	STAGE_DB=build/flow/4_place.odb STAGE_DEF=build/picture/4_place.def \
	    openroad -no_init -no_splash -threads 1 -exit scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/4_place.def doc/images/placed_a0.png --width 1400

# The stage runner (scripts/run_stage.sh) with a stand-in for openroad, and its fault run: a copy that does not start
# a stage again on status 75 must fail the same test.
.PHONY: run-stage-check run-stage-fault
run-stage-check:
	tests/run_stage/test.sh scripts/run_stage.sh

run-stage-fault:
	mkdir -p build/faults
	sed 's/-ne 75/-ne 76/' scripts/run_stage.sh > build/faults/run_stage_no_restart.sh
	chmod +x build/faults/run_stage_no_restart.sh
	@if tests/run_stage/test.sh build/faults/run_stage_no_restart.sh > build/faults/run_stage.log 2>&1; then \
	    echo "run-stage-fault: the test passed a runner that does not restart"; exit 1; fi
	@grep -q "^FAIL three sessions" build/faults/run_stage.log || \
	    { echo "run-stage-fault: the test failed, but not on the restart, see build/faults/run_stage.log"; exit 1; }
	@echo "run-stage-fault: the runner that does not restart was caught"

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------
test: vectors model-check mutants xcheck xcheck-fault handshake handshake-fault run-stage-check run-stage-fault ring \
      place early check-floorplan check-floorplan-fault

clean:
	rm -rf build/*
