# ----------------------------------------------------------------------------
# lp_checks.mk : frame of the low-power revision against the releases
# ----------------------------------------------------------------------------

FRAME_BASE_DEF  := build/flow/final/corridor_tm.def
FRAME_BASE_LEF  := build/flow/views/corridor_tm.lef
FRAME_REMAP_DEF := build/remap/eco/corridor_tm.def
FRAME_REMAP_LEF := build/remap/views/corridor_tm.lef
FRAME_LP_DEF    := $(LP_FLOW_DIR)/final/corridor_tm.def
FRAME_LP_LEF    := $(LP_FLOW_DIR)/views/corridor_tm.lef
FRAME_CASES     := tests/cases/check_frame
FRAME_LOG_DIR   := build/checks/frame

.PHONY: check-lp-frame check-lp-frame-bad

# ----------------------------------------------------------------------------
# Drop-in frame
# ----------------------------------------------------------------------------

# The revision must drop into the SoC in place of the base and the remap
# revision alike, so it is held to both. The layouts are not made
# prerequisites, to avoid a rebuild of a released revision from here, and the
# check fails on a file that is missing.
check-lp-frame: scripts/check_frame.py scripts/netlist_reader.py
	status=0; \
	python3 scripts/check_frame.py --ref-def $(FRAME_BASE_DEF) --def $(FRAME_LP_DEF) \
	    --ref-lef $(FRAME_BASE_LEF) --lef $(FRAME_LP_LEF) || status=1; \
	python3 scripts/check_frame.py --ref-def $(FRAME_REMAP_DEF) --def $(FRAME_LP_DEF) \
	    --ref-lef $(FRAME_REMAP_LEF) --lef $(FRAME_LP_LEF) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Arguments: log name, DEF, LEF, expected verdict. The reference is the
# frame of tests/cases/check_frame in both views.
define frame_bad
	python3 scripts/check_frame.py --ref-def $(FRAME_CASES)/frame.def --def $(2) \
	    --ref-lef $(FRAME_CASES)/frame.lef --lef $(3) > $(FRAME_LOG_DIR)/$(1).log; \
	    status=$$?; cat $(FRAME_LOG_DIR)/$(1).log; \
	    test $$status -eq 1 && grep -q '^check_frame: FAIL $(4)' $(FRAME_LOG_DIR)/$(1).log
endef

FRAME_PIN_MOVED     := DEF pins: 1 of 5 differ, first rlc_valid place PLACED ( 39958 10004 ) N, reference PLACED ( 39958 8004 ) N$$
FRAME_MACRO_FLIPPED := DEF macros: 1 of 3 differ, first u_store.gen_bank.*1.*u_bank.u_macro orientation FN, reference N$$
FRAME_PIN_SHAPE     := LEF pins of corridor_tm: 1 of 5 differ, first rlc_valid 1 shapes removed, 1 added, \
                       first removed .M4 RECT 39.916 7.992 40 8.016., first added .M4 RECT 39.916 7.98 40 8.028.$$
FRAME_NO_LEF        := cannot check: .*missing.lef

# A moved pin, a mirrored macro and a wider LEF pin must each fail by name,
# and so must a LEF that is not there.
check-lp-frame-bad: scripts/check_frame.py scripts/netlist_reader.py \
                    $(addprefix $(FRAME_CASES)/,frame.def pin_moved.def macro_flipped.def frame.lef pin_shape.lef)
	mkdir -p $(FRAME_LOG_DIR)
	$(call frame_bad,pin_moved,$(FRAME_CASES)/pin_moved.def,$(FRAME_CASES)/frame.lef,$(FRAME_PIN_MOVED))
	$(call frame_bad,macro_flipped,$(FRAME_CASES)/macro_flipped.def,$(FRAME_CASES)/frame.lef,$(FRAME_MACRO_FLIPPED))
	$(call frame_bad,pin_shape,$(FRAME_CASES)/frame.def,$(FRAME_CASES)/pin_shape.lef,$(FRAME_PIN_SHAPE))
	$(call frame_bad,missing_lef,$(FRAME_CASES)/frame.def,$(FRAME_CASES)/missing.lef,$(FRAME_NO_LEF))
