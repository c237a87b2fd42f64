# Protocol models

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_DIR)/../build/placement/model
MODEL_THREADS ?= 4
MODELS := messages pipeline

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck $< -o $@

$(addprefix $(MODEL_BUILD)/,$(MODELS)): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# run a model and fail unless the verifier reports no error
$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%
	@echo "model $*: checking"
	@$< > $(MODEL_BUILD)/$*.log 2>&1 || true
	@grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | tail -1
	@grep -q "No error found" $(MODEL_BUILD)/$*.log || { grep -m3 -E "failed|deadlock" $(MODEL_BUILD)/$*.log; echo "model $*: FAILED"; exit 1; }
	@echo "model $*: passed"
