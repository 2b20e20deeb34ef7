# ============================================================================
# Makefile : Ceyhan-RBM build, checks and sign-off
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 8
VARIANT ?= base
OUT     := build

export THREADS VARIANT

.PHONY: all ci bench mutants early checks model clean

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

-include flow/flow.mk
-include model/model.mk

clean:
	rm -rf $(OUT)/*
