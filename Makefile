#------------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of Ventspils-AGE
#------------------------------------------------------------------------------
SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/ventspils_age.toml
THREADS ?= 8

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all test bench mutants vectors model-check ring place early check-floorplan clean

all: test

-include mk/flow.mk
-include mk/model.mk

#------------------------------------------------------------------------------
# Function
#------------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants -j $(THREADS)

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

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------
test: vectors model-check mutants ring place early check-floorplan

clean:
	rm -rf build/*
