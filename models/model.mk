# ============================================================================
# model.mk   Protocol model checks of the recovery and buffer units
# ============================================================================

# The top Makefile keeps its own first target as the default goal
model_saved_goal := $(.DEFAULT_GOAL)

# Tools and settings
MODEL_DIR     := models
MODEL_BUILD   := build/models
MODEL_NAMES   := recovery_messages pipelines
MODEL_RUMUR   := rumur
MODEL_CC      := cc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_THREADS := 2
MODEL_TIMEOUT := 600

MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

# The checker comes from the distribution's package of the same name
.PHONY: model-checker
model-checker:
	@command -v $(MODEL_RUMUR) > /dev/null || \
	  { apt-get update -q > /dev/null && apt-get install -y -q rumur > /dev/null; } || \
	  { echo "model: cannot install rumur"; exit 1; }

# Verifier source and binary
$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-checker
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier): $(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run, always. A time-out, a crash, an error or an unreached cover fails.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*: running (limit $(MODEL_TIMEOUT) s)"
	@status=0; \
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E "not hit|error trace for" -A2 $(MODEL_BUILD)/$*.log | head -20; \
	grep -A2 "^Status:" $(MODEL_BUILD)/$*.log | tail -1; \
	grep -A2 "^State Space Explored:" $(MODEL_BUILD)/$*.log | tail -1; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAILED (exit $$status, log $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi; \
	echo "model $*: passed"

.DEFAULT_GOAL := $(model_saved_goal)
