# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of corridor_tm
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/corridor_tm.toml
SIGNOFF_OUT    := build/signoff

.DEFAULT_GOAL := test

include flow/flow.mk
include scripts/checks.mk
include model/model.mk

.PHONY: test bench signoff lock

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/bench

test: bench ci-flow checks

# ----------------------------------------------------------------------------
# Sign-off from a clean checkout
# ----------------------------------------------------------------------------

lock:
	signoff lock

signoff: place
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/corridor_tm
