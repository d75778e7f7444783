# ----------------------------------------------------------------------------
# model.mk : protocol model checks, run outside CI
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================

MODEL_DIR      ?= model
MODEL_BUILD    ?= build/model
MODEL_THREADS  ?= 2
MODEL_TIME     ?= 300
MODEL_CFLAGS   := -std=c11 -O2 -mcx16
RUMUR          ?= rumur

# The queue model does not close within the time limit, so it is checked to
# a depth of QUEUE_BOUND cycles and the variants run until their first error.
QUEUE_BOUND    ?= 18

HANDSHAKE_VARIANTS := 1 2 3
QUEUE_VARIANTS     := 1 2 3 4 5 6
LIST_VARIANTS      := 1 2

# ============================================================================
# Targets
# ============================================================================

.PHONY: model model-variants model-clean

model: $(MODEL_BUILD)/config_handshake.pass $(MODEL_BUILD)/queue_pipeline.pass \
	$(MODEL_BUILD)/list_upkeep.pass

model-variants: \
	$(foreach v,$(HANDSHAKE_VARIANTS),$(MODEL_BUILD)/config_handshake_v$(v).fail) \
	$(foreach v,$(QUEUE_VARIANTS),$(MODEL_BUILD)/queue_pipeline_v$(v).fail) \
	$(foreach v,$(LIST_VARIANTS),$(MODEL_BUILD)/list_upkeep_v$(v).fail)

model-clean:
	rm -rf $(MODEL_BUILD)

# ============================================================================
# Design
# ============================================================================

$(MODEL_BUILD)/config_handshake.c: $(MODEL_DIR)/config_handshake.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/queue_pipeline.c: $(MODEL_DIR)/queue_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --bound $(QUEUE_BOUND) --deadlock-detection off --output $@ $<

# The list model explores about 3.5 million states, which takes about three
# minutes on four threads and more than five on two.
LIST_THREADS ?= 4

$(MODEL_BUILD)/list_upkeep.c: $(MODEL_DIR)/list_upkeep.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(LIST_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out or any error fails the target.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIME) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | tee $@

# ============================================================================
# Variants with one fix removed, each expected to fail
# ============================================================================

$(MODEL_BUILD)/config_handshake_v%.m: $(MODEL_DIR)/config_handshake.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  VARIANT *: 0;/  VARIANT : $*;/' $< > $@

$(MODEL_BUILD)/queue_pipeline_v%.m: $(MODEL_DIR)/queue_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  VARIANT *: 0;/  VARIANT : $*;/' $< > $@

# Without picks no list is popped for a turn end, so the first error is the
# stale bearer left behind a ready head.
$(MODEL_BUILD)/list_upkeep_v%.m: $(MODEL_DIR)/list_upkeep.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  VARIANT *: 0;/  VARIANT : $*;/' -e 's/^  PICKS *: 2;/  PICKS : 0;/' $< > $@

$(MODEL_BUILD)/%_variant.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

# A variant passes this check only when the verifier reports an error trace.
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%_variant.c
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$*_variant $< -lpthread
	! timeout $(MODEL_TIME) $(MODEL_BUILD)/$*_variant > $(MODEL_BUILD)/$*.log 2>&1
	grep -q "error trace" $(MODEL_BUILD)/$*.log
	grep -E "failed|read of undefined" $(MODEL_BUILD)/$*.log | head -1 | tee $@
