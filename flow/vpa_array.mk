# ============================================================================
# vpa_array.mk  Array top-level synthesis settings for ORFS
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = vpa_array
export DESIGN_NICKNAME = vpa_array
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The tile is read for its ports only and kept as a black box
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
                            $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
export SYNTH_BLACKBOXES   = vpa_tile
export SDC_FILE           = $(PROJECT_ROOT)/constraints/vpa_array.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL     = 0
