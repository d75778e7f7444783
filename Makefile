# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of corridor_tm
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/corridor_tm.toml
SIGNOFF_OUT    := build/signoff
SIGNOFF_FLAGS  :=

.DEFAULT_GOAL := test

include flow/flow.mk
include scripts/checks.mk
include model/model.mk
include eco/eco.mk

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

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures.
#
# Every result is rebuilt from the checkout: the layout to GDS and the
# hand-off views, the whole sign-off, then the project's own checks on the
# routed design. The own checks run even when sign-off fails, and the target
# fails if either does.
signoff: final views
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/corridor_tm; \
	    signoff_status=$$?; \
	    $(MAKE) checks check-floorplan CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$(FLOW_DIR)/final/corridor_tm.v; \
	    checks_status=$$?; \
	    echo "make signoff: sign-off exit $$signoff_status, own checks exit $$checks_status"; \
	    test $$signoff_status -eq 0 -a $$checks_status -eq 0
