# ============================================================================
# model.mk  Murphi checks of the table ordering rules
# ============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := entry pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

MODEL_FLAGS_entry    := --deadlock-detection stuck
MODEL_FLAGS_pipeline := --deadlock-detection stuck --pack-state off

MODEL_RUNS := $(MODEL_NAMES:%=model-%)

.PHONY: model $(MODEL_RUNS)

model: $(MODEL_RUNS)

# ----------------------------------------------------------------------------
# Generate and compile
# ----------------------------------------------------------------------------

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier): $(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# A run that times out, stops on an error or prints no verdict fails.
$(MODEL_RUNS): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*"
	@status=0; \
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -v 'states explored in' $(MODEL_BUILD)/$*.log | tail -n 60; \
	  grep -A 2 'error trace for' $(MODEL_BUILD)/$*.log; \
	  echo "model $* failed (exit $$status, log $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi; \
	grep -A 2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1
