# ============================================================
# hold_report.mk  Hold buffers of the final layout by class and cause
# ============================================================
# Each hold buffer (an instance named hold*) of the routed layout is traced
# to the pins it feeds and to its driver, and takes the class and cause of
# the worst hold path through it at the fast corner, one session for each
# mode with the extracted parasitics. Classes: scan shift, crossing or
# asynchronous input, macro input, functional. Causes: short path, skew,
# macro hold, met unbuffered, no hold check. Functional modes hold scan_en
# at 0, as sign-off does. The database is not built here; a missing one
# fails the report, and so does any hold buffer left unclassified.
# The bad case copies the final database with one hold buffer's output
# disconnected, which leaves the hold buffers behind it without a driver,
# and a new hold buffer that drives nothing; the report must fail on each.
HOLD_REPORT_MODES   ?= fc64 shift
HOLD_REPORT_OUT     ?= $(LAYOUT_REPORTS)
HOLD_REPORT_THREADS ?= 4
HOLD_REPORT_BAD_DB   = $(LAYOUT_DIR)/hold_buffers_bad.odb
HOLD_REPORT_RUN      = $(LAYOUT_ENV) env -u JAM_SCAN_EN_FREE NUM_CORES=$(HOLD_REPORT_THREADS) $(LAYOUT_RUN)

# Report settings: database, mode, output file
hold_report_settings = HOLD_REPORT_DB=$(abspath $(1)) HOLD_REPORT_SPEF=$(abspath $(LAYOUT_DIR)/6_final.spef) \
    HOLD_REPORT_SDC=$(abspath $(LAYOUT_SDC_DIR))/$(2).sdc HOLD_REPORT_MODE=$(2) HOLD_REPORT_FILE=$(abspath $(3))

.PHONY: hold-report hold-report-bad
hold-report:
	@mkdir -p $(HOLD_REPORT_OUT) $(LAYOUT_LOGS)
	@status=0; for mode in $(HOLD_REPORT_MODES); do \
	    log=$(LAYOUT_LOGS)/hold_buffers_$$mode.log; \
	    $(call hold_report_settings,$(LAYOUT_DIR)/6_final.odb,$$mode,$(HOLD_REPORT_OUT)/hold_buffers_$$mode.rpt) \
	        $(HOLD_REPORT_RUN) scripts/hold_buffers.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $$log || { tail -n 20 $$log; status=1; }; \
	done; exit $$status

hold-report-bad:
	@mkdir -p $(HOLD_REPORT_OUT) $(LAYOUT_LOGS)
	@CASE_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) CASE_OUT=$(abspath $(HOLD_REPORT_BAD_DB)) \
	    $(HOLD_REPORT_RUN) tests/cases/hold_buffers_bad.tcl > $(LAYOUT_LOGS)/hold_buffers_bad.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_LOGS)/hold_buffers_bad.log; exit 1; }
	@grep '^hold buffers case:' $(LAYOUT_LOGS)/hold_buffers_bad.log
	@if $(call hold_report_settings,$(HOLD_REPORT_BAD_DB),fc64,$(HOLD_REPORT_OUT)/hold_buffers_bad.rpt) \
	    $(HOLD_REPORT_RUN) scripts/hold_buffers.tcl > $(LAYOUT_LOGS)/hold_buffers_bad_result.log 2>&1; then \
	    echo "hold-report passed hold buffers that it cannot classify"; exit 1; fi
	@grep -E '^FAIL hold buffers: mode fc64: [0-9]+ of [0-9]+ hold buffers unclassified' $(LAYOUT_LOGS)/hold_buffers_bad_result.log \
	    || { echo "hold-report missed the broken hold buffers"; tail -n 20 $(LAYOUT_LOGS)/hold_buffers_bad_result.log; exit 1; }
	@for item in "hold[0-9]+ has no end pin: the output of hold[0-9]+ is unconnected" \
	    "hold[0-9]+ has no driver: net .* has 0 drivers" "hold_case_dangling has no end pin: .* feeds nothing"; do \
	    grep -qE "^FAIL hold buffers, mode fc64: $$item" $(LAYOUT_LOGS)/hold_buffers_bad_result.log \
	        || { echo "hold-report missed: $$item"; exit 1; }; done
	@grep -E '^FAIL hold buffers, mode fc64: ' $(LAYOUT_LOGS)/hold_buffers_bad_result.log
