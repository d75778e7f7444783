# ----------------------------------------------------------------------------
# remap_unit.mk : scheduler unit test of the remap revision
# ----------------------------------------------------------------------------

REMAP_UNIT_DIR   := $(REMAP_DIR)/unit
REMAP_UNIT_TESTS := eco/remap/tests
REMAP_UNIT_BENCH := $(REMAP_UNIT_TESTS)/remap_sched_tb.sv $(REMAP_UNIT_TESTS)/remap_sched_cases.svh
REMAP_UNIT_SEEDS := 1 2 3 4 5 6

# Plusargs of each run, commas standing for spaces
REMAP_UNIT_RUNS := +case=front +case=front,+variant=1 +case=front,+variant=2 \
                   +case=starve,+writes=300,+busy=1,+spacing=40 \
                   +case=starve,+writes=300,+busy=1,+spacing=60 \
                   +case=starve,+writes=300,+busy=1,+adversary=0 \
                   +case=rate +case=misc \
                   $(foreach seed,$(REMAP_UNIT_SEEDS),+case=random,+seed=$(seed))

# Runs go one at a time, which holds the simulator to its two threads.
# Arguments: file list, plusargs, log
remap_unit_run = timeout 600 $(call SIMULATE_RTL,$(1),remap_sched_tb) $(2) > $(3) 2>&1

.PHONY: remap-unit remap-unit-bad

# ----------------------------------------------------------------------------
# Revision's scheduler
# ----------------------------------------------------------------------------

# A run passes on its own verdict line with a clean exit and no line of a
# failed check, so a crash or time-out is a failure.
remap-unit: $(REMAP_SRC_STAMP) $(REMAP_UNIT_BENCH)
	rm -rf $(REMAP_UNIT_DIR)/revision
	mkdir -p $(REMAP_UNIT_DIR)/revision
	printf '%s\n' +define+REMAP_REVISION +incdir+$(REMAP_UNIT_TESTS) \
	    $(addprefix $(REMAP_SRC)/rtl/,corridor_tm_pkg.sv sched_rr_arbiter.sv scheduler.sv) \
	    $(REMAP_UNIT_TESTS)/remap_sched_tb.sv > $(REMAP_UNIT_DIR)/revision/files.f
	failed=0; \
	for run in $(REMAP_UNIT_RUNS); do \
	    plusargs=$$(echo $$run | tr ',' ' '); \
	    log=$(REMAP_UNIT_DIR)/revision/$$(echo $$run | sed 's/^+case=//; s/,+/_/g; s/=/-/g').log; \
	    start=$$(date +%s%N); \
	    $(call remap_unit_run,$(REMAP_UNIT_DIR)/revision/files.f,$$plusargs,$$log); \
	    status=$$?; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    figures=$$(sed -n 's/^RESULT moves checked \([0-9]*\), over the bound \([0-9]*\), open [0-9]*, worst elapsed\/bound \([0-9.]*\)$$/moves \1, over the bound \2, worst elapsed\/bound \3/p' $$log); \
	    if test $$status -eq 0 && grep -q '^PASS remap_sched_tb ' $$log && ! grep -q '^FAIL\|^BOUND\|^INVARIANT\|^LATE' $$log; then \
	        verdict=PASS; \
	    else \
	        verdict=FAIL; failed=1; \
	    fi; \
	    echo "remap_unit: $$verdict $$plusargs ($${figures:-no result}, $$milliseconds ms), $$log"; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The released scheduler leaves a remapped bearer behind others on the list
# of a cell without credit, and the front case must fail on that bearer's
# bound. Without the planning guard, a rotation chosen before the write
# carries the stale head to its new list, and every variant of the front
# case must fail on it.
REMAP_UNIT_GUARD    := plan_rotate   <= (candidate_rotate | candidate_skip) & ~candidate_marked;
REMAP_UNIT_NO_GUARD := plan_rotate   <= candidate_rotate | candidate_skip;

remap-unit-bad: $(REMAP_SRC_STAMP) $(REMAP_UNIT_BENCH)
	rm -rf $(REMAP_UNIT_DIR)/released $(REMAP_UNIT_DIR)/no_guard
	mkdir -p $(REMAP_UNIT_DIR)/released $(REMAP_UNIT_DIR)/no_guard
	printf '%s\n' +incdir+$(REMAP_UNIT_TESTS) $(addprefix rtl/,corridor_tm_pkg.sv sched_rr_arbiter.sv scheduler.sv) \
	    $(REMAP_UNIT_TESTS)/remap_sched_tb.sv > $(REMAP_UNIT_DIR)/released/files.f
	sed 's/$(REMAP_UNIT_GUARD)/$(REMAP_UNIT_NO_GUARD)/' $(REMAP_SRC)/rtl/scheduler.sv > $(REMAP_UNIT_DIR)/no_guard/scheduler.sv
	if cmp -s $(REMAP_SRC)/rtl/scheduler.sv $(REMAP_UNIT_DIR)/no_guard/scheduler.sv; then \
	    echo "remap_unit_bad: FAIL no planning guard found in $(REMAP_SRC)/rtl/scheduler.sv"; exit 1; \
	fi
	printf '%s\n' +define+REMAP_REVISION +incdir+$(REMAP_UNIT_TESTS) \
	    $(addprefix $(REMAP_SRC)/rtl/,corridor_tm_pkg.sv sched_rr_arbiter.sv) $(REMAP_UNIT_DIR)/no_guard/scheduler.sv \
	    $(REMAP_UNIT_TESTS)/remap_sched_tb.sv > $(REMAP_UNIT_DIR)/no_guard/files.f
	failed=0; \
	expect_failure() { \
	    folder=$(REMAP_UNIT_DIR)/$$1; plusargs=$$(echo $$2 | tr ',' ' '); \
	    log=$$folder/$$(echo $$2 | sed 's/^+case=//; s/,+/_/g; s/=/-/g').log; \
	    $(call remap_unit_run,$$folder/files.f,$$plusargs,$$log); \
	    line=$$(grep -m 1 -o "$$3" $$log); \
	    if grep -q '^FAIL remap_sched_tb ' $$log && test -n "$$line"; then \
	        echo "remap_unit_bad: PASS $$1 $$plusargs fails, $$line"; \
	    else \
	        echo "remap_unit_bad: FAIL $$1 $$plusargs did not fail on '$$3', see $$log"; failed=1; \
	    fi; \
	}; \
	expect_failure released +case=front '^BOUND bearer 439 has not left list 31 after .*'; \
	expect_failure no_guard +case=front '^INVARIANT cycle [0-9]*: stale bearer 31 on list 12, which is not flagged$$'; \
	expect_failure no_guard +case=front,+variant=1 '^INVARIANT cycle [0-9]*: stale bearer 31 on list 0, which is not flagged$$'; \
	expect_failure no_guard +case=front,+variant=2 'bearer 31 picked [0-9]* cycles after it was disabled$$'; \
	test $$failed -eq 0
