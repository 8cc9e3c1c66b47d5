# MURPHI MODELS

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
MODEL_NAMES := messages pipeline

.PHONY: model $(addprefix model-,$(MODEL_NAMES))
.SECONDARY:

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on a violated invariant, an error statement or a
# deadlock. A run past the time limit fails too, because the model must be cut.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -A 2 'State Space Explored' $(MODEL_BUILD)/$*.log
