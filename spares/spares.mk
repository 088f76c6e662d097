# ============================================================
# spares.mk  The spare-cell base: release 1.3 laid out again with spare cells
# ============================================================

# The base is release 1.3's function from its own synthesis (the same
# patched sources and netlist as release 1.3), laid out again with spare
# cells placed after global placement, for later changes in the metal and
# via layers alone (Aardwolf-JAM plan, section 17). Its settings are release
# 1.3's and the two below; the stages of releases 1.0 to 1.3 read none of
# them.
SPARES_NAME       := spares
SPARES_LAYOUT_DIR := build/$(DESIGN_TOP)_$(SPARES_NAME)
SPARES_CONFIG     := signoff/$(DESIGN_TOP)_$(SPARES_NAME).toml
SPARES_SIGNOFF_OUT ?= build/signoff/$(DESIGN_TOP)_$(SPARES_NAME)

# - spare cell clusters on a grid over the standard cell regions
SPARES_CELLS_TCL ?= flow/spares.tcl
# - routed setup repair to a 40 ps margin, in place of release 1.3's 10, so
#   that a later change has slack to spend on the wires to its spares
SPARES_ECO_SETUP_MARGIN_PS ?= 40

# Second revision of the base (plan section 17.10):
# - each forwarded clock taken from the first buffer of its transmit tree,
#   so that its offset from the port's output registers stands near the
#   middle of its band
SPARES_FORWARDED_CLOCK_TAP ?= first_level
# - a further share of M3 to M6 kept free over each spare cluster and
#   within a margin around it, for a later change's new nets
SPARES_ROUTE_ROOM    ?= 0.4
SPARES_ROUTE_ROOM_UM ?= 4
# - clusters kept 8 um clear of every macro clock pin, where the pin's
#   clock gate and the macro's hold buffers stand
SPARES_PIN_KEEPOUT_UM ?= 8

SPARES_LAYOUT_VARS = $(LP_LAYOUT_VARS) LAYOUT_DIR=$(SPARES_LAYOUT_DIR) SPARE_CELLS_TCL=$(SPARES_CELLS_TCL) \
                     ECO_SETUP_MARGIN_PS=$(SPARES_ECO_SETUP_MARGIN_PS) FORWARDED_CLOCK_TAP=$(SPARES_FORWARDED_CLOCK_TAP) \
                     SPARE_ROUTE_ROOM=$(SPARES_ROUTE_ROOM) SPARE_ROUTE_ROOM_UM=$(SPARES_ROUTE_ROOM_UM) \
                     SPARE_PIN_KEEPOUT_UM=$(SPARES_PIN_KEEPOUT_UM)

# The views check lets a model read lower than the block's own slack by
# the derate that the block takes off the transmit data's and forwarded
# clock's common path (flow/flow.mk). With the forwarded clock taken from
# the tree's first buffer, that path also holds the buffer, and the block's
# removal on the transmit arcs at 32GFC and SS is 35.2 to 35.5 ps on the
# second base (run 25), against 27.3 to 28.3 ps on releases 1.3 and 1.4
# and the 30 ps that they allow. The model stays pessimistic by that much,
# and matches the block within 2 ps without the removal, as before.
SPARES_VIEW_COMMON_PATH ?= 40.0

SPARES_CHECK_VARS  = $(SPARES_LAYOUT_VARS) CONFIG=$(SPARES_CONFIG) SIGNOFF_OUT=$(SPARES_SIGNOFF_OUT) \
                     VIEW_COMMON_PATH=$(SPARES_VIEW_COMMON_PATH) \
                     CLOCK_GATED_MACRO_SINKS=22 XCHECK_DIR=$(LP_DIR)/xcheck_spares RACES_DIR=$(LP_DIR)/races_spares \
                     RATE_RECORD_LOG=$(LP_DIR)/rate_record_bad_spares.log VIEW_BASE_DIR=build/$(DESIGN_TOP)/views \
                     LOCKUP_OUT=$(SPARES_LAYOUT_DIR)/reports SPARES_EXPECTED=$(SPARES_COUNT) SPARES_USED=0 \
                     SPARE_REACH_UM=$(SPARES_REACH_UM)

# Spares that the base holds, and the farthest a standard cell may lie
# from a cluster with spare flops, Manhattan (Aardwolf-JAM plan, sections
# 17.2 and 17.10)
SPARES_COUNT    := 1148
SPARES_REACH_UM := 30

# Sources check of the base: lock, design
.PHONY: signoff-sources-spares
signoff-sources-spares: lp-sources
	$(SIGNOFF) run $(SPARES_CONFIG) --only lock,design --out build/signoff_sources_spares

# make spares-TARGET runs make TARGET on the base, once the patched
# sources are in place
spares-%: FORCE
	$(MAKE) lp-sources
	$(MAKE) $* $(SPARES_CHECK_VARS)
