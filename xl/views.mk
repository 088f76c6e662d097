# ============================================================
# views.mk  Port bundles of the derivative against release 1.0
# ============================================================
# The derivative's larger L keeps release 1.0's notch, port A's bundle on
# the notch's vertical edge and port B's on its horizontal edge, in release
# 1.0's pin order and at release 1.0's offsets from the notch corner, and
# the top edge's pins in their order (Aardwolf-JAM plan, section 18.4).
# views-compare demands the whole abstract equal, which a new outline
# cannot meet; bundles-compare checks what the derivative keeps: equal
# notch sizes, the bundles' order and offsets, the other edges' order and
# the ports with their directions. The notch sizes are those the floorplan
# was given; make xl-bundles-compare passes the derivative's. The bad case
# moves a port A pin one track, swaps two port B pins and drops a top pin
# in a copy of the base's views, and the comparison must fail on offsets,
# order and ports.
# Read after flow/flow.mk, which sets VIEW_DIR and LAYOUT_LOGS.
BUNDLE_BASE_DIR    ?= build/aardwolf_jam/views
BASE_NOTCH_WIDTH   ?= 54.756
BASE_NOTCH_HEIGHT  ?= 82.08
BUNDLE_COMPARE_BAD := $(LAYOUT_DIR)/bundles_compare_bad

.PHONY: bundles-compare bundles-compare-bad
bundles-compare: $(VIEW_DIR)/$(DESIGN_TOP).lef
	@test -n "$(NOTCH_WIDTH)" -a -n "$(NOTCH_HEIGHT)" \
	    || { echo "bundles-compare: NOTCH_WIDTH and NOTCH_HEIGHT of the layout are not set"; exit 1; }
	@mkdir -p $(LAYOUT_LOGS)
	@tclsh scripts/compare_bundles.tcl $(BUNDLE_BASE_DIR) $(VIEW_DIR) $(DESIGN_TOP) \
	    $(BASE_NOTCH_WIDTH) $(BASE_NOTCH_HEIGHT) $(NOTCH_WIDTH) $(NOTCH_HEIGHT) \
	    > $(LAYOUT_LOGS)/bundles_compare.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(LAYOUT_LOGS)/bundles_compare.log || tail -n 20 $(LAYOUT_LOGS)/bundles_compare.log; \
	    exit $$status

bundles-compare-bad:
	@mkdir -p $(LAYOUT_LOGS)
	@tclsh tests/cases/bundles_bad.tcl $(BUNDLE_BASE_DIR) $(BUNDLE_COMPARE_BAD) $(DESIGN_TOP) \
	    > $(LAYOUT_LOGS)/bundles_compare_bad.log 2>&1 || { tail -n 20 $(LAYOUT_LOGS)/bundles_compare_bad.log; exit 1; }
	@if tclsh scripts/compare_bundles.tcl $(BUNDLE_BASE_DIR) $(BUNDLE_COMPARE_BAD) $(DESIGN_TOP) \
	    $(BASE_NOTCH_WIDTH) $(BASE_NOTCH_HEIGHT) $(BASE_NOTCH_WIDTH) $(BASE_NOTCH_HEIGHT) \
	    > $(LAYOUT_LOGS)/bundles_compare_bad_result.log 2>&1; then \
	    echo "bundles-compare passed a moved pin, a swapped pin order and a missing port"; exit 1; fi
	@grep '^FAIL' $(LAYOUT_LOGS)/bundles_compare_bad_result.log
	@for item in bundle-offsets bundle-order edge-order ports; do \
	    grep -q "^FAIL $$item:" $(LAYOUT_LOGS)/bundles_compare_bad_result.log \
	        || { echo "bundles-compare missed the bad $$item"; exit 1; }; done
