# ----------------------------------------------------------------------------
# lp_unit.mk : unit test of the low-power macro clock gates
# ----------------------------------------------------------------------------

LP_UNIT_DIR    := $(LP_DIR)/unit
LP_UNIT_BENCH  := tests/unit/lp_macro_gate_tb.sv
LP_UNIT_SHARED := rtl/clock_gate.sv $(MACRO_MODELS) $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
LP_UNIT_SEEDS  := 1 2

# Runs go one at a time, which holds the simulator to its two threads.
# Arguments: file list, seed, log
lp_unit_run = timeout 600 $(call SIMULATE_RTL,$(1),lp_macro_gate_tb) +seed=$(2) > $(3) 2>&1

# Arguments: folder, bank wrapper, table wrapper
lp_unit_files = printf '%s\n' $(LP_UNIT_BENCH) $(2) $(3) $(LP_UNIT_SHARED) > $(1)/files.f

.PHONY: lp-gate-unit lp-gate-unit-bad

# ----------------------------------------------------------------------------
# Revision's wrappers
# ----------------------------------------------------------------------------

# A run passes on a clean exit with the verdict as its last line, so a crash
# or time-out is a failure. Arguments: folder, bank wrapper, table wrapper
define lp_gate_unit
	rm -rf $(1)
	mkdir -p $(1)
	$(call lp_unit_files,$(1),$(2),$(3))
	failed=0; \
	for seed in $(LP_UNIT_SEEDS); do \
	    log=$(1)/seed_$$seed.log; \
	    $(call lp_unit_run,$(1)/files.f,$$seed,$$log); \
	    status=$$?; \
	    if test $$status -eq 0 && test "$$(tail -n 1 $$log)" = "PASS lp_macro_gate_tb"; then \
	        echo "lp_gate_unit: PASS seed $$seed, $$log"; \
	    else \
	        echo "lp_gate_unit: FAIL seed $$seed (exit $$status), see $$log"; failed=1; \
	    fi; \
	    grep -h '^PASS [a-z ]*:\|^FAIL [a-z ]*:' $$log | sed 's/^/    /'; \
	done; \
	test $$failed -eq 0
endef

lp-gate-unit: $(LP_WRAPPERS) $(LP_UNIT_BENCH) $(LP_UNIT_SHARED)
	$(call lp_gate_unit,$(LP_UNIT_DIR)/revision,$(LP_WRAPPERS))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each copy changes one gate of a wrapper: the bank gate always enabled, the
# table read gate held in test mode, and the table write gate opened by the
# read enable. The first two only add clock edges, which no port of the block
# shows.
LP_UNIT_BAD := bank_enable read_test_mode write_by_read

lp-gate-unit-bad: $(LP_WRAPPERS) $(LP_UNIT_BENCH) $(LP_UNIT_SHARED)
	rm -rf $(addprefix $(LP_UNIT_DIR)/,$(LP_UNIT_BAD))
	mkdir -p $(addprefix $(LP_UNIT_DIR)/,$(LP_UNIT_BAD))
	sed "/u_clock_gate/,/);/ s/\(\.enable *\)(enable)/\1(1'b1)/" lp/rtl/desc_bank_ram.sv \
	    > $(LP_UNIT_DIR)/bank_enable/desc_bank_ram.sv
	sed "/u_read_gate/,/);/ s/\(\.test_mode *\)(test_mode)/\1(1'b1)/" lp/rtl/bearer_table_ram.sv \
	    > $(LP_UNIT_DIR)/read_test_mode/bearer_table_ram.sv
	sed "/u_write_gate/,/);/ s/\(\.enable *\)(write_enable)/\1(read_enable)/" lp/rtl/bearer_table_ram.sv \
	    > $(LP_UNIT_DIR)/write_by_read/bearer_table_ram.sv
	for copy in bank_enable/desc_bank_ram read_test_mode/bearer_table_ram write_by_read/bearer_table_ram; do \
	    if cmp -s lp/rtl/$$(basename $$copy).sv $(LP_UNIT_DIR)/$$copy.sv; then \
	        echo "lp_gate_unit_bad: FAIL $$copy.sv is unchanged, the gate's line was not found"; exit 1; \
	    fi; \
	done
	$(call lp_unit_files,$(LP_UNIT_DIR)/bank_enable,$(LP_UNIT_DIR)/bank_enable/desc_bank_ram.sv,lp/rtl/bearer_table_ram.sv)
	$(call lp_unit_files,$(LP_UNIT_DIR)/read_test_mode,lp/rtl/desc_bank_ram.sv,$(LP_UNIT_DIR)/read_test_mode/bearer_table_ram.sv)
	$(call lp_unit_files,$(LP_UNIT_DIR)/write_by_read,lp/rtl/desc_bank_ram.sv,$(LP_UNIT_DIR)/write_by_read/bearer_table_ram.sv)
	failed=0; \
	expect_failure() { \
	    log=$(LP_UNIT_DIR)/$$1/seed_1.log; \
	    $(call lp_unit_run,$(LP_UNIT_DIR)/$$1/files.f,1,$$log); \
	    status=$$?; \
	    line=$$(grep -m 1 "$$2" $$log); \
	    if test $$status -ne 0 && grep -q '^FAIL lp_macro_gate_tb: ' $$log && test -n "$$line"; then \
	        echo "lp_gate_unit_bad: PASS $$1 fails, $$line"; \
	    else \
	        echo "lp_gate_unit_bad: FAIL $$1 did not fail on '$$2' (exit $$status), see $$log"; failed=1; \
	    fi; \
	}; \
	expect_failure bank_enable '^FAIL bank clk: [0-9]* of [0-9]* functional cycles wrong$$'; \
	expect_failure read_test_mode '^FAIL table rclk: [0-9]* of [0-9]* functional cycles wrong$$'; \
	expect_failure write_by_read '^FAIL table wclk: [0-9]* of [0-9]* functional cycles wrong$$'; \
	test $$failed -eq 0
