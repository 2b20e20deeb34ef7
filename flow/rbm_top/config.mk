# ============================================================================
# config.mk : ORFS synthesis settings of the top level
# ============================================================================

FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BANK_VIEWS ?= $(abspath $(FLOW_DIR)/../build/rbm_bank/base/views)
BANK_STUB  ?= $(abspath $(FLOW_DIR)/../build/rbm_top/base/rbm_bank_ports.sv)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = rbm_top
export DESIGN_NICKNAME = rbm_top
export PLATFORM        = asap7
# The bank's own RTL gives way to a port-only module (see port_stub.py)
export RTL_FILES      ?= $(shell python3 $(FLOW_DIR)/scripts/design_files.py rbm_top rbm_bank) $(BANK_STUB)
export VERILOG_FILES   = $(RTL_FILES)
export SDC_FILE        = $(FLOW_DIR)/sdc/rbm_top.sdc
export RBM_MODE        = func

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first Vt gives the flip-flops and clock buffers. The bank is hardened
# on its own and enters as a black box with its abstract and slow view.
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(BANK_VIEWS)/rbm_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(BANK_VIEWS)/rbm_bank_slow.lib
export SYNTH_BLACKBOXES = rbm_bank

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
