# ============================================================
# model.mk  Protocol model checks for make model
# ============================================================

MODEL_SRC     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   := build/model
MODEL_NAMES   := messages engine
MODEL_THREADS := 4
MODEL_LIMIT   := 300
MODEL_CC      ?= gcc

.PHONY: model model-tools $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

# Missing tools stop the run instead of skipping a model
model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# A verifier exits 1 on an error or deadlock, and timeout exits 124
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_SRC)/%.m | model-tools
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: timeout after $(MODEL_LIMIT) s"; exit 1; fi; \
	grep -A3 "^State Space Explored" $(MODEL_BUILD)/$*.log | grep "states," || true; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A2 "error trace for" $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAILED (exit $$status, log $(MODEL_BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "model $*: passed"
