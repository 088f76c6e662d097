# ============================================================
# xl.mk  Mutant check of release 2.0's exchange tracker in the simulator
# ============================================================

# Each hand-made mutant of the release 2.0 RTL change (tests/cases/xl_*.patch)
# is applied to a copy of release 2.0's patched sources and run in the
# simulator with the kit's cell models: it must fail at least one run, while
# the unmutated sources pass them all (tools/xl_mutants.sh). The runs are
# every plusargs line of the design description, at most four simulations
# at once. The bad case is a mutant that changes only a comment, which must
# survive and fail the check. Included after xl/xl.mk, whose XL_SRC,
# XL_DESIGN and xl-sources it uses.
XL_MUTANT_DIR    ?= build/xl/mutants
XL_MUTANT_CASES  := $(sort $(wildcard tests/cases/xl_*.patch))
XL_MUTANT_BAD    := tests/cases/noop_xl_bad.patch
XL_MUTANT_KIT    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XL_MUTANT_JOBS   ?= 4
XL_MUTANT_RUN     = tools/xl_mutants.sh $(XL_DESIGN) $(XL_SRC)

.PHONY: xl-mutants xl-mutants-bad
xl-mutants: xl-sources
	@test -s xl/xl_rtl.patch || { echo "xl-mutants: xl/xl_rtl.patch is empty"; exit 1; }
	@test -n "$(XL_MUTANT_CASES)" || { echo "xl-mutants: no mutant in tests/cases"; exit 1; }
	$(XL_MUTANT_RUN) $(XL_MUTANT_DIR) $(XL_MUTANT_KIT) $(XL_MUTANT_JOBS) $(XL_MUTANT_CASES)

xl-mutants-bad: xl-sources
	@test -s xl/xl_rtl.patch || { echo "xl-mutants-bad: xl/xl_rtl.patch is empty"; exit 1; }
	@mkdir -p $(dir $(XL_MUTANT_DIR))
	@if $(XL_MUTANT_RUN) $(XL_MUTANT_DIR)_bad $(XL_MUTANT_KIT) $(XL_MUTANT_JOBS) $(XL_MUTANT_BAD) \
	    > $(XL_MUTANT_DIR)_bad.log 2>&1; then \
	    echo "xl-mutants passed a mutant that changes nothing"; exit 1; fi
	@grep -E '^base +passes' $(XL_MUTANT_DIR)_bad.log > /dev/null \
	    || { echo "xl-mutants-bad: the unmutated sources did not pass"; tail -n 20 $(XL_MUTANT_DIR)_bad.log; exit 1; }
	@grep -E '^noop_xl_bad +SURVIVED' $(XL_MUTANT_DIR)_bad.log \
	    || { echo "xl-mutants-bad: no survivor reported"; tail -n 20 $(XL_MUTANT_DIR)_bad.log; exit 1; }
	@echo "xl-mutants-bad: failed as it must"
