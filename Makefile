# ============================================================================
# Makefile : Ceyhan-RBM build, checks and sign-off
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 8
VARIANT ?= base
OUT     := build

export THREADS VARIANT

.PHONY: all ci ci-bench ci-layout ci-early ci-floorplan bench mutants clean

all: ci

# ----------------------------------------------------------------------------
# Function: bench at both levels
# ----------------------------------------------------------------------------
bench:
	signoff run signoff/rbm_top.toml --only lock,design,bench --out $(OUT)/signoff/bench_top
	signoff run signoff/rbm_bank.toml --only lock,design,bench --out $(OUT)/signoff/bench_bank

mutants:
	signoff run signoff/rbm_top.toml --only mutants --out $(OUT)/signoff/mutants_top
	signoff run signoff/rbm_bank.toml --only mutants --out $(OUT)/signoff/mutants_bank

# ----------------------------------------------------------------------------
# Continuous integration: bench, bank flow through placement, early sign-off,
# floorplan and scan targets. About 20 minutes on 15 cores.
# ----------------------------------------------------------------------------
ci:
	signoff lock
	$(MAKE) -j2 --output-sync=target ci-bench ci-layout
	$(MAKE) ci-early
	$(MAKE) ci-floorplan

ci-bench:
	signoff run signoff/rbm_top.toml --only lock,design,bench,mutants --out $(OUT)/ci/bench_top
	signoff run signoff/rbm_bank.toml --only lock,design,bench,mutants --out $(OUT)/ci/bench_bank

ci-layout:
	$(MAKE) VARIANT=base ci-flow
	$(MAKE) VARIANT=base top-synth

ci-early:
	signoff run signoff/rbm_bank.toml --early build/rbm_bank/base/3_1_global_place.odb --out $(OUT)/ci/early_bank
	signoff run signoff/rbm_top.toml --early build/rbm_top/base/1_synth.v --out $(OUT)/ci/early_top

ci-floorplan:
	RBM_ODB=build/rbm_bank/base/3_1_global_place.odb RBM_LEVEL=rbm_bank RBM_VARIANT=base \
	  openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl | grep -E '^(CHECK|FLOORPLAN)'; \
	  exit $${PIPESTATUS[0]}
	scripts/test_check_floorplan.sh build/rbm_bank/base/3_1_global_place.odb rbm_bank base \
	  tests/cases/floorplan/macro_turned.tcl tests/cases/floorplan/pin_wrong_edge.tcl \
	  tests/cases/floorplan/chain_broken.tcl tests/cases/floorplan/strap_too_high.tcl

-include flow/flow.mk
-include model/model.mk

clean:
	rm -rf $(OUT)/*
