# ----------------------------------------------------------------------------
# remap.mk : remap revision, sources and design description
# ----------------------------------------------------------------------------

# The released RTL and testbench stay as they are. The revision's changes are
# patches that make applies to a copy, which every later step reads.
include tools/remap_tools.mk

REMAP_DIR      := build/remap
REMAP_SRC      := $(REMAP_DIR)/src
REMAP_PATCHES  := eco/remap/rtl.patch eco/remap/tb.patch
REMAP_RTL_KEY  := $(call content_key,$(RTL_SOURCES) eco/remap/rtl.patch)
REMAP_SRC_KEY  := $(call content_key,$(RTL_SOURCES) $(sort $(wildcard tb/*)) $(REMAP_PATCHES) eco/remap.mk)
REMAP_SRC_STAMP := $(REMAP_SRC)/done.$(REMAP_SRC_KEY)
REMAP_RTL      := $(addprefix $(REMAP_SRC)/,$(RTL_SOURCES))
REMAP_DESIGN   := $(REMAP_DIR)/design.json

.PHONY: remap-src remap-design

remap-src: $(REMAP_SRC_STAMP)

$(REMAP_SRC_STAMP):
	rm -rf $(REMAP_SRC)
	mkdir -p $(REMAP_SRC)
	cp -r rtl tb $(REMAP_SRC)/
	for patch in $(REMAP_PATCHES); do \
	    patch -d $(REMAP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# The base description with the patched sources, the revision's core clock
# and its directed case. The bench takes twelve runs at most, so the remap
# case takes the place of the second seed of test=resets, which make
# bench-seeds still runs.
remap-design: $(REMAP_DESIGN)

$(REMAP_DESIGN): design.json eco/remap.mk $(REMAP_SRC_STAMP)
	python3 -c 'import json; design = json.load(open("design.json")); \
	    design["files"] = ["$(REMAP_SRC)/" + name for name in design["files"]]; \
	    bench = design["bench"]; \
	    bench["files"] = ["$(REMAP_SRC)/" + name for name in bench["files"]]; \
	    bench["plusargs"] = [run for run in bench["plusargs"] if run != "+test=resets +seed=2"] + ["+test=remap"]; \
	    design["model"] = "$(REMAP_SRC)/" + design["model"]; \
	    [clock.update(period_ns=round($(ECO_CORE_PERIOD) / 1000, 4), target_ns=round($(ECO_CORE_PERIOD) / 1000, 4)) \
	     for clock in design["clocks"] if clock["port"] == "clk_core"]; \
	    json.dump(design, open("$@", "w"), indent=2)'

# ----------------------------------------------------------------------------
# Synthesis of the revision
# ----------------------------------------------------------------------------

# The team's synthesis script, unchanged, on the patched RTL. Its netlist is
# the revision's synthesized netlist for sign-off.
REMAP_SYNTH_KEY   := $(call content_key,$(CONSTRAINTS) $(SYNTH_SCRIPT) flow/flow.mk tools/tools.mk)-$(REMAP_RTL_KEY)-$(SLICES_PER_CELL)
REMAP_SYNTH_STAMP := $(REMAP_DIR)/synth/done.$(REMAP_SYNTH_KEY)
REMAP_NETLIST     := $(REMAP_DIR)/synth/corridor_tm.v

.PHONY: remap-synth remap-compare remap-patch remap remap-views

remap-synth: $(REMAP_SYNTH_STAMP)

$(REMAP_SYNTH_STAMP): | $(REMAP_SRC_STAMP)
	rm -rf $(REMAP_DIR)/synth
	mkdir -p $(REMAP_DIR)/synth
	$(SYNTHESIZE) $(REMAP_DIR)/synth $(SLICES_PER_CELL) $(REMAP_RTL) > $(REMAP_DIR)/synth/synth.log 2>&1 \
	    || (tail -20 $(REMAP_DIR)/synth/synth.log; exit 1)
	touch $@

# ----------------------------------------------------------------------------
# Changed registers and the patch
# ----------------------------------------------------------------------------

# The released and the revision's netlists are compared register by register
# (recipe in tools/remap_tools.mk), which lists every register and clock-gate
# enable whose next state differs. The patch then holds their fan-in cones
# from the revision's netlist, cut at registers, macros and ports that the
# routed 850 MHz database shares with it by name.
REMAP_COMPARE_DIR   := $(REMAP_DIR)/compare
REMAP_COMPARE_KEY   := $(call content_key,scripts/eco_cones.py scripts/netlist_reader.py $(REMAP_TOOLS))-$(REMAP_SYNTH_KEY)-$(SYNTH_KEY)
REMAP_COMPARE_STAMP := $(REMAP_COMPARE_DIR)/done.$(REMAP_COMPARE_KEY)
REMAP_PATCH         := $(REMAP_DIR)/patch/patch.txt
REMAP_PATCH_KEY     := $(REMAP_COMPARE_KEY)-$(ECO_KEY)
REMAP_PATCH_STAMP   := $(REMAP_DIR)/patch/done.$(REMAP_PATCH_KEY)
PLATFORM_LEF_DIR    := $(FLOW_HOME)/platforms/asap7/lef

remap-compare: $(REMAP_COMPARE_STAMP)

$(REMAP_COMPARE_STAMP): | $(REMAP_SYNTH_STAMP) $(SYNTH_STAMP)
	$(call remap_compare,$(SYNTH_NETLIST),$(REMAP_NETLIST),$(REMAP_COMPARE_DIR))
	touch $@

remap-patch: $(REMAP_PATCH_STAMP)

$(REMAP_PATCH_STAMP): | $(REMAP_COMPARE_STAMP) $(ECO_STAMP)
	rm -rf $(REMAP_DIR)/patch
	mkdir -p $(REMAP_DIR)/patch
	python3 scripts/eco_cones.py patch --revision $(REMAP_NETLIST) --start $(ECO_DIR)/round$(ECO_ROUNDS)/corridor_tm.v \
	    --new-registers $(REMAP_COMPARE_DIR)/inputs/new_registers.txt --changed $(REMAP_COMPARE_DIR)/changed.txt \
	    --expect $$(cat $(REMAP_COMPARE_DIR)/differ_count.txt) \
	    --lef-dir $(PLATFORM_LEF_DIR) --out $(REMAP_PATCH) | tee $(REMAP_DIR)/patch/patch.log
	touch $@

# ----------------------------------------------------------------------------
# Functional ECO on the routed 850 MHz database
# ----------------------------------------------------------------------------

REMAP_ECO_DIR   := $(REMAP_DIR)/eco
REMAP_ECO_KEY   := $(call content_key,$(FLOW_CORNERS) $(LAYOUT_OPTIONS) eco/corridor_tm_eco_func.sdc eco/remap_eco.tcl eco/remap.mk flow/gds_merge.py)-$(REMAP_PATCH_KEY)
REMAP_ECO_STAMP := $(REMAP_ECO_DIR)/done.$(REMAP_ECO_KEY)
REMAP_DEF       := $(REMAP_ECO_DIR)/corridor_tm.def
REMAP_GDS       := $(REMAP_ECO_DIR)/corridor_tm.gds

remap: $(REMAP_ECO_STAMP) remap-design

$(REMAP_ECO_STAMP): | $(REMAP_PATCH_STAMP)
	rm -rf $(REMAP_ECO_DIR)
	mkdir -p $(REMAP_ECO_DIR)
	ECO_START_DB=$(ECO_DIR)/round$(ECO_ROUNDS)/eco.odb ECO_CORE_PERIOD=$(ECO_CORE_PERIOD) REMAP_PATCH=$(REMAP_PATCH) \
	    LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) STAGE_DIR=$(REMAP_ECO_DIR) \
	    $(LAYOUT) eco/remap_eco.tcl > $(REMAP_ECO_DIR)/eco.log 2>&1 || { tail -20 $(REMAP_ECO_DIR)/eco.log; exit 1; }
	grep '^remap:' $(REMAP_ECO_DIR)/eco.log
	GDS_TOP=corridor_tm GDS_DEF=$(REMAP_DEF) GDS_OUT=$(REMAP_GDS) GDS_ALLOW_EMPTY='^fake' \
	    $(GDS_MERGE) > $(REMAP_ECO_DIR)/gds_merge.log 2>&1 || (tail -20 $(REMAP_ECO_DIR)/gds_merge.log; exit 1)
	touch $@

# Hand-off views of the revision, as for the others
REMAP_VIEWS_STAMP := $(REMAP_DIR)/views/done.$(call content_key,flow/views.tcl $(CONSTRAINTS))-$(REMAP_ECO_KEY)

remap-views: $(REMAP_VIEWS_STAMP)

$(REMAP_VIEWS_STAMP): | $(REMAP_ECO_STAMP)
	$(call write_views,$(REMAP_ECO_DIR)/eco.odb,$(REMAP_ECO_DIR)/corridor_tm.spef,$(REMAP_DIR)/views,$(ECO_CORE_PERIOD))
	touch $@

# ----------------------------------------------------------------------------
# Sign-off of the revision
# ----------------------------------------------------------------------------

.PHONY: check-remap-eco remap-signoff

# Cells touched and moved against the routed 850 MHz revision
check-remap-eco: $(REMAP_ECO_STAMP)
	python3 scripts/check_eco.py --start $(ECO_DEF) --eco $(REMAP_DEF)

# Whole sign-off of the revision, then its own checks: the ECO budget, Vt
# mix, floorplan and pin edges, scan shift through every chain of the
# patched netlist, and the RTL checks on the patched sources
remap-signoff: remap remap-views
	signoff run signoff/corridor_tm_remap.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/corridor_tm_remap; \
	    signoff_status=$$?; \
	    $(MAKE) check-remap-eco check-vt-mix scan-shift CHECK_DEF=$(REMAP_DEF) CHECK_NETLIST=$(REMAP_ECO_DIR)/corridor_tm.v; \
	    checks_status=$$?; \
	    python3 scripts/check_floorplan.py --def $(REMAP_DEF) --outline $(OUTLINE_FILE) --settings flow/corridor_tm_settings.tcl \
	        || checks_status=1; \
	    $(MAKE) remap-checks || checks_status=1; \
	    echo "make remap-signoff: sign-off exit $$signoff_status, own checks exit $$checks_status"; \
	    test $$signoff_status -eq 0 -a $$checks_status -eq 0

# Pictures of the cells that the revision added (red, new registers yellow)
# and removed (blue): the whole die, and the patch's own region
REMAP_PICTURE_LEFS := $(addprefix $(PLATFORM_LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                      asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)

.PHONY: remap-picture

remap-picture: $(REMAP_ECO_STAMP)
	for around in all patch; do \
	    python3 scripts/patch_picture.py --around $$around --start $(ECO_DEF) --eco $(REMAP_DEF) --patch $(REMAP_PATCH) \
	        --removed $(REMAP_ECO_DIR)/removed_cells.txt --lef $(REMAP_PICTURE_LEFS) \
	        --out $(REMAP_ECO_DIR)/patch_$$around.png || exit 1; \
	done

# The [frozen] exceptions of the revision's sign-off: the start cells that the
# patch leaves without loads and removes, its new registers, which are new
# clock sinks, and the start cells that the ECO's legalizer moved, each within
# the 5 um that the ECO check allows. The list in
# signoff/corridor_tm_remap.toml is rewritten from the ECO's own record and
# the two DEFs between its two marker lines.
.PHONY: remap-except

remap-except: $(REMAP_ECO_STAMP)
	python3 -c 'import re, sys; sys.path.insert(0, "scripts"); \
	    from netlist_reader import read_def_places; \
	    removed = open("$(REMAP_ECO_DIR)/removed_cells.txt").read().split(); \
	    added = [line.split()[1] for line in open("$(REMAP_PATCH)") if line.startswith("register ")]; \
	    start = read_def_places("$(ECO_DEF)"); eco = read_def_places("$(REMAP_DEF)"); \
	    moved = [name for name in start if name in eco and start[name][1:] != eco[name][1:]]; \
	    names = sorted(added) + sorted(removed) + sorted(moved); \
	    block = "except = [\n" + "".join("    \"%s\",\n" % name for name in names) + "]\n"; \
	    path = "signoff/corridor_tm_remap.toml"; text = open(path).read(); \
	    start = "# begin: written by make remap-except\n"; end = "# end: written by make remap-except\n"; \
	    (start in text and end in text) or sys.exit("remap-except: markers missing in " + path); \
	    head, rest = text.split(start); body, tail = rest.split(end); \
	    open(path, "w").write(head + start + block + end + tail); \
	    print("remap-except: %d new registers, %d removed cells and %d moved cells" % (len(added), len(removed), len(moved)))'
