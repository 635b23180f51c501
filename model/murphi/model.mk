# ============================================================================
# model.mk  Build and run the Murphi protocol models
# ============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := half_messages half_pipeline
MODEL_FAULTS  := $(basename $(notdir $(wildcard $(MODEL_SOURCE)/faults/*.patch)))

# Each verifier searches with four threads and proves liveness with one.
RUMUR         ?= rumur
RUMUR_FLAGS   := --threads 4 --pack-state off
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_LIBS    := -lpthread
MODEL_SECONDS := 300

.PHONY: model model-faults
.SECONDARY: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).c $(MODEL_BUILD)/$(name).verifier)

# ----------------------------------------------------------------------------
# Clean models: every one must pass within the time limit
# ----------------------------------------------------------------------------

# The run targets are never made as files, so every call runs the models.
model: $(addprefix model-run-,$(MODEL_NAMES))

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< $(MODEL_LIBS)

model-run-%: $(MODEL_BUILD)/%.verifier
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h "states, \|error(s) found\|No error found" $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'; \
	echo "$*: exit $$status after $$seconds s"; \
	if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -E "failed|deadlock|violated" $(MODEL_BUILD)/$*.log; exit 1; fi

# ----------------------------------------------------------------------------
# Known faults: every patched model must fail with its expected message
# ----------------------------------------------------------------------------

model-faults: $(addprefix model-fault-,$(MODEL_FAULTS))

model-fault-%: $(MODEL_SOURCE)/faults/%.patch
	@mkdir -p $(MODEL_BUILD)/faults
	@target=$$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $< | head -1); \
	expect=$$(sed -n 's/^# expect: //p' $<); \
	patch --silent --output=- $(MODEL_SOURCE)/$$target $< > $(MODEL_BUILD)/faults/$*.m || exit 1; \
	$(RUMUR) --quiet $(RUMUR_FLAGS) --output $(MODEL_BUILD)/faults/$*.c $(MODEL_BUILD)/faults/$*.m || exit 1; \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/faults/$* $(MODEL_BUILD)/faults/$*.c $(MODEL_LIBS) || exit 1; \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/faults/$* > $(MODEL_BUILD)/faults/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "$*: not caught (exit $$status)"; exit 1; fi; \
	if ! grep -qF -- "$$expect" $(MODEL_BUILD)/faults/$*.log; then \
	  echo "$*: failed for another reason"; grep -E "failed|deadlock|violated" $(MODEL_BUILD)/faults/$*.log; exit 1; fi; \
	echo "$*: caught, $$expect"
