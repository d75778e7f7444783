# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of corridor_tm
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/corridor_tm.toml
SIGNOFF_OUT    := build/signoff
SIGNOFF_FLAGS  :=

# Jobs of each sign-off run. Three runs side by side at 4 jobs peaked near the
# machine's 47 GB with the Release 1.3 netlist, and the larger netlist of
# Release 1.4 goes over it, so make signoff runs its chains at 2 jobs.
SIGNOFF_JOBS   := 4

.DEFAULT_GOAL := test

# ----------------------------------------------------------------------------
# Sign-off environment
# ----------------------------------------------------------------------------

# The sign-off command reads the RTL with Yosys, whose passes start about 14
# worker threads by default. With several readers running at once, those
# multi-threaded runs crash at random (segmentation fault or heap corruption);
# pinned to one thread they did not crash in the probe of Run 14. The setting
# changes no check, bar or input of the sign-off, only the thread count of its
# Yosys runs, and it holds for every target that calls the command.
export YOSYS_MAX_THREADS := 1

include flow/flow.mk
include scripts/checks.mk
include model/model.mk
include eco/eco.mk
include eco/remap.mk
include eco/remap_checks.mk
include eco/remap_unit.mk
include eco/remap_regrant.mk
include lp/lp.mk
include lp/lp_checks.mk
include lp/lp_unit.mk
include r950/r950.mk
include tests/bench/bench.mk
include tests/bench/ahb_reset.mk

.PHONY: test bench ci-bench signoff lock

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/bench

# The remap, low-power and 950 MHz revisions' benches run beside the base's
# mutants, which take most of the base's time, and the remap revision's
# scheduler unit bench follows.
ci-bench: remap-design lp-design r950-design
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) remap-bench-ci > $(SIGNOFF_OUT)/remap_bench_ci.log 2>&1 & remap_pid=$$!; \
	    $(MAKE) lp-bench-ci > $(SIGNOFF_OUT)/lp_bench_ci.log 2>&1 & lp_pid=$$!; \
	    $(MAKE) r950-bench-ci > $(SIGNOFF_OUT)/r950_bench_ci.log 2>&1 & r950_pid=$$!; \
	    $(MAKE) bench; bench_status=$$?; \
	    wait $$remap_pid; remap_status=$$?; \
	    wait $$lp_pid; lp_status=$$?; \
	    wait $$r950_pid; r950_status=$$?; \
	    cat $(SIGNOFF_OUT)/remap_bench_ci.log $(SIGNOFF_OUT)/lp_bench_ci.log $(SIGNOFF_OUT)/r950_bench_ci.log; \
	    echo "make ci-bench: base bench exit $$bench_status, remap bench exit $$remap_status, low-power bench exit $$lp_status, 950 MHz bench exit $$r950_status"; \
	    test $$bench_status -eq 0 -a $$remap_status -eq 0 -a $$lp_status -eq 0 -a $$r950_status -eq 0
	$(MAKE) remap-unit remap-regrant remap-regrant-bad

test: ci-bench ci-flow checks check-lp-frame-bad lp-gate-unit lp-gate-unit-bad r950-gate-unit \
      own-bench own-bench-bad own-bench-turn-bad own-bench-debt-bad own-bench-rate-bad own-bench-remap-bad ahb-reset ahb-reset-bad

# ----------------------------------------------------------------------------
# Sign-off from a clean checkout
# ----------------------------------------------------------------------------

lock:
	signoff lock

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures, and SIGNOFF_FLAGS=--release applies the release bars.
#
# Every result is rebuilt from the checkout: the base layout to GDS and its
# hand-off views, the ECO round on the routed base and the revision's views,
# the remap revision's functional ECO on the routed ECO revision and its
# views, the low-power and the 950 MHz revisions from synthesis and their
# views, then the whole sign-off and the own checks of each revision. Three
# chains run side by side, the base then the low-power revision, the ECO
# then the remap revision, and the 950 MHz revision, so that no more than
# three sign-offs of 4 jobs each run at once. With --record, which renews
# one file from all five, they run one after the other. A revision's own
# checks run even when its sign-off fails, and the target fails if any
# revision does.
SIGNOFF_LOGS := $(SIGNOFF_OUT)/logs

.PHONY: base-signoff

signoff: final views eco eco-views remap remap-views lp lp-views r950 r950-views
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	if echo "$(SIGNOFF_FLAGS)" | grep -q -- --record; then \
	    $(MAKE) base-signoff SIGNOFF_JOBS=2 > $(SIGNOFF_LOGS)/base.log 2>&1; base_status=$$?; \
	    $(MAKE) eco-signoff SIGNOFF_JOBS=2 > $(SIGNOFF_LOGS)/eco.log 2>&1; eco_status=$$?; \
	    $(MAKE) remap-signoff SIGNOFF_JOBS=2 > $(SIGNOFF_LOGS)/remap.log 2>&1; remap_status=$$?; \
	    $(MAKE) lp-signoff SIGNOFF_JOBS=2 > $(SIGNOFF_LOGS)/lp.log 2>&1; lp_status=$$?; \
	    $(MAKE) r950-signoff SIGNOFF_JOBS=2 > $(SIGNOFF_LOGS)/r950.log 2>&1; r950_status=$$?; \
	else \
	    { $(MAKE) base-signoff SIGNOFF_JOBS=2 > $(SIGNOFF_LOGS)/base.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/base.status; \
	      $(MAKE) lp-signoff SIGNOFF_JOBS=2 > $(SIGNOFF_LOGS)/lp.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/lp.status; } & chain_pid=$$!; \
	    { $(MAKE) r950-signoff SIGNOFF_JOBS=2 > $(SIGNOFF_LOGS)/r950.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/r950.status; } & r950_pid=$$!; \
	    $(MAKE) eco-signoff SIGNOFF_JOBS=2 > $(SIGNOFF_LOGS)/eco.log 2>&1; eco_status=$$?; \
	    $(MAKE) remap-signoff SIGNOFF_JOBS=2 > $(SIGNOFF_LOGS)/remap.log 2>&1; remap_status=$$?; \
	    wait $$chain_pid $$r950_pid; \
	    base_status=$$(cat $(SIGNOFF_LOGS)/base.status 2>/dev/null || echo 1); \
	    lp_status=$$(cat $(SIGNOFF_LOGS)/lp.status 2>/dev/null || echo 1); \
	    r950_status=$$(cat $(SIGNOFF_LOGS)/r950.status 2>/dev/null || echo 1); \
	fi; \
	for revision in base eco remap lp r950; do \
	    echo "== $$revision revision, $(SIGNOFF_LOGS)/$$revision.log"; \
	    grep -h '^SIGNOFF \|^check_[a-z_]*: \|^scan_shift: \|^x_after_reset: \|^bench_[a-z_]*: \|^r950_[a-z_]*: \|^make [a-z0-9-]*signoff: ' $(SIGNOFF_LOGS)/$$revision.log; \
	done; \
	echo "make signoff: base exit $$base_status, ECO revision exit $$eco_status, remap revision exit $$remap_status, low-power revision exit $$lp_status, 950 MHz revision exit $$r950_status"; \
	test $$base_status -eq 0 -a $$eco_status -eq 0 -a $$remap_status -eq 0 -a $$lp_status -eq 0 -a $$r950_status -eq 0

# Whole sign-off of the base revision, then its own checks on the routed design
base-signoff: final views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/corridor_tm; \
	    signoff_status=$$?; \
	    $(MAKE) checks check-floorplan CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$(FLOW_DIR)/final/corridor_tm.v; \
	    checks_status=$$?; \
	    echo "make base-signoff: sign-off exit $$signoff_status, own checks exit $$checks_status"; \
	    test $$signoff_status -eq 0 -a $$checks_status -eq 0
