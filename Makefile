# ============================================================
# Makefile  Build, check and hand-off of Aardwolf-JAM
# ============================================================

SHELL   := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
CONFIG  := signoff/aardwolf_jam.toml

.PHONY: all
all: place

include tools/tools.mk
include tools/pnr.mk
include eco/eco.mk
include grade/grade.mk
include lp/lp.mk
include spares/spares.mk
include eco/eco2.mk
include xl/xl.mk
include tools/xl.mk
include fix/fix.mk
include tools/fix.mk
include flow/flow.mk
include xl/views.mk
include xl/space.mk
include flow/hold_report.mk
include tools/scan.mk
include tools/xcheck.mk
include tools/races.mk
include tools/gates.mk
include tools/eco2.mk
include flow/spare_report.mk
include model/model.mk

# ============================================================
# Sign-off
# ============================================================
# Groups that need only the sources, and the early constraint check on the
# placed design.
SIGNOFF_SOURCES := lock,design,bench,mutants,coverage

.PHONY: signoff-sources signoff-sources-eco signoff-early signoff signoff-scripts signoff-scripts-eco signoff-scripts-grade \
        signoff-scripts-lp signoff-scripts-spares signoff-scripts-eco2 signoff-scripts-xl
signoff-sources:
	$(SIGNOFF) run $(CONFIG) --only $(SIGNOFF_SOURCES) --out build/signoff_sources

# The ECO's sources on the patched copy: lock, design and testbench
signoff-sources-eco: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff_sources_eco

signoff-early: $(LAYOUT_DIR)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(LAYOUT_DIR)/3_place.def

# The whole run from the routed layout, then the project's own checks. Every
# check runs, and the target fails at the end if any of them failed.
OWN_CHECKS := check-floorplan check-floorplan-bad check-clocks check-clocks-bad check-slvt check-slvt-bad \
              scan-flush scan-flush-broken xcheck xcheck-bad xcheck-netlist \
              races races-bad rate-record rate-record-bad tx-clock-report tx-clock-report-bad \
              check-views check-views-bad

# Release 1.0 first, then the release 1.1 ECO on its database, then the
# 1.25 GHz grade, the low-power revision, the spare-cell base and release
# 2.0. The grade's layout runs beside release 1.0's layout and sign-off,
# release 1.0's own checks beside the ECO's layout and sign-off, the ECO's
# own checks and the revision's layout beside the grade's sign-off, the
# grade's own checks and the base's layout beside the revision's sign-off,
# the revision's own checks beside the base's sign-off, and the base's own
# checks beside release 2.0's sign-off, whose layout runs beside the
# revision's sign-off and the base's layout. Sign-off runs go one at a time.
# Each background log is shown when it ends. The build folder's free space is
# checked first (check-space). Release 1.4.1's change in the base's metal
# layers (eco/eco2.mk) is out of this run: release 1.4.2 replaces it with a
# layout of its own (make signoff-fix), and it builds and signs off from
# commit 6163ba6.
define background
{ $(MAKE) $(1) > build/$(2).log 2>&1; echo $$? > build/$(2).status; } &
endef

define joined
cat build/$(1).log; test "$$(cat build/$(1).status)" = 0 || status=1;
endef

signoff:
	@mkdir -p build; rm -f build/grade_layout.status build/signoff_scripts.status build/signoff_scripts_eco.status \
	    build/lp_layout.status build/signoff_scripts_grade.status build/spares_layout.status \
	    build/signoff_scripts_lp.status build/signoff_scripts_spares.status build/xl_layout.status; \
	$(MAKE) check-space || exit 1; \
	status=0; \
	$(MAKE) eco-sources || exit 1; \
	$(MAKE) lp-sources || exit 1; \
	$(MAKE) eco2-sources || exit 1; \
	$(MAKE) xl-sources || exit 1; \
	$(call background,grade-gds,grade_layout) \
	$(MAKE) gds || status=1; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(call background,signoff-scripts,signoff_scripts) \
	$(MAKE) eco-patch || status=1; \
	$(MAKE) gds $(ECO_LAYOUT_VARS) || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	wait; $(call joined,grade_layout) $(call joined,signoff_scripts) \
	$(call background,signoff-scripts-eco,signoff_scripts_eco) \
	$(call background,lp-gds,lp_layout) \
	$(SIGNOFF) run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	wait; $(call joined,signoff_scripts_eco) $(call joined,lp_layout) \
	$(call background,xl-gds,xl_layout) \
	$(call background,grade-signoff-scripts-grade,signoff_scripts_grade) \
	$(call background,spares-gds,spares_layout) \
	$(SIGNOFF) run $(LP_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	wait; $(call joined,signoff_scripts_grade) $(call joined,spares_layout) $(call joined,xl_layout) \
	$(call background,lp-signoff-scripts-lp,signoff_scripts_lp) \
	$(SIGNOFF) run $(SPARES_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	wait; $(call joined,signoff_scripts_lp) \
	$(call background,spares-signoff-scripts-spares,signoff_scripts_spares) \
	$(SIGNOFF) run $(XL_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	wait; $(call joined,signoff_scripts_spares) \
	$(MAKE) xl-signoff-scripts-xl || status=1; \
	exit $$status

# Releases 1.4.2 and 2.0.1 (fix/fix.mk), on their own: release 1.0's layout
# and views first, whose outline, pins and views they are held to, then
# release 2.0.1's layout beside release 1.4.2's layout and sign-off, and
# release 1.4.2's own checks beside release 2.0.1's sign-off.
.PHONY: signoff-fix
signoff-fix:
	@mkdir -p build; rm -f build/xlfix_layout.status build/signoff_scripts_fix.status; \
	$(MAKE) check-space || exit 1; \
	status=0; \
	$(MAKE) gds views || exit 1; \
	$(MAKE) fix-sources xlfix-sources || exit 1; \
	$(call background,xlfix-gds xlfix-views,xlfix_layout) \
	$(MAKE) fix-gds fix-views || status=1; \
	$(SIGNOFF) run $(FIX_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	wait; $(call joined,xlfix_layout) \
	$(call background,fix-signoff-scripts-fix,signoff_scripts_fix) \
	$(SIGNOFF) run $(XLFIX_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	wait; $(call joined,signoff_scripts_fix) \
	$(MAKE) xlfix-signoff-scripts-xlfix || status=1; \
	exit $$status

# Own checks with a target prefix, eco- for the ECO layout (eco/eco.mk). The
# ECO's views are also compared with those of release 1.0.
define own_checks
@failed=""; \
for check in $(addprefix $(1),$(2)); do \
    $(MAKE) $$check || failed="$$failed $$check"; \
done; \
if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
echo "own checks passed: $(addprefix $(1),$(2))"
endef

signoff-scripts:
	$(call own_checks,,$(OWN_CHECKS))

signoff-scripts-eco:
	$(call own_checks,eco-,$(OWN_CHECKS) views-compare views-compare-bad)

# On the grade's layout, run through make grade-signoff-scripts-grade, with
# the lockup latch report, whose bad case is release 1.0's borrowing latch,
# and the hold buffer report
signoff-scripts-grade:
	$(call own_checks,,$(OWN_CHECKS) views-compare views-compare-bad lockup-report lockup-report-bad \
	    hold-report hold-report-bad)

# On the revision's layout, run through make lp-signoff-scripts-lp: the
# grade's checks and the gate mutant check
signoff-scripts-lp:
	$(call own_checks,,$(OWN_CHECKS) views-compare views-compare-bad lockup-report lockup-report-bad \
	    hold-report hold-report-bad gate-mutants gate-mutants-bad check-clocks-gates-bad)

# On the spare-cell base, run through make spares-signoff-scripts-spares:
# the revision's checks and the spare cell report, which finds every spare
# unused
signoff-scripts-spares:
	$(call own_checks,,$(OWN_CHECKS) views-compare views-compare-bad lockup-report lockup-report-bad \
	    hold-report hold-report-bad gate-mutants gate-mutants-bad check-clocks-gates-bad spare-report spare-report-bad)

# On release 1.4's change, run through make eco2-signoff-scripts-eco2: the
# base's checks, with the gate mutant check on the change's sources (its
# settings in eco/eco2.mk), the change's own mutant check, the spare cell
# report finding the change's spares in use, the mask change report
# against the base's GDS, the scan flush with the base's chain table (the
# rewired chains must fail) and the bad case of the held-wire check
signoff-scripts-eco2:
	$(call own_checks,,$(OWN_CHECKS) views-compare views-compare-bad lockup-report lockup-report-bad \
	    hold-report hold-report-bad gate-mutants gate-mutants-bad eco2-mutants eco2-mutants-bad check-clocks-gates-bad \
	    spare-report spare-report-bad mask-report mask-report-bad scan-flush-base-table held-check-bad)

# On release 2.0, run through make xl-signoff-scripts-xl: the base's
# checks on the derivative's own layout, its tracker mutant check, the
# spare cell report finding every spare unused, and the comparison of its
# port bundles with release 1.0's (order and offsets from the notch corner)
# in place of the whole abstract's
signoff-scripts-xl:
	$(call own_checks,,$(OWN_CHECKS) bundles-compare bundles-compare-bad lockup-report lockup-report-bad \
	    hold-report hold-report-bad gate-mutants gate-mutants-bad xl-mutants xl-mutants-bad check-clocks-gates-bad \
	    spare-report spare-report-bad check-space-bad)

# Rate-change record from the whole run's bench and gate-level logs; its
# bad case must fail
SIGNOFF_OUT     ?= build/signoff/aardwolf_jam
RATE_RECORD_LOG ?= build/rate_record_bad.log

.PHONY: rate-record rate-record-bad
rate-record:
	@mkdir -p $(LAYOUT_REPORTS)
	python3 scripts/rate_record.py --rtl $(SIGNOFF_OUT) --netlist $(SIGNOFF_OUT) \
	    --output $(LAYOUT_REPORTS)/rate_change.rst

rate-record-bad:
	@mkdir -p $(dir $(RATE_RECORD_LOG))
	@if python3 scripts/rate_record.py --rtl tests/cases/rate_record_bad --netlist tests/cases/rate_record_bad \
	    > $(RATE_RECORD_LOG) 2>&1; then echo "rate-record passed its bad case"; exit 1; fi
	@grep -c . $(RATE_RECORD_LOG) | xargs echo "rate-record-bad: failed as it must, lines:"

# ============================================================
# Continuous integration
# ============================================================
# Sources of both releases, of the grade, the revision, the spare-cell base,
# release 1.4 and release 2.0 (its bench too), of releases 1.4.2 and 2.0.1
# (their benches too) with the checks of their mend, the revision's gate
# mutant check, then the flow through
# global placement with its checks,
# then equivalence of the placed netlist and the early constraint check.
.PHONY: ci
ci:
	$(MAKE) signoff-sources
	$(MAKE) signoff-sources-eco
	$(MAKE) signoff-sources-grade
	$(MAKE) signoff-sources-lp
	$(MAKE) signoff-sources-spares
	$(MAKE) signoff-sources-eco2
	$(MAKE) signoff-sources-xl
	$(MAKE) signoff-sources-fix
	$(MAKE) signoff-sources-xlfix
	$(MAKE) fix-mend-faults fix-mend-faults-bad fix-mend-faults-prior fix-mend-faults-prior-bad
	$(MAKE) fix-mailbox-pulse fix-mailbox-pulse-bad fix-clock-resets fix-clock-resets-bad
	$(MAKE) xlfix-mend-faults xlfix-mend-faults-prior xlfix-clock-resets
	$(MAKE) gate-mutants
	$(MAKE) gate-mutants-bad
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) xcheck
	$(MAKE) xcheck-bad
	$(MAKE) eq
	$(MAKE) $(LAYOUT_DIR)/3_place.v
	$(MAKE) eq-layout LAYOUT_NETLIST=$(LAYOUT_DIR)/3_place.v
	$(MAKE) signoff-early

.PHONY: clean
clean:
	rm -rf build/*
