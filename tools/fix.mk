# ============================================================
# fix.mk  Mended faults against the RTL before the mend, in the simulator
# ============================================================

# The bench's tests of the mend run on the level's patched sources and on
# a copy whose RTL is put back to that of the level it revises (release
# 1.4.1 or 2.0): the mended sources must pass every run, and on the RTL
# before the mend every run that carries a new test must fail
# (tools/xl_mutants.sh, whose file list takes every file from the copy).
# The bad case changes only a comment and must survive. The mailbox's
# unit bench (tb/jam_ahb_tb.sv in the patched sources) must pass on the
# mended RTL and fail on the RTL before it. Included after fix/fix.mk,
# whose FIX_LEVEL_* settings name the level; make fix-mend-faults and
# make xlfix-mend-faults run it on each level.
FIX_FAULT_KIT    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FIX_FAULT_BAD    := tests/cases/noop_mend_bad.patch
FIX_FAULT_JOBS   ?= 4
FIX_FAULT_RUNS   := +test=fc32 +then=fix_lost_rrdy
FIX_FAULT_RUNS   += ;+test=ledger +then=fix_hold_drop
FIX_FAULT_RUNS   += ;+test=random +seed=6 +then=fix_stat_burst
FIX_FAULT_RUNS   += ;+test=rate +then=fix_tx_reset_phase
FIX_FAULT_RUN     = XL_MUTANT_RUNS="$$(echo '$(FIX_FAULT_RUNS)' | tr ';' '\n' | sed 's/^ *//')" \
                    tools/xl_mutants.sh $(FIX_LEVEL_DESIGN) $(FIX_LEVEL_SRC)
FIX_PRESENT      := $(FIX_LEVEL_DIR)/present/present_rtl.patch

# The RTL before the mend as a patch on the mended sources; a file that
# the mend adds stays, unused, so that the design's file list holds
$(FIX_PRESENT): FORCE
	@mkdir -p $(dir $@)
	@test -d $(FIX_LEVEL_SRC)/rtl -a -d $(FIX_LEVEL_BASE_SRC)/rtl \
	    || { echo "mend-faults: $(FIX_LEVEL_SRC) or $(FIX_LEVEL_BASE_SRC) is not patched"; exit 1; }
	@rm -rf $(dir $@)/a $(dir $@)/b; mkdir -p $(dir $@)/a $(dir $@)/b
	@cp -r $(FIX_LEVEL_SRC)/rtl $(dir $@)/a/; cp -r $(FIX_LEVEL_BASE_SRC)/rtl $(dir $@)/b/
	@cp -n $(dir $@)/a/rtl/*.sv $(dir $@)/b/rtl/
	@cd $(dir $@) && diff -ruN a/rtl b/rtl > present_rtl.patch; test $$? = 1 \
	    || { echo "mend-faults: the mended RTL does not differ from the RTL before it"; exit 1; }

.PHONY: mend-faults mend-faults-bad
mend-faults: $(FIX_PRESENT)
	@$(FIX_FAULT_RUN) $(FIX_LEVEL_DIR)/faults $(FIX_FAULT_KIT) $(FIX_FAULT_JOBS) $(FIX_PRESENT) \
	    > $(FIX_LEVEL_DIR)/faults.log 2>&1; status=$$?; cat $(FIX_LEVEL_DIR)/faults.log | grep -v '^xl mutants: note'; \
	    test $$status = 0 || exit 1
	@grep -E '^present_rtl +caught +' $(FIX_LEVEL_DIR)/faults.log | awk '{print $$3}' | tr '|' '\n' | grep -c -x pass \
	    | grep -q -x 0 || { echo "mend-faults: a test of the mend passes on the RTL before the mend"; exit 1; }
	@echo "mend-faults: every test of the mend passes on the mended RTL and fails on the RTL before it"

mend-faults-bad:
	@mkdir -p $(FIX_LEVEL_DIR)
	@if $(FIX_FAULT_RUN) $(FIX_LEVEL_DIR)/faults_bad $(FIX_FAULT_KIT) $(FIX_FAULT_JOBS) $(FIX_FAULT_BAD) \
	    > $(FIX_LEVEL_DIR)/faults_bad.log 2>&1; then \
	    echo "mend-faults passed a fault that changes nothing"; exit 1; fi
	@grep -E '^base +passes' $(FIX_LEVEL_DIR)/faults_bad.log > /dev/null \
	    || { echo "mend-faults-bad: the mended sources did not pass"; tail -n 20 $(FIX_LEVEL_DIR)/faults_bad.log; exit 1; }
	@grep -E '^noop_mend_bad +SURVIVED' $(FIX_LEVEL_DIR)/faults_bad.log \
	    || { echo "mend-faults-bad: no survivor reported"; tail -n 20 $(FIX_LEVEL_DIR)/faults_bad.log; exit 1; }
	@echo "mend-faults-bad: failed as it must"

# ============================================================
# Tests of the second patch against the RTL before it
# ============================================================
# The tests of the R_RDYs owed for frames lost before the engine and of the
# matcher's registered rule fields run on the level's patched sources and
# on a copy whose RTL is put back to that before the second patch
# (fix/fix2_rtl.patch), the RTL of the first mend alone. Each run must pass
# on the mended sources and fail on the copy; the bad case changes only a
# comment and must survive.
FIX_PRIOR_RUNS   := +test=fix_lost_frame
FIX_PRIOR_RUNS   += ;+test=fix_rule_write
FIX_PRIOR_RUN     = XL_MUTANT_RUNS="$$(echo '$(FIX_PRIOR_RUNS)' | tr ';' '\n' | sed 's/^ *//')" \
                    tools/xl_mutants.sh $(FIX_LEVEL_DESIGN) $(FIX_LEVEL_SRC)
FIX_PRIOR_PATCH  := $(FIX_LEVEL_DIR)/prior/prior_rtl.patch

$(FIX_PRIOR_PATCH): FORCE
	@mkdir -p $(dir $@)
	@test -d $(FIX_LEVEL_SRC)/rtl -a -d $(FIX_LEVEL_PRIOR_SRC)/rtl \
	    || { echo "mend-faults-prior: $(FIX_LEVEL_SRC) or $(FIX_LEVEL_PRIOR_SRC) is not patched"; exit 1; }
	@rm -rf $(dir $@)/a $(dir $@)/b; mkdir -p $(dir $@)/a $(dir $@)/b
	@cp -r $(FIX_LEVEL_SRC)/rtl $(dir $@)/a/; cp -r $(FIX_LEVEL_PRIOR_SRC)/rtl $(dir $@)/b/
	@cd $(dir $@) && diff -ruN a/rtl b/rtl > prior_rtl.patch; test $$? = 1 \
	    || { echo "mend-faults-prior: the RTL does not differ from the RTL before the second patch"; exit 1; }

.PHONY: mend-faults-prior mend-faults-prior-bad
mend-faults-prior: $(FIX_PRIOR_PATCH)
	@$(FIX_PRIOR_RUN) $(FIX_LEVEL_DIR)/faults_prior $(FIX_FAULT_KIT) $(FIX_FAULT_JOBS) $(FIX_PRIOR_PATCH) \
	    > $(FIX_LEVEL_DIR)/faults_prior.log 2>&1; status=$$?; grep -v '^xl mutants: note' $(FIX_LEVEL_DIR)/faults_prior.log; \
	    test $$status = 0 || exit 1
	@grep -E '^prior_rtl +caught +' $(FIX_LEVEL_DIR)/faults_prior.log | awk '{print $$3}' | tr '|' '\n' | grep -c -x pass \
	    | grep -q -x 0 || { echo "mend-faults-prior: a test of the second patch passes on the RTL before it"; exit 1; }
	@echo "mend-faults-prior: every test of the second patch passes on the mended RTL and fails on the RTL before it"

mend-faults-prior-bad:
	@mkdir -p $(FIX_LEVEL_DIR)
	@if $(FIX_PRIOR_RUN) $(FIX_LEVEL_DIR)/faults_prior_bad $(FIX_FAULT_KIT) $(FIX_FAULT_JOBS) $(FIX_FAULT_BAD) \
	    > $(FIX_LEVEL_DIR)/faults_prior_bad.log 2>&1; then \
	    echo "mend-faults-prior passed a fault that changes nothing"; exit 1; fi
	@grep -E '^base +passes' $(FIX_LEVEL_DIR)/faults_prior_bad.log > /dev/null \
	    || { echo "mend-faults-prior-bad: the mended sources did not pass"; tail -n 20 $(FIX_LEVEL_DIR)/faults_prior_bad.log; exit 1; }
	@grep -E '^noop_mend_bad +SURVIVED' $(FIX_LEVEL_DIR)/faults_prior_bad.log \
	    || { echo "mend-faults-prior-bad: no survivor reported"; tail -n 20 $(FIX_LEVEL_DIR)/faults_prior_bad.log; exit 1; }
	@echo "mend-faults-prior-bad: failed as it must"

# ============================================================
# Mailbox unit bench
# ============================================================
MAILBOX_RTL   := jam_sync.sv jam_reset_sync.sv jam_icg.sv jam_mailbox_core.sv jam_ahb.sv
MAILBOX_CELLS  = $(wildcard $(FIX_FAULT_KIT)/asap7sc7p5t_*_RVT_*.v)
MAILBOX_DIR    = $(FIX_LEVEL_DIR)/mailbox

# One unit bench run: RTL folder, log
define mailbox_run
@mkdir -p $(MAILBOX_DIR)
@test -f $(FIX_LEVEL_SRC)/tb/jam_ahb_tb.sv || { echo "mailbox-pulse: no unit bench in $(FIX_LEVEL_SRC)/tb"; exit 1; }
@test -n "$(MAILBOX_CELLS)" || { echo "mailbox-pulse: no cell models in $(FIX_FAULT_KIT)"; exit 1; }
timeout 600 poppy sim --threads 1 --top jam_ahb_tb --seed 1 $(addprefix $(1)/,$(MAILBOX_RTL)) $(MAILBOX_CELLS) \
    $(FIX_LEVEL_SRC)/tb/jam_ahb_tb.sv +period_ns=0.8 > $(2) 2>&1 || true
endef

.PHONY: mailbox-pulse mailbox-pulse-bad
mailbox-pulse:
	$(call mailbox_run,$(FIX_LEVEL_SRC)/rtl,$(MAILBOX_DIR)/mended.log)
	@test "$$(grep -v '^poppy: ' $(MAILBOX_DIR)/mended.log | tail -n 1)" = "BENCH PASS" \
	    || { tail -n 20 $(MAILBOX_DIR)/mended.log; echo "mailbox-pulse: no BENCH PASS"; exit 1; }
	@echo "mailbox-pulse: one strobe per access across every hresetn pulse"

mailbox-pulse-bad:
	$(call mailbox_run,$(FIX_LEVEL_BASE_SRC)/rtl,$(MAILBOX_DIR)/present.log)
	@test "$$(grep -v '^poppy: ' $(MAILBOX_DIR)/present.log | tail -n 1)" = "BENCH FAIL" \
	    || { tail -n 20 $(MAILBOX_DIR)/present.log; echo "mailbox-pulse-bad: no BENCH FAIL on the RTL before the mend"; exit 1; }
	@grep -E 'trials? failed|failed trials|BENCH FAIL' $(MAILBOX_DIR)/present.log | head -n 5
	@echo "mailbox-pulse-bad: failed as it must"
