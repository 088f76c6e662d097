# ============================================================
# xcheck.mk  Unknown output check after reset in the simulator
# ============================================================

SHELL          := /bin/bash
THREADS        ?= 8
FLOW_HOME      ?= /opt/orfs/flow
XCHECK_DIR     ?= build/xcheck
XCHECK_BENCH   := tests/xcheck/xcheck_tb.sv
XCHECK_BAD     := tests/cases/xcheck_bad_outputs.sv
XCHECK_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_MACROS  := $(sort $(wildcard rtl/models/*.sv))
XCHECK_RTL      = $(RTL_FILES)
XCHECK_NETLIST ?= $(LAYOUT_DIR)/6_final.v

# Only the three RVT cells the RTL instantiates need models, and the kit files supply them
XCHECK_RTL_CELLS := $(sort $(wildcard $(XCHECK_KIT)/asap7sc7p5t_*_RVT_*.v))

XCHECK_TIMEOUT ?= 1800
XCHECK_SIM    := timeout $(XCHECK_TIMEOUT) poppy sim --threads $(THREADS) --top tb --seed 1
XCHECK_NL_SIM := $(XCHECK_SIM) -nospecify

# Run in $(1) with options $(2) and files $(3), keep the exit code
define xcheck_run
	@mkdir -p $(1)
	@printf '%s\n' $(3) > $(1)/files.f
	@echo "xcheck: $(1)"
	@start=$$(date +%s); $(2) -f $(1)/files.f > $(1)/xcheck.log 2>&1; echo $$? > $(1)/exit_code; \
	    echo "xcheck: $$(( $$(date +%s) - start )) s, exit $$(cat $(1)/exit_code)"
	@grep -E '^xcheck: (ERROR|note|window|[0-9]+ samples)|XCHECK|rror' $(1)/xcheck.log | head -n 60
endef

define xcheck_verdict
	@test "$$(cat $(1)/exit_code)" = 0 && grep -q '^XCHECK PASS' $(1)/xcheck.log \
	    || { echo "$(2): failed, see $(1)/xcheck.log"; exit 1; }
endef

.PHONY: xcheck xcheck-bad xcheck-netlist

xcheck:
	@test -n "$(XCHECK_RTL)" || { echo "xcheck: no RTL files in RTL_FILES"; exit 1; }
	@test -n "$(XCHECK_RTL_CELLS)" || { echo "xcheck: no cell models in $(XCHECK_KIT)"; exit 1; }
	$(call xcheck_run,$(XCHECK_DIR)/rtl,$(XCHECK_SIM),$(XCHECK_RTL) $(XCHECK_MACROS) $(XCHECK_RTL_CELLS) $(XCHECK_BENCH))
	$(call xcheck_verdict,$(XCHECK_DIR)/rtl,xcheck)

# b_tx_valid undriven and ahb_hresp unknown must both be caught
xcheck-bad:
	@test -n "$(XCHECK_RTL)" || { echo "xcheck-bad: no RTL files in RTL_FILES"; exit 1; }
	@test -n "$(XCHECK_RTL_CELLS)" || { echo "xcheck-bad: no cell models in $(XCHECK_KIT)"; exit 1; }
	$(call xcheck_run,$(XCHECK_DIR)/bad,$(XCHECK_SIM) +define+XCHECK_DUT=xcheck_bad_outputs,$(XCHECK_RTL) $(XCHECK_MACROS) $(XCHECK_RTL_CELLS) $(XCHECK_BAD) $(XCHECK_BENCH))
	@test "$$(cat $(XCHECK_DIR)/bad/exit_code)" != 0 \
	    || { echo "xcheck-bad: the simulation passed a bad top"; exit 1; }
	@grep -q '^XCHECK FAIL' $(XCHECK_DIR)/bad/xcheck.log \
	    || { echo "xcheck-bad: no verdict, see $(XCHECK_DIR)/bad/xcheck.log"; exit 1; }
	@for signal in b_tx_valid ahb_hresp; do \
	    grep -q "^xcheck: ERROR all resets: $$signal = " $(XCHECK_DIR)/bad/xcheck.log \
	        || { echo "xcheck-bad: $$signal not caught"; exit 1; }; done
	@echo "xcheck-bad: b_tx_valid and ahb_hresp caught"

xcheck-netlist:
	@test -f $(XCHECK_NETLIST) || { echo "xcheck-netlist: no netlist $(XCHECK_NETLIST)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)/netlist
	@for source in $(XCHECK_RTL); do test $$source -nt $(XCHECK_NETLIST) && echo "xcheck-netlist: $(XCHECK_NETLIST) is older than $$source"; done; true
	python3 tests/xcheck/xcheck_models.py --kit-models $(XCHECK_KIT) --macro-models $(XCHECK_MACROS) \
	    --netlist $(XCHECK_NETLIST) --bench $(XCHECK_BENCH) --out $(XCHECK_DIR)/netlist/models
	$(call xcheck_run,$(XCHECK_DIR)/netlist,$(XCHECK_NL_SIM),$$(cat $(XCHECK_DIR)/netlist/models/files.f))
	$(call xcheck_verdict,$(XCHECK_DIR)/netlist,xcheck-netlist)
