#------------------------------------------------------------------------------
# model.mk  Murphi protocol model checks
#------------------------------------------------------------------------------

model_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

.PHONY: model model-faults

model:
	bash $(model_root)/model/murphi/run.sh

model-faults:
	bash $(model_root)/model/murphi/run.sh --faults
