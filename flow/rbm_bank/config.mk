# ============================================================================
# config.mk : ORFS synthesis settings of the bank partition
# ============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = rbm_bank
export DESIGN_NICKNAME = rbm_bank
export PLATFORM        = asap7
export RTL_FILES      ?= $(shell python3 $(FLOW_DIR)/scripts/design_files.py rbm_bank)
export VERILOG_FILES   = $(RTL_FILES)
export SDC_FILE        = $(FLOW_DIR)/sdc/rbm_bank.sdc
export RBM_MODE        = func

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first Vt gives the flip-flops and clock buffers.
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Modules keep their names down to the SRAM and clock-gate wrappers, so
# macro and gate instances keep their RTL paths.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map and Yosys's own ABC pass give slow logic on ASAP7.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 1176
