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
	signoff run signoff/rbm_top.toml --only lock,design,bench,coverage,mutants --out $(OUT)/ci/bench_top
	signoff run signoff/rbm_bank.toml --only lock,design,bench,coverage,mutants --out $(OUT)/ci/bench_bank

ci-layout:
	$(MAKE) VARIANT=base ci-flow
	$(MAKE) VARIANT=base BANK_VIEW_STAGE=3_place top-synth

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

# ----------------------------------------------------------------------------
# Sign-off and hand-off (outside CI, hours)
# ----------------------------------------------------------------------------
# make signoff: both revisions from the committed files, side by side on the
# machine's 15 cores with every thread count pinned, in four steps.
#  1. The base bank's synthesis, which both banks start from.
#  2. The base bank to its hand-off views and the base top's synthesis (which
#     reads them), beside the revised bank to its hand-off views.
#  3. For each revision, side by side: the bank's whole sign-off run (2
#     cores) beside the top to GDS and its hand-off views.
#  4. For each revision, side by side: the top's whole sign-off run (6 cores)
#     beside the own checks (2 threads); then the revised outline's exit
#     check, which reads both routed tops.
# Each bank keeps the thread count it was built with (base 8, revised 6).
# The base top gets 8 threads and the revised top 6: at 7 each (third
# release candidate) the revised top's detailed route ended after 124
# minutes and the base top's after 192, which left six cores idle for an
# hour on the longest stream. Every step runs, and the target fails if any
# failed.
# Each sign-off run is recorded in runs/signoff.csv. With RELEASE=1 the runs
# apply the release bars instead (signoff run --release), which compare the
# figures with the recorded ones, so a release follows a recorded run of the
# same build. The committed hand-off views are left as they are, so each
# sign-off run holds them to this build; with HANDOFF_UPDATE=1 the built
# views replace them first. Logs of steps 2 to 4 are in build/signoff-*.log;
# each stream runs its own steps one at a time.
SIGNOFF_BANK_THREADS_base    := 8
SIGNOFF_BANK_THREADS_revised := 6
SIGNOFF_TOP_THREADS_base     := 8
SIGNOFF_TOP_THREADS_revised  := 6
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release,--record)
signoff_env = VARIANT=$(1) THREADS=$(SIGNOFF_BANK_THREADS_$(1)) TOP_THREADS=$(SIGNOFF_TOP_THREADS_$(1))

.PHONY: signoff signoff-views-base signoff-views-revised signoff-base signoff-revised signoff-one \
        signoff-one-bank signoff-one-top signoff-one-topcheck signoff-one-own

signoff:
	mkdir -p $(OUT)
	$(MAKE) $(call signoff_env,base) bank-synth
	status=0; \
	$(MAKE) -k -j2 signoff-views-base signoff-views-revised || status=1; \
	$(MAKE) -k -j2 signoff-base signoff-revised || status=1; \
	$(MAKE) exit-revised || status=1; \
	exit $$status

signoff-views-base:
	$(MAKE) -j1 $(call signoff_env,base) handoff-bank top-synth > $(OUT)/signoff-views-base.log 2>&1
signoff-views-revised:
	$(MAKE) -j1 $(call signoff_env,revised) handoff-bank > $(OUT)/signoff-views-revised.log 2>&1
signoff-base signoff-revised: signoff-%:
	$(MAKE) -j1 $(call signoff_env,$*) signoff-one > $(OUT)/signoff-$*.log 2>&1

# One revision after step 2 (steps 3 and 4). The revised top copies the
# base top's synthesis, which step 2 has made; make finds it and the base
# bank up to date.
signoff-one:
	status=0; \
	$(MAKE) -k -j2 --output-sync=target signoff-one-bank signoff-one-top || status=1; \
	$(MAKE) -k -j2 --output-sync=target signoff-one-topcheck signoff-one-own || status=1; \
	exit $$status
signoff-one-bank:
	signoff run signoff/rbm_bank.toml -D variant=$(VARIANT) -j 2 $(SIGNOFF_FLAGS)
signoff-one-top:
	$(MAKE) handoff-top
signoff-one-topcheck:
	signoff run signoff/rbm_top.toml -D variant=$(VARIANT) -j 6 $(SIGNOFF_FLAGS)
signoff-one-own:
	$(MAKE) VARIANT=$(VARIANT) OWN_THREADS=2 own-checks

# Views of one revision (VARIANT=base or revised) for the chip, written to
# build/handoff/VARIANT, and copied with the manifests over the committed
# ones in handoff/VARIANT. The revised outline is handed off only once it
# passes its exit check.
handoff:
	$(MAKE) VARIANT=$(VARIANT) HANDOFF_UPDATE=1 handoff-views
	$(if $(filter revised,$(VARIANT)),$(MAKE) exit-revised)

-include flow/flow.mk
-include model/model.mk
-include mk/own.mk

clean:
	rm -rf $(OUT)/*
