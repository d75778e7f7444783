# ----------------------------------------------------------------------------
# bench.mk : scheduler share and pick-rate bench runs
# ----------------------------------------------------------------------------

OWN_BENCH_DIR   := build/own_bench
OWN_BENCH_TB    := tests/bench/shares_tb.sv
OWN_BENCH_FAULT ?= tests/faults/sched_released.patch

# Slices of two cells in debt whose shares miss their bound on Release 1.4
OWN_BENCH_SLICE_DEBT := cells,+slice0=2048,+slice1=6000,+cells=2 cells,+slice0=64,+slice1=2048,+cells=2,+length=16383

# Lists of two, five and three bearers at bearer quanta below the descriptor length
OWN_BENCH_LISTS := lists,+part=two lists,+part=five lists,+part=three

# Plusargs after +case= of each run, commas standing for spaces
OWN_BENCH_CASES := bearers slices stale stale,+third=1 cells owed owed,+bearers=16,+cells=2 \
                   debt,+part=front debt,+part=pair debt,+part=small debt,+part=joiner \
                   $(OWN_BENCH_SLICE_DEBT) cells,+slice0=2048,+slice1=2048,+cells=2,+length=16383 \
                   cells,+slice0=1,+slice1=2048,+cells=2,+length=16383 rate \
                   owed,+bearers=24,+cells=2,+long=16383,+short=1000,+quantum=16383 owed,+bearers=24,+cells=2 \
                   owed,+bearers=16,+cells=2,+short=6000 rewrite,+spacing=0 rewrite rewrite,+spacing=1000 \
                   rewrite,+quantum=16383 owed,+bearers=24,+cells=2,+long=1500,+short=1500 \
                   $(OWN_BENCH_LISTS) owed,+grouped=1,+cycles=40000,+longest=16383 fills fills,+filler_length=1000

# Runs of the repository RTL built with 12 slices a cell
OWN_BENCH_WIDE_SLICES := 12
OWN_BENCH_WIDE_CASES  := slice_rate,+seed=1 slice_rate,+seed=1,+quantum=1000

# Runs of the remap revision alone
OWN_BENCH_REMAP_CASES := remap

# Listed misses: runs that fail on the design as it stands, for the reason
# given in the open items of the documents. A listed run that passes fails
# the target, so that the list is kept true.
OWN_BENCH_MISSES := owed owed,+bearers=24,+cells=2 owed,+bearers=16,+cells=2,+short=6000 \
                    rewrite rewrite,+spacing=1000 rewrite,+quantum=16383 owed,+bearers=24,+cells=2,+long=1500,+short=1500 \
                    $(OWN_BENCH_LISTS) owed,+grouped=1,+cycles=40000,+longest=16383 fills $(OWN_BENCH_WIDE_CASES)

# Runs of the bad scheduler, each of which must fail on its own rule
OWN_BENCH_BAD_CASES := bearers slices stale stale,+third=1

# The slice turns of every cell, against a scheduler whose turns end on the
# charges of other cells
OWN_BENCH_TURN_FAULT ?= tests/faults/sched_turn_charge.patch

# The bearers and slices in debt, against the scheduler and dequeue of Release 1.4
OWN_BENCH_DEBT_FAULT ?= tests/faults/sched_release_1_4.patch
OWN_BENCH_DEBT_CASES := debt,+part=front debt,+part=pair debt,+part=small debt,+part=joiner $(OWN_BENCH_SLICE_DEBT)

# The pick rate of bearers in debt, against the dequeue of Release 1.5
OWN_BENCH_RATE_FAULT ?= tests/faults/sched_release_1_5.patch

# The remap move among owing lists, against a hold that drops its rotation
OWN_BENCH_REMAP_FAULT ?= tests/faults/remap_hold_rotation.patch

.PHONY: own-bench own-bench-bad own-bench-turn-bad own-bench-debt-bad own-bench-rate-bad own-bench-remap-bad own-bench-survey

# Arguments: prefix of the RTL paths, output folder, and an optional define
# that goes ahead of the files
own_bench_files = mkdir -p $(2) && \
    python3 -c 'import json, sys; files = json.load(open("design.json"))["files"]; \
        print("\n".join([name for name in sys.argv[1:] if name] + ["$(1)" + name for name in files] + ["tb/tm_bench_pkg.sv", "$(OWN_BENCH_TB)"]))' \
        '$(3)' $(MACRO_MODELS) $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(2)/files.f

# Shell function: own_bench_case OUTPUT_FOLDER RUN, which leaves the log name
# in $log and the exit status in $status
own_bench_case = own_bench_case() { \
        plusargs="+case=$$(echo $$2 | tr ',' ' ')"; \
        log=$$1/$$(echo $$2 | sed 's/,+/_/g; s/=/-/g').log; \
        start=$$(date +%s); \
        timeout 300 $(call SIMULATE_RTL,$$1/files.f,shares_tb) $$plusargs > $$log 2>&1; \
        status=$$?; \
        seconds=$$(( $$(date +%s) - start )); \
    }

# ----------------------------------------------------------------------------
# Repository and remap revision RTL
# ----------------------------------------------------------------------------

# A run passes only on its own PASS line with a clean exit, so a crash, a
# time-out or a missing verdict is a failure. The wide build is the
# repository RTL at 12 slices a cell and runs its own cases only.
own-bench: $(OWN_BENCH_TB) $(REMAP_SRC_STAMP)
	rm -rf $(OWN_BENCH_DIR)/base $(OWN_BENCH_DIR)/remap $(OWN_BENCH_DIR)/wide
	$(call own_bench_files,,$(OWN_BENCH_DIR)/base)
	$(call own_bench_files,$(REMAP_SRC)/,$(OWN_BENCH_DIR)/remap)
	$(call own_bench_files,,$(OWN_BENCH_DIR)/wide,+define+SHARES_TB_SLICES=$(OWN_BENCH_WIDE_SLICES))
	$(own_bench_case); \
	failed=0; \
	for revision in base remap wide; do \
	    runs="$(OWN_BENCH_CASES)"; \
	    test $$revision = remap && runs="$$runs $(OWN_BENCH_REMAP_CASES)"; \
	    test $$revision = wide && runs="$(OWN_BENCH_WIDE_CASES)"; \
	    for run in $$runs; do \
	        own_bench_case $(OWN_BENCH_DIR)/$$revision $$run; \
	        verdict=$$(grep -m 1 '^PASS shares_tb \|^FAIL shares_tb ' $$log); \
	        listed=no; \
	        for miss in $(OWN_BENCH_MISSES); do test "$$run" = "$$miss" && listed=yes; done; \
	        if test $$status -eq 0 && grep -q '^PASS shares_tb ' $$log; then \
	            if test $$listed = yes; then \
	                echo "own_bench: FAIL $$revision $$plusargs passes but is listed as a miss ($$seconds s)"; \
	                failed=1; \
	            else \
	                echo "own_bench: PASS $$revision $$plusargs ($$seconds s)"; \
	            fi; \
	        elif test $$listed = yes && grep -q '^FAIL shares_tb ' $$log; then \
	            echo "own_bench: MISS (listed) $$revision $$plusargs, $$verdict ($$seconds s)"; \
	        else \
	            echo "own_bench: FAIL $$revision $$plusargs, exit $$status, $${verdict:-no verdict} ($$seconds s), see $$log"; \
	            failed=1; \
	        fi; \
	    done; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Bad scheduler
# ----------------------------------------------------------------------------

# The fault patch turns the scheduler back into the released one, and each
# case must fail on its own rule.
own-bench-bad: $(OWN_BENCH_TB)
	rm -rf $(OWN_BENCH_DIR)/bad
	mkdir -p $(OWN_BENCH_DIR)/bad
	cp -r rtl $(OWN_BENCH_DIR)/bad/
	if ! test -f "$(OWN_BENCH_FAULT)"; then \
	    echo "own_bench_bad: FAIL fault patch $(OWN_BENCH_FAULT) not found"; exit 1; \
	fi
	if ! patch -d $(OWN_BENCH_DIR)/bad -p1 --batch --forward --no-backup-if-mismatch < $(OWN_BENCH_FAULT) > $(OWN_BENCH_DIR)/bad/patch.log 2>&1; then \
	    cat $(OWN_BENCH_DIR)/bad/patch.log; \
	    echo "own_bench_bad: FAIL $(OWN_BENCH_FAULT) does not apply to rtl/"; exit 1; \
	fi
	$(call own_bench_files,$(OWN_BENCH_DIR)/bad/,$(OWN_BENCH_DIR)/bad)
	$(own_bench_case); \
	failed=0; \
	for run in $(OWN_BENCH_BAD_CASES); do \
	    case $$run in \
	        bearers) expected='^FAIL shares_tb bearers: bearer [0-9]* received [0-9.]* quanta, bearer [0-9]* [0-9.]*, apart by more than' ;; \
	        slices)  expected='^FAIL shares_tb slices: slice [0-9]* received [0-9.]* quanta, slice [0-9]* [0-9.]*, apart by more than' ;; \
	        *)       expected='^FAIL shares_tb stale: cell 3 delivered [0-9.]* descriptors a cycle over [0-9]* cycles with bearer 399 stale' ;; \
	    esac; \
	    own_bench_case $(OWN_BENCH_DIR)/bad $$run; \
	    line=$$(grep -m 1 "$$expected" $$log); \
	    if test $$status -ne 0 && test -n "$$line"; then \
	        echo "own_bench_bad: PASS $$plusargs fails ($$seconds s), $$line"; \
	    else \
	        echo "own_bench_bad: FAIL $$plusargs did not fail on '$$expected', exit $$status, see $$log"; \
	        failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Release 1.4 scheduler, bearers in debt
# ----------------------------------------------------------------------------

# Each part of the debt case must fail on its own rule: a share out of its
# bound, or a joining bearer left waiting.
own-bench-debt-bad: $(OWN_BENCH_TB)
	rm -rf $(OWN_BENCH_DIR)/debt_bad
	mkdir -p $(OWN_BENCH_DIR)/debt_bad
	cp -r rtl $(OWN_BENCH_DIR)/debt_bad/
	if ! test -f "$(OWN_BENCH_DEBT_FAULT)"; then \
	    echo "own_bench_debt_bad: FAIL fault patch $(OWN_BENCH_DEBT_FAULT) not found"; exit 1; \
	fi
	if ! patch -d $(OWN_BENCH_DIR)/debt_bad -p1 --batch --forward --no-backup-if-mismatch < $(OWN_BENCH_DEBT_FAULT) > $(OWN_BENCH_DIR)/debt_bad/patch.log 2>&1; then \
	    cat $(OWN_BENCH_DIR)/debt_bad/patch.log; \
	    echo "own_bench_debt_bad: FAIL $(OWN_BENCH_DEBT_FAULT) does not apply to rtl/"; exit 1; \
	fi
	$(call own_bench_files,$(OWN_BENCH_DIR)/debt_bad/,$(OWN_BENCH_DIR)/debt_bad)
	$(own_bench_case); \
	failed=0; \
	for run in $(OWN_BENCH_DEBT_CASES); do \
	    case $$run in \
	        *joiner) expected='^FAIL shares_tb debt: bearer 213 not served in [0-9]* cycles while another bearer of its slice took' ;; \
	        cells*)  expected='^FAIL shares_tb cells: cell [0-9]*: slice [0-9]* received [0-9.]* quanta, slice [0-9]* [0-9.]*, apart by more than' ;; \
	        *)       expected='^FAIL shares_tb debt: bearer [0-9]* received [0-9.]* quanta, bearer [0-9]* [0-9.]*, apart by more than' ;; \
	    esac; \
	    own_bench_case $(OWN_BENCH_DIR)/debt_bad $$run; \
	    line=$$(grep -m 1 "$$expected" $$log); \
	    if test $$status -ne 0 && test -n "$$line"; then \
	        echo "own_bench_debt_bad: PASS $$plusargs fails ($$seconds s), $$line"; \
	    else \
	        echo "own_bench_debt_bad: FAIL $$plusargs did not fail on '$$expected', exit $$status, see $$log"; \
	        failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Release 1.5 dequeue, pick rate
# ----------------------------------------------------------------------------

# The rate case must fail on its rate rule: refused picks cost their slots.
own-bench-rate-bad: $(OWN_BENCH_TB)
	rm -rf $(OWN_BENCH_DIR)/rate_bad
	mkdir -p $(OWN_BENCH_DIR)/rate_bad
	cp -r rtl $(OWN_BENCH_DIR)/rate_bad/
	if ! test -f "$(OWN_BENCH_RATE_FAULT)"; then \
	    echo "own_bench_rate_bad: FAIL fault patch $(OWN_BENCH_RATE_FAULT) not found"; exit 1; \
	fi
	if ! patch -d $(OWN_BENCH_DIR)/rate_bad -p1 --batch --forward --no-backup-if-mismatch < $(OWN_BENCH_RATE_FAULT) > $(OWN_BENCH_DIR)/rate_bad/patch.log 2>&1; then \
	    cat $(OWN_BENCH_DIR)/rate_bad/patch.log; \
	    echo "own_bench_rate_bad: FAIL $(OWN_BENCH_RATE_FAULT) does not apply to rtl/"; exit 1; \
	fi
	$(call own_bench_files,$(OWN_BENCH_DIR)/rate_bad/,$(OWN_BENCH_DIR)/rate_bad)
	$(own_bench_case); \
	expected='^FAIL shares_tb rate: [0-9.]* descriptors a cycle with every granted cell backlogged'; \
	own_bench_case $(OWN_BENCH_DIR)/rate_bad rate; \
	line=$$(grep -m 1 "$$expected" $$log); \
	if test $$status -ne 0 && test -n "$$line"; then \
	    echo "own_bench_rate_bad: PASS $$plusargs fails ($$seconds s), $$line"; \
	else \
	    echo "own_bench_rate_bad: FAIL $$plusargs did not fail on '$$expected', exit $$status, see $$log"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Remap revision, held pop without its rotation
# ----------------------------------------------------------------------------

# The remap case must fail on the bound of the moved bearer.
own-bench-remap-bad: $(OWN_BENCH_TB) $(REMAP_SRC_STAMP)
	rm -rf $(OWN_BENCH_DIR)/remap_bad
	mkdir -p $(OWN_BENCH_DIR)/remap_bad
	cp -r $(REMAP_SRC)/rtl $(OWN_BENCH_DIR)/remap_bad/
	if ! test -f "$(OWN_BENCH_REMAP_FAULT)"; then \
	    echo "own_bench_remap_bad: FAIL fault patch $(OWN_BENCH_REMAP_FAULT) not found"; exit 1; \
	fi
	if ! patch -d $(OWN_BENCH_DIR)/remap_bad -p1 --batch --forward --no-backup-if-mismatch < $(OWN_BENCH_REMAP_FAULT) > $(OWN_BENCH_DIR)/remap_bad/patch.log 2>&1; then \
	    cat $(OWN_BENCH_DIR)/remap_bad/patch.log; \
	    echo "own_bench_remap_bad: FAIL $(OWN_BENCH_REMAP_FAULT) does not apply to the remap revision's RTL"; exit 1; \
	fi
	$(call own_bench_files,$(OWN_BENCH_DIR)/remap_bad/,$(OWN_BENCH_DIR)/remap_bad)
	$(own_bench_case); \
	expected='^FAIL shares_tb remap: bearer 199 \(not served on cell 2 in [0-9]* cycles\|served on cell 2 [0-9]* cycles\) after its write'; \
	own_bench_case $(OWN_BENCH_DIR)/remap_bad remap; \
	line=$$(grep -m 1 "$$expected" $$log); \
	if test $$status -ne 0 && test -n "$$line"; then \
	    echo "own_bench_remap_bad: PASS $$plusargs fails ($$seconds s), $$line"; \
	else \
	    echo "own_bench_remap_bad: FAIL $$plusargs did not fail on '$$expected', exit $$status, see $$log"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Bad slice turns
# ----------------------------------------------------------------------------

own-bench-turn-bad: $(OWN_BENCH_TB)
	rm -rf $(OWN_BENCH_DIR)/turn_bad
	mkdir -p $(OWN_BENCH_DIR)/turn_bad
	cp -r rtl $(OWN_BENCH_DIR)/turn_bad/
	if ! test -f "$(OWN_BENCH_TURN_FAULT)"; then \
	    echo "own_bench_turn_bad: FAIL fault patch $(OWN_BENCH_TURN_FAULT) not found"; exit 1; \
	fi
	if ! patch -d $(OWN_BENCH_DIR)/turn_bad -p1 --batch --forward --no-backup-if-mismatch < $(OWN_BENCH_TURN_FAULT) > $(OWN_BENCH_DIR)/turn_bad/patch.log 2>&1; then \
	    cat $(OWN_BENCH_DIR)/turn_bad/patch.log; \
	    echo "own_bench_turn_bad: FAIL $(OWN_BENCH_TURN_FAULT) does not apply to rtl/"; exit 1; \
	fi
	$(call own_bench_files,$(OWN_BENCH_DIR)/turn_bad/,$(OWN_BENCH_DIR)/turn_bad)
	$(own_bench_case); \
	expected='^FAIL shares_tb cells: cell [0-9]*: slice [0-9]* received [0-9.]* quanta, slice [0-9]* [0-9.]*, apart by more than'; \
	own_bench_case $(OWN_BENCH_DIR)/turn_bad cells; \
	line=$$(grep -m 1 "$$expected" $$log); \
	if test $$status -ne 0 && test -n "$$line"; then \
	    echo "own_bench_turn_bad: PASS $$plusargs fails ($$seconds s), $$line"; \
	else \
	    echo "own_bench_turn_bad: FAIL $$plusargs did not fail on '$$expected', exit $$status, see $$log"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Share survey
# ----------------------------------------------------------------------------

# Runs of the owed case on the design and on the released scheduler, for the
# table of open items 2.3. Each run's verdict and worst pair are printed; the
# target reports and judges nothing, and fails only if a run gives no verdict.
OWN_BENCH_SURVEY := owed owed,+bearers=16,+cells=2 owed,+bearers=24,+cells=2 \
    owed,+bearers=16,+cells=2,+long=6000,+short=6000,+quantum=12000 \
    owed,+bearers=16,+cells=2,+quantum=6000,+slice_quantum=6000 \
    owed,+bearers=16,+cells=2,+long=1500,+short=500,+slice_quantum=6000 \
    owed,+bearers=24,+cells=2,+long=1500,+short=1500 \
    owed,+quantum=6000,+slice_quantum=6000 \
    owed,+bearers=64,+quantum=6000,+slice_quantum=6000

own-bench-survey: $(OWN_BENCH_TB)
	rm -rf $(OWN_BENCH_DIR)/survey
	mkdir -p $(OWN_BENCH_DIR)/survey/design $(OWN_BENCH_DIR)/survey/released
	cp -r rtl $(OWN_BENCH_DIR)/survey/released/
	patch -d $(OWN_BENCH_DIR)/survey/released -p1 --batch --forward --no-backup-if-mismatch < $(OWN_BENCH_FAULT) > $(OWN_BENCH_DIR)/survey/released/patch.log 2>&1
	$(call own_bench_files,,$(OWN_BENCH_DIR)/survey/design)
	$(call own_bench_files,$(OWN_BENCH_DIR)/survey/released/,$(OWN_BENCH_DIR)/survey/released)
	$(own_bench_case); \
	failed=0; \
	for run in $(OWN_BENCH_SURVEY); do \
	    for rtl in design released; do \
	        own_bench_case $(OWN_BENCH_DIR)/survey/$$rtl $$run; \
	        verdict=$$(grep -m 1 '^PASS shares_tb \|^FAIL shares_tb ' $$log); \
	        test -n "$$verdict" || { verdict="no verdict, see $$log"; failed=1; }; \
	        echo "own_bench_survey: $$rtl $$plusargs: $$verdict"; \
	    done; \
	done; \
	test $$failed -eq 0
