# ----------------------------------------------------------------------------
# ahb_reset.mk : configuration access across a fabric reset
# ----------------------------------------------------------------------------

AHB_RESET_DIR         := build/ahb_reset
AHB_RESET_TB          := tests/bench/ahb_reset_tb.sv
AHB_RESET_FAULT       ?= tests/faults/ahb_slave_released.patch
AHB_RESET_START_TB    := tests/bench/ahb_reset_start_tb.sv
AHB_RESET_START_FAULT ?= tests/faults/ahb_slave_phase_reset.patch
AHB_RESET_CUT_FAULT   ?= tests/faults/ahb_slave_no_cut.patch

.PHONY: ahb-reset ahb-reset-bad ahb-reset-start ahb-reset-start-bad ahb-reset-cut-bad

# Arguments: prefix of the RTL paths, output folder
ahb_reset_files = mkdir -p $(2) && \
    python3 -c 'import json, sys; files = json.load(open("design.json"))["files"]; \
        print("\n".join(["$(1)" + name for name in files] + sys.argv[1:]))' \
        tb/tm_bench_pkg.sv $(AHB_RESET_TB) $(MACRO_MODELS) $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(2)/files.f

# Arguments: output folder
ahb_reset_run = timeout 300 $(call SIMULATE_RTL,$(1)/files.f,ahb_reset_tb) > $(1)/sim.log 2>&1

# ----------------------------------------------------------------------------
# Design RTL
# ----------------------------------------------------------------------------

# A run passes only on its own PASS line with a clean exit, so a crash, a
# time-out or a missing verdict is a failure.
ahb-reset: design.json $(AHB_RESET_TB) ahb-reset-start
	rm -rf $(AHB_RESET_DIR)/design
	$(call ahb_reset_files,,$(AHB_RESET_DIR)/design)
	start=$$(date +%s); \
	$(call ahb_reset_run,$(AHB_RESET_DIR)/design); \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	log=$(AHB_RESET_DIR)/design/sim.log; \
	verdict=$$(grep -m 1 '^PASS ahb_reset_tb$$\|^FAIL ahb_reset_tb: ' $$log); \
	grep '^case .* FAIL ' $$log | head -n 20; \
	if test $$status -eq 0 && grep -q '^PASS ahb_reset_tb$$' $$log; then \
	    echo "ahb_reset: PASS $$(grep -c '^case ' $$log) cases ($$seconds s), $$log"; \
	else \
	    echo "ahb_reset: FAIL exit $$status, $${verdict:-no verdict} ($$seconds s), see $$log"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Bad slave
# ----------------------------------------------------------------------------

# The fault patch turns the slave back into the one that ends an open data
# phase with OKAY at the reset. Reads must then return OKAY with the cleared
# read data, and writes end with OKAY without being performed.
ahb-reset-bad: design.json $(AHB_RESET_TB) ahb-reset-start-bad ahb-reset-cut-bad
	rm -rf $(AHB_RESET_DIR)/bad
	mkdir -p $(AHB_RESET_DIR)/bad
	cp -r rtl $(AHB_RESET_DIR)/bad/
	if ! test -f "$(AHB_RESET_FAULT)"; then \
	    echo "ahb_reset_bad: FAIL fault patch $(AHB_RESET_FAULT) not found"; exit 1; \
	fi
	if ! patch -d $(AHB_RESET_DIR)/bad -p1 --batch --forward --no-backup-if-mismatch < $(AHB_RESET_FAULT) > $(AHB_RESET_DIR)/bad/patch.log 2>&1; then \
	    cat $(AHB_RESET_DIR)/bad/patch.log; \
	    echo "ahb_reset_bad: FAIL $(AHB_RESET_FAULT) does not apply to rtl/"; exit 1; \
	fi
	$(call ahb_reset_files,$(AHB_RESET_DIR)/bad/,$(AHB_RESET_DIR)/bad)
	start=$$(date +%s); \
	$(call ahb_reset_run,$(AHB_RESET_DIR)/bad); \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	log=$(AHB_RESET_DIR)/bad/sim.log; \
	verdict=$$(grep -m 1 '^FAIL ahb_reset_tb: [0-9]* cases of [0-9]* broke a rule' $$log); \
	read_line=$$(grep -m 1 '^case offset .* read  response OKAY .* FAIL .*OKAY read returned 00000000, register held ' $$log); \
	write_line=$$(grep -m 1 '^case offset .* write response OKAY .* FAIL not performed but ended with OKAY' $$log); \
	if test $$status -ne 0 && test -n "$$verdict" && test -n "$$read_line" && test -n "$$write_line"; then \
	    echo "ahb_reset_bad: PASS the slave fails ($$seconds s), $$verdict"; \
	    echo "    $$read_line"; \
	    echo "    $$write_line"; \
	else \
	    echo "ahb_reset_bad: FAIL the slave did not fail on an OKAY read of cleared data and an OKAY write not performed, exit $$status, see $$log"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Slave start states
# ----------------------------------------------------------------------------

# The slave alone behind its reset synchronizer, with every phase and both
# values of each output register loaded before the edge at which the domain
# enters reset. The ahb-reset targets run these first.

# Arguments: prefix of the RTL paths, output folder
ahb_reset_start_files = mkdir -p $(2) && \
    printf '%s\n' $(1)rtl/reset_sync.sv $(1)rtl/clock_gate.sv $(1)rtl/ahb_slave.sv \
        $(AHB_RESET_START_TB) $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(2)/files.f

# Arguments: output folder
ahb_reset_start_run = timeout 120 $(call SIMULATE_RTL,$(1)/files.f,ahb_reset_start_tb) > $(1)/sim.log 2>&1

ahb-reset-start: $(AHB_RESET_START_TB)
	rm -rf $(AHB_RESET_DIR)/start
	$(call ahb_reset_start_files,,$(AHB_RESET_DIR)/start)
	$(call ahb_reset_start_run,$(AHB_RESET_DIR)/start); \
	status=$$?; \
	log=$(AHB_RESET_DIR)/start/sim.log; \
	grep '^case .* FAIL ' $$log | head -n 20; \
	if test $$status -eq 0 && grep -q '^PASS ahb_reset_start_tb$$' $$log; then \
	    echo "ahb_reset_start: PASS $$(grep -c '^case ' $$log) start states, $$log"; \
	else \
	    echo "ahb_reset_start: FAIL exit $$status, $$(grep -m 1 '^FAIL ahb_reset_start_tb: ' $$log || echo no verdict), see $$log"; \
	    exit 1; \
	fi

# The fault patch brings back the reset that decodes the phase. A power-up
# START with hreadyout high must then show an ERROR with no data phase open,
# and an ERROR phase with hreadyout high a lone second ERROR cycle.
ahb-reset-start-bad: $(AHB_RESET_START_TB)
	rm -rf $(AHB_RESET_DIR)/start_bad
	mkdir -p $(AHB_RESET_DIR)/start_bad
	cp -r rtl $(AHB_RESET_DIR)/start_bad/
	if ! test -f "$(AHB_RESET_START_FAULT)"; then \
	    echo "ahb_reset_start_bad: FAIL fault patch $(AHB_RESET_START_FAULT) not found"; exit 1; \
	fi
	if ! patch -d $(AHB_RESET_DIR)/start_bad -p1 --batch --forward --no-backup-if-mismatch < $(AHB_RESET_START_FAULT) > $(AHB_RESET_DIR)/start_bad/patch.log 2>&1; then \
	    cat $(AHB_RESET_DIR)/start_bad/patch.log; \
	    echo "ahb_reset_start_bad: FAIL $(AHB_RESET_START_FAULT) does not apply to rtl/"; exit 1; \
	fi
	$(call ahb_reset_start_files,$(AHB_RESET_DIR)/start_bad/,$(AHB_RESET_DIR)/start_bad)
	$(call ahb_reset_start_run,$(AHB_RESET_DIR)/start_bad); \
	status=$$?; \
	log=$(AHB_RESET_DIR)/start_bad/sim.log; \
	verdict=$$(grep -m 1 '^FAIL ahb_reset_start_tb: [0-9]* cases of 42 broke a rule' $$log); \
	start_line=$$(grep -m 1 '^case at reset   phase START hreadyout 1 hresp 0 .* responses Eeoo FAIL responses Eeoo, expected oooo' $$log); \
	error_line=$$(grep -m 1 '^case at reset   phase ERROR hreadyout 1 hresp 1 .* responses eooo FAIL responses eooo, expected oooo' $$log); \
	if test $$status -ne 0 && test -n "$$verdict" && test -n "$$start_line" && test -n "$$error_line"; then \
	    echo "ahb_reset_start_bad: PASS the slave fails, $$verdict"; \
	    echo "    $$start_line"; \
	    echo "    $$error_line"; \
	else \
	    echo "ahb_reset_start_bad: FAIL the slave did not fail on an ERROR with no data phase open and a lone second ERROR cycle, exit $$status, see $$log"; \
	    exit 1; \
	fi

# The fault patch takes out the cut of a wait state under the reset warning,
# as in Release 1.6. A wait state loaded before the third edge must then
# still show a wait state under the warning and end with the whole two-cycle
# ERROR from the edge at which the domain enters reset, past the release of
# the port reset.
ahb-reset-cut-bad: $(AHB_RESET_START_TB)
	rm -rf $(AHB_RESET_DIR)/cut_bad
	mkdir -p $(AHB_RESET_DIR)/cut_bad
	cp -r rtl $(AHB_RESET_DIR)/cut_bad/
	if ! test -f "$(AHB_RESET_CUT_FAULT)"; then \
	    echo "ahb_reset_cut_bad: FAIL fault patch $(AHB_RESET_CUT_FAULT) not found"; exit 1; \
	fi
	if ! patch -d $(AHB_RESET_DIR)/cut_bad -p1 --batch --forward --no-backup-if-mismatch < $(AHB_RESET_CUT_FAULT) > $(AHB_RESET_DIR)/cut_bad/patch.log 2>&1; then \
	    cat $(AHB_RESET_DIR)/cut_bad/patch.log; \
	    echo "ahb_reset_cut_bad: FAIL $(AHB_RESET_CUT_FAULT) does not apply to rtl/"; exit 1; \
	fi
	$(call ahb_reset_start_files,$(AHB_RESET_DIR)/cut_bad/,$(AHB_RESET_DIR)/cut_bad)
	$(call ahb_reset_start_run,$(AHB_RESET_DIR)/cut_bad); \
	status=$$?; \
	log=$(AHB_RESET_DIR)/cut_bad/sim.log; \
	verdict=$$(grep -m 1 '^FAIL ahb_reset_start_tb: [0-9]* cases of 42 broke a rule' $$log); \
	wait_line=$$(grep -m 1 '^case at warning phase WAIT  hreadyout 0 hresp 0 .* responses wEeoo FAIL .*wait state under the warning shown as w' $$log); \
	if test $$status -ne 0 && test -n "$$verdict" && test -n "$$wait_line"; then \
	    echo "ahb_reset_cut_bad: PASS the slave fails, $$verdict"; \
	    echo "    $$wait_line"; \
	else \
	    echo "ahb_reset_cut_bad: FAIL the slave did not fail on a wait state still open under the reset warning, exit $$status, see $$log"; \
	    exit 1; \
	fi
