# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of corridor_tm
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/corridor_tm.toml
SIGNOFF_OUT    := build/signoff
SIGNOFF_FLAGS  :=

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

.PHONY: test bench ci-bench signoff lock

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/bench

# The remap revision's bench runs beside the base's mutants, which take most
# of the base's time, and its scheduler unit bench follows.
ci-bench: remap-design
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) remap-bench-ci > $(SIGNOFF_OUT)/remap_bench_ci.log 2>&1 & remap_pid=$$!; \
	    $(MAKE) bench; bench_status=$$?; \
	    wait $$remap_pid; remap_status=$$?; \
	    cat $(SIGNOFF_OUT)/remap_bench_ci.log; \
	    echo "make ci-bench: base bench exit $$bench_status, remap bench exit $$remap_status"; \
	    test $$bench_status -eq 0 -a $$remap_status -eq 0
	$(MAKE) remap-unit

test: ci-bench ci-flow checks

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
# views, then the whole sign-off and the own checks of each revision. The
# base runs beside the two others, which run one after the other, so that no
# more than two sign-offs of 4 jobs each run at once. With --record, which
# renews one file from all three, they run one after the other. A revision's
# own checks run even when its sign-off fails, and the target fails if any
# revision does.
SIGNOFF_LOGS := $(SIGNOFF_OUT)/logs

.PHONY: base-signoff

signoff: final views eco eco-views remap remap-views
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	if echo "$(SIGNOFF_FLAGS)" | grep -q -- --record; then \
	    $(MAKE) base-signoff > $(SIGNOFF_LOGS)/base.log 2>&1; base_status=$$?; \
	    $(MAKE) eco-signoff > $(SIGNOFF_LOGS)/eco.log 2>&1; eco_status=$$?; \
	    $(MAKE) remap-signoff > $(SIGNOFF_LOGS)/remap.log 2>&1; remap_status=$$?; \
	else \
	    $(MAKE) base-signoff > $(SIGNOFF_LOGS)/base.log 2>&1 & base_pid=$$!; \
	    $(MAKE) eco-signoff > $(SIGNOFF_LOGS)/eco.log 2>&1; eco_status=$$?; \
	    $(MAKE) remap-signoff > $(SIGNOFF_LOGS)/remap.log 2>&1; remap_status=$$?; \
	    wait $$base_pid; base_status=$$?; \
	fi; \
	for revision in base eco remap; do \
	    echo "== $$revision revision, $(SIGNOFF_LOGS)/$$revision.log"; \
	    grep -h '^SIGNOFF \|^check_[a-z_]*: \|^scan_shift: \|^x_after_reset: \|^bench_[a-z_]*: \|^make [a-z-]*signoff: ' $(SIGNOFF_LOGS)/$$revision.log; \
	done; \
	echo "make signoff: base exit $$base_status, ECO revision exit $$eco_status, remap revision exit $$remap_status"; \
	test $$base_status -eq 0 -a $$eco_status -eq 0 -a $$remap_status -eq 0

# Whole sign-off of the base revision, then its own checks on the routed design
base-signoff: final views
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/corridor_tm; \
	    signoff_status=$$?; \
	    $(MAKE) checks check-floorplan CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$(FLOW_DIR)/final/corridor_tm.v; \
	    checks_status=$$?; \
	    echo "make base-signoff: sign-off exit $$signoff_status, own checks exit $$checks_status"; \
	    test $$signoff_status -eq 0 -a $$checks_status -eq 0
