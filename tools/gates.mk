# ============================================================
# gates.mk  Gate mutant check of release 1.3 in the simulator
# ============================================================

# Each hand-made mutant of the macro clock gates (tests/cases/gate_*.patch)
# is applied to a copy of the revision's patched sources and run in the
# simulator with the kit's cell models: it must fail at least one run, while
# the unmutated sources pass them all (tools/gate_mutants.sh). The bad case
# is a mutant that changes only a comment, which must survive and fail the
# check.
GATE_MUTANT_DIR   ?= $(LP_DIR)/gate_mutants
GATE_MUTANT_CASES := $(sort $(wildcard tests/cases/gate_*.patch))
GATE_MUTANT_BAD   := tests/cases/noop_gate_bad.patch
GATE_MUTANT_KIT   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_MUTANT_RUN    = tools/gate_mutants.sh lp/design_lp.json $(LP_SRC)

.PHONY: gate-mutants gate-mutants-bad
gate-mutants: lp-sources
	@test -n "$(GATE_MUTANT_CASES)" || { echo "gate-mutants: no mutant in tests/cases"; exit 1; }
	$(GATE_MUTANT_RUN) $(GATE_MUTANT_DIR) $(GATE_MUTANT_KIT) $(THREADS) $(GATE_MUTANT_CASES)

gate-mutants-bad: lp-sources
	@mkdir -p $(LP_DIR)
	@if $(GATE_MUTANT_RUN) $(GATE_MUTANT_DIR)_bad $(GATE_MUTANT_KIT) $(THREADS) $(GATE_MUTANT_BAD) \
	    > $(LP_DIR)/gate_mutants_bad.log 2>&1; then \
	    echo "gate-mutants passed a mutant that changes nothing"; exit 1; fi
	@grep -E '^noop_gate_bad +SURVIVED' $(LP_DIR)/gate_mutants_bad.log \
	    || { echo "gate-mutants-bad: no survivor reported"; tail -n 20 $(LP_DIR)/gate_mutants_bad.log; exit 1; }
	@echo "gate-mutants-bad: failed as it must"
