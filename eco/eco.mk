# ============================================================
# eco.mk  Release 1.1 sources, synthesis and layout change
# ============================================================

# The released rtl/ and tb/ stay as they are. The change is a set of
# patches, applied to a copy in the build folder.
ECO_NAME        := eco1
ECO_DIR         := build/$(ECO_NAME)
ECO_SRC         := $(ECO_DIR)/src
ECO_PATCHES     := eco/$(ECO_NAME)_rtl.patch eco/$(ECO_NAME)_tb.patch
ECO_SYNTH_DIR   := $(ECO_DIR)/synth
ECO_LAYOUT_DIR  := build/$(DESIGN_TOP)_$(ECO_NAME)
ECO_CONFIG      := signoff/$(DESIGN_TOP)_$(ECO_NAME).toml
# The released list, also where RTL_FILES already names the patched copy
ECO_RTL_FILES   := $(addprefix $(ECO_SRC)/,$(patsubst $(ECO_SRC)/%,%,$(RTL_FILES)))
ECO_SOURCE_FILES = $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/pending)) $(ECO_PATCHES)

# ============================================================
# Patched copy
# ============================================================
# Rebuilt when the content of the released files or of a patch changes. The
# stamp's scratch file is named by process, since the grade's and the ECO's
# makes may read the stamp at once.
$(ECO_DIR)/sources.sha: $(ECO_SOURCE_FILES) FORCE
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_SOURCE_FILES) | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_SRC)/patched: $(ECO_DIR)/sources.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch_file in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --reject-file=- -s < $$patch_file \
	        || { echo "eco: $$patch_file does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	@touch $@
	@echo "eco: $(ECO_SRC) patched with $(ECO_PATCHES)"

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

$(ECO_RTL_FILES): $(ECO_SRC)/patched
	@test -f $@ || { echo "eco: $@ is missing after the patches"; exit 1; }

# ============================================================
# Patch and layout
# ============================================================
# The base is the release 1.0 layout folder, built first by the usual
# stages. The patch lists the cells that make its routed netlist take on
# the new synthesis, and the layout stage applies it.
ECO_BASE_DIR    ?= build/$(DESIGN_TOP)
ECO1_PATCH      := $(ECO_DIR)/patch/patch.tcl
# The patch that the functional ECO stage of a layout with LAYOUT_BASE reads
ECO_PATCH       ?= $(ECO1_PATCH)
ECO_LIBERTY      = $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
                       $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                       $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                   $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_32x46,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
ECO_PATCH_INPUTS = scripts/eco_patch.py $(ECO_BASE_DIR)/6_final.v $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_LAYOUT_VARS  = LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_BASE=$(ECO_BASE_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) \
                   RTL_FILES="$(ECO_RTL_FILES)"

$(ECO_DIR)/patch/patch.sha: $(ECO_PATCH_INPUTS) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_PATCH_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_PATCH): $(ECO_DIR)/patch/patch.sha
	python3 scripts/eco_patch.py --routed $(ECO_BASE_DIR)/6_final.v --new $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v \
	    --liberty $(ECO_LIBERTY) --constant scan_en=0 --constant test_mode=0 \
	    --tcl $@ --report $(ECO_DIR)/patch/patch.json

.PHONY: eco-synth eco-patch eco-layout
eco-synth: eco-sources
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

eco-patch: eco-synth
	$(MAKE) $(ECO1_PATCH)

# The base layout first, then the change on it, to GDS
eco-layout: eco-patch
	$(MAKE) gds
	$(MAKE) gds $(ECO_LAYOUT_VARS)

# Tables of the ECO's run record, from both sign-off runs of make signoff
.PHONY: eco-record
eco-record:
	python3 scripts/eco_record.py --base build/signoff/$(DESIGN_TOP)/report.json \
	    --eco build/signoff/$(DESIGN_TOP)_$(ECO_NAME)/report.json --patch $(ECO_DIR)/patch/patch.json \
	    --stage-log $(ECO_LAYOUT_DIR)/logs/5_eco.log --output runs/15_$(ECO_NAME)_tables.rst

# ============================================================
# Own checks on the ECO layout
# ============================================================
# make eco-TARGET runs make TARGET on the ECO layout, with the patched RTL,
# its synthesis and its sign-off output. Build folders of the RTL checks
# stay apart from those of release 1.0.
ECO_SIGNOFF_OUT ?= build/signoff/$(DESIGN_TOP)_$(ECO_NAME)

# The ECO layout keeps no placement, so the checks of the placed design
# read the final database
ECO_CHECK_STAGE ?= 6_final

# The ECO database is taken as it stands (make -o), so that a check never
# rebuilds the layout stages before it. Empty it to let make rebuild them.
ECO_HOLD        ?= $(ECO_LAYOUT_DIR)/5_eco.odb

# The layout stages' own settings, then those of the checks
ECO_CHECK_VARS   = $(ECO_LAYOUT_VARS) CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
                   CHECK_STAGE=$(ECO_CHECK_STAGE) XCHECK_DIR=$(ECO_DIR)/xcheck RACES_DIR=$(ECO_DIR)/races \
                   RATE_RECORD_LOG=$(ECO_DIR)/rate_record_bad.log

# Phony targets of this file (eco-sources, eco-layout) keep their own rules
eco-%: FORCE
	$(MAKE) $(addprefix -o ,$(ECO_HOLD)) $* $(ECO_CHECK_VARS)
