# ----------------------------------------------------------------------------
# lp.mk : low-power revision, sources, design description and layout
# ----------------------------------------------------------------------------

# The low-power revision is the remap revision's function with every macro
# clock pin gated by its port's enable. Its sources are the remap revision's
# patched sources with the two macro wrappers taken from lp/rtl, and its
# bench is the remap revision's. It is built from synthesis by the base
# revision's stages, in a folder of its own, at the second stepping's clock.
LP_DIR      := build/lp
LP_FLOW_DIR := $(LP_DIR)/flow
LP_WRAPPERS := lp/rtl/desc_bank_ram.sv lp/rtl/bearer_table_ram.sv
LP_RTL      := $(foreach file,$(REMAP_RTL),$(or $(filter %/$(notdir $(file)),$(LP_WRAPPERS)),$(file)))
LP_DESIGN   := $(LP_DIR)/design.json

.PHONY: lp-design lp lp-views lp-synth lp-place lp-cts

# The remap revision's description with the two wrappers swapped in
lp-design: $(LP_DESIGN)

$(LP_DESIGN): $(REMAP_DESIGN) $(LP_WRAPPERS) lp/lp.mk
	mkdir -p $(LP_DIR)
	python3 -c 'import json, os; design = json.load(open("$(REMAP_DESIGN)")); \
	    wrappers = {os.path.basename(name): name for name in "$(LP_WRAPPERS)".split()}; \
	    design["files"] = [wrappers.get(os.path.basename(name), name) for name in design["files"]]; \
	    assert sum(name in wrappers.values() for name in design["files"]) == len(wrappers), "lp-design: a wrapper was not swapped in"; \
	    json.dump(design, open("$@", "w"), indent=2)'

# Layout stages of the revision: the base's stages on the revision's sources,
# with the 850 MHz core period and the pins of the released floorplan. Each
# stage keeps its content key, so a change to the wrappers or to a stage's
# script redoes only what follows.
LP_PIN_PLACES := build/flow/floorplan/floorplan.def
LP_FLOW_ARGS  = FLOW_DIR=$(LP_FLOW_DIR) RTL_SOURCES="$(LP_RTL)" CORE_PERIOD_PS=$(ECO_CORE_PERIOD) PIN_PLACES_DEF=$(LP_PIN_PLACES)

lp-synth: $(REMAP_SRC_STAMP) $(FLOORPLAN_STAMP)
	$(MAKE) synth $(LP_FLOW_ARGS)

lp-place: $(REMAP_SRC_STAMP) $(FLOORPLAN_STAMP)
	$(MAKE) place $(LP_FLOW_ARGS)

lp-cts: $(REMAP_SRC_STAMP) $(FLOORPLAN_STAMP)
	$(MAKE) cts $(LP_FLOW_ARGS)

lp: $(REMAP_SRC_STAMP) lp-design $(FLOORPLAN_STAMP)
	$(MAKE) final $(LP_FLOW_ARGS)

lp-views: lp
	$(MAKE) views $(LP_FLOW_ARGS)

# ----------------------------------------------------------------------------
# Bench and own checks
# ----------------------------------------------------------------------------

LP_SIGNOFF_CONFIG := signoff/corridor_tm_lp.toml
LP_DEF            := $(LP_FLOW_DIR)/final/corridor_tm.def
LP_NETLIST        := $(LP_FLOW_DIR)/final/corridor_tm.v
LP_CHECKS_DIR     := $(LP_DIR)/checks

.PHONY: lp-bench lp-bench-ci lp-checks lp-signoff

# The groups that read the sources alone
lp-bench: lp-design
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/lp_bench

lp-bench-ci: lp-design
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/lp_bench_ci

# The base rules of scripts/checks.mk on the revision's description, with the
# remap revision's bench copy, which the revision shares
lp-checks: lp-design
	period=$$(python3 -c 'import json; print(next(clock["period_ns"] for clock in json.load(open("$(LP_DESIGN)"))["clocks"] \
	    if clock["port"] == "clk_core"))') || exit 1; \
	$(MAKE) -k x-after-reset bench-probe bench-seeds \
	    CHECK_DESIGN=$(LP_DESIGN) CHECK_BENCH_DIR=$(REMAP_SRC)/tb CHECKS_DIR=$(LP_CHECKS_DIR) \
	    SEED_TESTS="$(REMAP_SEED_TESTS)" SIMULATE_RTL='$(value SIMULATE_RTL) +period_ns='$$period

# Whole sign-off of the revision, then its own checks: Vt mix, floorplan and
# pin edges, the frame against the released revisions, scan shift through
# every chain of the routed netlist, and the RTL checks, and the report of
# the macro clock arrivals
lp-signoff: lp lp-views
	signoff run $(LP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/corridor_tm_lp; \
	    signoff_status=$$?; \
	    $(MAKE) check-vt-mix scan-shift CHECK_DEF=$(LP_DEF) CHECK_NETLIST=$(LP_NETLIST) CHECKS_DIR=$(LP_CHECKS_DIR); \
	    checks_status=$$?; \
	    python3 scripts/check_floorplan.py --def $(LP_DEF) --outline $(OUTLINE_FILE) --settings flow/corridor_tm_settings.tcl \
	        || checks_status=1; \
	    $(MAKE) check-lp-frame || checks_status=1; \
	    $(MAKE) lp-checks || checks_status=1; \
	    $(MAKE) lp-macro-clocks || checks_status=1; \
	    echo "make lp-signoff: sign-off exit $$signoff_status, own checks exit $$checks_status"; \
	    test $$signoff_status -eq 0 -a $$checks_status -eq 0

# ----------------------------------------------------------------------------
# Macro clock arrivals
# ----------------------------------------------------------------------------

# Arrivals at the 32 macro clock pins against the registers' mean, at SS and
# FF, for the revision and for the remap revision, one session a corner
.PHONY: lp-macro-clocks

lp-macro-clocks: lp remap
	mkdir -p $(LP_DIR)/macro_clocks
	for corner in SS FF; do \
	    REPORT_DB=$(LP_FLOW_DIR)/final/corridor_tm.odb REPORT_SPEF=$(LP_FLOW_DIR)/final/corridor_tm.spef \
	        REPORT_CORNER=$$corner CORE_PERIOD=$(ECO_CORE_PERIOD) $(LAYOUT) flow/macro_clocks.tcl \
	        > $(LP_DIR)/macro_clocks/lp_$$corner.log 2>&1 || { tail -20 $(LP_DIR)/macro_clocks/lp_$$corner.log; exit 1; }; \
	    REPORT_DB=$(REMAP_ECO_DIR)/eco.odb REPORT_SPEF=$(REMAP_ECO_DIR)/corridor_tm.spef \
	        REPORT_CORNER=$$corner CORE_PERIOD=$(ECO_CORE_PERIOD) $(LAYOUT) flow/macro_clocks.tcl \
	        > $(LP_DIR)/macro_clocks/remap_$$corner.log 2>&1 || { tail -20 $(LP_DIR)/macro_clocks/remap_$$corner.log; exit 1; }; \
	done
	grep -h "^macro_clocks: .* \(registers\|macro clock\)" $(LP_DIR)/macro_clocks/*.log

# Picture of the routed revision, as for the base
.PHONY: lp-picture

lp-picture: lp
	$(MAKE) layout-picture $(LP_FLOW_ARGS)
