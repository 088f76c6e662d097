# ============================================================
# flow.mk  Layout stages, floorplan to GDS
# ============================================================

# Stage settings
LAYOUT_DIR        ?= build/$(DESIGN_TOP)
LAYOUT_REPORTS    := $(LAYOUT_DIR)/reports
LAYOUT_LOGS       := $(LAYOUT_DIR)/logs
LAYOUT_SDC_DIR    ?= constraints
LAYOUT_SDC        ?= $(LAYOUT_SDC_DIR)/fc64.sdc
LAYOUT_MODES      ?= fc64 fc32

CORE_UTILIZATION  ?= 53
DIE_WIDTH         ?= 164.268
DIE_HEIGHT        ?= 164.16
PLACE_DENSITY     ?= 0.65
ASAP7_USE_VT      ?= RVT LVT SLVT
PLACE_SITE        ?= asap7sc7p5t
SCAN_UNSCANNED    ?= u_rst_*/* u_ahb/u_reset*/* u_txclk_*/u_reset_*/* u_txclk_*/u_mux/*
SCAN_STITCH_TCL   ?= flow/scan_stitch.tcl

# Shift paths are timed once the chains are stitched. The constraints then
# leave scan_en free in the layout stages.
LAYOUT_ENV = \
    FLOW_DIR=$(abspath flow) \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
    NUM_CORES=$(THREADS) \
    DESIGN_NAME=$(DESIGN_TOP) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
    SDC_FILE=$(abspath $(LAYOUT_SDC)) \
    RESULTS_DIR=$(abspath $(LAYOUT_DIR)) \
    REPORTS_DIR=$(abspath $(LAYOUT_REPORTS)) \
    CORE_UTILIZATION=$(CORE_UTILIZATION) \
    DIE_WIDTH=$(DIE_WIDTH) \
    DIE_HEIGHT=$(DIE_HEIGHT) \
    PLACE_DENSITY=$(PLACE_DENSITY) \
    ASAP7_USE_VT="$(ASAP7_USE_VT)" \
    PLACE_SITE=$(PLACE_SITE) \
    SCAN_UNSCANNED="$(SCAN_UNSCANNED)" \
    SCAN_STITCH_TCL="$(SCAN_STITCH_TCL)" \
    $(if $(SCAN_STITCH_TCL),JAM_SCAN_EN_FREE=1) \
    $(foreach setting,$(LAYOUT_GRADE_SETTINGS),$(if $($(setting)),$(setting)="$($(setting))"))

# ============================================================
# Content stamps
# ============================================================
# A stage reruns when the content of its inputs or settings changes, not their
# dates. Each stamp holds a hash of them and is rewritten only when it differs.
LAYOUT_SETTINGS = CORE_UTILIZATION DIE_WIDTH DIE_HEIGHT PLACE_DENSITY ASAP7_USE_VT PLACE_SITE \
                  SCAN_UNSCANNED SCAN_STITCH_TCL LAYOUT_SDC HOLD_MODES
# Settings that only a grade gives; an empty one leaves the stamps of
# release 1.0 as they were
LAYOUT_GRADE_SETTINGS = LOCKUP_CLOCK_TCL SCAN_SEGMENT_INSIDE PLACE_SETUP_GATE_PS ECO_SETUP_MARGIN_PS SCAN_REORDER_TCL ECO_RECOVER_POWER_PCT \
                        SPARE_CELLS_TCL ECO_TOP_LAYER FORWARDED_CLOCK_TAP SPARE_ROUTE_ROOM SPARE_ROUTE_ROOM_UM SPARE_PIN_KEEPOUT_UM \
                        MACRO_MASTERS NOTCH_WIDTH NOTCH_HEIGHT LAYOUT_PATH_SDC MACRO_GATES_FIRM SPARE_HALO_UM SPARE_BOX_UM

define stamp
$(LAYOUT_DIR)/$(1).sha: $(2) FORCE
	@mkdir -p $(LAYOUT_DIR) $(LAYOUT_REPORTS) $(LAYOUT_LOGS)
	@{ sha256sum $(2); echo '$(foreach setting,$(LAYOUT_SETTINGS),$(setting)=$($(setting)))$(foreach setting,$(LAYOUT_GRADE_SETTINGS),$(if $($(setting)), $(setting)=$($(setting))))'; } \
	    | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Stage run, its log searched for constraints that match nothing
define run_stage
	@echo "layout: $(2)"
	@$(LAYOUT_ENV) LAYOUT_STAGE_RUN=1 $(3) $(LAYOUT_RUN) $(1) > $(LAYOUT_LOGS)/$(2).log 2>&1 \
	    || { rm -f $@; tail -n 30 $(LAYOUT_LOGS)/$(2).log; exit 1; }
	@if grep -E 'STA-[0-9]+\].*(not found|does nothing)' $(LAYOUT_LOGS)/$(2).log; then \
	    rm -f $@; echo "$(2): a constraint matches nothing"; exit 1; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================
# Floorplan
# ============================================================
# Mode files source the shared constraints, so every SDC counts
# A grade's mode files, one folder down, source the shared constraints too.
FLOW_SETUP := flow/setup.tcl $(LAYOUT_PATH_SDC) $(sort $(LAYOUT_SDC) $(wildcard $(LAYOUT_SDC_DIR)/*.sdc) constraints/aardwolf_jam.sdc)

# A layout folder with LAYOUT_BASE set holds a functional ECO on that
# folder's final database, so none of the stages up to routing run there.
ifeq ($(LAYOUT_BASE),)
$(eval $(call stamp,2_1_floorplan,flow/floorplan.tcl $(FLOW_SETUP) $(SYNTH_NETLIST)))
$(LAYOUT_DIR)/2_1_floorplan.odb: $(LAYOUT_DIR)/2_1_floorplan.sha
	$(call run_stage,flow/floorplan.tcl,2_1_floorplan)

$(eval $(call stamp,2_2_macros,flow/macros.tcl $(FLOW_SETUP) $(LAYOUT_DIR)/2_1_floorplan.odb))
$(LAYOUT_DIR)/2_2_macros.odb: $(LAYOUT_DIR)/2_2_macros.sha
	$(call run_stage,flow/macros.tcl,2_2_macros)

$(eval $(call stamp,2_3_pins,flow/pins.tcl $(FLOW_SETUP) $(LAYOUT_DIR)/2_2_macros.odb))
$(LAYOUT_DIR)/2_3_pins.odb: $(LAYOUT_DIR)/2_3_pins.sha
	$(call run_stage,flow/pins.tcl,2_3_pins)

$(eval $(call stamp,2_4_pdn,flow/pdn.tcl $(FLOW_SETUP) $(LAYOUT_DIR)/2_3_pins.odb))
$(LAYOUT_DIR)/2_4_pdn.odb: $(LAYOUT_DIR)/2_4_pdn.sha
	$(call run_stage,flow/pdn.tcl,2_4_pdn)

$(eval $(call stamp,2_floorplan,flow/scan_swap.tcl $(FLOW_SETUP) $(LAYOUT_DIR)/2_4_pdn.odb))
$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_DIR)/2_floorplan.sha
	$(call run_stage,flow/scan_swap.tcl,2_floorplan)

.PHONY: floorplan
floorplan: $(LAYOUT_DIR)/2_floorplan.odb

# ============================================================
# Placement
# ============================================================
$(eval $(call stamp,3_place,flow/place.tcl $(FLOW_SETUP) $(SCAN_STITCH_TCL) $(SPARE_CELLS_TCL) $(LAYOUT_DIR)/2_floorplan.odb))
$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_place.sha
	$(call run_stage,flow/place.tcl,3_place)

# Setup slack per clock in each functional mode
define mode_timing
$(eval $(call stamp,3_place_timing_$(1),flow/timing.tcl $(FLOW_SETUP) $(LAYOUT_DIR)/3_place.odb))
$(LAYOUT_REPORTS)/3_place_timing_$(1).rpt: $(LAYOUT_DIR)/3_place_timing_$(1).sha
	$$(call run_stage,flow/timing.tcl,3_place_timing_$(1),env -u JAM_SCAN_EN_FREE -u LAYOUT_PATH_SDC TIMING_STAGE=3_place TIMING_MODE=$(1) TIMING_SDC=$(abspath $(LAYOUT_SDC_DIR)/$(1).sdc))
	@grep '^timing ' $(LAYOUT_LOGS)/3_place_timing_$(1).log
endef
$(foreach mode,$(LAYOUT_MODES),$(eval $(call mode_timing,$(mode))))

# Picture of the placed design
$(eval $(call stamp,place_png,flow/picture.tcl $(LAYOUT_DIR)/3_place.odb))
$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place_png.sha
	@echo "layout: place.png"
	@$(LAYOUT_ENV) PICTURE_DEF=$(abspath $(LAYOUT_DIR)/3_place.def) PICTURE=$(abspath $@) \
	    $(PICTURE_RUN) flow/picture.tcl > $(LAYOUT_LOGS)/place_png.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_LOGS)/place_png.log; exit 1; }

.PHONY: place
place: $(LAYOUT_DIR)/3_place.odb $(foreach mode,$(LAYOUT_MODES),$(LAYOUT_REPORTS)/3_place_timing_$(mode).rpt) \
       $(LAYOUT_DIR)/place.png

endif

# ============================================================
# Floorplan check
# ============================================================
# The check reads the placed DEF, or the final one in a layout folder that
# keeps no placement, as an ECO folder (CHECK_STAGE=6_final). The bad case
# breaks that design and must fail.
CHECK_STAGE    ?= $(if $(LAYOUT_BASE),6_final,3_place)
CHECK_FLOORPLAN = $(LAYOUT_ENV) $(if $(FREEZE_NETLIST),FREEZE_NETLIST=$(abspath $(FREEZE_NETLIST))) $(CHECK_RUN) scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(LAYOUT_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(LAYOUT_LOGS)
	@CHECK_DEF=$(abspath $(LAYOUT_DIR)/$(CHECK_STAGE).def) $(CHECK_FLOORPLAN)

check-floorplan-bad: $(LAYOUT_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(LAYOUT_LOGS)
	@$(LAYOUT_ENV) CASE_DB=$(abspath $(LAYOUT_DIR)/$(CHECK_STAGE).odb) CASE_DEF=$(abspath $(LAYOUT_DIR)/check_bad.def) \
	    $(LAYOUT_RUN) tests/cases/floorplan_bad.tcl > $(LAYOUT_LOGS)/check_bad.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_LOGS)/check_bad.log; exit 1; }
	@# The layout is also held to a die one site column wider than its own
	@if CHECK_DEF=$(abspath $(LAYOUT_DIR)/check_bad.def) $(LAYOUT_ENV) DIE_WIDTH=164.592 $(CHECK_RUN) scripts/check_floorplan.tcl \
	    > $(LAYOUT_LOGS)/check_bad_result.log 2>&1; then \
	    echo "check-floorplan passed a bad floorplan"; exit 1; fi
	@grep '^FAIL' $(LAYOUT_LOGS)/check_bad_result.log
	@for item in outline notch pin-side pin-order macro-orientation macro-pins signal-layers scan-swap; do \
	    grep -q "^FAIL $$item:" $(LAYOUT_LOGS)/check_bad_result.log \
	        || { echo "check-floorplan missed the bad $$item"; exit 1; }; done
	@# A layout with spare flops has one of them taken onto scan_en
	@if grep -q "^floorplan bad case: spare_" $(LAYOUT_LOGS)/check_bad.log; then \
	    grep -q "^FAIL spare-flops:" $(LAYOUT_LOGS)/check_bad_result.log \
	        || { echo "check-floorplan missed the spare flop on scan_en"; exit 1; }; fi

# ============================================================
# Clock tree
# ============================================================
# The tree and repair in the flow's mode, then hold and removal repair in
# each other mode, each in a session of its own, and the flow's mode again
# for the setup that hold cost.
HOLD_MODES ?= fc32 shift
FLOW_MODE  := $(basename $(notdir $(LAYOUT_SDC)))

# Hold stage: output, input, mode, wires (placement or global)
define hold_stage
$(eval $(call stamp,$(1),flow/hold.tcl $(FLOW_SETUP) $(LAYOUT_DIR)/$(2).odb))
$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha
	$$(call run_stage,flow/hold.tcl,$(1),HOLD_IN=$(2) HOLD_OUT=$(1) HOLD_MODE=$(3) HOLD_WIRES=$(4) \
	    HOLD_SDC=$(abspath $(LAYOUT_SDC_DIR)/$(3).sdc))
	@grep '^hold ' $(LAYOUT_LOGS)/$(1).log
endef

# Chain of hold stages from a first database to a last one
# Arguments: prefix, first stage, last stage, wires
define hold_chain
$(foreach mode,$(HOLD_MODES),$(eval $(call hold_stage,$(1)_$(mode),$(if $(previous),$(previous),$(2)),$(mode),$(4)))$(eval previous := $(1)_$(mode)))
$(eval $(call hold_stage,$(3),$(if $(previous),$(previous),$(2)),$(FLOW_MODE),$(4)))
$(eval previous :=)
endef

ifeq ($(LAYOUT_BASE),)
$(eval $(call stamp,4_1_cts,flow/clock.tcl $(LOCKUP_CLOCK_TCL) $(SCAN_REORDER_TCL) $(FLOW_SETUP) $(LAYOUT_DIR)/3_place.odb))
# Where a layout sets a placement gate, the tree waits for the placed timing
$(LAYOUT_DIR)/4_1_cts.odb: $(LAYOUT_DIR)/4_1_cts.sha \
    $(if $(PLACE_SETUP_GATE_PS),$(foreach mode,$(LAYOUT_MODES),$(LAYOUT_REPORTS)/3_place_timing_$(mode).rpt))
	$(call run_stage,flow/clock.tcl,4_1_cts)

$(eval $(call hold_chain,4_2_cts,4_1_cts,4_cts,placement))

.PHONY: cts
cts: $(LAYOUT_DIR)/4_cts.odb

# ============================================================
# Routing
# ============================================================
# Global route with its repairs stops on any overflow, so that detailed
# routing starts only from a clean global route. Hold and removal are then
# repaired on the global routes in each mode, as after the tree.
$(eval $(call stamp,5_1_1_grt,flow/route.tcl $(FLOW_SETUP) $(LAYOUT_DIR)/4_cts.odb))
$(LAYOUT_DIR)/5_1_1_grt.odb: $(LAYOUT_DIR)/5_1_1_grt.sha
	$(call run_stage,flow/route.tcl,5_1_1_grt,ROUTE_STEP=global)

$(eval $(call hold_chain,5_1_2_grt,5_1_1_grt,5_1_grt,global))

$(eval $(call stamp,5_route,flow/route.tcl $(FLOW_SETUP) $(LAYOUT_DIR)/5_1_grt.odb))
$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_route.sha
	$(call run_stage,flow/route.tcl,5_route,ROUTE_STEP=detailed)

# Routed repair of the last misses, a session for each mode, the flow's mode
# first for setup. Each writes its own database, routed again where it changed.
ECO_MODES ?= $(FLOW_MODE) $(HOLD_MODES)

# ECO stage: output, input, mode
define eco_stage
$(eval $(call stamp,$(1),flow/eco.tcl $(FLOW_SETUP) $(LAYOUT_DIR)/$(2).odb))
$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha
	$$(call run_stage,flow/eco.tcl,$(1),ECO_IN=$(2) ECO_OUT=$(1) ECO_MODE=$(3) \
	    ECO_SDC=$(abspath $(LAYOUT_SDC_DIR)/$(3).sdc))
	@grep '^eco ' $(LAYOUT_LOGS)/$(1).log
endef

$(foreach mode,$(filter-out $(lastword $(ECO_MODES)),$(ECO_MODES)),$(eval $(call eco_stage,5_2_eco_$(mode),$(if $(eco_previous),$(eco_previous),5_route),$(mode)))$(eval eco_previous := 5_2_eco_$(mode)))
$(eval $(call eco_stage,5_eco,$(if $(eco_previous),$(eco_previous),5_route),$(lastword $(ECO_MODES))))

.PHONY: grt route eco
grt: $(LAYOUT_DIR)/5_1_grt.odb
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/5_eco.odb

else

# ============================================================
# Functional ECO
# ============================================================
# The base's routed database takes on the patch, which scripts/eco_patch.py
# derives from the base's netlist and the new synthesis. Every cell of the
# base stays where it is.
# A change built from spare cells alone takes its own stage script
# (ECO_CHANGE_TCL, flow/eco_spares.tcl).
ECO_CHANGE_TCL ?= flow/eco_change.tcl
$(eval $(call stamp,5_eco,$(ECO_CHANGE_TCL) $(FLOW_SETUP) $(LAYOUT_BASE)/6_final.odb $(ECO_PATCH) $(ECO_CHANGE_INPUTS)))
$(LAYOUT_DIR)/5_eco.odb: $(LAYOUT_DIR)/5_eco.sha
	@rm -f $(LAYOUT_DIR)/5_eco_scan_chains.txt
	$(call run_stage,$(ECO_CHANGE_TCL),5_eco,ECO_BASE=$(abspath $(LAYOUT_BASE)) ECO_PATCH=$(abspath $(ECO_PATCH)) \
	    ECO_SDC=$(abspath $(LAYOUT_SDC)) ECO_SCRATCH_RUN="$(LAYOUT_RUN)")
	@grep -E '^eco (change|spares)' $(LAYOUT_LOGS)/5_eco.log | grep -v -E 'removed |touched |free spares' 
	@# A change that moves flops onto the chains writes the chain table of its own
	@if [ -f $(LAYOUT_DIR)/5_eco_scan_chains.txt ]; then cp $(LAYOUT_DIR)/5_eco_scan_chains.txt $(LAYOUT_DIR)/scan_chains.txt; \
	else cp $(LAYOUT_BASE)/scan_chains.txt $(LAYOUT_DIR)/scan_chains.txt; fi

.PHONY: eco
eco: $(LAYOUT_DIR)/5_eco.odb
endif

# ============================================================
# Final database, GDS and pictures
# ============================================================
$(eval $(call stamp,6_final,flow/final.tcl $(FLOW_SETUP) $(LAYOUT_DIR)/5_eco.odb))
$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.sha
	$(call run_stage,flow/final.tcl,6_final,env -u LAYOUT_PATH_SDC)

# Cell layouts of every threshold voltage in use. The platform has no layout
# of its SRAM macros, which stay empty cells.
GDS_VT_TAGS     = $(patsubst %VT,%,$(ASAP7_USE_VT))
GDS_LEFS        = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                  $(foreach tag,$(GDS_VT_TAGS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                  $(foreach master,$(or $(MACRO_MASTERS),fakeregfile_32x46 fakeram_256x64 fakeram7_256x32),$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)
GDS_CELLS       = $(foreach tag,$(GDS_VT_TAGS),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_ALLOW_EMPTY = fake.*
GDS_RUN         = klayout -zz -r

$(eval $(call stamp,6_final_gds,flow/merge_gds.py $(LAYOUT_DIR)/6_final.odb))
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final_gds.sha
	@echo "layout: 6_final.gds"
	@$(LAYOUT_ENV) GDS_DEF=$(abspath $(LAYOUT_DIR)/6_final.def) GDS_OUT=$(abspath $@) \
	    GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	    $(GDS_RUN) flow/merge_gds.py > $(LAYOUT_LOGS)/6_final_gds.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(LAYOUT_LOGS)/6_final_gds.log; exit 1; }

$(eval $(call stamp,route_png,flow/picture.tcl $(LAYOUT_DIR)/6_final.odb))
$(LAYOUT_DIR)/route.png: $(LAYOUT_DIR)/route_png.sha
	@echo "layout: route.png"
	@$(LAYOUT_ENV) PICTURE_DEF=$(abspath $(LAYOUT_DIR)/6_final.def) PICTURE=$(abspath $@) \
	    $(PICTURE_RUN) flow/picture.tcl > $(LAYOUT_LOGS)/route_png.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_LOGS)/route_png.log; exit 1; }

# Small picture of the GDS for the README
$(eval $(call stamp,layout_png,flow/layout_picture.py $(LAYOUT_DIR)/6_final.gds))
$(LAYOUT_DIR)/layout.png: $(LAYOUT_DIR)/layout_png.sha
	@echo "layout: layout.png"
	@$(LAYOUT_ENV) PICTURE_GDS=$(abspath $(LAYOUT_DIR)/6_final.gds) PICTURE=$(abspath $@) \
	    $(GDS_RUN) flow/layout_picture.py > $(LAYOUT_LOGS)/layout_png.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_LOGS)/layout_png.log; exit 1; }

.PHONY: final gds
final: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/route.png
gds: $(LAYOUT_DIR)/6_final.gds $(LAYOUT_DIR)/layout.png

# ============================================================
# Clock tree and threshold voltage checks
# ============================================================
# Both read the routed design, the clock report with its extracted
# parasitics, in each mode. Each bad case breaks that design and must fail.
CHECK_MODES ?= fc64 fc32 shift
# Macro clock pins that the report counts as sinks, and those behind a macro
# clock gate (release 1.3 gates all 22)
CLOCK_MACRO_SINKS       ?= 22
CLOCK_GATED_MACRO_SINKS ?= 0
CLOCK_SINK_COUNTS = REPORT_MACRO_SINKS=$(CLOCK_MACRO_SINKS) REPORT_GATED_MACRO_SINKS=$(CLOCK_GATED_MACRO_SINKS)
CLOCK_REPORT = $(LAYOUT_ENV) $(CLOCK_SINK_COUNTS) REPORT_SPEF=$(abspath $(LAYOUT_DIR)/6_final.spef) $(LAYOUT_RUN) scripts/clock_report.tcl
SLVT_SHARE   = $(LAYOUT_ENV) $(LAYOUT_RUN) scripts/slvt_share.tcl

.PHONY: check-clocks check-clocks-bad check-clocks-gates-bad check-slvt check-slvt-bad
check-clocks: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	@status=0; for mode in $(CHECK_MODES); do \
	    REPORT_MODE=$$mode REPORT_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) \
	    REPORT_SDC=$(abspath $(LAYOUT_SDC_DIR))/$$mode.sdc REPORT_FILE=$(abspath $(LAYOUT_REPORTS))/clock_$$mode.rpt \
	    $(CLOCK_REPORT) > $(LAYOUT_LOGS)/clock_$$mode.log 2>&1 || status=1; \
	    { cat $(LAYOUT_REPORTS)/clock_$$mode.rpt && grep -E '^(PASS|FAIL)' $(LAYOUT_LOGS)/clock_$$mode.log; } \
	        || { tail -n 20 $(LAYOUT_LOGS)/clock_$$mode.log; status=1; }; \
	done; exit $$status

check-clocks-bad: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	@CASE_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) CASE_OUT=$(abspath $(LAYOUT_DIR)/clock_bad.odb) \
	    $(LAYOUT_RUN) tests/cases/clock_tree_bad.tcl > $(LAYOUT_LOGS)/clock_bad.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_LOGS)/clock_bad.log; exit 1; }
	@if REPORT_MODE=fc64 REPORT_DB=$(abspath $(LAYOUT_DIR)/clock_bad.odb) REPORT_SDC=$(abspath $(LAYOUT_SDC_DIR))/fc64.sdc \
	    REPORT_FILE=$(abspath $(LAYOUT_REPORTS))/clock_bad.rpt REPORT_SPEF= $(LAYOUT_ENV) $(CLOCK_SINK_COUNTS) $(LAYOUT_RUN) scripts/clock_report.tcl \
	    > $(LAYOUT_LOGS)/clock_bad_result.log 2>&1; then \
	    echo "check-clocks passed a bad clock tree"; exit 1; fi
	@grep -E '^clk_core .*FAIL' $(LAYOUT_LOGS)/clock_bad_result.log \
	    || { echo "check-clocks missed the late register"; tail -n 20 $(LAYOUT_LOGS)/clock_bad_result.log; exit 1; }

# A layout with macro clock gates: one macro clock pin taken off its gate
# and put on the gate's clock net must fail the gated count
check-clocks-gates-bad: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	@CASE_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) CASE_OUT=$(abspath $(LAYOUT_DIR)/clock_gate_bad.odb) \
	    $(LAYOUT_RUN) tests/cases/clock_gate_bad.tcl > $(LAYOUT_LOGS)/clock_gate_bad.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_LOGS)/clock_gate_bad.log; exit 1; }
	@if REPORT_MODE=fc64 REPORT_DB=$(abspath $(LAYOUT_DIR)/clock_gate_bad.odb) REPORT_SDC=$(abspath $(LAYOUT_SDC_DIR))/fc64.sdc \
	    REPORT_FILE=$(abspath $(LAYOUT_REPORTS))/clock_gate_bad.rpt REPORT_SPEF= $(LAYOUT_ENV) $(CLOCK_SINK_COUNTS) \
	    $(LAYOUT_RUN) scripts/clock_report.tcl > $(LAYOUT_LOGS)/clock_gate_bad_result.log 2>&1; then \
	    echo "check-clocks passed a macro clock pin taken off its gate"; exit 1; fi
	@grep -E '^FAIL macro clock pins behind a gate: [0-9]+ found, $(CLOCK_GATED_MACRO_SINKS) expected' \
	    $(LAYOUT_LOGS)/clock_gate_bad_result.log \
	    || { echo "check-clocks missed the ungated macro pin"; tail -n 20 $(LAYOUT_LOGS)/clock_gate_bad_result.log; exit 1; }

check-slvt: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(LAYOUT_LOGS)
	@REPORT_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) $(SLVT_SHARE) > $(LAYOUT_LOGS)/slvt.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL)' $(LAYOUT_LOGS)/slvt.log || tail -n 20 $(LAYOUT_LOGS)/slvt.log; exit $$status

check-slvt-bad: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(LAYOUT_LOGS)
	@CASE_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) CASE_OUT=$(abspath $(LAYOUT_DIR)/slvt_bad.odb) \
	    $(LAYOUT_RUN) tests/cases/slvt_bad.tcl > $(LAYOUT_LOGS)/slvt_bad.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_LOGS)/slvt_bad.log; exit 1; }
	@if REPORT_DB=$(abspath $(LAYOUT_DIR)/slvt_bad.odb) $(SLVT_SHARE) > $(LAYOUT_LOGS)/slvt_bad_result.log 2>&1; then \
	    echo "check-slvt passed a bad design"; exit 1; fi
	@grep '^FAIL slvt share' $(LAYOUT_LOGS)/slvt_bad_result.log

# ============================================================
# Transmit clock report
# ============================================================
# One session for each mode and corner on the routed design with its
# extracted parasitics, then one table of them all. The constraints hold
# scan_en at 0, as sign-off does. The bad case slows port B's tree and
# must fail, and so must a report without parasitics.
TX_CLOCK_MODES   ?= fc64 fc32 shift
TX_CLOCK_CORNERS ?= ss ff
TX_CLOCK_PARTS    = $(foreach mode,$(TX_CLOCK_MODES),$(foreach corner,$(TX_CLOCK_CORNERS), \
                        $(abspath $(LAYOUT_REPORTS))/tx_clock_$(mode)_$(corner).txt))
TX_CLOCK_REPORT   = $(LAYOUT_ENV) env -u JAM_SCAN_EN_FREE $(LAYOUT_RUN) scripts/tx_clock_report.tcl

.PHONY: tx-clock-report tx-clock-report-bad
tx-clock-report: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	@status=0; for mode in $(TX_CLOCK_MODES); do for corner in $(TX_CLOCK_CORNERS); do \
	    part=$(abspath $(LAYOUT_REPORTS))/tx_clock_$${mode}_$${corner}.txt; log=$(LAYOUT_LOGS)/tx_clock_$${mode}_$${corner}.log; \
	    rm -f $$part; \
	    REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_PART=$$part REPORT_DB=$(LAYOUT_DIR)/6_final.odb \
	    REPORT_SPEF=$(LAYOUT_DIR)/6_final.spef REPORT_SDC=$(LAYOUT_SDC_DIR)/$$mode.sdc \
	        $(TX_CLOCK_REPORT) > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $$log || { tail -n 20 $$log; status=1; }; \
	done; done; \
	REPORT_PARTS="$(strip $(TX_CLOCK_PARTS))" \
	REPORT_FILE=$(LAYOUT_REPORTS)/tx_clock.rst $(TX_CLOCK_REPORT) > $(LAYOUT_LOGS)/tx_clock.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(LAYOUT_LOGS)/tx_clock.log || { tail -n 20 $(LAYOUT_LOGS)/tx_clock.log; status=1; }; \
	exit $$status

tx-clock-report-bad: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	@CASE_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) CASE_OUT=$(abspath $(LAYOUT_DIR)/tx_clock_bad.odb) \
	    $(LAYOUT_RUN) tests/cases/tx_clock_bad.tcl > $(LAYOUT_LOGS)/tx_clock_bad.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_LOGS)/tx_clock_bad.log; exit 1; }
	@if REPORT_MODE=fc32 REPORT_CORNER=ss REPORT_PART=$(abspath $(LAYOUT_REPORTS))/tx_clock_bad.txt \
	    REPORT_DB=$(LAYOUT_DIR)/tx_clock_bad.odb REPORT_SPEF=$(LAYOUT_DIR)/6_final.spef REPORT_SDC=$(LAYOUT_SDC_DIR)/fc32.sdc \
	    $(TX_CLOCK_REPORT) > $(LAYOUT_LOGS)/tx_clock_bad_result.log 2>&1; then \
	    echo "tx-clock-report passed a late transmit tree"; exit 1; fi
	@grep -E '^FAIL .*tx_clk_b FAIL insertion.*b_tx_clk offset' $(LAYOUT_LOGS)/tx_clock_bad_result.log \
	    || { echo "tx-clock-report missed the late tree"; tail -n 20 $(LAYOUT_LOGS)/tx_clock_bad_result.log; exit 1; }
	@if REPORT_MODE=fc32 REPORT_CORNER=ss REPORT_PART=$(abspath $(LAYOUT_REPORTS))/tx_clock_bad.txt \
	    REPORT_DB=$(LAYOUT_DIR)/6_final.odb REPORT_SPEF=$(LAYOUT_DIR)/tx_clock_bad.spef REPORT_SDC=$(LAYOUT_SDC_DIR)/fc32.sdc \
	    $(TX_CLOCK_REPORT) > $(LAYOUT_LOGS)/tx_clock_bad_spef.log 2>&1; then \
	    echo "tx-clock-report passed without parasitics"; exit 1; fi
	@grep -E '^FAIL .*tx_clock_bad.spef is missing' $(LAYOUT_LOGS)/tx_clock_bad_spef.log \
	    || { echo "tx-clock-report missed the missing parasitics"; tail -n 20 $(LAYOUT_LOGS)/tx_clock_bad_spef.log; exit 1; }

# ============================================================
# Hand-off views
# ============================================================
# Every view is written from the final database into VIEW_DIR. The timing
# models take one mode and one corner a session, and constraints without
# the driving cell, which the model would count into every arc. Functional
# modes hold scan_en at 0 there, as sign-off does.
VIEW_DIR     := $(LAYOUT_DIR)/views
VIEW_MODES   ?= fc64 fc32 shift
VIEW_CORNERS ?= ss ff
VIEW_SDC_ROOT := $(VIEW_DIR)/undriven
VIEW_SDC_DIR  := $(VIEW_SDC_ROOT)$(patsubst constraints%,%,$(LAYOUT_SDC_DIR))
VIEW_SDC_ALL  := $(patsubst constraints/%,$(VIEW_SDC_ROOT)/%,$(filter %.sdc,$(FLOW_SETUP)))
VIEW_ENV      = $(LAYOUT_ENV) VIEW_DIR=$(abspath $(VIEW_DIR))
VIEW_MODELS   = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).lib))

$(VIEW_SDC_ROOT)/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	@sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(eval $(call stamp,views_layout,flow/views.tcl $(LAYOUT_DIR)/6_final.odb))
$(VIEW_DIR)/$(DESIGN_TOP).lef: $(LAYOUT_DIR)/views_layout.sha
	@echo "layout: views abstract, netlists, pin order"
	@mkdir -p $(VIEW_DIR)
	@$(VIEW_ENV) VIEW_STEP=layout $(LAYOUT_RUN) flow/views.tcl > $(LAYOUT_LOGS)/views_layout.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(LAYOUT_LOGS)/views_layout.log; exit 1; }

# Timing model: mode, corner
define view_model
$(eval $(call stamp,views_$(1)_$(2),flow/views.tcl $(LAYOUT_DIR)/6_final.odb $(patsubst constraints/%,$(VIEW_SDC_ROOT)/%,$(FLOW_SETUP))))
$(VIEW_DIR)/$(DESIGN_TOP)_$(1)_$(2).lib: $(LAYOUT_DIR)/views_$(1)_$(2).sha
	@echo "layout: views $(1) $(2)"
	@mkdir -p $(VIEW_DIR)
	@$(VIEW_ENV) env -u JAM_SCAN_EN_FREE VIEW_STEP=model VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	    VIEW_SDC=$(abspath $(VIEW_SDC_DIR)/$(1).sdc) VIEW_SDC_FILES="$(abspath $(VIEW_SDC_ALL))" SPEF_FILE=$(abspath $(LAYOUT_DIR)/6_final.spef) \
	    $(LAYOUT_RUN) flow/views.tcl > $(LAYOUT_LOGS)/views_$(1)_$(2).log 2>&1 \
	    || { rm -f $$@; tail -n 30 $(LAYOUT_LOGS)/views_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# ASAP7's extraction rules hold one corner, so one SPEF serves every corner
$(VIEW_DIR)/$(DESIGN_TOP).spef: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(VIEW_DIR)
	cp $(LAYOUT_DIR)/6_final.spef $@

$(VIEW_DIR)/$(DESIGN_TOP).gds: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

.PHONY: views
views: $(VIEW_DIR)/$(DESIGN_TOP).lef $(VIEW_MODELS) $(VIEW_DIR)/$(DESIGN_TOP).spef $(VIEW_DIR)/$(DESIGN_TOP).gds
	@ls -l $(VIEW_DIR) | grep -v '^total'

# Pin order of the plan, which the floorplan check holds the layout to
.PHONY: pin-order
pin-order:
	tclsh scripts/pin_order.tcl doc/plan.rst constraints/pin_order.csv

# ============================================================
# Hand-off views check
# ============================================================
# Each timing model, in a one-instance top, against the routed block's own
# slack at its boundary arcs, one mode and corner a session for each side.
# The abstract and the pin order file are read back against the final DEF.
CHECK_VIEW_MODES  ?= fc64 fc32
VIEW_CHECK_DIR    := $(LAYOUT_DIR)/views_check
# Slack may differ by this much (ps) between model and block timed without
# common-path pessimism removal. Against the block's own slack the model may
# read lower by the common-path allowance, which the transmit arcs need: at
# 32GFC their common path also runs through the divider register.
VIEW_TOLERANCE    ?= 2.0
VIEW_COMMON_PATH  ?= 30.0

# Shell steps of the check, which leave status at 1 on any miss
# Arguments: views folder, modes, corners, log name
define check_views
for mode in $(2); do for corner in $(3); do \
    table=$(abspath $(VIEW_CHECK_DIR))/$(4)_block_$${mode}_$$corner.tcl; \
    rm -f $$table; \
    $(LAYOUT_ENV) env -u JAM_SCAN_EN_FREE CHECK_ROLE=block CHECK_MODE=$$mode CHECK_CORNER=$$corner \
        CHECK_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) CHECK_SPEF=$(abspath $(LAYOUT_DIR)/6_final.spef) \
        CHECK_SDC=$(abspath $(VIEW_SDC_DIR))/$$mode.sdc CHECK_TABLE=$$table \
        $(LAYOUT_RUN) scripts/check_views.tcl > $(LAYOUT_LOGS)/$(4)_block_$${mode}_$$corner.log 2>&1 \
        || { grep '^FAIL' $(LAYOUT_LOGS)/$(4)_block_$${mode}_$$corner.log \
             || tail -n 20 $(LAYOUT_LOGS)/$(4)_block_$${mode}_$$corner.log; status=1; continue; }; \
    $(LAYOUT_ENV) CHECK_ROLE=model CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_TABLE=$$table \
        CHECK_LIB=$(abspath $(1))/$(DESIGN_TOP)_$${mode}_$$corner.lib CHECK_WORK=$(abspath $(VIEW_CHECK_DIR)) \
        CHECK_TOLERANCE=$(VIEW_TOLERANCE) CHECK_COMMON_PATH=$(VIEW_COMMON_PATH) \
        $(LAYOUT_RUN) scripts/check_views.tcl > $(LAYOUT_LOGS)/$(4)_model_$${mode}_$$corner.log 2>&1 || status=1; \
    grep -E '^(PASS|FAIL)' $(LAYOUT_LOGS)/$(4)_model_$${mode}_$$corner.log \
        || { tail -n 20 $(LAYOUT_LOGS)/$(4)_model_$${mode}_$$corner.log; status=1; }; \
done; done; \
$(LAYOUT_ENV) CHECK_ROLE=abstract CHECK_DEF=$(abspath $(LAYOUT_DIR)/6_final.def) \
    CHECK_LEF=$(abspath $(1))/$(DESIGN_TOP).lef CHECK_PINS=$(abspath $(1))/$(DESIGN_TOP)_pins.csv \
    $(CHECK_RUN) scripts/check_views.tcl > $(LAYOUT_LOGS)/$(4)_abstract.log 2>&1 || status=1; \
grep -E '^(PASS|FAIL)' $(LAYOUT_LOGS)/$(4)_abstract.log || { tail -n 20 $(LAYOUT_LOGS)/$(4)_abstract.log; status=1; }
endef

.PHONY: check-views check-views-bad
check-views: views
	@mkdir -p $(VIEW_CHECK_DIR); status=0; \
	$(call check_views,$(VIEW_DIR),$(CHECK_VIEW_MODES),$(VIEW_CORNERS),check_views); \
	exit $$status

# Bad views: the fast fc64 model as the model writer leaves it, with the
# driving cell and without the derates on its delay arcs, the fast fc32
# model without its forwarded clock arcs, and an abstract with a pin moved
# and its obstructions left over the notch. The check must fail on each.
VIEW_BAD_DIR := $(LAYOUT_DIR)/views_bad

check-views-bad: views
	@mkdir -p $(VIEW_CHECK_DIR) $(VIEW_BAD_DIR)
	@$(LAYOUT_ENV) env -u JAM_SCAN_EN_FREE VIEW_DIR=$(abspath $(VIEW_DIR)) CASE_DIR=$(abspath $(VIEW_BAD_DIR)) \
	    CASE_SDC=$(abspath $(LAYOUT_SDC_DIR))/fc64.sdc CASE_SPEF=$(abspath $(LAYOUT_DIR)/6_final.spef) \
	    $(LAYOUT_RUN) tests/cases/views_bad.tcl > $(LAYOUT_LOGS)/views_bad.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_LOGS)/views_bad.log; exit 1; }
	@status=0; { $(call check_views,$(VIEW_BAD_DIR),fc64 fc32,ff,views_bad); } > $(LAYOUT_LOGS)/views_bad_result.log 2>&1; \
	    if [ $$status -eq 0 ]; then echo "check-views passed bad views"; exit 1; fi
	@grep '^FAIL' $(LAYOUT_LOGS)/views_bad_result.log
	@for item in "arc trig setup: fc64" "arc ahb_out hold: fc64" "arc a_tx setup: fc32" "arc b_tx hold: fc32" \
	    "lef-pin-shapes:" "lef-notch:"; do \
	    grep -q "^FAIL $$item" $(LAYOUT_LOGS)/views_bad_result.log \
	        || { echo "check-views missed the bad $$item"; exit 1; }; done

# Against a release: outline, pins with their layers and shapes, and
# obstructions of the abstract, and the pin order file, must equal those of
# the base views, so that a top built on them takes the block unchanged.
# The bad case moves a pin in a copy of the base abstract and swaps two
# pins in its pin order file, and the comparison must fail on both.
VIEW_BASE_DIR    ?= build/$(DESIGN_TOP)/views
VIEW_COMPARE_BAD := $(LAYOUT_DIR)/views_compare_bad

.PHONY: views-compare views-compare-bad
views-compare: $(VIEW_DIR)/$(DESIGN_TOP).lef
	@mkdir -p $(LAYOUT_LOGS)
	@tclsh scripts/compare_views.tcl $(VIEW_BASE_DIR) $(VIEW_DIR) $(DESIGN_TOP) > $(LAYOUT_LOGS)/views_compare.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(LAYOUT_LOGS)/views_compare.log || tail -n 20 $(LAYOUT_LOGS)/views_compare.log; \
	    exit $$status

views-compare-bad:
	@mkdir -p $(LAYOUT_LOGS)
	@tclsh tests/cases/views_compare_bad.tcl $(VIEW_BASE_DIR) $(VIEW_COMPARE_BAD) $(DESIGN_TOP) \
	    > $(LAYOUT_LOGS)/views_compare_bad.log 2>&1 || { tail -n 20 $(LAYOUT_LOGS)/views_compare_bad.log; exit 1; }
	@if tclsh scripts/compare_views.tcl $(VIEW_BASE_DIR) $(VIEW_COMPARE_BAD) $(DESIGN_TOP) \
	    > $(LAYOUT_LOGS)/views_compare_bad_result.log 2>&1; then \
	    echo "views-compare passed a moved pin and a swapped pin order"; exit 1; fi
	@grep '^FAIL' $(LAYOUT_LOGS)/views_compare_bad_result.log
	@for item in lef-pin-shapes pin-order; do \
	    grep -q "^FAIL $$item:" $(LAYOUT_LOGS)/views_compare_bad_result.log \
	        || { echo "views-compare missed the bad $$item"; exit 1; }; done

# ============================================================
# Setup paths by class
# ============================================================
# Slack of each path class of the timing budget (Aardwolf-JAM plan,
# section 15.2), one session for each mode. The final stage is timed with
# its extracted parasitics and propagated clocks, earlier stages with wires
# estimated from placement, and stages before the tree with ideal clocks.
# The database is not built here; a missing one fails the report. The bad
# cases, a class list naming a unit that the design lacks and a missing
# SPEF, must fail.
PATH_CLASS_STAGE  ?= 6_final
PATH_CLASS_MODES  ?= fc64 fc32
PATH_CLASS_CORNER ?= ss
PATH_CLASS_OUT    ?= $(LAYOUT_REPORTS)
PATH_CLASS_SPEF    = $(if $(filter 6_final,$(PATH_CLASS_STAGE)),$(abspath $(LAYOUT_DIR)/$(PATH_CLASS_STAGE).spef))
PATH_CLASS_TREE    = $(if $(filter 2_% 3_%,$(PATH_CLASS_STAGE)),0,1)
PATH_CLASS_REPORT  = $(LAYOUT_ENV) env -u JAM_SCAN_EN_FREE PATH_CLASS_DB=$(abspath $(LAYOUT_DIR)/$(PATH_CLASS_STAGE).odb) \
                     PATH_CLASS_CORNER=$(PATH_CLASS_CORNER) PATH_CLASS_TREE=$(PATH_CLASS_TREE) \
                     $(LAYOUT_RUN) scripts/path_classes.tcl

.PHONY: path-classes path-classes-bad
path-classes:
	@mkdir -p $(PATH_CLASS_OUT)
	@status=0; for mode in $(PATH_CLASS_MODES); do \
	    log=$(PATH_CLASS_OUT)/path_classes_$(PATH_CLASS_STAGE)_$$mode.log; \
	    PATH_CLASS_MODE=$$mode PATH_CLASS_SDC=$(abspath $(LAYOUT_SDC_DIR))/$$mode.sdc PATH_CLASS_SPEF=$(PATH_CLASS_SPEF) \
	    PATH_CLASS_FILE=$(abspath $(PATH_CLASS_OUT))/path_classes_$(PATH_CLASS_STAGE)_$$mode.rst \
	        $(PATH_CLASS_REPORT) > $$log 2>&1 || status=1; \
	    grep -E '^(class|clock|no path|PASS|FAIL) ' $$log || { tail -n 20 $$log; status=1; }; \
	done; exit $$status

path-classes-bad:
	@mkdir -p $(PATH_CLASS_OUT)
	@if PATH_CLASS_MODE=fc64 PATH_CLASS_SDC=$(abspath $(LAYOUT_SDC_DIR))/fc64.sdc PATH_CLASS_SPEF=$(PATH_CLASS_SPEF) \
	    PATH_CLASS_LIST=$(abspath tests/cases/path_classes_bad.tcl) PATH_CLASS_FILE=$(abspath $(PATH_CLASS_OUT))/path_classes_bad.rst \
	    $(PATH_CLASS_REPORT) > $(PATH_CLASS_OUT)/path_classes_bad.log 2>&1; then \
	    echo "path-classes passed a class that takes no path"; exit 1; fi
	@grep -E '^no path taken by class Credit engine ' $(PATH_CLASS_OUT)/path_classes_bad.log \
	    || { echo "path-classes missed the renamed unit"; tail -n 20 $(PATH_CLASS_OUT)/path_classes_bad.log; exit 1; }
	@if PATH_CLASS_MODE=fc64 PATH_CLASS_SDC=$(abspath $(LAYOUT_SDC_DIR))/fc64.sdc \
	    PATH_CLASS_SPEF=$(abspath $(PATH_CLASS_OUT))/path_classes_missing.spef \
	    PATH_CLASS_FILE=$(abspath $(PATH_CLASS_OUT))/path_classes_bad.rst \
	    $(PATH_CLASS_REPORT) > $(PATH_CLASS_OUT)/path_classes_bad_spef.log 2>&1; then \
	    echo "path-classes passed without its parasitics"; exit 1; fi
	@grep -E '^FAIL path classes: .*path_classes_missing.spef is missing' $(PATH_CLASS_OUT)/path_classes_bad_spef.log \
	    || { echo "path-classes missed the missing parasitics"; tail -n 20 $(PATH_CLASS_OUT)/path_classes_bad_spef.log; exit 1; }

# ============================================================
# Lockup latch report
# ============================================================
# Each lockup latch in shift, one session for each corner: its launching
# flop and the buffers between them, both clock nets and arrivals, and the
# latch's setup slack, borrowing and hold slack. A stage before extraction
# is timed on its global routes. The database is not built here; a missing
# one fails the report. The bad cases read release 1.0's routed layout,
# whose latch at the head of chain 15's second domain borrows: as it is,
# without its parasitics, and with a path line that the report cannot
# read. Each must fail, and their outputs stay in the folder of the layout
# being checked.
LOCKUP_STAGE   ?= 6_final
LOCKUP_CORNERS ?= ss ff
LOCKUP_OUT     ?= $(LAYOUT_REPORTS)
LOCKUP_BAD_DIR ?= build/aardwolf_jam
LOCKUP_BAD_SDC ?= constraints/shift.sdc
LOCKUP_TAG      = $(if $(filter 6_final,$(LOCKUP_STAGE)),,$(LOCKUP_STAGE)_)
LOCKUP_SPEF     = $(if $(filter 6_final,$(LOCKUP_STAGE)),$(LAYOUT_DIR)/6_final.spef)
LOCKUP_REPORT   = $(LAYOUT_ENV) env -u JAM_SCAN_EN_FREE $(LAYOUT_RUN) scripts/lockup_report.tcl

.PHONY: lockup-report lockup-report-bad
lockup-report:
	@mkdir -p $(LOCKUP_OUT)
	@status=0; for corner in $(LOCKUP_CORNERS); do \
	    log=$(LOCKUP_OUT)/lockup_$(LOCKUP_TAG)$$corner.log; \
	    LOCKUP_CORNER=$$corner LOCKUP_DB=$(LAYOUT_DIR)/$(LOCKUP_STAGE).odb LOCKUP_SPEF=$(LOCKUP_SPEF) \
	    LOCKUP_SDC=$(LAYOUT_SDC_DIR)/shift.sdc LOCKUP_CHAINS=$(LAYOUT_DIR)/scan_chains.txt \
	    LOCKUP_FILE=$(LOCKUP_OUT)/lockup_$(LOCKUP_TAG)$$corner.rst \
	        $(LOCKUP_REPORT) > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $$log || { tail -n 20 $$log; status=1; }; \
	done; exit $$status

lockup-report-bad:
	@case $$(readlink -m $(LOCKUP_OUT))/ in $$(readlink -m $(LOCKUP_BAD_DIR))/*) \
	    echo "lockup-report-bad writes no output into $(LOCKUP_BAD_DIR): give LAYOUT_DIR or LOCKUP_OUT"; exit 1;; esac
	@mkdir -p $(LOCKUP_OUT)
	@if LOCKUP_CORNER=ss LOCKUP_DB=$(LOCKUP_BAD_DIR)/6_final.odb LOCKUP_SPEF=$(LOCKUP_BAD_DIR)/6_final.spef \
	    LOCKUP_SDC=$(LOCKUP_BAD_SDC) LOCKUP_CHAINS=$(LOCKUP_BAD_DIR)/scan_chains.txt \
	    LOCKUP_FILE=$(LOCKUP_OUT)/lockup_bad_ss.rst \
	    $(LOCKUP_REPORT) > $(LOCKUP_OUT)/lockup_bad_ss.log 2>&1; then \
	    echo "lockup-report passed a borrowing lockup latch"; exit 1; fi
	@grep -E '^FAIL lockup scan_lockup_15_0 ss: borrows [0-9.]+ ps' $(LOCKUP_OUT)/lockup_bad_ss.log \
	    || { echo "lockup-report missed the borrowing latch"; tail -n 20 $(LOCKUP_OUT)/lockup_bad_ss.log; exit 1; }
	@grep -E "^The head of chain 15's second domain is scan_lockup_15_0," $(LOCKUP_OUT)/lockup_bad_ss.log \
	    || { echo "lockup-report missed the head of chain 15's second domain"; exit 1; }
	@if LOCKUP_CORNER=ss LOCKUP_DB=$(LOCKUP_BAD_DIR)/6_final.odb LOCKUP_SPEF=$(LOCKUP_OUT)/lockup_missing.spef \
	    LOCKUP_SDC=$(LOCKUP_BAD_SDC) LOCKUP_CHAINS=$(LOCKUP_BAD_DIR)/scan_chains.txt \
	    LOCKUP_FILE=$(LOCKUP_OUT)/lockup_bad_spef.rst \
	    $(LOCKUP_REPORT) > $(LOCKUP_OUT)/lockup_bad_spef.log 2>&1; then \
	    echo "lockup-report passed without parasitics"; exit 1; fi
	@grep -E '^FAIL lockup report: .*lockup_missing.spef is missing' $(LOCKUP_OUT)/lockup_bad_spef.log \
	    || { echo "lockup-report missed the missing parasitics"; tail -n 20 $(LOCKUP_OUT)/lockup_bad_spef.log; exit 1; }
	@if LOCKUP_CORNER=ss LOCKUP_DB=$(LOCKUP_BAD_DIR)/6_final.odb LOCKUP_SPEF=$(LOCKUP_BAD_DIR)/6_final.spef \
	    LOCKUP_SDC=$(LOCKUP_BAD_SDC) LOCKUP_CHAINS=$(LOCKUP_BAD_DIR)/scan_chains.txt \
	    LOCKUP_FILE=$(LOCKUP_OUT)/lockup_bad_line.rst \
	    $(subst scripts/lockup_report.tcl,tests/cases/lockup_bad.tcl,$(LOCKUP_REPORT)) \
	    > $(LOCKUP_OUT)/lockup_bad_line.log 2>&1; then \
	    echo "lockup-report passed a path line it cannot read"; exit 1; fi
	@grep -E '^FAIL lockup report: unparsed line in the setup check of scan_lockup_14_0: common path' \
	    $(LOCKUP_OUT)/lockup_bad_line.log \
	    || { echo "lockup-report missed the unreadable line"; tail -n 20 $(LOCKUP_OUT)/lockup_bad_line.log; exit 1; }
