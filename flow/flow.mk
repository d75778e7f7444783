# ----------------------------------------------------------------------------
# flow.mk : layout stages from synthesis to the merged GDS
# ----------------------------------------------------------------------------

# The tool commands come from tools/tools.mk, which this file includes.
include tools/tools.mk

FLOW_DIR        ?= build/flow
SLICES_PER_CELL ?= 4
export FLOW_HOME ?= /opt/orfs/flow

RTL_SOURCES  := rtl/corridor_tm_pkg.sv $(filter-out rtl/corridor_tm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS  := $(sort $(wildcard constraints/*.sdc))
OUTLINE_FILE := flow/corridor_tm_outline.tcl
FLOW_COMMON  := flow/corridor_tm_settings.tcl flow/libraries.tcl
FLOW_CORNERS := flow/corridor_tm_settings.tcl flow/corners.tcl

# Core clock period (ps) that synthesis, the layout stages and the views give
# the functional constraints. A revision at the second clock builds its own
# folder with its own period (lp/lp.mk).
CORE_PERIOD_PS ?= 1226.9

# Released floorplan whose pin places a new implementation keeps. The base
# revision places its own pins.
PIN_PLACES_DEF ?=

# A revision with a macro clock plan (flow/macro_clock_plan.tcl) sets this to
# 1, so that the clock tree and routing stages land each gated macro clock on
# a target arrival.
MACRO_CLOCK_PLAN ?=
PLAN_SCRIPT      := $(if $(MACRO_CLOCK_PLAN),flow/macro_clock_plan.tcl)

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their dates.
# Each key covers the stage's own inputs and the key of the stage before it,
# and names the stamp file that marks the stage as done.
content_key = $(shell cat $(wildcard $(1)) /dev/null | sha256sum | cut -c1-16)

SYNTH_KEY     := $(call content_key,$(RTL_SOURCES) $(CONSTRAINTS) $(SYNTH_SCRIPT) flow/flow.mk tools/tools.mk)-$(SLICES_PER_CELL)-$(CORE_PERIOD_PS)
FLOORPLAN_KEY := $(call content_key,$(OUTLINE_FILE) $(FLOW_COMMON) $(CONSTRAINTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power_grid.tcl flow/scan_swap.tcl $(PIN_PLACES_DEF))-$(SYNTH_KEY)
PLACE_KEY     := $(call content_key,$(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl)-$(FLOORPLAN_KEY)
CTS_KEY       := $(call content_key,$(FLOW_CORNERS) $(CONSTRAINTS) $(LAYOUT_OPTIONS) flow/cts.tcl $(PLAN_SCRIPT))-$(PLACE_KEY)$(if $(MACRO_CLOCK_PLAN),-plan)
ROUTE_KEY     := $(call content_key,$(FLOW_CORNERS) $(CONSTRAINTS) $(LAYOUT_OPTIONS) flow/route.tcl $(PLAN_SCRIPT))-$(CTS_KEY)
FINAL_KEY     := $(call content_key,$(FLOW_CORNERS) $(CONSTRAINTS) $(LAYOUT_OPTIONS) flow/final.tcl flow/gds_merge.py)-$(ROUTE_KEY)
VIEWS_KEY     := $(call content_key,flow/corridor_tm_settings.tcl $(CONSTRAINTS) flow/views.tcl)-$(FINAL_KEY)

SYNTH_STAMP     := $(FLOW_DIR)/synth/done.$(SYNTH_KEY)
FLOORPLAN_STAMP := $(FLOW_DIR)/floorplan/done.$(FLOORPLAN_KEY)
PLACE_STAMP     := $(FLOW_DIR)/place/done.$(PLACE_KEY)
CTS_STAMP       := $(FLOW_DIR)/cts/done.$(CTS_KEY)
ROUTE_STAMP     := $(FLOW_DIR)/route/done.$(ROUTE_KEY)
FINAL_STAMP     := $(FLOW_DIR)/final/done.$(FINAL_KEY)
VIEWS_STAMP     := $(FLOW_DIR)/views/done.$(VIEWS_KEY)

SYNTH_NETLIST := $(FLOW_DIR)/synth/corridor_tm.v
FLOORPLAN_DB  := $(FLOW_DIR)/floorplan/floorplan.odb
PLACE_DB      := $(FLOW_DIR)/place/place.odb
PLACE_DEF     := $(FLOW_DIR)/place/place.def
PLACE_NETLIST := $(FLOW_DIR)/place/place.v
CTS_DB        := $(FLOW_DIR)/cts/cts.odb
CTS_DEF       := $(FLOW_DIR)/cts/cts.def
ROUTE_DB      := $(FLOW_DIR)/route/route.odb
FINAL_DEF     := $(FLOW_DIR)/final/corridor_tm.def
FINAL_GDS     := $(FLOW_DIR)/final/corridor_tm.gds

.PHONY: synth outline floorplan place congestion picture check-flow check-floorplan check-floorplan-bad early ci-flow
.PHONY: cts route final views congestion-map layout-picture layout-picture-small

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(SYNTH_STAMP)

# Synthesis reads a copy of the RTL, which the equivalence check reads too,
# so that both see the same text while the sources are being edited.
SYNTH_RTL := $(addprefix $(FLOW_DIR)/synth/rtl/,$(notdir $(RTL_SOURCES)))

$(SYNTH_STAMP):
	rm -rf $(FLOW_DIR)/synth
	mkdir -p $(FLOW_DIR)/synth/rtl
	cp $(RTL_SOURCES) $(FLOW_DIR)/synth/rtl/
	CORE_PERIOD=$(CORE_PERIOD_PS) $(SYNTHESIZE) $(FLOW_DIR)/synth $(SLICES_PER_CELL) $(SYNTH_RTL) > $(FLOW_DIR)/synth/synth.log 2>&1 || (tail -20 $(FLOW_DIR)/synth/synth.log; exit 1)
	touch $@

# The outline is frozen with the RTL, so it is written only on request.
outline: $(SYNTH_STAMP)
	SYNTH_NETLIST=$(SYNTH_NETLIST) OUTLINE_FILE=$(OUTLINE_FILE) $(LAYOUT) flow/size_outline.tcl > $(FLOW_DIR)/synth/outline.log 2>&1 || (tail -20 $(FLOW_DIR)/synth/outline.log; exit 1)
	tail -1 $(FLOW_DIR)/synth/outline.log

floorplan: $(FLOORPLAN_STAMP)

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -rf $(FLOW_DIR)/floorplan
	mkdir -p $(FLOW_DIR)/floorplan
	CORE_PERIOD=$(CORE_PERIOD_PS) $(if $(PIN_PLACES_DEF),PIN_PLACES_DEF=$(PIN_PLACES_DEF)) \
	    SYNTH_NETLIST=$(SYNTH_NETLIST) OUTLINE_FILE=$(OUTLINE_FILE) STAGE_DIR=$(FLOW_DIR)/floorplan \
	    $(LAYOUT) flow/floorplan.tcl > $(FLOW_DIR)/floorplan/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/floorplan/floorplan.log; exit 1)
	touch $@

place: $(PLACE_STAMP)

$(PLACE_STAMP): | $(FLOORPLAN_STAMP)
	rm -rf $(FLOW_DIR)/place
	mkdir -p $(FLOW_DIR)/place
	CORE_PERIOD=$(CORE_PERIOD_PS) FLOORPLAN_DB=$(FLOORPLAN_DB) STAGE_DIR=$(FLOW_DIR)/place \
	    $(LAYOUT) flow/place.tcl > $(FLOW_DIR)/place/place.log 2>&1 || (tail -20 $(FLOW_DIR)/place/place.log; exit 1)
	touch $@

# Trial global route for the congestion of the macro channels
congestion: $(PLACE_STAMP)
	PLACE_DB=$(PLACE_DB) STAGE_DIR=$(FLOW_DIR)/place \
	    $(LAYOUT) flow/congestion.tcl > $(FLOW_DIR)/place/congestion.log 2>&1 || (tail -20 $(FLOW_DIR)/place/congestion.log; exit 1)
	grep -A14 'Routing resources analysis' $(FLOW_DIR)/place/congestion.log || grep -i overflow $(FLOW_DIR)/place/congestion.log | tail -5

picture: $(FLOW_DIR)/place/place.png

$(FLOW_DIR)/place/place.png: $(PLACE_STAMP)
	PICTURE_DEF=$(PLACE_DEF) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/place/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/place/picture.log; exit 1)

# ----------------------------------------------------------------------------
# Clock tree, routing and hand-off views
# ----------------------------------------------------------------------------

cts: $(CTS_STAMP)

$(CTS_STAMP): | $(PLACE_STAMP)
	rm -rf $(FLOW_DIR)/cts
	mkdir -p $(FLOW_DIR)/cts
	CORE_PERIOD=$(CORE_PERIOD_PS) PLACE_DB=$(PLACE_DB) $(if $(MACRO_CLOCK_PLAN),MACRO_CLOCK_PLAN=1) LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) STAGE_DIR=$(FLOW_DIR)/cts \
	    $(LAYOUT) flow/cts.tcl > $(FLOW_DIR)/cts/cts.log 2>&1 || (tail -20 $(FLOW_DIR)/cts/cts.log; exit 1)
	touch $@

route: $(ROUTE_STAMP)

$(ROUTE_STAMP): | $(CTS_STAMP)
	rm -rf $(FLOW_DIR)/route
	mkdir -p $(FLOW_DIR)/route
	CORE_PERIOD=$(CORE_PERIOD_PS) CTS_DB=$(CTS_DB) $(if $(MACRO_CLOCK_PLAN),MACRO_CLOCK_PLAN=1) LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) STAGE_DIR=$(FLOW_DIR)/route \
	    $(LAYOUT) flow/route.tcl > $(FLOW_DIR)/route/route.log 2>&1 || (tail -20 $(FLOW_DIR)/route/route.log; exit 1)
	touch $@

# The cells of the kit get their drawn layout, and the macros, which have
# none, stay empty boxes.
final: $(FINAL_STAMP)

$(FINAL_STAMP): | $(ROUTE_STAMP)
	rm -rf $(FLOW_DIR)/final
	mkdir -p $(FLOW_DIR)/final
	CORE_PERIOD=$(CORE_PERIOD_PS) ROUTE_DB=$(ROUTE_DB) LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) STAGE_DIR=$(FLOW_DIR)/final \
	    $(LAYOUT) flow/final.tcl > $(FLOW_DIR)/final/final.log 2>&1 || (tail -20 $(FLOW_DIR)/final/final.log; exit 1)
	GDS_TOP=corridor_tm GDS_DEF=$(FINAL_DEF) GDS_OUT=$(FINAL_GDS) GDS_ALLOW_EMPTY='^fake' \
	    $(GDS_MERGE) > $(FLOW_DIR)/final/gds_merge.log 2>&1 || (tail -20 $(FLOW_DIR)/final/gds_merge.log; exit 1)
	touch $@

# Abstract, Liberty at each corner and mode SDCs for integration
views: $(VIEWS_STAMP)

# Views of one routed database: $(1) database, $(2) its SPEF, $(3) folder,
# $(4) core clock period in ps
define write_views
	rm -rf $(3)
	mkdir -p $(3)
	for corner in SS TT FF; do \
	    FINAL_DB=$(1) FINAL_SPEF=$(2) CORE_PERIOD=$(4) VIEW_CORNER=$$corner \
	        STAGE_DIR=$(3) $(LAYOUT) flow/views.tcl > $(3)/views_$$corner.log 2>&1 \
	        || { tail -20 $(3)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    FINAL_DB=$(1) FINAL_SPEF=$(2) CORE_PERIOD=$(4) VIEW_CORNER=SS VIEW_MODE=$$mode \
	        STAGE_DIR=$(3) $(LAYOUT) flow/views.tcl > $(3)/views_$$mode.log 2>&1 \
	        || { tail -20 $(3)/views_$$mode.log; exit 1; }; \
	done
endef

$(VIEWS_STAMP): | $(FINAL_STAMP)
	$(call write_views,$(FLOW_DIR)/final/corridor_tm.odb,$(FLOW_DIR)/final/corridor_tm.spef,$(FLOW_DIR)/views,$(CORE_PERIOD_PS))
	touch $@

# Congestion of a global route of the placement with its clock tree
congestion-map: $(FLOW_DIR)/route/congestion.png

$(FLOW_DIR)/route/congestion.png: $(CTS_STAMP) | $(ROUTE_STAMP)
	PICTURE_DEF=$(CTS_DEF) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads 8 -exit flow/congestion_map.tcl > $(FLOW_DIR)/route/congestion_map.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/route/congestion_map.log; exit 1)

layout-picture: $(FLOW_DIR)/final/corridor_tm.png

$(FLOW_DIR)/final/corridor_tm.png: $(FINAL_STAMP)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/layout_picture.tcl > $(FLOW_DIR)/final/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/final/picture.log; exit 1)

# The README's copy of the same picture: the same pixels, reduced to a palette
# of 32 colours by ImageMagick, which keeps it near a fifth of the size.
layout-picture-small: $(FLOW_DIR)/final/corridor_tm_small.png

$(FLOW_DIR)/final/corridor_tm_small.png: $(FLOW_DIR)/final/corridor_tm.png
	convert $< -dither None -colors 32 \
	    -set comment "Generated by make layout-picture-small from the routed DEF" PNG8:$@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Unmatched constraints, unconstrained endpoints, illegal macros, open supplies
check-flow: $(PLACE_STAMP)
	CHECK_DB=$(PLACE_DB) $(LAYOUT) flow/checks.tcl > $(FLOW_DIR)/place/checks.log 2>&1; \
	    status=$$?; grep -E '^(FAULT|flow checks)' $(FLOW_DIR)/place/checks.log; exit $$status

# Floorplan and scan targets of the placed design
check-floorplan: $(PLACE_STAMP)
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) --outline $(OUTLINE_FILE) --settings flow/corridor_tm_settings.tcl

# The check must reject a placement that breaks the targets, by name and not
# by a crash: the turned macro and the PDCP pin on the east edge must show.
check-floorplan-bad:
	mkdir -p $(FLOW_DIR)
	python3 scripts/check_floorplan.py --def tests/cases/check_floorplan/bad_place.def \
	    --outline $(OUTLINE_FILE) --settings flow/corridor_tm_settings.tcl > $(FLOW_DIR)/check_floorplan_bad.log; \
	    status=$$?; cat $(FLOW_DIR)/check_floorplan_bad.log; \
	    test $$status -eq 1 && grep -q '^macro orientation R0 or MY *FAIL' $(FLOW_DIR)/check_floorplan_bad.log \
	        && grep -q '^pin sides *FAIL' $(FLOW_DIR)/check_floorplan_bad.log

# The recipe is in tools/tools.mk.
equivalence: $(PLACE_STAMP)

early: $(PLACE_STAMP)
	signoff run signoff/corridor_tm.toml --early $(PLACE_DEF)

ci-flow: check-flow check-floorplan check-floorplan-bad equivalence early
