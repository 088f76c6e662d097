# ============================================================
# spare_report.mk  Spare cell report and mask change report
# ============================================================
# Spare cell report: the spare cells of the final database (Aardwolf-JAM
# plan, section 17): count by kind and cluster, cluster centres and flops,
# the standard cell farthest from a cluster with flops, the spares in use
# and their connections, and its checks (count, clusters in the core and
# off the macros, reach, spares in use, tie cells, spare flop clocks). The
# expected count has no default, so a run that does not give it fails. The
# bad case copies the final database with one spare removed and another
# spare's input taken off its tie net onto a net of the design; the report
# must fail on its count and its spares in use.
#
# Mask change report: the final GDS against a base GDS, layer by layer,
# named from the kit's layer map. The held masks and every front-end layer
# must be unchanged. The base has no default, so a run that does not give
# it fails. The bad case copies the final GDS with a rectangle added on M8
# and one on the active layer, and the report of the copy against its
# source must fail on both; it holds the masks of MASK_HELD, M8 among them.
#
# Neither report builds its database or GDS: a missing one fails. Each
# runs on SPARE_REPORT_THREADS threads.
SPARES_EXPECTED      ?=
SPARE_REACH_UM       ?= 20
SPARES_USED          ?= 0
SPARE_REPORT_THREADS ?= 4
SPARE_REPORT_OUT     ?= $(LAYOUT_REPORTS)
SPARE_REPORT_LOGS    ?= $(LAYOUT_LOGS)
SPARE_REPORT_BAD_DB  ?= $(LAYOUT_DIR)/spare_bad.odb
SPARE_REPORT_RUN      = $(LAYOUT_ENV) NUM_CORES=$(SPARE_REPORT_THREADS) REPORT_THREADS=$(SPARE_REPORT_THREADS) $(LAYOUT_RUN)

# Report settings: database, output file
spare_report_settings = REPORT_DB=$(abspath $(1)) REPORT_FILE=$(abspath $(2)) \
    REPORT_SPARES_EXPECTED=$(SPARES_EXPECTED) REPORT_SPARE_REACH_UM=$(SPARE_REACH_UM) REPORT_SPARES_USED=$(SPARES_USED)

.PHONY: spare-report spare-report-bad
spare-report:
	@mkdir -p $(SPARE_REPORT_OUT) $(SPARE_REPORT_LOGS)
	@$(call spare_report_settings,$(LAYOUT_DIR)/6_final.odb,$(SPARE_REPORT_OUT)/spares.rst) \
	    $(SPARE_REPORT_RUN) scripts/spare_report.tcl > $(SPARE_REPORT_LOGS)/spares.log 2>&1; status=$$?; \
	    grep -E '^(spares: [0-9]|spares (farthest|used)|PASS|FAIL)' $(SPARE_REPORT_LOGS)/spares.log \
	        || { tail -n 20 $(SPARE_REPORT_LOGS)/spares.log; status=1; }; \
	    exit $$status

spare-report-bad:
	@test -n "$(SPARES_EXPECTED)" || { echo "spare-report-bad: SPARES_EXPECTED is not set"; exit 1; }
	@mkdir -p $(SPARE_REPORT_OUT) $(SPARE_REPORT_LOGS) $(dir $(SPARE_REPORT_BAD_DB))
	@CASE_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) CASE_OUT=$(abspath $(SPARE_REPORT_BAD_DB)) \
	    $(SPARE_REPORT_RUN) tests/cases/spare_bad.tcl > $(SPARE_REPORT_LOGS)/spares_bad.log 2>&1 \
	    || { tail -n 30 $(SPARE_REPORT_LOGS)/spares_bad.log; exit 1; }
	@grep '^spare case:' $(SPARE_REPORT_LOGS)/spares_bad.log
	@if $(call spare_report_settings,$(SPARE_REPORT_BAD_DB),$(SPARE_REPORT_OUT)/spares_bad.rst) \
	    $(SPARE_REPORT_RUN) scripts/spare_report.tcl > $(SPARE_REPORT_LOGS)/spares_bad_result.log 2>&1; then \
	    echo "spare-report passed a removed spare and a spare in use"; exit 1; fi
	@grep '^FAIL' $(SPARE_REPORT_LOGS)/spares_bad_result.log
	@grep -qE '^FAIL spare count: [0-9]+ found, $(SPARES_EXPECTED) expected' $(SPARE_REPORT_LOGS)/spares_bad_result.log \
	    || { echo "spare-report missed the removed spare"; exit 1; }
	@grep -qE '^FAIL spares used: [0-9]+ found, $(SPARES_USED) expected' $(SPARE_REPORT_LOGS)/spares_bad_result.log \
	    || { echo "spare-report missed the spare taken off its tie net"; exit 1; }

# ============================================================
# Mask change report
# ============================================================
MASK_BASE_GDS    ?=
MASK_HELD        ?= M7 V7 M8 V8 M9 V6
MASK_REPORT_OUT  ?= $(LAYOUT_REPORTS)
MASK_BAD_GDS     ?= $(LAYOUT_DIR)/mask_bad.gds
MASK_REPORT_RUN   = $(LAYOUT_ENV) MASK_THREADS=$(SPARE_REPORT_THREADS) MASK_HELD="$(MASK_HELD)" $(GDS_RUN)

.PHONY: mask-report mask-report-bad
mask-report:
	@mkdir -p $(MASK_REPORT_OUT) $(SPARE_REPORT_LOGS)
	@MASK_BASE_GDS=$(if $(MASK_BASE_GDS),$(abspath $(MASK_BASE_GDS))) MASK_CHANGE_GDS=$(abspath $(LAYOUT_DIR)/6_final.gds) \
	    MASK_FILE=$(abspath $(MASK_REPORT_OUT)/masks.rst) $(MASK_REPORT_RUN) scripts/mask_report.py \
	    > $(SPARE_REPORT_LOGS)/masks.log 2>&1; status=$$?; \
	    grep -E '^(mask (report|changed)|PASS|FAIL)' $(SPARE_REPORT_LOGS)/masks.log \
	        || { tail -n 20 $(SPARE_REPORT_LOGS)/masks.log; status=1; }; \
	    exit $$status

mask-report-bad:
	@mkdir -p $(MASK_REPORT_OUT) $(SPARE_REPORT_LOGS) $(dir $(MASK_BAD_GDS))
	@CASE_GDS=$(abspath $(LAYOUT_DIR)/6_final.gds) CASE_OUT=$(abspath $(MASK_BAD_GDS)) $(LAYOUT_ENV) \
	    $(GDS_RUN) tests/cases/mask_bad.py > $(SPARE_REPORT_LOGS)/masks_bad.log 2>&1 \
	    || { tail -n 30 $(SPARE_REPORT_LOGS)/masks_bad.log; exit 1; }
	@grep '^mask case:' $(SPARE_REPORT_LOGS)/masks_bad.log
	@grep -q '^mask case: wrote' $(SPARE_REPORT_LOGS)/masks_bad.log || { echo "mask-report-bad: no bad GDS written"; exit 1; }
	@if MASK_BASE_GDS=$(abspath $(LAYOUT_DIR)/6_final.gds) MASK_CHANGE_GDS=$(abspath $(MASK_BAD_GDS)) \
	    MASK_FILE=$(abspath $(MASK_REPORT_OUT)/masks_bad.rst) $(MASK_REPORT_RUN) scripts/mask_report.py \
	    > $(SPARE_REPORT_LOGS)/masks_bad_result.log 2>&1; then \
	    echo "mask-report passed a shape added on M8 and on the active layer"; exit 1; fi
	@grep '^FAIL' $(SPARE_REPORT_LOGS)/masks_bad_result.log
	@grep -qE '^FAIL mask held M8: ' $(SPARE_REPORT_LOGS)/masks_bad_result.log \
	    || { echo "mask-report missed the shape on M8"; exit 1; }
	@grep -qE '^FAIL mask front-end Active: ' $(SPARE_REPORT_LOGS)/masks_bad_result.log \
	    || { echo "mask-report missed the shape on the active layer"; exit 1; }
