# ----------------------------------------------------------------------------
# checks.mk : the project's own checks and their bad inputs
# ----------------------------------------------------------------------------

# The simulator commands come from tools/checks_tools.mk.
include tools/checks_tools.mk

FLOW_DIR         ?= build/flow
OUTLINE_FILE     ?= flow/corridor_tm_outline.tcl
SYNTH_NETLIST    ?= $(FLOW_DIR)/synth/corridor_tm.v
export FLOW_HOME ?= /opt/orfs/flow

CHECKS_DIR    := build/checks
CHECK_DEF     ?= $(FLOW_DIR)/place/place.def
CHECK_NETLIST ?= $(FLOW_DIR)/place/place.v
KIT_MODELS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS  := models/fakeram_256x64.sv models/fakeregfile_128x64.sv
CASES         := tests/cases

# Design description and bench of the RTL-level checks
CHECK_DESIGN    ?= design.json
CHECK_BENCH_DIR ?= tb

.PHONY: checks check-vt-mix check-vt-mix-bad check-outline check-outline-bad \
        x-after-reset x-after-reset-bad bench-probe bench-probe-bad scan-shift scan-shift-bad check-eco-bad check-eco-grid-bad \
        bench-seeds bench-seeds-bad check-floorplan-chain-bad

checks: check-vt-mix check-vt-mix-bad check-outline check-outline-bad \
        x-after-reset x-after-reset-bad bench-probe bench-probe-bad scan-shift scan-shift-bad check-eco-bad check-eco-grid-bad \
        bench-seeds bench-seeds-bad check-floorplan-chain-bad

# ----------------------------------------------------------------------------
# Scan chain trace of the floorplan check
# ----------------------------------------------------------------------------

# The chain trace of scripts/check_floorplan.py must fail on a layout with
# one scan link cut: the first SI connection of the NETS section is taken
# out of a copy of the checked DEF.
check-floorplan-chain-bad: $(CHECK_DEF)
	mkdir -p $(CHECKS_DIR)/chain_bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); head, nets = text.split("\nNETS ", 1); \
	    cut = re.subn(r"\( (\S+) SI \)", "", nets, count=1); \
	    assert cut[1] == 1, "no SI connection found"; \
	    open(sys.argv[2], "w").write(head + "\nNETS " + cut[0])' $(CHECK_DEF) $(CHECKS_DIR)/chain_bad/chain_bad.def
	python3 scripts/check_floorplan.py --def $(CHECKS_DIR)/chain_bad/chain_bad.def \
	    --outline $(OUTLINE_FILE) --settings flow/corridor_tm_settings.tcl > $(CHECKS_DIR)/chain_bad/check.log; \
	    status=$$?; grep 'scan chains' $(CHECKS_DIR)/chain_bad/check.log; \
	    test $$status -eq 1 && grep -q '^8 scan chains, one clock each *FAIL .*does not run from scan_in to scan_out' $(CHECKS_DIR)/chain_bad/check.log

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

check-vt-mix: $(CHECK_DEF)
	python3 scripts/check_vt_mix.py $(CHECK_DEF)

check-vt-mix-bad: $(CASES)/check_vt_mix/slvt_heavy.def
	mkdir -p $(CHECKS_DIR)
	python3 scripts/check_vt_mix.py $< > $(CHECKS_DIR)/vt_mix_bad.log; \
	    status=$$?; cat $(CHECKS_DIR)/vt_mix_bad.log; \
	    test $$status -eq 1 && grep -q '^check_vt_mix: FAIL SLVT 40.0%' $(CHECKS_DIR)/vt_mix_bad.log

# ----------------------------------------------------------------------------
# Utilization of the frozen outline
# ----------------------------------------------------------------------------

check-outline: $(SYNTH_NETLIST) $(OUTLINE_FILE)
	python3 scripts/check_outline.py --netlist $(SYNTH_NETLIST) --outline $(OUTLINE_FILE)

check-outline-bad: $(CASES)/check_outline/one_bank.v $(CASES)/check_outline/tight_outline.tcl
	mkdir -p $(CHECKS_DIR)
	python3 scripts/check_outline.py --netlist $(CASES)/check_outline/one_bank.v \
	    --outline $(CASES)/check_outline/tight_outline.tcl > $(CHECKS_DIR)/outline_bad.log; \
	    status=$$?; cat $(CHECKS_DIR)/outline_bad.log; \
	    test $$status -eq 1 && grep -q '^check_outline: FAIL utilization 78.1%' $(CHECKS_DIR)/outline_bad.log

# ----------------------------------------------------------------------------
# Unknown outputs after reset
# ----------------------------------------------------------------------------

X_DIR := $(CHECKS_DIR)/x_after_reset

x-after-reset: $(CHECK_DESIGN) tests/x_after_reset_tb.sv
	mkdir -p $(X_DIR)
	python3 scripts/x_after_reset.py files --design $(CHECK_DESIGN) --kit $(KIT_MODELS) --models $(MACRO_MODELS) \
	    --bench tests/x_after_reset_tb.sv --out $(X_DIR)/files.f
	$(call SIMULATE_RTL,$(X_DIR)/files.f,x_after_reset_tb) > $(X_DIR)/sim.log 2>&1; \
	    python3 scripts/x_after_reset.py judge --log $(X_DIR)/sim.log --status $$?

# The output queue without its pointer reset must show rlc_valid unknown.
x-after-reset-bad: design.json tests/x_after_reset_tb.sv $(CASES)/x_after_reset/output_queue.sv
	mkdir -p $(X_DIR)/bad
	python3 scripts/x_after_reset.py files --design design.json --kit $(KIT_MODELS) --models $(MACRO_MODELS) \
	    --bench tests/x_after_reset_tb.sv --replace rtl/output_queue.sv=$(CASES)/x_after_reset/output_queue.sv \
	    --out $(X_DIR)/bad/files.f
	$(call SIMULATE_RTL,$(X_DIR)/bad/files.f,x_after_reset_tb) > $(X_DIR)/bad/sim.log 2>&1; \
	    python3 scripts/x_after_reset.py judge --log $(X_DIR)/bad/sim.log --status $$? > $(X_DIR)/bad/verdict.log; \
	    status=$$?; cat $(X_DIR)/bad/verdict.log; \
	    test $$status -eq 1 && grep -q '^x_after_reset: FAIL .* first: rlc_valid unknown' $(X_DIR)/bad/verdict.log

# ----------------------------------------------------------------------------
# Internal events of the directed bench cases
# ----------------------------------------------------------------------------

# The bench runs on RTL with the probe bound into the design, which counts
# events that no port shows and fails a run whose case no longer occurs.
# Netlist runs of the bench leave the probe out.
PROBE_DIR   := $(CHECKS_DIR)/bench_probe
PROBE_RUNS  := drops latency resets
PROBE_BENCH := $(addprefix $(CHECK_BENCH_DIR)/,corridor_tm_probe.sv corridor_tm_tb.sv tm_bench_pkg.sv)

$(PROBE_DIR)/files.f: $(CHECK_DESIGN)
	mkdir -p $(PROBE_DIR)
	python3 -c 'import json; design = json.load(open("$(CHECK_DESIGN)")); print("\n".join(design["files"] + design["bench"]["files"]))' \
	    > $@
	printf '%s\n' $(MACRO_MODELS) $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CHECK_BENCH_DIR)/corridor_tm_probe.sv >> $@

bench-probe: $(PROBE_DIR)/files.f $(PROBE_BENCH)
	for run in $(PROBE_RUNS); do \
	    $(call SIMULATE_RTL,$(PROBE_DIR)/files.f,corridor_tm_tb) +test=$$run +seed=1 > $(PROBE_DIR)/$$run.log 2>&1; \
	    counts=$$(grep -h '^shared quad reads [0-9]\|^picks two cycles behind\|^request held at the core while initializing [0-9]' $(PROBE_DIR)/$$run.log); \
	    if tail -n 1 $(PROBE_DIR)/$$run.log | grep -q '^BENCH PASS' && test -n "$$counts"; then \
	        echo "bench_probe: PASS test=$$run, $$counts"; \
	    else \
	        echo "bench_probe: FAIL test=$$run, see $(PROBE_DIR)/$$run.log"; exit 1; \
	    fi; \
	done

# A core side whose capture lacks the init_done term takes the request that a
# core reset left high, and the probe must fail test=resets on it.
PROBE_BAD_DIR := $(PROBE_DIR)/bad

bench-probe-bad: $(PROBE_DIR)/files.f $(PROBE_BENCH) rtl/config_cdc_core.sv
	mkdir -p $(PROBE_BAD_DIR)
	sed 's/^\( *assign capture = .*\) && init_done;/\1;/' rtl/config_cdc_core.sv > $(PROBE_BAD_DIR)/config_cdc_core.sv
	if cmp -s rtl/config_cdc_core.sv $(PROBE_BAD_DIR)/config_cdc_core.sv; then \
	    echo "bench_probe_bad: FAIL no init_done term found in the capture of rtl/config_cdc_core.sv"; exit 1; \
	fi
	sed 's#^rtl/config_cdc_core.sv$$#$(PROBE_BAD_DIR)/config_cdc_core.sv#' $(PROBE_DIR)/files.f > $(PROBE_BAD_DIR)/files.f
	$(call SIMULATE_RTL,$(PROBE_BAD_DIR)/files.f,corridor_tm_tb) +test=resets +seed=1 > $(PROBE_BAD_DIR)/resets.log 2>&1; \
	    grep -m 1 '^ERROR: core side took a configuration request' $(PROBE_BAD_DIR)/resets.log; \
	    tail -n 1 $(PROBE_BAD_DIR)/resets.log; \
	    if tail -n 1 $(PROBE_BAD_DIR)/resets.log | grep -q '^BENCH FAIL' && \
	       grep -q '^ERROR: core side took a configuration request' $(PROBE_BAD_DIR)/resets.log; then \
	        echo "bench_probe_bad: PASS test=resets fails on a capture without init_done"; \
	    else \
	        echo "bench_probe_bad: FAIL test=resets did not fail on the probe's check, see $(PROBE_BAD_DIR)/resets.log"; exit 1; \
	    fi

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_DIR := $(CHECKS_DIR)/scan_shift

scan-shift: $(CHECK_NETLIST) tests/scan_shift_tb.sv
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py prepare --netlist $(CHECK_NETLIST) --kit $(KIT_MODELS) --models $(MACRO_MODELS) \
	    --bench tests/scan_shift_tb.sv --out $(SCAN_DIR)
	$(call SIMULATE_GATES,$(SCAN_DIR)/files.f,scan_shift_tb) > $(SCAN_DIR)/sim.log 2>&1; \
	    python3 scripts/scan_shift.py judge --log $(SCAN_DIR)/sim.log --status $$?

# A flop whose scan enable is tied low must break chain 3 in simulation.
scan-shift-bad: $(CASES)/scan_shift/se_tied_low.v tests/scan_shift_tb.sv
	mkdir -p $(SCAN_DIR)/bad
	python3 scripts/scan_shift.py prepare --netlist $< --kit $(KIT_MODELS) --models $(MACRO_MODELS) \
	    --bench tests/scan_shift_tb.sv --out $(SCAN_DIR)/bad
	$(call SIMULATE_GATES,$(SCAN_DIR)/bad/files.f,scan_shift_tb) > $(SCAN_DIR)/bad/sim.log 2>&1; \
	    python3 scripts/scan_shift.py judge --log $(SCAN_DIR)/bad/sim.log --status $$? > $(SCAN_DIR)/bad/verdict.log; \
	    status=$$?; cat $(SCAN_DIR)/bad/verdict.log; \
	    test $$status -eq 1 && grep -q '^scan_shift: FAIL chain 3 ' $(SCAN_DIR)/bad/verdict.log

# ----------------------------------------------------------------------------
# Timing ECO against the frozen design
# ----------------------------------------------------------------------------

# The check itself runs with the revision (eco/eco.mk). One cell resized and
# one moved by 6 um in twenty must fail on both limits.
check-eco-bad: tests/cases/check_eco/start.def tests/cases/check_eco/far_move.def
	mkdir -p $(CHECKS_DIR)
	python3 scripts/check_eco.py --start tests/cases/check_eco/start.def --eco tests/cases/check_eco/far_move.def \
	    > $(CHECKS_DIR)/eco_bad.log; \
	    status=$$?; cat $(CHECKS_DIR)/eco_bad.log; \
	    test $$status -eq 1 && grep -q '^check_eco: FAIL 10.00% of the standard cells touched, limit 4%; u_and_7 moved 6.000 um' $(CHECKS_DIR)/eco_bad.log

# A moved strap, a lost via and a flipped macro must each show.
check-eco-grid-bad: tests/cases/check_eco/start.def tests/cases/check_eco/grid_changed.def
	mkdir -p $(CHECKS_DIR)
	python3 scripts/check_eco.py --start tests/cases/check_eco/start.def --eco tests/cases/check_eco/grid_changed.def \
	    > $(CHECKS_DIR)/eco_grid_bad.log; \
	    status=$$?; cat $(CHECKS_DIR)/eco_grid_bad.log; \
	    test $$status -eq 1 && grep -q '^check_eco: FAIL 1 macros moved or changed, first u_bank; power grid changed: VDD 1 shapes removed, 1 added, .*VSS 1 shapes removed, 0 added' $(CHECKS_DIR)/eco_grid_bad.log

# ----------------------------------------------------------------------------
# Every test over several seeds
# ----------------------------------------------------------------------------

# The sign-off bench takes twelve runs, so every test also runs here with
# seeds 1 to 3. Each run must pass, and the stimulus digests of two seeds of
# the workload must differ, which shows that the seed reaches the drivers.
SEEDS_DIR  := $(CHECKS_DIR)/bench_seeds
SEED_TESTS := workload latency drops store config resets sched backpressure parity turns
SEEDS      := 1 2 3

$(SEEDS_DIR)/files.f: $(CHECK_DESIGN)
	mkdir -p $(SEEDS_DIR)
	python3 -c 'import json; design = json.load(open("$(CHECK_DESIGN)")); print("\n".join(design["files"] + design["bench"]["files"]))' \
	    > $@
	printf '%s\n' $(MACRO_MODELS) $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v >> $@

# Arguments: label, test, seed. Prints the run's digest line.
define seeded_run
	$(call SIMULATE_RTL,$(SEEDS_DIR)/files.f,corridor_tm_tb) +test=$(2) +seed=$(3) > $(SEEDS_DIR)/$(1).log 2>&1; \
	    if tail -n 1 $(SEEDS_DIR)/$(1).log | grep -q '^BENCH PASS' && grep -q "^stimulus digest seed=$(3) " $(SEEDS_DIR)/$(1).log; then \
	        echo "bench_seeds: PASS $(1) $$(grep -h -m 1 '^stimulus digest' $(SEEDS_DIR)/$(1).log | cut -d' ' -f3-)"; \
	    else \
	        echo "bench_seeds: FAIL $(1), see $(SEEDS_DIR)/$(1).log"; status=1; \
	    fi
endef

# Arguments: two labels of workload runs. Fails when their streams match.
define digests_differ
	first=$$(grep -h -m 1 '^stimulus digest' $(SEEDS_DIR)/$(1).log | cut -d' ' -f4-); \
	    second=$$(grep -h -m 1 '^stimulus digest' $(SEEDS_DIR)/$(2).log | cut -d' ' -f4-); \
	    if test -n "$$first" -a "$$first" != "$$second"; then \
	        echo "bench_seeds: PASS $(1) and $(2) drew different stimulus"; \
	    else \
	        echo "bench_seeds: FAIL $(1) and $(2) drew the same stimulus"; status=1; \
	    fi
endef

bench-seeds: $(SEEDS_DIR)/files.f $(PROBE_BENCH)
	status=0; \
	for test in $(SEED_TESTS); do \
	    for seed in $(SEEDS); do \
	        $(call seeded_run,$$test.$$seed,$$test,$$seed); \
	    done; \
	done; \
	$(call digests_differ,workload.1,workload.2); \
	exit $$status

# Two runs of one seed must be seen as the same stimulus.
bench-seeds-bad: $(SEEDS_DIR)/files.f $(PROBE_BENCH)
	status=0; \
	$(call seeded_run,same.a,workload,1); \
	$(call seeded_run,same.b,workload,1); \
	$(call digests_differ,same.a,same.b) > $(SEEDS_DIR)/bad.log; \
	cat $(SEEDS_DIR)/bad.log; \
	grep -q '^bench_seeds: FAIL same.a and same.b drew the same stimulus' $(SEEDS_DIR)/bad.log
