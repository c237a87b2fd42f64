# Four-state reset run of the whole block

XPROP_SIM := poppy sim
XPROP_DIR := build/xprop
XPROP_FILES ?= tests/xprop/nrx_xprop.f
XPROP_SEED ?= 1
XPROP_LOG ?= $(XPROP_DIR)/seed$(XPROP_SEED).log

.PHONY: xprop

# Registers and memories start unknown, which is the simulator's default, so no start option is given.
xprop:
	@mkdir -p $(XPROP_DIR)
	@echo "xprop: $(XPROP_FILES), seed $(XPROP_SEED), log $(XPROP_LOG)"
	@{ $(XPROP_SIM) -f $(XPROP_FILES) --top nrx_xprop_tb --seed $(XPROP_SEED) --timescale 1ns/1ps --threads 4 \
	  2>&1; echo $$? > $(XPROP_LOG).rc; } | tee $(XPROP_LOG) | grep -iE "^xprop:|error" || true
	@rc=$$(cat $(XPROP_LOG).rc); rm -f $(XPROP_LOG).rc; \
	  grep -q "^xprop: PASS" $(XPROP_LOG) && [ "$$rc" -eq 0 ] || { echo "xprop: FAILED (exit $$rc)"; exit 1; }
