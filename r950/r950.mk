# ----------------------------------------------------------------------------
# r950.mk : 950 MHz revision, sources, design description and layout
# ----------------------------------------------------------------------------

# The 950 MHz revision has the low-power revision's function and clock
# structure, implemented anew for a core clock of 1052.6 ps. Its sources are
# a copy of the low-power revision's, to which make applies each patch in
# r950/. There is none at present: the low-power RTL met the period once it
# was synthesized and placed for it. rtl/, eco/ and lp/ keep their content.
# It is built from synthesis by the base revision's stages, in a folder of
# its own, on the released outline and pins.
R950_DIR          := build/r950
R950_SRC          := $(R950_DIR)/src
R950_PATCHES      := $(sort $(wildcard r950/*.patch))
R950_CORE_PERIOD  := 1052.6
R950_SRC_KEY      := $(call content_key,$(LP_RTL) $(R950_PATCHES) r950/r950.mk)
R950_SRC_STAMP    := $(R950_SRC)/done.$(R950_SRC_KEY)
R950_RTL          := $(addprefix $(R950_SRC)/rtl/,$(notdir $(LP_RTL)))
R950_DESIGN       := $(R950_DIR)/design.json

.PHONY: r950-src r950-design

r950-src: $(R950_SRC_STAMP)

# A patch names its files as rtl/NAME, relative to the copy.
$(R950_SRC_STAMP): $(REMAP_SRC_STAMP)
	rm -rf $(R950_SRC)
	mkdir -p $(R950_SRC)/rtl
	cp $(LP_RTL) $(R950_SRC)/rtl/
	for patch in $(R950_PATCHES); do \
	    patch -d $(R950_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# The low-power description with the patched sources and the 950 MHz clock
r950-design: $(R950_DESIGN)

$(R950_DESIGN): $(LP_DESIGN) $(R950_SRC_STAMP) r950/r950.mk
	mkdir -p $(R950_DIR)
	python3 -c 'import json, os; design = json.load(open("$(LP_DESIGN)")); \
	    sources = {os.path.basename(name): name for name in "$(R950_RTL)".split()}; \
	    design["files"] = [sources[os.path.basename(name)] for name in design["files"]]; \
	    [clock.update(period_ns=round($(R950_CORE_PERIOD) / 1000, 4), target_ns=round($(R950_CORE_PERIOD) / 1000, 4)) \
	     for clock in design["clocks"] if clock["port"] == "clk_core"]; \
	    json.dump(design, open("$@", "w"), indent=2)'

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The base revision's stages on the revision's sources, with the 950 MHz core
# period and the pins of the released floorplan. Each stage keeps its content
# key, so a change to the patch or to a stage's script redoes only what
# follows. The gated macro clocks follow the macro clock plan. A trial layout goes to R950_FLOW_DIR=build/r950/trialN.
R950_FLOW_DIR  ?= $(R950_DIR)/flow
R950_FLOW_ARGS  = FLOW_DIR=$(R950_FLOW_DIR) RTL_SOURCES="$(R950_RTL)" CORE_PERIOD_PS=$(R950_CORE_PERIOD) PIN_PLACES_DEF=$(LP_PIN_PLACES) \
                  MACRO_CLOCK_PLAN=1

.PHONY: r950-synth r950-place r950-cts r950-route r950 r950-views r950-picture

r950-synth: $(R950_SRC_STAMP) $(FLOORPLAN_STAMP)
	$(MAKE) synth $(R950_FLOW_ARGS)

r950-place: $(R950_SRC_STAMP) $(FLOORPLAN_STAMP)
	$(MAKE) place $(R950_FLOW_ARGS)

r950-cts: $(R950_SRC_STAMP) $(FLOORPLAN_STAMP)
	$(MAKE) cts $(R950_FLOW_ARGS)

r950-route: $(R950_SRC_STAMP) $(FLOORPLAN_STAMP)
	$(MAKE) route $(R950_FLOW_ARGS)

r950: $(R950_SRC_STAMP) r950-design $(FLOORPLAN_STAMP)
	$(MAKE) final $(R950_FLOW_ARGS)

r950-views: r950
	$(MAKE) views $(R950_FLOW_ARGS)

r950-picture: r950
	$(MAKE) layout-picture $(R950_FLOW_ARGS)

# The revision's placed netlist against its RTL copy, which is the
# low-power revision's RTL while r950/ holds no patch
.PHONY: r950-equivalence

r950-equivalence: $(R950_SRC_STAMP) $(FLOORPLAN_STAMP)
	$(MAKE) equivalence $(R950_FLOW_ARGS)

# ----------------------------------------------------------------------------
# Bench, unit test and own checks
# ----------------------------------------------------------------------------

R950_SIGNOFF_CONFIG := signoff/corridor_tm_950.toml
R950_DEF            := $(R950_FLOW_DIR)/final/corridor_tm.def
R950_NETLIST        := $(R950_FLOW_DIR)/final/corridor_tm.v
R950_CHECKS_DIR     := $(R950_DIR)/checks
R950_WRAPPERS       := $(addprefix $(R950_SRC)/rtl/,desc_bank_ram.sv bearer_table_ram.sv)

.PHONY: r950-bench r950-bench-ci r950-gate-unit r950-checks r950-signoff

r950-bench: r950-design
	signoff run $(R950_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/r950_bench

r950-bench-ci: r950-design
	signoff run $(R950_SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/r950_bench_ci

# The low-power unit test of the macro clock gates, on the revision's wrappers
r950-gate-unit: $(R950_SRC_STAMP) $(LP_UNIT_BENCH) $(LP_UNIT_SHARED)
	$(call lp_gate_unit,$(R950_DIR)/unit,$(R950_WRAPPERS))

# The base rules of scripts/checks.mk on the revision's description, with the
# remap revision's bench copy, which the revision shares
r950-checks: r950-design
	period=$$(python3 -c 'import json; print(next(clock["period_ns"] for clock in json.load(open("$(R950_DESIGN)"))["clocks"] \
	    if clock["port"] == "clk_core"))') || exit 1; \
	$(MAKE) -k x-after-reset bench-probe bench-seeds \
	    CHECK_DESIGN=$(R950_DESIGN) CHECK_BENCH_DIR=$(REMAP_SRC)/tb CHECKS_DIR=$(R950_CHECKS_DIR) \
	    SEED_TESTS="$(REMAP_SEED_TESTS)" SIMULATE_RTL='$(value SIMULATE_RTL) +period_ns='$$period

# ----------------------------------------------------------------------------
# Drop-in frame and macro clocks
# ----------------------------------------------------------------------------

R950_LEF := $(R950_FLOW_DIR)/views/corridor_tm.lef

.PHONY: check-r950-frame r950-macro-clocks r950-macro-clocks-bad

# Held to the base and the remap revision's frame, as the low-power revision
check-r950-frame: scripts/check_frame.py scripts/netlist_reader.py
	status=0; \
	python3 scripts/check_frame.py --ref-def $(FRAME_BASE_DEF) --def $(R950_DEF) \
	    --ref-lef $(FRAME_BASE_LEF) --lef $(R950_LEF) || status=1; \
	python3 scripts/check_frame.py --ref-def $(FRAME_REMAP_DEF) --def $(R950_DEF) \
	    --ref-lef $(FRAME_REMAP_LEF) --lef $(R950_LEF) || status=1; \
	exit $$status

# Arrivals at the macro clock pins against the registers' mean and against
# the plan's targets, at SS and FF, one session a corner. The SS report fails
# when a macro lands more than 10 ps from its target. Arguments: targets, log
R950_CLOCKS_DIR := $(R950_DIR)/macro_clocks
R950_TARGETS    := $(R950_FLOW_DIR)/cts/macro_clock_targets.tsv

define r950_macro_clocks
	REPORT_DB=$(R950_FLOW_DIR)/final/corridor_tm.odb REPORT_SPEF=$(R950_FLOW_DIR)/final/corridor_tm.spef \
	    REPORT_CORNER=$(3) REPORT_TARGETS=$(1) CORE_PERIOD=$(R950_CORE_PERIOD) $(LAYOUT) flow/macro_clocks.tcl > $(2) 2>&1
endef

r950-macro-clocks: r950
	mkdir -p $(R950_CLOCKS_DIR)
	for corner in SS FF; do \
	    $(call r950_macro_clocks,$(R950_TARGETS),$(R950_CLOCKS_DIR)/$$corner.log,$$corner) \
	        || { tail -20 $(R950_CLOCKS_DIR)/$$corner.log; exit 1; }; \
	done
	grep -h "^macro_clocks: .* \(registers\|macro clock\|plan\)" $(R950_CLOCKS_DIR)/SS.log $(R950_CLOCKS_DIR)/FF.log

# Targets moved 25 ps later must fail the SS report by name.
r950-macro-clocks-bad: r950
	mkdir -p $(R950_CLOCKS_DIR)
	awk -F '\t' 'BEGIN { OFS = "\t" } /^#/ { print; next } { $$5 = sprintf("%.1f", $$5 + 25); print }' \
	    $(R950_TARGETS) > $(R950_CLOCKS_DIR)/moved_targets.tsv
	$(call r950_macro_clocks,$(R950_CLOCKS_DIR)/moved_targets.tsv,$(R950_CLOCKS_DIR)/bad.log,SS); \
	    status=$$?; grep "^macro_clocks: SS plan [0-9]* macros" $(R950_CLOCKS_DIR)/bad.log; \
	    if test $$status -ne 0 && grep -q "macro clocks more than 10 ps from their target at SS" $(R950_CLOCKS_DIR)/bad.log; then \
	        echo "r950_macro_clocks_bad: PASS moved targets fail"; \
	    else \
	        echo "r950_macro_clocks_bad: FAIL moved targets did not fail (exit $$status)"; exit 1; \
	    fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Whole sign-off of the revision, then its own checks: Vt mix, floorplan and
# pin edges, the frame against the released revisions, scan shift through
# every chain of the routed netlist, the RTL checks, and the macro clocks
# against their targets with a moved copy of the targets
r950-signoff: r950 r950-views
	signoff run $(R950_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/corridor_tm_950; \
	    signoff_status=$$?; \
	    $(MAKE) check-vt-mix scan-shift CHECK_DEF=$(R950_DEF) CHECK_NETLIST=$(R950_NETLIST) CHECKS_DIR=$(R950_CHECKS_DIR); \
	    checks_status=$$?; \
	    python3 scripts/check_floorplan.py --def $(R950_DEF) --outline $(OUTLINE_FILE) --settings flow/corridor_tm_settings.tcl \
	        || checks_status=1; \
	    $(MAKE) check-r950-frame || checks_status=1; \
	    $(MAKE) r950-checks || checks_status=1; \
	    $(MAKE) r950-macro-clocks || checks_status=1; \
	    $(MAKE) r950-macro-clocks-bad || checks_status=1; \
	    echo "make r950-signoff: sign-off exit $$signoff_status, own checks exit $$checks_status"; \
	    test $$signoff_status -eq 0 -a $$checks_status -eq 0
