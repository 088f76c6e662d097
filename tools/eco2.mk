# ============================================================
# eco2.mk  Mutant check of release 1.4's trigger mute in the simulator
# ============================================================

# Each hand-made mutant of the release 1.4 RTL change (tests/cases/eco2_*.patch)
# is applied to a copy of release 1.4's patched sources and run in the
# simulator with the kit's cell models: it must fail at least one run, while
# the unmutated sources pass them all (tools/eco2_mutants.sh). The runs are
# the reset_ahb run with the trigger mute run behind it and the register
# run with test mode, at most four simulations at once. The bad case is a
# mutant that changes only a comment, which must survive and fail the check.
# Included after eco/eco2.mk, whose ECO2_SRC and eco2-sources it uses.
ECO2_MUTANT_DIR    ?= build/eco2/mutants
ECO2_MUTANT_CASES  := $(sort $(wildcard tests/cases/eco2_*.patch))
ECO2_MUTANT_BAD    := tests/cases/noop_mute_bad.patch
ECO2_MUTANT_KIT    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ECO2_MUTANT_JOBS   ?= 4
ECO2_MUTANT_RUN     = tools/eco2_mutants.sh eco/design_eco2.json $(ECO2_SRC)

.PHONY: eco2-mutants eco2-mutants-bad
eco2-mutants: eco2-sources
	@test -s eco/eco2_rtl.patch || { echo "eco2-mutants: eco/eco2_rtl.patch is empty"; exit 1; }
	@test -n "$(ECO2_MUTANT_CASES)" || { echo "eco2-mutants: no mutant in tests/cases"; exit 1; }
	$(ECO2_MUTANT_RUN) $(ECO2_MUTANT_DIR) $(ECO2_MUTANT_KIT) $(ECO2_MUTANT_JOBS) $(ECO2_MUTANT_CASES)

eco2-mutants-bad: eco2-sources
	@test -s eco/eco2_rtl.patch || { echo "eco2-mutants-bad: eco/eco2_rtl.patch is empty"; exit 1; }
	@mkdir -p $(dir $(ECO2_MUTANT_DIR))
	@if $(ECO2_MUTANT_RUN) $(ECO2_MUTANT_DIR)_bad $(ECO2_MUTANT_KIT) $(ECO2_MUTANT_JOBS) $(ECO2_MUTANT_BAD) \
	    > $(ECO2_MUTANT_DIR)_bad.log 2>&1; then \
	    echo "eco2-mutants passed a mutant that changes nothing"; exit 1; fi
	@grep -E '^base +passes' $(ECO2_MUTANT_DIR)_bad.log > /dev/null \
	    || { echo "eco2-mutants-bad: the unmutated sources did not pass"; tail -n 20 $(ECO2_MUTANT_DIR)_bad.log; exit 1; }
	@grep -E '^noop_mute_bad +SURVIVED' $(ECO2_MUTANT_DIR)_bad.log \
	    || { echo "eco2-mutants-bad: no survivor reported"; tail -n 20 $(ECO2_MUTANT_DIR)_bad.log; exit 1; }
	@echo "eco2-mutants-bad: failed as it must"
