.. ============================================================
.. 20_lp_signoff.rst  Release run of releases 1.0 to 1.3
.. ============================================================

===================================================================
Run 20: release run of releases 1.0, 1.1 and 1.2 and of release 1.3
===================================================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of commit 3bc9934, placed beside
the specification folder so that the lock check reads the locked files, with an empty build folder. It
started at 14:31:47 and ended at 16:30:04 (1 h 58 min on 15 cores), exit 0. It built and signed off
release 1.0, the release 1.1 ECO on its database, the 1.25 GHz grade and the low-power revision, each
with its own checks; the grade's layout ran beside release 1.0's, the revision's beside the grade's
sign-off, and the sign-off runs one at a time.

1 Verdicts
==========

::

    SIGNOFF PASS aardwolf_jam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aardwolf_jam_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aardwolf_jam_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aardwolf_jam_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ran under the release bars, and each record check passed: every recorded figure of
``runs/signoff.csv`` was measured again within its bound (2%). The revision's lock check found 0 of 33
locked files missing or changed, its limits file included. Its goals read:

::

    goals pass: 100 (at least 100), 26966 (at most 27000), 92.788 (at most 105)

Releases 1.0, 1.1 and 1.2 rebuilt with the figures of runs 15 and 18: power 111.31, 111.31 and
120.98 mW, setup 0.0 (the borrowing latch in shift), 0.0 and +87.2 ps, hold +12.5, +12.5 and +14.0
ps. Their stages read none of the revision's settings (``lp/lp.mk``), and the layout stage settings
that the revision added (``ECO_SETUP_MARGIN_PS``, ``SCAN_REORDER_TCL``, ``ECO_RECOVER_POWER_PCT``)
stay out of their stamps while unset.

2 Release 1.3
=============

The revision's layout is the same as run 19's build 4: its final DEF and netlist have the same
checksums. Its sign-off figures:

+-----------------------------------+------------------------+------------------------+
| Figure                            | Release 1.3            | Release 1.2            |
+===================================+========================+========================+
| power_mw, 64GFC workload, TT      | 92.788                 | 120.983                |
+-----------------------------------+------------------------+------------------------+
| macro_power_mw                    | 71.464                 | 98.458                 |
+-----------------------------------+------------------------+------------------------+
| sequential_power_mw               | 12.882                 | 13.757                 |
+-----------------------------------+------------------------+------------------------+
| clock_power_mw                    | 6.169                  | 6.418                  |
+-----------------------------------+------------------------+------------------------+
| combinational_power_mw            | 2.274                  | 2.351                  |
+-----------------------------------+------------------------+------------------------+
| leakage_power_mw                  | 1.840                  | 1.852                  |
+-----------------------------------+------------------------+------------------------+
| setup_slack_ns (SS, fc64/fc32)    | 0.0157                 | 0.0872                 |
+-----------------------------------+------------------------+------------------------+
| setup_slack_shift_SS_ns           | 1.5652                 | 1.5765                 |
+-----------------------------------+------------------------+------------------------+
| hold_slack_ns                     | 0.0141                 | 0.0140                 |
+-----------------------------------+------------------------+------------------------+
| clock_skew_ns, port_skew_ns       | 0.0253, 0.0132         | 0.0173, 0.0068         |
+-----------------------------------+------------------------+------------------------+
| ir_drop_pct (VDD 0.81, VSS 0.91)  | 0.907                  | 1.008                  |
+-----------------------------------+------------------------+------------------------+
| cell_area_um2, placed_cells       | 8,981.7, 52,095        | 9,013.8, 52,741        |
+-----------------------------------+------------------------+------------------------+
| synth_cells                       | 44,034                 | 44,234                 |
+-----------------------------------+------------------------+------------------------+
| lines, branches (%)               | 98.05, 97.79           | 98.04, 97.78           |
+-----------------------------------+------------------------+------------------------+
| mutants, control mutants (%)      | 93.3, 100              | 93.3, 100              |
+-----------------------------------+------------------------+------------------------+

The power check read the activity of 100% of 215,010 pins from the workload at clk_core 0.8 ns. Every
power figure rests on the macros' typical-only views and includes the specification's macro power on
top of their Liberty power, so each is an estimate.

3 Own checks
============

Every own check passed on all four layouts, each bad case failing as it must: 19 targets on release
1.0, 21 on the ECO, 25 on the grade (with the views comparison, the lockup report and the hold buffer
report) and 28 on the revision:

::

    own checks passed: check-floorplan check-floorplan-bad check-clocks check-clocks-bad check-slvt
    check-slvt-bad scan-flush scan-flush-broken xcheck xcheck-bad xcheck-netlist races races-bad
    rate-record rate-record-bad tx-clock-report tx-clock-report-bad check-views check-views-bad
    views-compare views-compare-bad lockup-report lockup-report-bad hold-report hold-report-bad
    gate-mutants gate-mutants-bad check-clocks-gates-bad

On the revision:

- Clock report: every domain passes in fc64, fc32 and shift at SS and FF; 22 macro clock pins counted
  as sinks, all 22 behind a gate; clk_core 232.8 to 260.6 ps at SS (skew 27.8 ps), tx_clk_b in fc32
  289.7 to 315.8 ps against 420; macro pins -8.5 to +13.5 ps from the clk_core registers' mean, +20.0
  ps at most on the transmit trees. The gate bad case reads 21 of 22 and fails.
- Lockup report at SS and FF: 6 lockup latches without borrowing or hold buffers, each on its
  launching flop's clock net.
- Scan flush: 16 chains of 889 and 890 flops passed (2,432 bits each, outputs 0 while scan_en is low),
  with the chains reordered by leaf clock net and the rate registers on chain 15; the broken case
  failed on 3 chains.
- Hold buffer report: 2,441 of 2,441 classified in fc64 and shift (fc64: 410 scan shift, 741
  crossings and asynchronous inputs, 1,062 macro inputs, 228 functional); the grade's, in the same
  run, 3,718 of 3,718 (1,676, 699, 1,124, 219).
- Gate mutant check: the unmutated sources passed all four runs and 21 of 21 mutants were caught; the
  comment-only mutant survived and failed the bad case.
- SLVT share 2.6% (1,346 of 51,633 cells).
- Views: GDS, both netlists, LEF, Liberty for fc64, fc32 and shift at SS and FF, SPEF, SDCs and the
  pin order file in ``build/aardwolf_jam_lp/views/``; every model arc within its bounds against the
  block (transmit arcs within 0.4 ps without the common path removal); the abstract and the pin
  order equal to release 1.0's (outline, 434 pins and their shapes, 40 obstruction rectangles, 432
  pin order rows).

4 Not checked
=============

- The revision's timing models were compared with its own block, not with a top that uses them.
- No workload other than the specification's 64GFC workload was run for power.
