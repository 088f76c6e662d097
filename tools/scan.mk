# ============================================================
# scan.mk  Scan chain flush in the simulator
# ============================================================

# The routed netlist once it exists, else the placed one. The broken case
# edits the database of CHECK_STAGE, the final one where no placement is kept.
CHECK_STAGE        ?= $(if $(LAYOUT_BASE),6_final,3_place)
SCAN_FLUSH_DIR      = $(LAYOUT_DIR)/scan_flush
SCAN_FLUSH_NETLIST ?= $(if $(wildcard $(LAYOUT_DIR)/6_final.v),$(LAYOUT_DIR)/6_final.v,$(LAYOUT_DIR)/3_place.v)
SCAN_CHAINS         = $(LAYOUT_DIR)/scan_chains.txt
SCAN_KIT_MODELS     = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACRO_MODELS   = $(sort $(wildcard rtl/models/*.sv))
SCAN_SIM            = $(SIM) --threads $(THREADS) --timescale 1ns/1ps -notimingchecks --top scan_flush_tb

$(SCAN_CHAINS): $(LAYOUT_DIR)/$(CHECK_STAGE).odb

$(LAYOUT_DIR)/3_place.v: $(LAYOUT_DIR)/3_place.odb tests/scan_flush/netlist.tcl
	@echo "layout: 3_place.v"
	@NETLIST_DB=$(abspath $<) NETLIST_V=$(abspath $@) $(LAYOUT_RUN) tests/scan_flush/netlist.tcl \
	    > $(LAYOUT_LOGS)/3_place_netlist.log 2>&1 || { rm -f $@; tail -n 30 $(LAYOUT_LOGS)/3_place_netlist.log; exit 1; }

# Chain table, models and file list, then the simulation into a log
define scan_flush_run
	@mkdir -p $(2)
	python3 tests/scan_flush/prepare.py --chains $(SCAN_CHAINS) --kit-models $(SCAN_KIT_MODELS) \
	    --macro-models $(SCAN_MACRO_MODELS) --netlist $(1) --bench tests/scan_flush/scan_flush_tb.sv --out $(2)
	@echo "scan flush: $(1)"
	@$(SCAN_SIM) -f $(2)/files.f > $(2)/flush.log 2>&1; echo $$? > $(2)/exit_code
	@grep -E 'scan flush:|rror' $(2)/flush.log | tail -n 20
endef

.PHONY: scan-flush scan-flush-broken
scan-flush: $(SCAN_FLUSH_NETLIST) $(SCAN_CHAINS)
	$(call scan_flush_run,$(SCAN_FLUSH_NETLIST),$(SCAN_FLUSH_DIR)/good)
	@test "$$(cat $(SCAN_FLUSH_DIR)/good/exit_code)" = 0 \
	    && grep -q '^scan flush: 16 passed, 0 failed' $(SCAN_FLUSH_DIR)/good/flush.log \
	    || { echo "scan-flush: failed, see $(SCAN_FLUSH_DIR)/good/flush.log"; exit 1; }

# Chain 3 cut, chain 11 one flop short and chain 7 ungated must fail, the other chains pass
scan-flush-broken: $(LAYOUT_DIR)/$(CHECK_STAGE).odb $(SCAN_CHAINS)
	@mkdir -p $(SCAN_FLUSH_DIR)/broken
	@CASE_DB=$(abspath $<) CASE_CHAINS=$(abspath $(SCAN_CHAINS)) CASE_NETLIST=$(abspath $(SCAN_FLUSH_DIR)/broken/$(CHECK_STAGE)_broken.v) \
	    $(LAYOUT_RUN) tests/cases/scan_chain_broken.tcl > $(SCAN_FLUSH_DIR)/broken/case.log 2>&1 \
	    || { tail -n 30 $(SCAN_FLUSH_DIR)/broken/case.log; exit 1; }
	$(call scan_flush_run,$(SCAN_FLUSH_DIR)/broken/$(CHECK_STAGE)_broken.v,$(SCAN_FLUSH_DIR)/broken)
	@test "$$(cat $(SCAN_FLUSH_DIR)/broken/exit_code)" != 0 \
	    || { echo "scan-flush-broken: the simulation passed broken chains"; exit 1; }
	@for chain in 3 11; do \
	    grep -q "scan flush: chain $$chain length .* bits wrong" $(SCAN_FLUSH_DIR)/broken/flush.log \
	        || { echo "scan-flush-broken: chain $$chain not caught"; exit 1; }; done
	@grep -q "scan flush: chain 7 length .* 0 of [0-9]* bits wrong, [1-9][0-9]* not 0 with scan_en low" $(SCAN_FLUSH_DIR)/broken/flush.log \
	    || { echo "scan-flush-broken: ungated chain 7 not caught"; exit 1; }
	@grep -q '^scan flush: 13 passed, 3 failed' $(SCAN_FLUSH_DIR)/broken/flush.log \
	    || { echo "scan-flush-broken: sound chains failed too"; exit 1; }
	@echo "scan-flush-broken: chains 3 and 11 and the ungated chain 7 caught"
