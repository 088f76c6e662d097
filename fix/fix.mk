# ============================================================
# fix.mk  Releases 1.4.2 and 2.0.1, the mended function
# ============================================================

# Release 1.4.2 is release 1.4.1's function and release 2.0.1 release
# 2.0's, each with two RTL patches after their own (Aardwolf-JAM plan,
# section 19): the credit engine's stop and recovery pops, the statistics'
# increments, the mailbox's reset and the transmit clock generators' reset
# (fix/fix_rtl.patch), then the R_RDYs owed for frames lost before the
# engine and the matcher's rule state at the compare (fix/fix2_rtl.patch). The
# bench's tests of each come in a patch for each bench after it
# (fix/fix_tb.patch and fix/fix2_tb.patch, fix/xlfix_tb.patch and
# fix/xlfix2_tb.patch).
# Each is laid out anew: release 1.4.2 with the spare-cell base's settings
# in release 1.0's outline, release 2.0.1 with release 2.0's. The stages of
# the earlier levels read none of the settings below.
FIX_PATCHES        := fix/fix_rtl.patch fix/fix_tb.patch fix/fix2_rtl.patch fix/fix2_tb.patch
XLFIX_PATCHES      := fix/fix_rtl.patch fix/xlfix_tb.patch fix/fix2_rtl.patch fix/xlfix2_tb.patch

# ============================================================
# Sources
# ============================================================
FIX_NAME           := fix
FIX_DIR            := build/$(FIX_NAME)
FIX_SRC            := $(FIX_DIR)/src
FIX_ALL_PATCHES    := $(ECO2_PATCHES) $(FIX_PATCHES)
FIX_DESIGN         := fix/design_fix.json
FIX_CONFIG         := signoff/$(DESIGN_TOP)_$(FIX_NAME).toml
FIX_SIGNOFF_OUT    ?= build/signoff/$(DESIGN_TOP)_$(FIX_NAME)
FIX_SYNTH_DIR      := $(FIX_DIR)/synth
FIX_LAYOUT_DIR     := build/$(DESIGN_TOP)_$(FIX_NAME)

XLFIX_NAME         := xlfix
XLFIX_DIR          := build/$(XLFIX_NAME)
XLFIX_SRC          := $(XLFIX_DIR)/src
XLFIX_ALL_PATCHES  := $(XL_PATCHES) $(XLFIX_PATCHES)
XLFIX_DESIGN       := fix/design_xlfix.json
XLFIX_CONFIG       := signoff/$(DESIGN_TOP)_$(XLFIX_NAME).toml
XLFIX_SIGNOFF_OUT  ?= build/signoff/$(DESIGN_TOP)_$(XLFIX_NAME)
XLFIX_SYNTH_DIR    := $(XLFIX_DIR)/synth
XLFIX_LAYOUT_DIR   := build/$(DESIGN_TOP)_$(XLFIX_NAME)

FIX_RTL_FILES      := $(shell python3 -c "import json; print(' '.join(json.load(open('$(FIX_DESIGN)'))['files']))")
XLFIX_RTL_FILES    := $(shell python3 -c "import json; print(' '.join(json.load(open('$(XLFIX_DESIGN)'))['files']))")
FIX_SOURCE_FILES    = $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/pending))

# Patched copy: name, folder, patches
define fix_sources
$(2)/../sources.sha: $(FIX_SOURCE_FILES) $(3) FORCE
	@mkdir -p $(2)/..
	@sha256sum $(FIX_SOURCE_FILES) $(3) | sha256sum > $$@.$$$$$$$$.new; \
	if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi

$(2)/patched: $(2)/../sources.sha
	@rm -rf $(2)
	@mkdir -p $(2)
	@cp -r rtl tb $(2)/
	@for patch_file in $(3); do \
	    patch -d $(2) -p1 --no-backup-if-mismatch --forward --reject-file=- -s < $$$$patch_file \
	        || { echo "$(1): $$$$patch_file does not apply"; rm -rf $(2); exit 1; }; \
	done
	@touch $$@
	@echo "$(1): $(2) patched with $(3)"
endef

$(eval $(call fix_sources,fix,$(FIX_SRC),$(FIX_ALL_PATCHES)))
$(eval $(call fix_sources,xlfix,$(XLFIX_SRC),$(XLFIX_ALL_PATCHES)))

# The RTL before the second patch, which the tests of that patch must fail
FIX_PRIOR_SRC      := $(FIX_DIR)/prior/src
XLFIX_PRIOR_SRC    := $(XLFIX_DIR)/prior/src
$(eval $(call fix_sources,fix-prior,$(FIX_PRIOR_SRC),$(ECO2_PATCHES) fix/fix_rtl.patch fix/fix_tb.patch))
$(eval $(call fix_sources,xlfix-prior,$(XLFIX_PRIOR_SRC),$(XL_PATCHES) fix/fix_rtl.patch fix/xlfix_tb.patch))

.PHONY: fix-sources xlfix-sources fix-prior-sources xlfix-prior-sources
fix-sources: $(FIX_SRC)/patched
xlfix-sources: $(XLFIX_SRC)/patched
fix-prior-sources: $(FIX_PRIOR_SRC)/patched
xlfix-prior-sources: $(XLFIX_PRIOR_SRC)/patched

$(FIX_RTL_FILES): $(FIX_SRC)/patched
	@test -f $@ || { echo "fix: $@ is missing after the patches"; exit 1; }

$(XLFIX_RTL_FILES): $(XLFIX_SRC)/patched
	@test -f $@ || { echo "xlfix: $@ is missing after the patches"; exit 1; }

# Sources checks: lock, design, bench
.PHONY: signoff-sources-fix signoff-sources-xlfix
signoff-sources-fix: fix-sources
	$(SIGNOFF) run $(FIX_CONFIG) --only lock,design,bench --out build/signoff_sources_fix

signoff-sources-xlfix: xlfix-sources
	$(SIGNOFF) run $(XLFIX_CONFIG) --only lock,design,bench --out build/signoff_sources_xlfix

# ============================================================
# Synthesis and layout
# ============================================================
# Synthesis at release 1.3's period, as the levels they revise. Release
# 1.4.2 takes the spare-cell base's layout settings (spares/spares.mk) and
# release 2.0.1 release 2.0's (xl/xl.mk). Besides the sources, the
# constraints differ: those of release 1.3 with the transmit reset's
# arrival (constraints/fix/tx_reset.sdc says why).
FIX_SDC_DIR        := constraints/fix
FIX_SYNTH_VARS     = SYNTH_DIR=$(FIX_SYNTH_DIR) RTL_FILES="$(FIX_RTL_FILES)" SYNTH_SDC=$(FIX_SDC_DIR)/fc64.sdc
XLFIX_SYNTH_VARS   = SYNTH_DIR=$(XLFIX_SYNTH_DIR) RTL_FILES="$(XLFIX_RTL_FILES)" SYNTH_SDC=$(FIX_SDC_DIR)/fc64.sdc \
                     MACRO_MASTERS="$(XL_MACROS)"

# The mailbox's request level clears at once when hresetn falls, so its
# flop has an asynchronous reset and no scan twin: it stays off the chains
# like the reset synchronizers.
FIX_SCAN_UNSCANNED = $(SCAN_UNSCANNED) u_ahb/request?_DFF*

# Release 1.4.2's macro clock gates are held beside their pins through the
# clock stage's repair, as release 2.0's (flow/clock.tcl): its first layout
# took port A's transmit FIFO write gate 12.8 um from its pin.
FIX_LAYOUT_VARS    = $(SPARES_LAYOUT_VARS) $(FIX_SYNTH_VARS) LAYOUT_DIR=$(FIX_LAYOUT_DIR) \
                     LAYOUT_SDC_DIR=$(FIX_SDC_DIR) SCAN_UNSCANNED="$(FIX_SCAN_UNSCANNED)" MACRO_GATES_FIRM=1 \
                     PLACE_SETUP_GATE_PS=$(FIX_PLACE_GATE_PS)
XLFIX_LAYOUT_VARS  = $(XL_LAYOUT_VARS) $(XLFIX_SYNTH_VARS) LAYOUT_DIR=$(XLFIX_LAYOUT_DIR) \
                     LAYOUT_SDC_DIR=$(FIX_SDC_DIR) SCAN_UNSCANNED="$(FIX_SCAN_UNSCANNED)" \
                     PLACE_SETUP_GATE_PS=$(FIX_PLACE_GATE_PS)

# Placement gate of both levels. The credit engine and the matchers read up
# to 70 ps short at placement, before any repair, and the figure moved by
# 20 to 40 ps with small changes of the RTL; trial layouts that read -47
# and -68 ps there routed with +29 and +41 ps, and the present RTL reads
# -17.1 and +5.2 ps (run 36). -80 ps still stops a run whose placement
# cannot converge.
FIX_PLACE_GATE_PS  := -80

# Spares that each layout holds (from its first placement)
FIX_SPARES_COUNT   ?= 1148
XLFIX_SPARES_COUNT ?= 1372

FIX_CHECK_VARS     = $(FIX_LAYOUT_VARS) CONFIG=$(FIX_CONFIG) SIGNOFF_OUT=$(FIX_SIGNOFF_OUT) \
                     VIEW_COMMON_PATH=$(SPARES_VIEW_COMMON_PATH) CLOCK_GATED_MACRO_SINKS=22 \
                     XCHECK_DIR=$(FIX_DIR)/xcheck RACES_DIR=$(FIX_DIR)/races RATE_RECORD_LOG=$(FIX_DIR)/rate_record_bad.log \
                     VIEW_BASE_DIR=build/$(DESIGN_TOP)/views LOCKUP_OUT=$(FIX_LAYOUT_DIR)/reports \
                     SPARES_EXPECTED=$(FIX_SPARES_COUNT) SPARES_USED=0 SPARE_REACH_UM=$(SPARES_REACH_UM) \
                     GATE_MUTANT_RUN="tools/gate_mutants.sh $(FIX_DESIGN) $(FIX_SRC)" GATE_MUTANT_DIR=$(FIX_DIR)/gate_mutants \
                     FIX_LEVEL_DESIGN=$(FIX_DESIGN) FIX_LEVEL_SRC=$(FIX_SRC) FIX_LEVEL_DIR=$(FIX_DIR) \
                     FIX_LEVEL_BASE_SRC=$(ECO2_SRC) FIX_LEVEL_BASE_DESIGN=eco/design_eco2.json \
                     FIX_LEVEL_PRIOR_SRC=$(FIX_PRIOR_SRC)

XLFIX_CHECK_VARS   = $(XLFIX_LAYOUT_VARS) CONFIG=$(XLFIX_CONFIG) SIGNOFF_OUT=$(XLFIX_SIGNOFF_OUT) \
                     VIEW_COMMON_PATH=$(SPARES_VIEW_COMMON_PATH) CLOCK_GATED_MACRO_SINKS=22 \
                     XCHECK_DIR=$(XLFIX_DIR)/xcheck RACES_DIR=$(XLFIX_DIR)/races RATE_RECORD_LOG=$(XLFIX_DIR)/rate_record_bad.log \
                     VIEW_BASE_DIR=build/$(DESIGN_TOP)/views LOCKUP_OUT=$(XLFIX_LAYOUT_DIR)/reports \
                     SPARES_EXPECTED=$(XLFIX_SPARES_COUNT) SPARES_USED=0 SPARE_REACH_UM=$(SPARES_REACH_UM) \
                     GATE_MUTANT_RUN="tools/xl_mutants.sh $(XLFIX_DESIGN) $(XLFIX_SRC)" GATE_MUTANT_DIR=$(XLFIX_DIR)/gate_mutants \
                     GATE_MUTANT_CASES="$(XL_GATE_MUTANT_CASES)" SCAN_MACRO_MODELS="$(XLFIX_MACRO_MODELS)" \
                     XCHECK_MACROS="$(XLFIX_MACRO_MODELS)" RACES_MACROS="$(XLFIX_MACRO_MODELS)" \
                     FIX_LEVEL_DESIGN=$(XLFIX_DESIGN) FIX_LEVEL_SRC=$(XLFIX_SRC) FIX_LEVEL_DIR=$(XLFIX_DIR) \
                     FIX_LEVEL_BASE_SRC=$(XL_SRC) FIX_LEVEL_BASE_DESIGN=$(XL_DESIGN) \
                     FIX_LEVEL_PRIOR_SRC=$(XLFIX_PRIOR_SRC)

XLFIX_MACRO_MODELS = $(addprefix $(XLFIX_SRC)/rtl/models/,fakeram7_256x32.sv fakeram_256x128.sv fakeregfile_32x46.sv)

# make fix-TARGET and make xlfix-TARGET run make TARGET on a level, once
# its patched sources (and, for the checks that compare, the sources it
# revises) are in place
fix-%: FORCE
	$(MAKE) fix-sources eco2-sources fix-prior-sources
	$(MAKE) $* $(FIX_CHECK_VARS)

xlfix-%: FORCE
	$(MAKE) xlfix-sources xl-sources xlfix-prior-sources
	$(MAKE) $* $(XLFIX_CHECK_VARS)

# ============================================================
# Own checks
# ============================================================
# Release 1.4.2 takes the spare-cell base's checks, release 2.0.1 release
# 2.0's. Both add the checks of the mend, each with its bad case: the
# bench's new tests against the RTL before the mend and against the RTL
# before the second patch, the mailbox's unit bench and the clock
# generators' reset check (tools/fix.mk and below).
FIX_OWN_CHECKS := mend-faults mend-faults-bad mend-faults-prior mend-faults-prior-bad \
                  mailbox-pulse mailbox-pulse-bad clock-resets clock-resets-bad

signoff-scripts-fix:
	$(call own_checks,,$(OWN_CHECKS) views-compare views-compare-bad lockup-report lockup-report-bad \
	    hold-report hold-report-bad gate-mutants gate-mutants-bad check-clocks-gates-bad spare-report spare-report-bad \
	    $(FIX_OWN_CHECKS))

signoff-scripts-xlfix:
	$(call own_checks,,$(OWN_CHECKS) bundles-compare bundles-compare-bad lockup-report lockup-report-bad \
	    hold-report hold-report-bad gate-mutants gate-mutants-bad check-clocks-gates-bad \
	    spare-report spare-report-bad $(FIX_OWN_CHECKS))

# ============================================================
# Clock generators' reset check
# ============================================================
# No asynchronously asserted reset may reach the data input of a flop that
# makes a clock, or the enable of a clock gate on a forwarded clock, with
# test_mode and scan_en at 0 (scripts/check_clock_resets.py). The bad case
# is the level's RTL before the mend, which must fail.
FIX_LEVEL_DESIGN      ?= $(FIX_DESIGN)
FIX_LEVEL_SRC         ?= $(FIX_SRC)
FIX_LEVEL_DIR         ?= $(FIX_DIR)
FIX_LEVEL_BASE_SRC    ?= $(ECO2_SRC)
FIX_LEVEL_BASE_DESIGN ?= eco/design_eco2.json
FIX_LEVEL_PRIOR_SRC   ?= $(FIX_PRIOR_SRC)

.PHONY: clock-resets clock-resets-bad
clock-resets:
	@mkdir -p $(FIX_LEVEL_DIR)/clock_resets
	@python3 scripts/check_clock_resets.py --design $(FIX_LEVEL_DESIGN) --keep $(FIX_LEVEL_DIR)/clock_resets/mended \
	    > $(FIX_LEVEL_DIR)/clock_resets/mended.log 2>&1; \
	    status=$$?; tail -n 4 $(FIX_LEVEL_DIR)/clock_resets/mended.log; exit $$status

clock-resets-bad:
	@mkdir -p $(FIX_LEVEL_DIR)/clock_resets
	@python3 scripts/check_clock_resets.py --design $(FIX_LEVEL_BASE_DESIGN) --keep $(FIX_LEVEL_DIR)/clock_resets/present \
	    > $(FIX_LEVEL_DIR)/clock_resets/present.log 2>&1; \
	    status=$$?; if [ $$status -ne 1 ]; then tail -n 20 $(FIX_LEVEL_DIR)/clock_resets/present.log; \
	    echo "clock-resets-bad: the check ended with $$status on the RTL before the mend, not 1"; exit 1; fi
	@grep -c '^VIOLATION' $(FIX_LEVEL_DIR)/clock_resets/present.log | xargs echo "clock-resets-bad: failed as it must, violations:"
