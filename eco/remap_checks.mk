# ----------------------------------------------------------------------------
# remap_checks.mk : bench and own checks of the remap revision
# ----------------------------------------------------------------------------

REMAP_SIGNOFF_CONFIG := signoff/corridor_tm_remap.toml

.PHONY: remap-bench remap-bench-ci remap-checks

# ----------------------------------------------------------------------------
# Bench, coverage and mutants
# ----------------------------------------------------------------------------

# The revision has no layout yet, so only the groups that read the sources run.
remap-bench: remap-design
	signoff run $(REMAP_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/remap_bench

remap-bench-ci: remap-design
	signoff run $(REMAP_SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/remap_bench_ci

# ----------------------------------------------------------------------------
# Own RTL-level checks on the patched sources
# ----------------------------------------------------------------------------

# The base rules of scripts/checks.mk run again on the revision's description
# and bench copy, with their results under build/remap/checks. Scripts,
# benches and verdicts are the base's, and their bad inputs already show each
# of them failing, so the revision needs no bad case of its own.
#
# The bench defaults to the base core period, so the revision's runs get the
# period of its own description as a plusarg, as the sign-off bench does.
REMAP_CHECKS_DIR := $(REMAP_DIR)/checks
REMAP_SEED_TESTS := $(SEED_TESTS) remap

remap-checks: remap-design
	period=$$(python3 -c 'import json; print(next(clock["period_ns"] for clock in json.load(open("$(REMAP_DESIGN)"))["clocks"] \
	    if clock["port"] == "clk_core"))') || exit 1; \
	$(MAKE) -k x-after-reset bench-probe bench-seeds \
	    CHECK_DESIGN=$(REMAP_DESIGN) CHECK_BENCH_DIR=$(REMAP_SRC)/tb CHECKS_DIR=$(REMAP_CHECKS_DIR) \
	    SEED_TESTS="$(REMAP_SEED_TESTS)" SIMULATE_RTL='$(value SIMULATE_RTL) +period_ns='$$period
