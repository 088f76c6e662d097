# ============================================================
# lp.mk  Release 1.3, the low-power revision of the 1.25 GHz grade
# ============================================================

# The revision is release 1.1's sources (rtl/ and tb/ with the ECO's
# patches) with one patch of its own, the macro and exchange tracker clock
# gates with their assertions (lp/lp_rtl.patch), applied to a copy in the
# build folder. The locked testbench runs unchanged: the gates' checks are
# assertions in the RTL wrappers, since the bench may not reach inside the
# design. The layout is its own, from synthesis at the grade's clk_core
# period, with the grade's constraints and layout settings and the settings
# below. The stages of releases 1.0 to 1.2 read none of them.
LP_NAME         := lp
LP_DIR          := build/$(LP_NAME)
LP_SRC          := $(LP_DIR)/src
LP_PATCHES      := $(ECO_PATCHES) lp/lp_rtl.patch
LP_RTL_FILES    := $(addprefix $(LP_SRC)/,$(patsubst $(LP_SRC)/%,%,$(patsubst $(ECO_SRC)/%,%,$(RTL_FILES))))
LP_SOURCE_FILES  = $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/pending)) $(LP_PATCHES)
LP_SYNTH_DIR    := $(LP_DIR)/synth
LP_LAYOUT_DIR   := build/$(DESIGN_TOP)_$(LP_NAME)
LP_CONFIG       := signoff/$(DESIGN_TOP)_$(LP_NAME).toml
LP_SIGNOFF_OUT  ?= build/signoff/$(DESIGN_TOP)_$(LP_NAME)

$(LP_DIR)/sources.sha: $(LP_SOURCE_FILES) FORCE
	@mkdir -p $(LP_DIR)
	@sha256sum $(LP_SOURCE_FILES) | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(LP_SRC)/patched: $(LP_DIR)/sources.sha
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	@cp -r rtl tb $(LP_SRC)/
	@for patch_file in $(LP_PATCHES); do \
	    patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --forward --reject-file=- -s < $$patch_file \
	        || { echo "lp: $$patch_file does not apply"; rm -rf $(LP_SRC); exit 1; }; \
	done
	@touch $@
	@echo "lp: $(LP_SRC) patched with $(LP_PATCHES)"

.PHONY: lp-sources
lp-sources: $(LP_SRC)/patched

# Layout settings of the revision (Aardwolf-JAM plan, section 16), on top
# of the grade's
# - routed setup repair of the flow's mode to 10 ps, in place of 90: the
#   constraints already hold the limits' uncertainty and derates
LP_ECO_SETUP_MARGIN_PS ?= 10
# - scan chains reordered by leaf clock net once the trees stand, so that a
#   scan shift hop stays on one leaf net where it can (flow/scan_reorder.tcl)
LP_SCAN_REORDER_TCL ?= flow/scan_reorder.tcl
# - power recovery on every path with slack after the routed setup repair
LP_ECO_RECOVER_POWER_PCT ?= 100

LP_LAYOUT_VARS = LAYOUT_DIR=$(LP_LAYOUT_DIR) SYNTH_DIR=$(LP_SYNTH_DIR) \
                 SYNTH_SDC=$(GRADE_SDC_DIR)/fc64.sdc LAYOUT_SDC_DIR=$(GRADE_SDC_DIR) \
                 RTL_FILES="$(LP_RTL_FILES)" LOCKUP_CLOCK_TCL=$(GRADE_LOCKUP_CLOCK_TCL) \
                 SCAN_SEGMENT_INSIDE="$(GRADE_SCAN_SEGMENT_INSIDE)" PLACE_SETUP_GATE_PS=$(GRADE_PLACE_SETUP_GATE_PS) \
                 ECO_SETUP_MARGIN_PS=$(LP_ECO_SETUP_MARGIN_PS) SCAN_REORDER_TCL=$(LP_SCAN_REORDER_TCL) \
                 ECO_RECOVER_POWER_PCT=$(LP_ECO_RECOVER_POWER_PCT)

LP_CHECK_VARS  = $(LP_LAYOUT_VARS) CONFIG=$(LP_CONFIG) SIGNOFF_OUT=$(LP_SIGNOFF_OUT) CLOCK_GATED_MACRO_SINKS=22 \
                 XCHECK_DIR=$(LP_DIR)/xcheck RACES_DIR=$(LP_DIR)/races \
                 RATE_RECORD_LOG=$(LP_DIR)/rate_record_bad.log VIEW_BASE_DIR=build/$(DESIGN_TOP)/views

# Sources check of the revision: lock, design
.PHONY: signoff-sources-lp
signoff-sources-lp: lp-sources
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design --out build/signoff_sources_lp

# make lp-TARGET runs make TARGET on the revision, once the patched
# sources are in place
lp-%: FORCE
	$(MAKE) lp-sources
	$(MAKE) $* $(LP_CHECK_VARS)
