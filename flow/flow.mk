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
    $(if $(SCAN_STITCH_TCL),JAM_SCAN_EN_FREE=1)

# ============================================================
# Content stamps
# ============================================================
# A stage reruns when the content of its inputs or settings changes, not their
# dates. Each stamp holds a hash of them and is rewritten only when it differs.
LAYOUT_SETTINGS = CORE_UTILIZATION DIE_WIDTH DIE_HEIGHT PLACE_DENSITY ASAP7_USE_VT PLACE_SITE \
                  SCAN_UNSCANNED SCAN_STITCH_TCL LAYOUT_SDC HOLD_MODES

define stamp
$(LAYOUT_DIR)/$(1).sha: $(2) FORCE
	@mkdir -p $(LAYOUT_DIR) $(LAYOUT_REPORTS) $(LAYOUT_LOGS)
	@{ sha256sum $(2); echo '$(foreach setting,$(LAYOUT_SETTINGS),$(setting)=$($(setting)))'; } \
	    | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Stage run, its log searched for constraints that match nothing
define run_stage
	@echo "layout: $(2)"
	@$(LAYOUT_ENV) $(3) $(LAYOUT_RUN) $(1) > $(LAYOUT_LOGS)/$(2).log 2>&1 \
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
FLOW_SETUP := flow/setup.tcl $(sort $(LAYOUT_SDC) $(wildcard $(LAYOUT_SDC_DIR)/*.sdc))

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
$(eval $(call stamp,3_place,flow/place.tcl $(FLOW_SETUP) $(SCAN_STITCH_TCL) $(LAYOUT_DIR)/2_floorplan.odb))
$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_place.sha
	$(call run_stage,flow/place.tcl,3_place)

# Setup slack per clock in each functional mode
define mode_timing
$(eval $(call stamp,3_place_timing_$(1),flow/timing.tcl $(FLOW_SETUP) $(LAYOUT_DIR)/3_place.odb))
$(LAYOUT_REPORTS)/3_place_timing_$(1).rpt: $(LAYOUT_DIR)/3_place_timing_$(1).sha
	$$(call run_stage,flow/timing.tcl,3_place_timing_$(1),env -u JAM_SCAN_EN_FREE TIMING_STAGE=3_place TIMING_MODE=$(1) TIMING_SDC=$(abspath $(LAYOUT_SDC_DIR)/$(1).sdc))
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

# ============================================================
# Floorplan check
# ============================================================
# The check reads the placed DEF. The bad case breaks that design and must fail.
CHECK_FLOORPLAN = $(LAYOUT_ENV) $(CHECK_RUN) scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(LAYOUT_DIR)/3_place.odb
	@CHECK_DEF=$(abspath $(LAYOUT_DIR)/3_place.def) $(CHECK_FLOORPLAN)

check-floorplan-bad: $(LAYOUT_DIR)/3_place.odb
	@$(LAYOUT_ENV) CASE_DB=$(abspath $(LAYOUT_DIR)/3_place.odb) CASE_DEF=$(abspath $(LAYOUT_DIR)/check_bad.def) \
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

$(eval $(call stamp,4_1_cts,flow/clock.tcl $(FLOW_SETUP) $(LAYOUT_DIR)/3_place.odb))
$(LAYOUT_DIR)/4_1_cts.odb: $(LAYOUT_DIR)/4_1_cts.sha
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

# ============================================================
# Final database, GDS and pictures
# ============================================================
$(eval $(call stamp,6_final,flow/final.tcl $(FLOW_SETUP) $(LAYOUT_DIR)/5_eco.odb))
$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.sha
	$(call run_stage,flow/final.tcl,6_final)

# Cell layouts of every threshold voltage in use. The platform has no layout
# of its SRAM macros, which stay empty cells.
GDS_VT_TAGS     = $(patsubst %VT,%,$(ASAP7_USE_VT))
GDS_LEFS        = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                  $(foreach tag,$(GDS_VT_TAGS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                  $(foreach master,fakeregfile_32x46 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)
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
CLOCK_REPORT = $(LAYOUT_ENV) REPORT_SPEF=$(abspath $(LAYOUT_DIR)/6_final.spef) $(LAYOUT_RUN) scripts/clock_report.tcl
SLVT_SHARE   = $(LAYOUT_ENV) $(LAYOUT_RUN) scripts/slvt_share.tcl

.PHONY: check-clocks check-clocks-bad check-slvt check-slvt-bad
check-clocks: $(LAYOUT_DIR)/6_final.odb
	@status=0; for mode in $(CHECK_MODES); do \
	    REPORT_MODE=$$mode REPORT_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) \
	    REPORT_SDC=$(abspath $(LAYOUT_SDC_DIR))/$$mode.sdc REPORT_FILE=$(abspath $(LAYOUT_REPORTS))/clock_$$mode.rpt \
	    $(CLOCK_REPORT) > $(LAYOUT_LOGS)/clock_$$mode.log 2>&1 || status=1; \
	    { cat $(LAYOUT_REPORTS)/clock_$$mode.rpt && grep -E '^(PASS|FAIL)' $(LAYOUT_LOGS)/clock_$$mode.log; } \
	        || { tail -n 20 $(LAYOUT_LOGS)/clock_$$mode.log; status=1; }; \
	done; exit $$status

check-clocks-bad: $(LAYOUT_DIR)/6_final.odb
	@CASE_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) CASE_OUT=$(abspath $(LAYOUT_DIR)/clock_bad.odb) \
	    $(LAYOUT_RUN) tests/cases/clock_tree_bad.tcl > $(LAYOUT_LOGS)/clock_bad.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_LOGS)/clock_bad.log; exit 1; }
	@if REPORT_MODE=fc64 REPORT_DB=$(abspath $(LAYOUT_DIR)/clock_bad.odb) REPORT_SDC=$(abspath $(LAYOUT_SDC_DIR))/fc64.sdc \
	    REPORT_FILE=$(abspath $(LAYOUT_REPORTS))/clock_bad.rpt REPORT_SPEF= $(LAYOUT_ENV) $(LAYOUT_RUN) scripts/clock_report.tcl \
	    > $(LAYOUT_LOGS)/clock_bad_result.log 2>&1; then \
	    echo "check-clocks passed a bad clock tree"; exit 1; fi
	@grep -E '^clk_core .*FAIL' $(LAYOUT_LOGS)/clock_bad_result.log \
	    || { echo "check-clocks missed the late register"; tail -n 20 $(LAYOUT_LOGS)/clock_bad_result.log; exit 1; }

check-slvt: $(LAYOUT_DIR)/6_final.odb
	@REPORT_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) $(SLVT_SHARE) > $(LAYOUT_LOGS)/slvt.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL)' $(LAYOUT_LOGS)/slvt.log || tail -n 20 $(LAYOUT_LOGS)/slvt.log; exit $$status

check-slvt-bad: $(LAYOUT_DIR)/6_final.odb
	@CASE_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) CASE_OUT=$(abspath $(LAYOUT_DIR)/slvt_bad.odb) \
	    $(LAYOUT_RUN) tests/cases/slvt_bad.tcl > $(LAYOUT_LOGS)/slvt_bad.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_LOGS)/slvt_bad.log; exit 1; }
	@if REPORT_DB=$(abspath $(LAYOUT_DIR)/slvt_bad.odb) $(SLVT_SHARE) > $(LAYOUT_LOGS)/slvt_bad_result.log 2>&1; then \
	    echo "check-slvt passed a bad design"; exit 1; fi
	@grep '^FAIL slvt share' $(LAYOUT_LOGS)/slvt_bad_result.log

# ============================================================
# Hand-off views
# ============================================================
# Abstract, constraints, and a timing model for each mode and corner, each
# model from a session of its own.
VIEW_MODES   ?= fc64 fc32
VIEW_CORNERS ?= ss ff

.PHONY: views
views: $(LAYOUT_DIR)/6_final.odb
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    echo "layout: views $$mode $$corner"; \
	    $(LAYOUT_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=$(abspath $(LAYOUT_SDC_DIR))/$$mode.sdc \
	        $(LAYOUT_RUN) flow/views.tcl > $(LAYOUT_LOGS)/views_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 30 $(LAYOUT_LOGS)/views_$${mode}_$$corner.log; exit 1; }; \
	done; done
