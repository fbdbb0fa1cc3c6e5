#------------------------------------------------------------------------------
# model.mk  Murphi protocol model checks
#------------------------------------------------------------------------------

model_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

.PHONY: model model-faults model-tools

model: model-tools
	bash $(model_root)/model/murphi/run.sh

# Debian's rumur, installed where it is missing
model-tools:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

model-faults: model-tools
	bash $(model_root)/model/murphi/run.sh --faults
