# ============================================================
# races.mk  Same-edge race check of the transmit path
# ============================================================

SHELL          := /bin/bash
THREADS        ?= 8
FLOW_HOME      ?= /opt/orfs/flow
RACES_DIR      ?= build/races
RACES_NETLIST  ?= $(SYNTH_NETLIST)
RACES_BENCH    := tests/races/races_tb.sv
RACES_DIVIDER  := tests/races/races_divider_flop.v
RACES_OLD_MUX  := tests/cases/jam_clk_mux_divided.sv
RACES_KIT      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RACES_MACROS   := $(sort $(wildcard rtl/models/*.sv))
RACES_RTL       = $(RTL_FILES)
RACES_CELLS    := $(sort $(wildcard $(RACES_KIT)/asap7sc7p5t_*_RVT_*.v))

# Clock to output of every flop in the timed run and of the two divider flops, in ns.
# The divider switches ahead of every data path, as in a layout that meets hold on
# the tx_ref to tx_div paths. Every edge of the bench falls on a 1 ps grid, and edges
# of unrelated clocks stay at least 2 ps apart, so the 1 ps delay moves no sample of
# a clock crossing.
RACES_FLOP_DELAY    ?= 0.001
RACES_DIVIDER_DELAY ?= 0

RACES_TIMEOUT  ?= 3600
RACES_SIM      := timeout $(RACES_TIMEOUT) poppy sim --threads $(THREADS) --top tb --seed 1 -timescale-override 1ns/1ps

# Run the bench in $(1) with options $(2) and files $(3)
define races_run
	@mkdir -p $(1)
	@printf '%s\n' $(3) > $(1)/files.f
	@echo "races: $(1)"
	@start=$$(date +%s); $(2) -f $(1)/files.f +trace=$(1)/races.trace > $(1)/races.log 2>&1; \
	    echo $$? > $(1)/exit_code; echo "races: $$(( $$(date +%s) - start )) s, exit $$(cat $(1)/exit_code)"
	@test "$$(cat $(1)/exit_code)" = 0 && grep -q '^# end, [1-9][0-9]* lines' $(1)/races.trace \
	    || { echo "races: $(1) did not finish, see $(1)/races.log"; exit 1; }
endef

# Compare two traces line by line; $(3) is 0 when they must agree, 1 when they must not
define races_compare
	@lines=$$(grep -vc '^#' $(1)); \
	if diff -q <(grep -v '^#' $(1)) <(grep -v '^#' $(2)) > /dev/null; then \
	    echo "races: $(1) and $(2) agree in $$lines samples"; agree=0; \
	else \
	    first=$$(diff <(grep -v '^#' $(1)) <(grep -v '^#' $(2)) | head -n 1); \
	    count=$$(diff <(grep -v '^#' $(1)) <(grep -v '^#' $(2)) | grep -c '^<'); \
	    echo "races: $(1) and $(2) differ in $$count of $$lines samples, first at $$first"; agree=1; \
	fi; \
	test $$agree = $(3) || { echo "races: unexpected outcome"; exit 1; }
endef

.PHONY: races races-rtl races-netlist races-timed races-bad

races-rtl:
	@test -n "$(RACES_RTL)" || { echo "races: no RTL files in RTL_FILES"; exit 1; }
	@test -n "$(RACES_CELLS)" || { echo "races: no cell models in $(RACES_KIT)"; exit 1; }
	$(call races_run,$(RACES_DIR)/rtl,$(RACES_SIM),$(RACES_RTL) $(RACES_MACROS) $(RACES_CELLS) $(RACES_BENCH))

# Gate models as the kit gives them, every edge in zero time
races-netlist:
	@test -f $(RACES_NETLIST) || { echo "races: no netlist $(RACES_NETLIST)"; exit 1; }
	@mkdir -p $(RACES_DIR)/netlist
	python3 tests/xcheck/xcheck_models.py --kit-models $(RACES_KIT) --macro-models $(RACES_MACROS) \
	    --netlist $(RACES_NETLIST) --bench $(RACES_BENCH) --out $(RACES_DIR)/netlist/models
	$(call races_run,$(RACES_DIR)/netlist,$(RACES_SIM) -nospecify,$$(cat $(RACES_DIR)/netlist/models/files.f))

# Gate models with a clock to output delay on every flop, the divider flops replaced
races-timed:
	@test -f $(RACES_NETLIST) || { echo "races: no netlist $(RACES_NETLIST)"; exit 1; }
	@mkdir -p $(RACES_DIR)/timed
	sed -E 's/^(\s*DFFHQNx1_ASAP7_75t_R)(\s+\\u_txclk_[ab]\.tx_div\$$)/  races_divider_flop\2/' \
	    $(RACES_NETLIST) > $(RACES_DIR)/timed/netlist.v
	@test "$$(grep -c '^\s*races_divider_flop ' $(RACES_DIR)/timed/netlist.v)" = 2 \
	    || { echo "races: the two divider flops were not found in $(RACES_NETLIST)"; exit 1; }
	python3 tests/xcheck/xcheck_models.py --kit-models $(RACES_KIT) --macro-models $(RACES_MACROS) $(RACES_DIVIDER) \
	    --netlist $(RACES_DIR)/timed/netlist.v --bench $(RACES_BENCH) --out $(RACES_DIR)/timed/models
	@for model in $(RACES_DIR)/timed/models/asap7sc7p5t_SEQ_*.v; do \
	    sed -i -E 's/^(\s*)buf \((QN?), /\1buf #($(RACES_FLOP_DELAY)) (\2, /' $$model; done
	@test "$$(grep -c 'buf #($(RACES_FLOP_DELAY))' $(RACES_DIR)/timed/models/asap7sc7p5t_SEQ_RVT_*.v)" -gt 0 \
	    || { echo "races: no flop output found to delay in the cell models"; exit 1; }
	$(call races_run,$(RACES_DIR)/timed,$(RACES_SIM) -nospecify +define+RACES_DIVIDER_DELAY=$(RACES_DIVIDER_DELAY),\
	    $$(cat $(RACES_DIR)/timed/models/files.f))

races: races-rtl races-timed
	$(call races_compare,$(RACES_DIR)/rtl/races.trace,$(RACES_DIR)/timed/races.trace,0)

# The divided-clock mux, whose tx_div flops read tx_ref flops of the same edge, must be caught
races-bad: races-timed
	$(call races_run,$(RACES_DIR)/bad,$(RACES_SIM),$(filter-out %/jam_clk_mux.sv,$(RACES_RTL)) $(RACES_OLD_MUX) \
	    $(RACES_MACROS) $(RACES_CELLS) $(RACES_BENCH))
	$(call races_compare,$(RACES_DIR)/bad/races.trace,$(RACES_DIR)/timed/races.trace,1)
