# ============================================================
# xl.mk  Release 2.0, the 1,024-exchange derivative
# ============================================================

# The derivative is release 1.4.1's sources (rtl/ and tb/ with the patches
# of releases 1.1, 1.3 and 1.4.1) with a patch of its own for the RTL and
# one for the testbench, applied to a copy in the build folder after them
# (Aardwolf-JAM plan, section 18). Its synthesis, layout and views are its
# own; the stages of releases 1.0 to 1.4.1 read none of its settings.
XL_NAME         := xl
XL_DIR          := build/$(XL_NAME)
XL_SRC          := $(XL_DIR)/src
XL_PATCHES      := $(ECO2_PATCHES) xl/xl_rtl.patch xl/xl_tb.patch
XL_SOURCE_FILES  = $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/pending)) $(XL_PATCHES)
XL_SYNTH_DIR    := $(XL_DIR)/synth
XL_LAYOUT_DIR   := build/$(DESIGN_TOP)_$(XL_NAME)
XL_CONFIG       := signoff/$(DESIGN_TOP)_$(XL_NAME).toml
XL_SIGNOFF_OUT  ?= build/signoff/$(DESIGN_TOP)_$(XL_NAME)
XL_DESIGN       := xl/design_xl.json
# The RTL files in synthesis order, from the design description
XL_RTL_FILES    := $(shell python3 -c "import json; print(' '.join(json.load(open('$(XL_DESIGN)'))['files']))")

$(XL_DIR)/sources.sha: $(XL_SOURCE_FILES) FORCE
	@mkdir -p $(XL_DIR)
	@sha256sum $(XL_SOURCE_FILES) | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(XL_SRC)/patched: $(XL_DIR)/sources.sha
	@rm -rf $(XL_SRC)
	@mkdir -p $(XL_SRC)
	@cp -r rtl tb $(XL_SRC)/
	@for patch_file in $(XL_PATCHES); do \
	    patch -d $(XL_SRC) -p1 --no-backup-if-mismatch --forward --reject-file=- -s < $$patch_file \
	        || { echo "xl: $$patch_file does not apply"; rm -rf $(XL_SRC); exit 1; }; \
	done
	@touch $@
	@echo "xl: $(XL_SRC) patched with $(XL_PATCHES)"

.PHONY: xl-sources
xl-sources: $(XL_SRC)/patched

$(XL_RTL_FILES): $(XL_SRC)/patched
	@test -f $@ || { echo "xl: $@ is missing after the patches"; exit 1; }

# Sources check of the derivative: lock, design, bench
.PHONY: signoff-sources-xl
signoff-sources-xl: xl-sources
	$(SIGNOFF) run $(XL_CONFIG) --only lock,design,bench --out build/signoff_sources_xl

# ============================================================
# Synthesis and layout
# ============================================================
# Synthesis at release 1.3's period with the derivative's macros, and the
# layout of the second spare-cell base (plan section 17.10) in an outline
# of its own (plan section 18.4):
# - release 1.0's notch, 54.756 x 82.08 um, in a larger L: the port
#   bundles keep their offsets from the notch corner
# - the height from the east edge's macro stack (lane AB's tracker pair,
#   both ledgers, the register strip), the width from the first synthesis
#   at 53% utilization of the L core
# - paths from the mailbox write strobe repaired with 50 ps more room
#   than the rest (constraints/xl/strobe_room.sdc says why)
# - macro clock gates held beside their pins through the clock stage's
#   repair (flow/clock.tcl)
# - spare clusters kept 2 um from the macros, the tap cells' halo, in place
#   of 4, and a cluster's room tested on a 5 um box in place of 6: the
#   84 um tracker pair of lane BA leaves 6.5 um of rows above it, where a
#   6 um box with a 4 um halo does not fit, and with the clock pins'
#   keep-outs at the channel's top end the cells of that strip lay 34 um
#   from a cluster with flops (run 30)
XL_MACROS       := fakeregfile_32x46 fakeram_256x128 fakeram7_256x32
XL_NOTCH_WIDTH  := 54.756
XL_NOTCH_HEIGHT := 82.08
XL_DIE_WIDTH    ?= 177.876
XL_DIE_HEIGHT   ?= 185.76
XL_PATH_SDC     ?= constraints/xl/strobe_room.sdc
XL_SPARE_HALO_UM ?= 2
XL_SPARE_BOX_UM  ?= 5

XL_SYNTH_VARS  = SYNTH_DIR=$(XL_SYNTH_DIR) RTL_FILES="$(XL_RTL_FILES)" SYNTH_SDC=$(GRADE_SDC_DIR)/fc64.sdc \
                 MACRO_MASTERS="$(XL_MACROS)"
XL_LAYOUT_VARS = $(SPARES_LAYOUT_VARS) $(XL_SYNTH_VARS) LAYOUT_DIR=$(XL_LAYOUT_DIR) \
                 NOTCH_WIDTH=$(XL_NOTCH_WIDTH) NOTCH_HEIGHT=$(XL_NOTCH_HEIGHT) \
                 DIE_WIDTH=$(XL_DIE_WIDTH) DIE_HEIGHT=$(XL_DIE_HEIGHT) LAYOUT_PATH_SDC=$(XL_PATH_SDC) MACRO_GATES_FIRM=1 \
                 SPARE_HALO_UM=$(XL_SPARE_HALO_UM) SPARE_BOX_UM=$(XL_SPARE_BOX_UM)

# Spares that the derivative holds (set from its first placement), and the
# farthest a standard cell may lie from a cluster with flops
XL_SPARES_COUNT ?= 1372

XL_CHECK_VARS  = $(XL_LAYOUT_VARS) CONFIG=$(XL_CONFIG) SIGNOFF_OUT=$(XL_SIGNOFF_OUT) \
                 VIEW_COMMON_PATH=$(SPARES_VIEW_COMMON_PATH) CLOCK_GATED_MACRO_SINKS=22 \
                 XCHECK_DIR=$(XL_DIR)/xcheck RACES_DIR=$(XL_DIR)/races RATE_RECORD_LOG=$(XL_DIR)/rate_record_bad.log \
                 VIEW_BASE_DIR=build/$(DESIGN_TOP)/views LOCKUP_OUT=$(XL_LAYOUT_DIR)/reports \
                 SPARES_EXPECTED=$(XL_SPARES_COUNT) SPARES_USED=0 SPARE_REACH_UM=$(SPARES_REACH_UM) \
                 GATE_MUTANT_RUN="tools/xl_mutants.sh $(XL_DESIGN) $(XL_SRC)" GATE_MUTANT_DIR=$(XL_DIR)/gate_mutants \
                 GATE_MUTANT_CASES="$(XL_GATE_MUTANT_CASES)" SCAN_MACRO_MODELS="$(XL_MACRO_MODELS)" \
                 XCHECK_MACROS="$(XL_MACRO_MODELS)" RACES_MACROS="$(XL_MACRO_MODELS)"

# Macro models of the gate-level checks (scan flush, four-state check,
# races): the derivative's fakeram_256x128 exists only in its patched sources
XL_MACRO_MODELS = $(addprefix $(XL_SRC)/rtl/models/,fakeram7_256x32.sv fakeram_256x128.sv fakeregfile_32x46.sv)

# The gate mutant check of release 1.3 on the derivative's sources, every
# bench run of the derivative: the tracker's macro gates are in the
# 256x128 wrapper, so its mutants (tests/cases/xlgate_*.patch) stand in for
# those of the 256x64 wrapper, which the derivative does not use
XL_GATE_MUTANT_CASES = $(filter-out tests/cases/gate_sram_%,$(sort $(wildcard tests/cases/gate_*.patch))) \
                       $(sort $(wildcard tests/cases/xlgate_*.patch))

.PHONY: xl-synth
xl-synth: xl-sources
	$(MAKE) synth $(XL_SYNTH_VARS)

# make xl-TARGET runs make TARGET on the derivative, once the patched
# sources are in place
xl-%: FORCE
	$(MAKE) xl-sources
	$(MAKE) $* $(XL_CHECK_VARS)
