# ----------------------------------------------------------------------------
# remap_regrant.mk : remap scheduler test of pops that lose their slot
# ----------------------------------------------------------------------------

REMAP_REGRANT_DIR   := $(REMAP_UNIT_DIR)/regrant
REMAP_REGRANT_BENCH := tests/faults/remap_regrant_tb.sv
REMAP_REGRANT_RUNS  := +busy=0 +busy=1

# The starve case of the unit bench runs with its own writes turned off, and
# the bench writes to list 21 whenever its pop has just been chosen. The
# re-grant must keep the move of bearer 65 within its bound, and at least one
# write must have been made.
# Arguments: folder with files.f
define remap_regrant_runs
	failed=0; \
	for run in $(REMAP_REGRANT_RUNS); do \
	    log=$(1)/$$(echo $$run | sed 's/^+//; s/=/-/').log; \
	    timeout 600 $(call SIMULATE_RTL,$(1)/files.f,remap_regrant_tb) +case=starve +writes=0 $$run > $$log 2>&1; \
	    status=$$?; \
	    writes=$$(sed -n 's/^DENY \([0-9]*\) writes at pops of list 21, bearer 65 stale 0$$/\1/p' $$log); \
	    if test $$status -eq 0 && grep -q '^PASS remap_sched_tb starve' $$log && test "$${writes:-0}" -gt 0 \
	        && ! grep -q '^FAIL\|^BOUND\|^INVARIANT\|^LATE' $$log; then \
	        echo "remap_regrant: PASS $$run ($$writes writes at the pops of list 21), $$log"; \
	    else \
	        echo "remap_regrant: FAIL $$run, $$(grep -m 1 '^BOUND\|^INVARIANT\|^LATE' $$log || grep -m 1 '^DENY' $$log || echo no verdict), $$log"; \
	        failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0
endef

.PHONY: remap-regrant remap-regrant-bad

remap-regrant: $(REMAP_SRC_STAMP) $(REMAP_UNIT_BENCH) $(REMAP_REGRANT_BENCH)
	rm -rf $(REMAP_REGRANT_DIR)/revision
	mkdir -p $(REMAP_REGRANT_DIR)/revision
	printf '%s\n' +define+REMAP_REVISION +incdir+$(REMAP_UNIT_TESTS) \
	    $(addprefix $(REMAP_SRC)/rtl/,corridor_tm_pkg.sv sched_rr_arbiter.sv scheduler.sv) \
	    $(REMAP_UNIT_TESTS)/remap_sched_tb.sv $(REMAP_REGRANT_BENCH) > $(REMAP_REGRANT_DIR)/revision/files.f
	$(call remap_regrant_runs,$(REMAP_REGRANT_DIR)/revision)

# Without the re-grant, every write sends list 21 to the back of the round,
# and both runs must fail on the bound of bearer 65.
remap-regrant-bad: $(REMAP_SRC_STAMP) $(REMAP_UNIT_BENCH) $(REMAP_REGRANT_BENCH) tests/faults/remap_no_regrant.patch
	rm -rf $(REMAP_REGRANT_DIR)/no_regrant
	mkdir -p $(REMAP_REGRANT_DIR)/no_regrant
	patch -s -o - $(REMAP_SRC)/rtl/scheduler.sv tests/faults/remap_no_regrant.patch > $(REMAP_REGRANT_DIR)/no_regrant/scheduler.sv
	printf '%s\n' +define+REMAP_REVISION +incdir+$(REMAP_UNIT_TESTS) \
	    $(addprefix $(REMAP_SRC)/rtl/,corridor_tm_pkg.sv sched_rr_arbiter.sv) $(REMAP_REGRANT_DIR)/no_regrant/scheduler.sv \
	    $(REMAP_UNIT_TESTS)/remap_sched_tb.sv $(REMAP_REGRANT_BENCH) > $(REMAP_REGRANT_DIR)/no_regrant/files.f
	($(call remap_regrant_runs,$(REMAP_REGRANT_DIR)/no_regrant)) > $(REMAP_REGRANT_DIR)/no_regrant/verdict.log; \
	    status=$$?; cat $(REMAP_REGRANT_DIR)/no_regrant/verdict.log; \
	    test $$status -ne 0 && test $$(grep -c '^remap_regrant: FAIL +busy=[01], BOUND bearer 65 left list 21 after' $(REMAP_REGRANT_DIR)/no_regrant/verdict.log) -eq 2
