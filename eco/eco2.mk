# ============================================================
# eco2.mk  Release 1.4, the metal-only change on the spare-cell base
# ============================================================

# Release 1.4 is release 1.3's sources (rtl/ and tb/ with the patches of
# releases 1.1 and 1.3) with a patch of its own for the RTL and one for
# the testbench, applied to a copy in the build folder after those of
# release 1.3 (Aardwolf-JAM plan, section 17). Release 1.4.1 has the same
# function on the base's second revision (plan section 17.10), and one more
# testbench patch after release 1.4's, which mends a race of the core reset
# run and loosens no check (run 24).
ECO2_NAME        := eco2
ECO2_DIR         := build/$(ECO2_NAME)
ECO2_SRC         := $(ECO2_DIR)/src
ECO2_PATCHES     := $(LP_PATCHES) eco/$(ECO2_NAME)_rtl.patch eco/$(ECO2_NAME)_tb.patch eco/$(ECO2_NAME)_tb_reset.patch
ECO2_RTL_FILES   := $(addprefix $(ECO2_SRC)/,$(patsubst $(ECO2_SRC)/%,%,$(patsubst $(LP_SRC)/%,%,$(patsubst $(ECO_SRC)/%,%,$(RTL_FILES)))))
ECO2_SOURCE_FILES = $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/pending)) $(ECO2_PATCHES)
ECO2_SYNTH_DIR   := $(ECO2_DIR)/synth
ECO2_LAYOUT_DIR  := build/$(DESIGN_TOP)_$(ECO2_NAME)
ECO2_CONFIG      := signoff/$(DESIGN_TOP)_$(ECO2_NAME).toml
ECO2_SIGNOFF_OUT ?= build/signoff/$(DESIGN_TOP)_$(ECO2_NAME)

$(ECO2_DIR)/sources.sha: $(ECO2_SOURCE_FILES) FORCE
	@mkdir -p $(ECO2_DIR)
	@sha256sum $(ECO2_SOURCE_FILES) | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO2_SRC)/patched: $(ECO2_DIR)/sources.sha
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r rtl tb $(ECO2_SRC)/
	@for patch_file in $(ECO2_PATCHES); do \
	    patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward --reject-file=- -s < $$patch_file \
	        || { echo "eco2: $$patch_file does not apply"; rm -rf $(ECO2_SRC); exit 1; }; \
	done
	@touch $@
	@echo "eco2: $(ECO2_SRC) patched with $(ECO2_PATCHES)"

.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC)/patched

$(ECO2_RTL_FILES): $(ECO2_SRC)/patched
	@test -f $@ || { echo "eco2: $@ is missing after the patches"; exit 1; }

# ============================================================
# Synthesis, patch and layout change
# ============================================================
# The patched RTL is synthesized at release 1.3's period with the spares'
# kinds alone, so that every cell the patch copies has a spare of its kind
# (Aardwolf-JAM plan, section 17.2), and the flop with clear that the reset
# synchronizers need, which the base already has.
ECO2_CELL_KINDS := INV BUF NAND2 NOR2 AND2 OR2 AOI21 OAI21 AOI22 OAI22 XOR2 XNOR2 AO22 DFFHQN ICG TIELO TIEHI \
                   DFFASRHQN
ECO2_BASE_DIR   ?= $(SPARES_LAYOUT_DIR)
ECO2_PATCH      := $(ECO2_DIR)/patch/patch.tcl
ECO2_PATCH_INPUTS = scripts/eco_patch.py $(ECO2_BASE_DIR)/6_final.v $(ECO2_SYNTH_DIR)/$(DESIGN_TOP).v
ECO2_SYNTH_VARS  = SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)" SYNTH_SDC=$(GRADE_SDC_DIR)/fc64.sdc \
                   SYNTH_CELL_KINDS="$(ECO2_CELL_KINDS)"
# The change reroutes its nets below M7, which keeps its shapes with the
# supply layers above it
ECO2_TOP_LAYER  ?= M6
ECO2_LAYOUT_VARS = $(SPARES_LAYOUT_VARS) LAYOUT_DIR=$(ECO2_LAYOUT_DIR) LAYOUT_BASE=$(ECO2_BASE_DIR) \
                   $(ECO2_SYNTH_VARS) ECO_CHANGE_TCL=flow/eco_spares.tcl ECO_PATCH=$(ECO2_PATCH) \
                   ECO_TOP_LAYER=$(ECO2_TOP_LAYER) ECO_CHANGE_INPUTS="scripts/def_hold.py flow/eco_route_held.tcl"

# Only scan_en is held: the test-mode bypass of the resets stays in the
# signatures, so that no net that differs from the new logic in test mode
# is taken for it
ECO2_PATCH_ARGS  = --routed $(ECO2_BASE_DIR)/6_final.v --new $(ECO2_SYNTH_DIR)/$(DESIGN_TOP).v \
                   --liberty $(ECO_LIBERTY) --constant scan_en=0 --spares --patterns 65536 --prefix $(ECO2_NAME)

$(ECO2_DIR)/patch/patch.sha: $(ECO2_PATCH_INPUTS) FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(ECO2_PATCH_INPUTS); echo '$(ECO2_PATCH_ARGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_PATCH): $(ECO2_DIR)/patch/patch.sha
	python3 scripts/eco_patch.py $(ECO2_PATCH_ARGS) --tcl $@ --report $(ECO2_DIR)/patch/patch.json

.PHONY: eco2-synth eco2-patch eco2-layout
eco2-synth: eco2-sources
	$(MAKE) synth $(ECO2_SYNTH_VARS)

eco2-patch: eco2-synth
	$(MAKE) $(ECO2_PATCH)

# The change on the base's routed database, to GDS; the base is built by
# make spares-gds first
eco2-layout: eco2-patch
	$(MAKE) gds $(ECO2_LAYOUT_VARS)

# ============================================================
# Own checks on the change's layout
# ============================================================
# make eco2-TARGET runs make TARGET on the change's layout, with the
# patched RTL, its synthesis and its sign-off output; the change's
# database is taken as it stands.
ECO2_HOLD       ?= $(ECO2_LAYOUT_DIR)/5_eco.odb
ECO2_CHECK_VARS  = $(ECO2_LAYOUT_VARS) CONFIG=$(ECO2_CONFIG) SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) \
                   VIEW_COMMON_PATH=$(SPARES_VIEW_COMMON_PATH) \
                   CHECK_STAGE=6_final XCHECK_DIR=$(ECO2_DIR)/xcheck RACES_DIR=$(ECO2_DIR)/races \
                   RATE_RECORD_LOG=$(ECO2_DIR)/rate_record_bad.log CLOCK_GATED_MACRO_SINKS=22 \
                   VIEW_BASE_DIR=build/$(DESIGN_TOP)/views LOCKUP_OUT=$(ECO2_LAYOUT_DIR)/reports \
                   SPARES_EXPECTED=$(SPARES_COUNT) SPARES_USED=$(ECO2_SPARES_USED) SPARE_REACH_UM=$(SPARES_REACH_UM) \
                   MASK_BASE_GDS=$(ECO2_BASE_DIR)/6_final.gds \
                   GATE_MUTANT_RUN="tools/gate_mutants.sh eco/design_eco2.json $(ECO2_SRC)" \
                   GATE_MUTANT_DIR=$(ECO2_DIR)/gate_mutants FREEZE_NETLIST=$(LP_SYNTH_DIR)/$(DESIGN_TOP).v

# The change's cells are the base's, so the floorplan check takes the
# base's synthesis (release 1.3's) as the netlist at RTL freeze. Spares
# that the change uses (Aardwolf-JAM plan, sections 17.6 and 17.10):
ECO2_SPARES_USED := 33

# Sources check of the change: lock, design, bench
.PHONY: signoff-sources-eco2
signoff-sources-eco2: eco2-sources
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design --out build/signoff_sources_eco2

eco2-%: FORCE
	$(MAKE) eco2-sources
	$(MAKE) $(addprefix -o ,$(ECO2_HOLD)) $* $(ECO2_CHECK_VARS)

# ============================================================
# Scan flush of the change with the base's chain table
# ============================================================
# The change puts its used spare flops on the chains and writes a chain
# table of its own (plan section 17.10). Flushed with the base's table, the
# rewired chains must fail, each for its length, and every other chain
# pass: the flush then sees the spare flops in the chains.
.PHONY: scan-flush-base-table
scan-flush-base-table: SCAN_CHAINS = $(LAYOUT_BASE)/scan_chains.txt
scan-flush-base-table: $(SCAN_FLUSH_NETLIST)
	$(call scan_flush_run,$(SCAN_FLUSH_NETLIST),$(SCAN_FLUSH_DIR)/base_table)
	@rewired=$$(diff <(grep '^chain' $(LAYOUT_BASE)/scan_chains.txt) <(grep '^chain' $(LAYOUT_DIR)/scan_chains.txt) \
	    | grep '^>' | awk '{print $$3}' | sort -n | tr '\n' ' '); \
	failing=$$(grep -oE 'scan flush: chain [0-9]+ length [0-9]+ inversion [01], [0-9]+ of' $(SCAN_FLUSH_DIR)/base_table/flush.log \
	    | awk '{print $$4}' | sort -n | tr '\n' ' '); \
	echo "scan-flush-base-table: chains rewired by the change: $${rewired:-none}; failing with the base's table: $${failing:-none}"; \
	test -n "$$rewired" && test "$$rewired" = "$$failing" \
	    || { echo "scan-flush-base-table: the failing chains are not the rewired ones"; exit 1; }

# ============================================================
# Bad case of the held-wire check of the change stage
# ============================================================
# The change stage fails unless scripts/def_hold.py check finds every held
# net as in the base, the changed nets' shapes on V6 and above as in the
# base and every changed net in one piece. Its bad case takes one M7 wire
# of a changed net out and moves one M3 wire of a held net: the check must
# find all three faults.
HELD_LEFS = $(addprefix --lef ,$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,fakeregfile_32x46 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef))

.PHONY: held-check-bad
held-check-bad: $(LAYOUT_DIR)/5_eco.odb
	python3 tests/cases/def_hold_bad.py --final $(LAYOUT_DIR)/5_eco.def --touched $(LAYOUT_DIR)/held/touched.txt \
	    --out $(LAYOUT_DIR)/held/bad.def
	@if python3 scripts/def_hold.py check --base $(LAYOUT_BASE)/6_final.def --final $(LAYOUT_DIR)/held/bad.def \
	    --touched $(LAYOUT_DIR)/held/touched.txt $(HELD_LEFS) > $(LAYOUT_DIR)/held/bad_check.log 2>&1; then \
	    echo "held-check-bad: the check passed its bad case"; exit 1; fi
	@grep -q 'is not touched and differs from the base' $(LAYOUT_DIR)/held/bad_check.log \
	    && grep -q 'lost shapes on V6 and M7 up' $(LAYOUT_DIR)/held/bad_check.log \
	    && grep -q 'is open' $(LAYOUT_DIR)/held/bad_check.log \
	    || { cat $(LAYOUT_DIR)/held/bad_check.log; echo "held-check-bad: a fault went unfound"; exit 1; }
	@echo "held-check-bad: the moved held wire, the lost M7 wire and the open net found"
