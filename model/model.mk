# ==============================================================================
# model.mk
# Murphi models and the reference model self-test
# ==============================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
RUMUR         ?= rumur
MODEL_CC      ?= cc

MODEL_NAMES := messages pipeline
MODEL_LOGS  := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.PHONY: model model-reference
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)

model: $(MODEL_LOGS) model-reference

model-reference:
	python3 $(MODEL_DIR)/skylark_ref.py --self-test

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# The log is kept only when the verifier finds no error, so a failed run repeats.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	$< > $@.partial 2>&1 || { tail -n 60 $@.partial; exit 1; }
	grep -E 'cover|error|states,' $@.partial
	mv $@.partial $@
