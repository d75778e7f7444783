# ----------------------------------------------------------------------------
# tools.mk : tool commands for synthesis, layout and equivalence
# ----------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE   := gatesyn $(SYNTH_SCRIPT)
LAYOUT       := laypnr -exit
GDS_MERGE    := klayout -zz -r flow/gds_merge.py

# Options of the router's own commands, sourced by the layout stages
LAYOUT_OPTIONS := tools/layout_options.tcl

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# The checker refuses inputs in its working folder and paths through links,
# so the job runs in the real folder with its inputs one level below.
EQUIV_DIR  = $(realpath $(FLOW_DIR))/equivalence
EQUIV_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

.PHONY: equivalence

equivalence:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	gatesyn ref --top corridor_tm -G SLICES_PER_CELL=$(SLICES_PER_CELL) \
	    $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out -o $(EQUIV_DIR)/inputs/reference.v \
	    --findings $(EQUIV_DIR)/inputs/findings.txt $(SYNTH_RTL) > $(EQUIV_DIR)/reference.log 2>&1 \
	    || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)
	python3 tools/equivalence_job.py --netlist $(PLACE_NETLIST) --stages $(realpath $(FLOW_DIR))/synth/hints \
	    --folder $(EQUIV_DIR) --platform $(FLOW_HOME)/platforms/asap7
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > check.log 2>&1; \
	    status=$$?; tail -5 check.log; exit $$status
