# ============================================================================
# own.mk : the project's own sign-off checks and their bad-input runs
# ============================================================================

# The checks read the final databases. OWN_STAGE=3_place (or 4_cts, ...)
# runs them on an unfinished stage instead, with netlists and placement
# parasitics written by stage_views.tcl, and ideal clocks before the tree.
VARIANT     ?= base
OWN_STAGE   ?= 6_final
OWN_THREADS ?= 4
OWN_OUT     ?= build/own/checks/$(VARIANT)-$(OWN_STAGE)
OWN_CLOCKS  ?= $(if $(filter 1_% 2_% 3_%,$(OWN_STAGE)),ideal,propagated)
OWN_VIEWS   := build/own/views

ifeq ($(OWN_STAGE),6_final)
OWN_BANK_NETLIST ?= build/rbm_bank/$(VARIANT)/6_final.v
OWN_TOP_NETLIST  ?= build/rbm_top/$(VARIANT)/6_final.v
OWN_BANK_SPEF    ?= build/rbm_bank/$(VARIANT)/6_final_$$corner.spef
OWN_TOP_SPEF     ?= build/rbm_top/$(VARIANT)/6_final_$$corner.spef
OWN_INPUTS       :=
else
OWN_BANK_NETLIST ?= $(OWN_VIEWS)/rbm_bank-$(VARIANT)/$(OWN_STAGE).v
OWN_TOP_NETLIST  ?= $(OWN_VIEWS)/rbm_top-$(VARIANT)/$(OWN_STAGE).v
OWN_BANK_SPEF    ?= $(OWN_VIEWS)/rbm_bank-$(VARIANT)/$(OWN_STAGE).spef
OWN_TOP_SPEF     ?= $(OWN_VIEWS)/rbm_top-$(VARIANT)/$(OWN_STAGE).spef
OWN_INPUTS       := $(OWN_BANK_NETLIST) $(OWN_TOP_NETLIST)
endif

OWN_ENV := OWN_VARIANT=$(VARIANT) OWN_THREADS=$(OWN_THREADS) OWN_CLOCKS=$(OWN_CLOCKS) \
           OWN_BANK_NETLIST=$(OWN_BANK_NETLIST) OWN_TOP_NETLIST=$(OWN_TOP_NETLIST)

.PHONY: own-checks own-faults own-flat own-scan own-reset own-layout own-ports own-views own-view-faults own-bench-faults

# ----------------------------------------------------------------------------
# Every check; make -k runs them all and fails if one failed
# ----------------------------------------------------------------------------
own-checks:
	$(MAKE) -k --no-print-directory own-layout own-ports own-flat own-scan own-reset own-views

# ----------------------------------------------------------------------------
# Stand-in netlists and parasitics of an unfinished stage
# ----------------------------------------------------------------------------
$(OWN_VIEWS)/%-$(VARIANT)/$(OWN_STAGE).v: build/%/$(VARIANT)/$(OWN_STAGE).odb
	mkdir -p $(@D)
	OWN_LEVEL=$* OWN_VARIANT=$(VARIANT) OWN_STAGE=$(OWN_STAGE) \
	  openroad -exit -no_init -threads $(OWN_THREADS) scripts/own/stage_views.tcl > $(basename $@).log 2>&1

# ----------------------------------------------------------------------------
# Layout: utilization, SLVT share, channels and keep-out
# ----------------------------------------------------------------------------
own-layout:
	@mkdir -p $(OWN_OUT); set -o pipefail; status=0; \
	for run in utilization:rbm_bank utilization:rbm_top slvt_share:rbm_bank slvt_share:rbm_top \
	           channels:rbm_bank channels:rbm_top keepout:rbm_top \
	           scan_enable:rbm_bank scan_enable:rbm_top; do \
	  check=$${run%:*}; level=$${run#*:}; \
	  OWN_LEVEL=$$level OWN_VARIANT=$(VARIANT) OWN_ODB=build/$$level/$(VARIANT)/$(OWN_STAGE).odb \
	    openroad -exit -no_init -threads $(OWN_THREADS) scripts/own/$$check.tcl 2>&1 \
	    | tee $(OWN_OUT)/$$check-$$level.log | grep -E '^(PASS|FAIL)' || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Port connections of each level's netlist against its database
# ----------------------------------------------------------------------------
own-ports: $(OWN_INPUTS)
	@mkdir -p $(OWN_OUT); set -o pipefail; status=0; \
	for level in rbm_bank rbm_top; do \
	  $(OWN_ENV) OWN_LEVEL=$$level OWN_ODB=build/$$level/$(VARIANT)/$(OWN_STAGE).odb \
	    openroad -exit -no_init -threads $(OWN_THREADS) scripts/own/port_nets.tcl 2>&1 \
	    | tee $(OWN_OUT)/ports-$$level.log | grep -E '^(PASS|FAIL)' || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Flat timing and port-register clocks, one corner a session
# ----------------------------------------------------------------------------
own-flat: $(OWN_INPUTS)
	@mkdir -p $(OWN_OUT); set -o pipefail; status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(OWN_ENV) OWN_MODE=$$mode OWN_CORNER=$$corner OWN_BANK_SPEF=$(OWN_BANK_SPEF) OWN_TOP_SPEF=$(OWN_TOP_SPEF) \
	      sta -no_splash -exit scripts/own/flat_timing.tcl 2>&1 | tee $(OWN_OUT)/flat-$$mode-$$corner.log \
	      | grep -E '^(PASS|FAIL)' || status=1; \
	  done; \
	done; \
	for corner in slow fast; do \
	  $(OWN_ENV) OWN_CLOCKS=propagated OWN_CORNER=$$corner OWN_BANK_SPEF=$(OWN_BANK_SPEF) OWN_TOP_SPEF=$(OWN_TOP_SPEF) \
	    sta -no_splash -exit scripts/own/port_clocks.tcl 2>&1 | tee $(OWN_OUT)/port-clocks-$$corner.log \
	    | grep -E '^(PASS|FAIL)' || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift through every chain, and the four-state reset simulation
# ----------------------------------------------------------------------------
own-scan: $(OWN_INPUTS)
	@mkdir -p $(OWN_OUT); set -o pipefail; status=0; \
	for level in rbm_bank rbm_top; do \
	  $(OWN_ENV) scripts/own/scan_shift.sh $$level 2>&1 | tee $(OWN_OUT)/scan-$$level.log \
	    | grep -E '^(PASS|FAIL)' || status=1; \
	done; \
	exit $$status

own-reset:
	@mkdir -p $(OWN_OUT); set -o pipefail; \
	scripts/own/reset_sim.sh 2>&1 | tee $(OWN_OUT)/reset.log | grep -E '^(PASS|FAIL)'

# ----------------------------------------------------------------------------
# Views: abstract pins and timing model arcs against each final database
# ----------------------------------------------------------------------------
own-views:
	@mkdir -p $(OWN_OUT); set -o pipefail; status=0; \
	for level in rbm_bank rbm_top; do \
	  OWN_LEVEL=$$level OWN_VARIANT=$(VARIANT) \
	    openroad -exit -no_init -threads $(OWN_THREADS) scripts/own/lef_pins.tcl 2>&1 \
	    | tee $(OWN_OUT)/lef-pins-$$level.log | grep -E '^(PASS|FAIL)' || status=1; \
	  for corner in slow typical fast; do \
	    OWN_LEVEL=$$level OWN_VARIANT=$(VARIANT) OWN_CORNER=$$corner OWN_THREADS=$(OWN_THREADS) \
	      openroad -exit -no_init -threads $(OWN_THREADS) scripts/own/liberty_arcs.tcl 2>&1 \
	      | tee $(OWN_OUT)/liberty-arcs-$$level-$$corner.log | grep -E '^(PASS|FAIL)' || status=1; \
	  done; \
	done; \
	exit $$status

# Each case of tests/cases/views writes a bad copy of one of the bank's views
own-view-faults:
	@mkdir -p build/own/faults; status=0; \
	for case in tests/cases/views/*.tcl; do \
	  name=$$(basename $$case .tcl); log=build/own/faults/$$name.log; \
	  check=$$(sed -n 's/^# check: *//p' $$case); view=$$(sed -n 's/^# view: *//p' $$case); \
	  expects=$$(sed -n 's/^# expects: *//p' $$case); \
	  if [ "$$view" = lef ]; then good=build/rbm_bank/$(VARIANT)/views/rbm_bank.lef; \
	  else good=build/rbm_bank/$(VARIANT)/views/rbm_bank_$$view.lib; fi; \
	  bad=build/own/faults/$$name.$${good##*.}; \
	  if ! tclsh $$case $$good $$bad; then \
	    echo "CASE $$name FAIL: the bad input could not be made"; status=1; continue; \
	  fi; \
	  OWN_LEVEL=rbm_bank OWN_VARIANT=$(VARIANT) OWN_CORNER=$$view OWN_LEF=$$bad OWN_LIB=$$bad \
	    openroad -exit -no_init -threads $(OWN_THREADS) scripts/own/$$check.tcl > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && grep -qE "^FAIL  \S*/$$expects( |$$)" $$log; then \
	    echo "CASE $$name PASS: $$check failed on $$expects as it must"; \
	  else \
	    echo "CASE $$name FAIL: exit $$code, item $$expects not reported failing (see $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Each case of tests/cases/bench plants an RTL fault that its bench run must catch
own-bench-faults:
	OWN_THREADS=$(OWN_THREADS) scripts/own/bench_faults.sh

# ----------------------------------------------------------------------------
# Bad inputs: each check must fail on its own
# ----------------------------------------------------------------------------
own-faults: $(OWN_INPUTS)
	corner=slow; $(OWN_ENV) OWN_STAGE=$(OWN_STAGE) \
	  OWN_BANK_SPEF=$(OWN_BANK_SPEF) OWN_TOP_SPEF=$(OWN_TOP_SPEF) \
	  scripts/test_own.sh tests/cases/own/*.tcl tests/cases/own/*.sed tests/cases/own/*.lef
