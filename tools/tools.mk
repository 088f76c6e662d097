# ============================================================
# tools.mk  Tool commands and their build rules
# ============================================================

# Tool commands. The flow's platform files are read from FLOW_HOME, which
# the machine sets; a bare environment gets the same folder.
export FLOW_HOME ?= /opt/orfs/flow
THREADS        ?= 8
SYNTH          := gatesyn
PNR            := laypnr -threads $(THREADS)
SIM            := poppy sim
EQ             := eqcheck

# Design sources
DESIGN_TOP     := aardwolf_jam
RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/models/")))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES      := $(filter-out rtl/models/%,$(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
endif
RTL_INC        := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))' 2>/dev/null)

# ============================================================
# Synthesis
# ============================================================
SYNTH_DIR      := build/synth
SYNTH_SDC      := constraints/fc64.sdc
SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN_TOP).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Reruns when the content of its inputs changes, not their dates
SYNTH_INPUTS   := tools/synth.tcl $(RTL_FILES) $(wildcard constraints/*.sdc) \
                  $(filter-out $(wildcard constraints/*.sdc),$(SYNTH_SDC))

$(SYNTH_DIR)/synth.sha: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(SYNTH_DIR)
	@{ sha256sum $(SYNTH_INPUTS); echo 'RTL_INC=$(RTL_INC)$(if $(SYNTH_CELL_KINDS), SYNTH_CELL_KINDS=$(SYNTH_CELL_KINDS))$(if $(MACRO_MASTERS), MACRO_MASTERS=$(MACRO_MASTERS))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	RTL_INC="$(RTL_INC)" SYNTH_CELL_KINDS="$(SYNTH_CELL_KINDS)" MACRO_MASTERS="$(MACRO_MASTERS)" $(SYNTH) tools/synth.tcl $(DESIGN_TOP) $(SYNTH_DIR) $(SYNTH_SDC) $(THREADS) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt

# ============================================================
# Equivalence
# ============================================================
EQ_DIR         := build/eq
EQ_CLOCKS      := clk_core hclk rx_clk_a rx_clk_b tx_ref
LAYOUT_NETLIST ?= build/$(DESIGN_TOP)/6_final.v

# Synthesized netlist against the RTL, guided by the synthesis stages
.PHONY: eq
eq: $(SYNTH_NETLIST)
	RTL_INC="$(RTL_INC)" MACRO_MASTERS="$(MACRO_MASTERS)" tclsh tools/eq_job.tcl synth $(DESIGN_TOP) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages \
	    $(EQ_DIR)/synth $(THREADS) "$(EQ_CLOCKS)" $(RTL_FILES)

# Placed or routed netlist with scan against the RTL; the synthesis stages still guide it
.PHONY: eq-layout
eq-layout:
	RTL_INC="$(RTL_INC)" MACRO_MASTERS="$(MACRO_MASTERS)" tclsh tools/eq_job.tcl layout $(DESIGN_TOP) $(LAYOUT_NETLIST) $(SYNTH_DIR)/stages \
	    $(EQ_DIR)/layout $(THREADS) "$(EQ_CLOCKS)" $(RTL_FILES)

# The same job on a netlist with one gate changed must find the difference
EQ_BAD_NETLIST := $(EQ_DIR)/bad_netlist/$(DESIGN_TOP).v

.PHONY: eq-bad
eq-bad: $(SYNTH_NETLIST)
	@mkdir -p $(dir $(EQ_BAD_NETLIST))
	sed '0,/^  AND2x2_ASAP7_75t_R /s//  OR2x2_ASAP7_75t_R /' $(SYNTH_NETLIST) > $(EQ_BAD_NETLIST)
	@cmp -s $(SYNTH_NETLIST) $(EQ_BAD_NETLIST) && { echo "eq-bad: no gate was changed"; exit 1; } || true
	@RTL_INC="$(RTL_INC)" MACRO_MASTERS="$(MACRO_MASTERS)" tclsh tools/eq_job.tcl synth $(DESIGN_TOP) $(EQ_BAD_NETLIST) $(SYNTH_DIR)/stages \
	    $(EQ_DIR)/bad $(THREADS) "$(EQ_CLOCKS)" $(RTL_FILES) > $(EQ_DIR)/bad.log 2>&1; \
	    status=$$?; if [ $$status -ne 1 ]; then \
	    echo "eq-bad: the checker ended with $$status, not 1 (a difference)"; tail -n 20 $(EQ_DIR)/bad.log; exit 1; fi
	@grep 'Verdict' $(EQ_DIR)/bad.log
