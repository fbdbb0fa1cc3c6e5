#------------------------------------------------------------------------------
# config.mk  ORFS synthesis settings
#------------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

export DESIGN_NAME     = ventspils_age
export DESIGN_NICKNAME = ventspils_age
export PLATFORM        = asap7

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
    "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

#------------------------------------------------------------------------------
# Corners
#------------------------------------------------------------------------------

# The platform maps at its fast corner unless told otherwise.
export CORNER         = WC
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT comes first, so flip-flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 888.8
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc

# The stock adder map (FAx1, HAxp5) is slow at this period.
export ADDER_MAP_FILE =
