# ============================================================
# Makefile  Build, check and hand-off of Aardwolf-JAM
# ============================================================

SHELL   := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG  := signoff/aardwolf_jam.toml

.PHONY: all
all: place

include tools/tools.mk
include tools/pnr.mk
include tools/scan.mk
include flow/flow.mk
include model/model.mk

# ============================================================
# Sign-off
# ============================================================
# Groups that need only the sources, and the early constraint check on the
# placed design.
SIGNOFF_SOURCES := lock,design,bench,mutants

.PHONY: signoff-sources signoff-early signoff
signoff-sources:
	$(SIGNOFF) run $(CONFIG) --only $(SIGNOFF_SOURCES) --out build/signoff_sources

signoff-early: $(LAYOUT_DIR)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(LAYOUT_DIR)/3_place.def

# ============================================================
# Continuous integration
# ============================================================
# Sources, then the flow through global placement with its checks, then
# equivalence of the placed netlist and the early constraint check.
.PHONY: ci
ci:
	$(MAKE) signoff-sources
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) eq
	$(MAKE) signoff-early

.PHONY: clean
clean:
	rm -rf build/*
