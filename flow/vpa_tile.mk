# ============================================================================
# vpa_tile.mk  Tile synthesis settings for ORFS
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = vpa_tile
export DESIGN_NICKNAME = vpa_tile
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv)) \
                            $(PROJECT_ROOT)/rtl/common/vpa_clock_gate.sv \
                            $(PROJECT_ROOT)/rtl/common/vpa_sram_256x64.sv
export SDC_FILE           = $(PROJECT_ROOT)/constraints/vpa_tile.sdc
export SYNTH_HDL_FRONTEND = slang

ifneq ($(LINK_DEPTH),)
export VERILOG_TOP_PARAMS = LINK_DEPTH $(LINK_DEPTH)
endif

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

# LVT first gives the flops and clock buffers; SLVT only where ABC needs it
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# The stock FAx1/HAxp5 adder map and ABC inside synth leave the multiplier
# and the ALU chain far slower than 943 ps at the slow corner.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL     = 0
