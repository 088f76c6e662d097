# ============================================================
# grade.mk  Release 1.2, the 1.25 GHz grade of release 1.1
# ============================================================

# The grade is a layout of its own, from synthesis at its clk_core period,
# of the release 1.1 sources: the released rtl/ and tb/ with the ECO's
# patches, in the copy that eco/eco.mk makes. Its constraints, settings
# and build folders are its own, so that release 1.0's stages read none
# of them.
GRADE_NAME        := 1250
GRADE_DIR         := build/g$(GRADE_NAME)
GRADE_SYNTH_DIR   := $(GRADE_DIR)/synth
GRADE_SDC_DIR     := constraints/$(GRADE_NAME)
GRADE_LAYOUT_DIR  := build/$(DESIGN_TOP)_$(GRADE_NAME)
GRADE_CONFIG      := signoff/$(DESIGN_TOP)_$(GRADE_NAME).toml
GRADE_SIGNOFF_OUT ?= build/signoff/$(DESIGN_TOP)_$(GRADE_NAME)

# Layout settings of the grade (Aardwolf-JAM plan, section 15)
# - each lockup latch is clocked from the net that clocks its launching
#   flop, once the trees are built (flow/lockup_clock.tcl)
GRADE_LOCKUP_CLOCK_TCL ?= flow/lockup_clock.tcl
# - no scan segment ends on a transmit divider, whose output is a clock in
#   every mode: the lockup latch behind it is timed from the divided clock's
#   inverted edge, when the latch opens, so it would borrow
GRADE_SCAN_SEGMENT_INSIDE ?= u_txclk_*/tx_div*
# - placed timing at SS no worse than -20 ps on clk_core in fc64 and fc32
GRADE_PLACE_SETUP_GATE_PS ?= -20

GRADE_LAYOUT_VARS = LAYOUT_DIR=$(GRADE_LAYOUT_DIR) SYNTH_DIR=$(GRADE_SYNTH_DIR) \
                    SYNTH_SDC=$(GRADE_SDC_DIR)/fc64.sdc LAYOUT_SDC_DIR=$(GRADE_SDC_DIR) \
                    RTL_FILES="$(ECO_RTL_FILES)" LOCKUP_CLOCK_TCL=$(GRADE_LOCKUP_CLOCK_TCL) \
                    SCAN_SEGMENT_INSIDE="$(GRADE_SCAN_SEGMENT_INSIDE)" PLACE_SETUP_GATE_PS=$(GRADE_PLACE_SETUP_GATE_PS)

# The own checks' settings: the grade's sign-off output, configuration and
# build folders of the RTL checks apart from those of the releases. The
# views are compared with those of release 1.0.
GRADE_CHECK_VARS  = $(GRADE_LAYOUT_VARS) CONFIG=$(GRADE_CONFIG) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) \
                    XCHECK_DIR=$(GRADE_DIR)/xcheck RACES_DIR=$(GRADE_DIR)/races \
                    RATE_RECORD_LOG=$(GRADE_DIR)/rate_record_bad.log VIEW_BASE_DIR=build/$(DESIGN_TOP)/views

# Sources check of the grade: lock, design
.PHONY: signoff-sources-grade
signoff-sources-grade: eco-sources
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design --out build/signoff_sources_grade

# make grade-TARGET runs make TARGET on the grade, from synthesis to the
# own checks, after the patched sources are in place
grade-%: FORCE
	$(MAKE) eco-sources
	$(MAKE) $* $(GRADE_CHECK_VARS)
