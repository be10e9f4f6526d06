# Protocol models, run outside CI

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build
OUT := $(BUILD)/model
MODELS := park_order walk_pipeline
THREADS ?= 2
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC := cc
CFLAGS := -O2 -mcx16

.PHONY: model clean $(addprefix run-,$(MODELS))
model: $(addprefix run-,$(MODELS))

.SECONDARY:

$(OUT)/%.c: %.m | $(OUT)
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --max-errors 1 $< -o $@

$(OUT)/%: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A verifier passes only when it exits 0 within the time limit and prints
# its clean status line.
$(addprefix run-,$(MODELS)): run-%: $(OUT)/%
	@echo "model: checking $*"
	@timeout $(TIME_LIMIT) $< > $(OUT)/$*.log 2>&1; status=$$?; \
	  grep -A3 -E "^Status:|error trace for" $(OUT)/$*.log | grep -v "^--"; \
	  grep -E "states, .* rules fired" $(OUT)/$*.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(OUT)/$*.log; then \
	    echo "model: $* FAILED (exit $$status, log $(OUT)/$*.log)"; exit 1; fi

$(OUT):
	mkdir -p $@

clean:
	rm -rf $(OUT)
