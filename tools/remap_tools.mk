# ----------------------------------------------------------------------------
# remap_tools.mk : eqcheck comparison of the released and revised netlists
# ----------------------------------------------------------------------------

REMAP_TOOLS := tools/remap_tools.mk tools/remap_compare.py

# Arguments: released netlist, revision netlist, folder. eqcheck refuses
# paths through links and inputs in its working folder, so it runs in the
# real folder with its inputs one level below. A register-by-register job
# ends with exit 2 and the list of points that differ; any other exit is a
# failure, since the revision must differ and the answer must be complete.
define remap_compare
	rm -rf $(3)
	mkdir -p $(3)/inputs
	python3 scripts/eco_cones.py compare --released $(1) --revision $(2) --lef-dir $(PLATFORM_LEF_DIR) --out $(3)/inputs
	python3 tools/remap_compare.py job --folder $$(realpath $(3)) --platform $(FLOW_HOME)/platforms/asap7
	cd $$(realpath $(3)) && eqcheck --config job.yaml > compare.log 2>&1; \
	    status=$$?; tail -3 compare.log; \
	    test $$status -eq 2 || { echo "remap_compare: FAIL eqcheck exit $$status, expected 2 with the points that differ"; exit 1; }
	python3 tools/remap_compare.py points --folder $$(realpath $(3))
endef
