# ----------------------------------------------------------------------------
# eco.mk : 850 MHz timing ECO on the routed base database
# ----------------------------------------------------------------------------

# The base revision's RTL, constraints and flow stay as they are, so the
# routed database is rebuilt by the base stages, and each round starts from
# the result of the one before.
ECO_DIR          := build/eco
ECO_CORE_PERIOD  := 1176.4
ECO_START_DEF    := $(FLOW_DIR)/final/corridor_tm.def
ECO_ROUNDS       := 1
ECO_KEY          := $(call content_key,$(FLOW_CORNERS) $(CONSTRAINTS) $(LAYOUT_OPTIONS) eco/eco_round.tcl eco/eco.mk flow/gds_merge.py)-$(FINAL_KEY)
ECO_STAMP        := $(ECO_DIR)/done.$(ECO_KEY)
ECO_DEF          := $(ECO_DIR)/round$(ECO_ROUNDS)/corridor_tm.def
ECO_GDS          := $(ECO_DIR)/round$(ECO_ROUNDS)/corridor_tm.gds

.PHONY: eco eco-design eco-views check-eco eco-signoff

eco: $(ECO_STAMP) eco-design

$(ECO_STAMP): | $(FINAL_STAMP)
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	start_db=$(FLOW_DIR)/final/corridor_tm.odb; start_spef=$(FLOW_DIR)/final/corridor_tm.spef; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    mkdir -p $(ECO_DIR)/round$$round; \
	    ECO_START_DB=$$start_db ECO_START_SPEF=$$start_spef ECO_CORE_PERIOD=$(ECO_CORE_PERIOD) \
	        LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) STAGE_DIR=$(ECO_DIR)/round$$round \
	        $(LAYOUT) eco/eco_round.tcl > $(ECO_DIR)/round$$round/eco.log 2>&1 \
	        || { tail -20 $(ECO_DIR)/round$$round/eco.log; exit 1; }; \
	    grep '^eco:' $(ECO_DIR)/round$$round/eco.log; \
	    start_db=$(ECO_DIR)/round$$round/eco.odb; start_spef=$(ECO_DIR)/round$$round/corridor_tm.spef; \
	done
	GDS_TOP=corridor_tm GDS_DEF=$(ECO_DEF) GDS_OUT=$(ECO_GDS) GDS_ALLOW_EMPTY='^fake' \
	    $(GDS_MERGE) > $(ECO_DIR)/gds_merge.log 2>&1 || (tail -20 $(ECO_DIR)/gds_merge.log; exit 1)
	touch $@

# Hand-off views of the revision, as for the base
ECO_VIEWS_STAMP := $(ECO_DIR)/views/done.$(call content_key,flow/views.tcl $(CONSTRAINTS))-$(ECO_KEY)

eco-views: $(ECO_VIEWS_STAMP)

$(ECO_VIEWS_STAMP): | $(ECO_STAMP)
	$(call write_views,$(ECO_DIR)/round$(ECO_ROUNDS)/eco.odb,$(ECO_DIR)/round$(ECO_ROUNDS)/corridor_tm.spef,$(ECO_DIR)/views,$(ECO_CORE_PERIOD))
	touch $@

# The revision's design description differs from the base only in the core
# clock's period and target.
eco-design: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: design.json eco/eco.mk
	mkdir -p $(ECO_DIR)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	    [clock.update(period_ns=round($(ECO_CORE_PERIOD) / 1000, 4), target_ns=round($(ECO_CORE_PERIOD) / 1000, 4)) \
	     for clock in design["clocks"] if clock["port"] == "clk_core"]; \
	    json.dump(design, open("$@", "w"), indent=2)'

# Cells touched and moved against the frozen routed design
check-eco: $(ECO_STAMP)
	python3 scripts/check_eco.py --start $(ECO_START_DEF) --eco $(ECO_DEF)

# Whole sign-off of the revision, then its own checks on the revision's DEF:
# cells touched and moved, Vt mix, and the floorplan with its pin edges
eco-signoff: eco eco-views
	signoff run signoff/corridor_tm_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/corridor_tm_eco; \
	    signoff_status=$$?; \
	    $(MAKE) check-eco check-vt-mix CHECK_DEF=$(ECO_DEF); \
	    checks_status=$$?; \
	    python3 scripts/check_floorplan.py --def $(ECO_DEF) --outline $(OUTLINE_FILE) --settings flow/corridor_tm_settings.tcl \
	        || checks_status=1; \
	    echo "make eco-signoff: sign-off exit $$signoff_status, own checks exit $$checks_status"; \
	    test $$signoff_status -eq 0 -a $$checks_status -eq 0
