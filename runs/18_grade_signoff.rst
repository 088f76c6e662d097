.. ============================================================
.. 18_grade_signoff.rst  Release run of 1.0, 1.1 and the 1.25 GHz grade
.. ============================================================

==================================================================
Run 18: release run of releases 1.0 and 1.1 and the 1.25 GHz grade
==================================================================

This run is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of commit
34eec93, placed beside the specification folder so that the lock check reads the locked files, with
``build/`` empty at the start and an empty home folder. It ran from 10:46 to 12:15 on 15 cores (1 h
28 min). It built release 1.0 from its RTL, then the release 1.1 ECO on that database, and the grade's
layout from its synthesis at 800 ps beside them, and signed off all three, one sign-off run at a time,
each followed by the project's own checks. The sign-off command was version 1.6d. ``make signoff``
ended with exit status 0.

1 Verdicts
==========

+-------------------+------------------------------------------------+-----------------------------+
| Configuration     | Verdict                                        | Own checks                  |
+===================+================================================+=============================+
| aardwolf_jam      | SIGNOFF PASS: 29 passed; not applicable:       | 19 targets passed, each bad |
|                   | frozen, antenna, rebuilt, levels, faults       | case failing as it must     |
+-------------------+------------------------------------------------+-----------------------------+
| aardwolf_jam_eco1 | SIGNOFF PASS: 30 passed; not applicable:       | 21 targets passed, with the |
|                   | antenna, rebuilt, levels, faults               | views comparison            |
+-------------------+------------------------------------------------+-----------------------------+
| aardwolf_jam_1250 | SIGNOFF PASS: 30 passed; not applicable:       | 23 targets passed, with the |
|                   | antenna, rebuilt, levels, faults               | views comparison and the    |
|                   |                                                | lockup report               |
+-------------------+------------------------------------------------+-----------------------------+

The record check passed in all three (19 of 19 items each), so every recorded figure is within the
record's bounds of ``runs/signoff.csv``. Release 1.0's figures equal those of its first release run
(setup 0 in shift at the borrowing latch, +73.5 ps in fc64 and fc32, hold +12.5 ps, 111.3 mW), and
release 1.1's equal those of its release run. The grade's layout stages gave the same figures as the
third build of run 17 (routed setup +84.8 ps, hold +13.8 ps in the flow), so the layout repeats at a
fixed thread count.

The last lines of the grade's run::

    PASS  ir           2 of 2 items passed, 1322 s
    PASS  mutants      2 of 2 items passed, 1336 s
    PASS  gatesim      24 of 24 items passed, 1367 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_throughput_pct=100 bench_cycles=15375 bench_latency_max_ns=58.64 bench_min_tx_clk_phase_ps=588 synth_cells=44234 die_area_um2=26966 core_area_um2=26261 cell_area_um2=9013.8 wire_length_um=3.4472e+05 power_mw=120.98 period_ns=0.8 setup_slack_ns=0.087245 hold_slack_ns=0.013973 timed_endpoints=89152 exceptions=13 excepted_endpoints=796 max_delays_ns=0.8
    SIGNOFF PASS aardwolf_jam_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

2 Grade timing
==============

The worst slack of each check in the grade's sign-off is listed below in ps, beside release 1.1's.

+-----------------+--------------------------------------------------+------------------------+
| Check           | Grade (800 ps)                                   | Release 1.1 (888.89)   |
+=================+==================================================+========================+
| setup, fc64 and | +87.2, u_regs.g_count[10].value[0] to            | +73.5, statistics      |
| fc32, SS        | u_regs.g_count[10].value[31]                     | counter 5              |
+-----------------+--------------------------------------------------+------------------------+
| setup, shift,   | +1,576.5, scan_lockup_14_1 to                    | 0.0, scan_lockup_15_0, |
| SS              | u_ahb.ahb_hrdata[3], no latch borrows            | borrowing 271.3        |
+-----------------+--------------------------------------------------+------------------------+
| hold, SS        | +30.2, u_lane_ba.trig_q[13] to a matcher data    | +36.0                  |
|                 | register's scan input                            |                        |
+-----------------+--------------------------------------------------+------------------------+
| hold, FF        | +14.0, the same path                             | +12.5                  |
+-----------------+--------------------------------------------------+------------------------+
| output setup,   | +126.2, u_lane_ab.trig_q[2] to trig_ab[2]        | +191.7                 |
| SS              |                                                  |                        |
+-----------------+--------------------------------------------------+------------------------+
| min period, SS  | +643.0 at the receive FIFO macro's read clock    | +731.9                 |
+-----------------+--------------------------------------------------+------------------------+

Hold is met at SS, TT and FF in every mode. The port register check of clk_core holds the 46
registers on port paths within 40 ps of their mean arrival (5% of 800 ps), and they lie within
6.8 ps of it.

3 Grade clocks and lockup latches
=================================

The project's clock report on the grade's final database with its extracted parasitics (``make
grade-check-clocks``) reads as below in fc32, in ps. fc64 and shift give the same figures for every
clock but the transmit clocks, which are shown by the transmit clock report.

+----------+-------+------------------+------------------+----------+----------+
| Clock    | Sinks | SS insertion     | FF insertion     | SS skew  | FF skew  |
+==========+=======+==================+==================+==========+==========+
| clk_core | 12565 | 237.2 to 261.1   | 133.6 to 152.5   | 23.8     | 18.9     |
+----------+-------+------------------+------------------+----------+----------+
| hclk     | 84    | 112.9 to 116.3   | 67.2 to 69.6     | 3.4      | 2.4      |
+----------+-------+------------------+------------------+----------+----------+
| rx_clk_a | 606   | 94.5 to 100.1    | 54.3 to 58.2     | 5.6      | 3.9      |
+----------+-------+------------------+------------------+----------+----------+
| rx_clk_b | 606   | 101.9 to 108.8   | 57.9 to 63.1     | 6.8      | 5.1      |
+----------+-------+------------------+------------------+----------+----------+
| tx_clk_a | 190   | 269.6 to 285.3   | 144.3 to 154.2   | 15.7     | 9.8      |
+----------+-------+------------------+------------------+----------+----------+
| tx_clk_b | 190   | 282.2 to 306.9   | 152.4 to 172.3   | 24.6     | 20.0     |
+----------+-------+------------------+------------------+----------+----------+
| tx_ref   | 50    | 197.7 to 199.2   | 112.9 to 114.0   | 1.5      | 1.2      |
+----------+-------+------------------+------------------+----------+----------+

Every clock is within 80 ps of skew and 350 ps of insertion, 420 ps for the transmit trees. The
transmit clock report (``make grade-tx-clock-report``) passed its 36 clock rows and 12 offset rows in
all three modes at SS and FF. Its worst figures are tx_clk_b in fc32 at SS, 306.9 ps of insertion and
24.6 ps of skew, and 24.7 ps of skew in fc64 and shift.

The lockup report (``make grade-lockup-report``) passed at SS and FF. Its table at SS is listed below
in ps: each latch sits 0.8 to 9.1 um from its launching flop, on that flop's clock net, with no latch
borrowing. Two latches have the slew buffer that electrical repair put on their launching flop's
output net (load_slew4587, load_slew4588), which is a functional net; no hold buffer stands on any
latch path.

+------------------+----------+----------------+---------------+------+-------------+--------+------------+
| Latch            | Clock    | Launch arrival | Latch arrival | Lag  | Setup slack | Borrow | Hold slack |
+==================+==========+================+===============+======+=============+========+============+
| scan_lockup_14_0 | tx_clk_b | 189.6          | 189.5         | -0.1 | 1785.5      | 0.0    | 72.5       |
+------------------+----------+----------------+---------------+------+-------------+--------+------------+
| scan_lockup_14_1 | rx_clk_b | 104.6          | 104.6         | -0.1 | 1681.0      | 0.0    | 152.3      |
+------------------+----------+----------------+---------------+------+-------------+--------+------------+
| scan_lockup_14_2 | hclk     | 116.2          | 116.4         | 0.1  | 1776.9      | 0.0    | 83.7       |
+------------------+----------+----------------+---------------+------+-------------+--------+------------+
| scan_lockup_15_0 | tx_ref   | 199.1          | 198.9         | -0.1 | 1796.2      | 0.0    | 67.6       |
+------------------+----------+----------------+---------------+------+-------------+--------+------------+
| scan_lockup_15_1 | tx_clk_a | 194.5          | 194.6         | 0.1  | 1777.0      | 0.0    | 71.6       |
+------------------+----------+----------------+---------------+------+-------------+--------+------------+
| scan_lockup_15_2 | rx_clk_a | 99.2           | 98.9          | -0.4 | 1675.0      | 0.0    | 148.8      |
+------------------+----------+----------------+---------------+------+-------------+--------+------------+

The head of chain 15's second domain is scan_lockup_15_0, launched by u_txclk_b.div_low, a tx_ref
flop. Port A's divider (u_txclk_a.tx_div) hangs on the tx_ref root net and its clock arrives 28.2 ps
after the tx_ref pin at SS (port B's 27.9 ps), against 199.1 ps at the latch. It is no longer at a
segment end and launches into no latch. The report's bad case is release 1.0's layout, where it
fails on scan_lockup_15_0 (271.3 ps borrowed, nine hold buffers after u_txclk_a.tx_div, clock net
clknet_leaf_2_tx_ref against the divider's clknet_0_tx_ref), on a missing parasitics file and on an
unparsed line.

4 Hold buffers and threshold voltages
=====================================

Hold repair inserted 3,718 buffers in the grade's stages, all of which stand in its final database,
against 4,110 in release 1.0's (the sum of the stages' hold repair lines, and the count of hold
instances in each final database; run 17 gave 3,892 for the grade, a miscount corrected here). The
SLVT share check reads 52,279 cells for the grade: 47,112 RVT, 2,972 LVT and 2,195 SLVT (4.2%),
against 52,730 cells with 48,855 RVT, 2,870 LVT and 1,005 SLVT (1.9%) in release 1.0, and 52,737 with
1,007 SLVT in release 1.1. The grade stays far below the 28% limit and the plan's 15%.

5 Power and IR drop
===================

The sign-off's power check runs the 64GFC workload (test=workload, fc64, TT) on each layout. The
figures rest on the macros' typical-only views and the specification's macro power, which scales with
the core clock in the grade, so they are estimates. They are listed below in mW.

+-------------------------+----------------+----------------+---------+
| Power                   | Release 1.1    | Grade          | Change  |
+=========================+================+================+=========+
| total                   | 111.31         | 120.98         | +8.7%   |
+-------------------------+----------------+----------------+---------+
| macros                  | 90.55          | 98.46          | +8.7%   |
+-------------------------+----------------+----------------+---------+
| internal                | 75.51          | 81.47          | +7.9%   |
+-------------------------+----------------+----------------+---------+
| switching               | 5.96           | 6.48           | +8.6%   |
+-------------------------+----------------+----------------+---------+
| leakage                 | 1.833          | 1.852          | +1.1%   |
+-------------------------+----------------+----------------+---------+
| clock network           | 6.09           | 6.42           | +5.5%   |
+-------------------------+----------------+----------------+---------+
| sequential              | 12.51          | 13.76          | +10.0%  |
+-------------------------+----------------+----------------+---------+
| combinational           | 2.16           | 2.35           | +8.7%   |
+-------------------------+----------------+----------------+---------+

Dynamic power follows the core clock, 11.1% faster; the workload's energy rose from 2,676.6 to 2,908.5 nJ over a run of the same length. Leakage rose by
0.019 mW, 1.1%. The grade has 1,188 more SLVT cells and 102 more LVT cells than release 1.1 but 458
fewer cells in all, and 392 fewer hold buffers, so the leakage of the added fast cells is mostly offset
by the cells that the grade no longer needs. The IR drop of the grade is 0.938% on VDD (6.56 mV at
the transmit FIFO macro of lane AB) and 1.008% on VSS (7.06 mV at the receive FIFO macro of lane BA),
against 0.874% and 0.939% for release 1.1, within the 1.5% share of each rail.

6 Grade bench, mutants and coverage at 800 ps
=============================================

Every bench run of the grade had clk_core at 0.8 ns. The bench passed its 19 items, with throughput
100% in 64GFC full fill, the latency assertion of 20 core cycles met in every run (at most 58.64 ns
in the workload figure) and a muxed transmit clock phase of 588 ps. Coverage read 98.0% of lines
(1,302 of 1,328) and 97.8% of branches (485 of 496).

The mutants check caught 28 of 30 (bar 26) and 20 of 20 control mutants (bar 14). Mutant 7, the
stuck class check of the SOF decoder, which the grade's earlier record run left alive, was caught in
the fc32 run by the SOF class check of run 16, section 7. The survivors are 18 and 29, the same as
in releases 1.0 and 1.1 (run 11). Eight of the caught mutants were counted as hung, that is the run
did not end, seven of them in the recovery run; the sign-off counts a hung run as caught. Release
1.1's run reads 28 of 30 and 20 of 20, with one hung in each draw.

7 Grade own checks
==================

Each check ran on the grade's final database, netlist or sign-off output through ``make
grade-signoff-scripts-grade``, and each bad case failed as it must.

+-------------------------+--------------------------------------------------------------+
| Check                   | Result on the grade                                          |
+=========================+==============================================================+
| floorplan               | pass: outline as release 1.0, 0 objects in the notch, 52.9%  |
|                         | of the L core at RTL freeze, pins on their sides and in      |
|                         | order, 14 macros upright with free pin edges, signal nets on |
|                         | M2 to M7, 16 chains of 889 to 890 flops (14,231)             |
+-------------------------+--------------------------------------------------------------+
| clock report            | pass in fc64, fc32 and shift (section 3)                     |
+-------------------------+--------------------------------------------------------------+
| transmit clock report   | pass, 36 clock and 12 offset rows (section 3)                |
+-------------------------+--------------------------------------------------------------+
| SLVT share              | pass, 4.2%                                                   |
+-------------------------+--------------------------------------------------------------+
| scan flush              | pass, 16 chains, 2,432 bits each; the broken netlist fails   |
|                         | on chains 3, 7 and 11                                        |
+-------------------------+--------------------------------------------------------------+
| four-state checks       | RTL and routed netlist: 2,531 samples each, 0 errors         |
+-------------------------+--------------------------------------------------------------+
| races                   | RTL and timed netlist traces agree in 62,121 samples         |
+-------------------------+--------------------------------------------------------------+
| rate-change record      | pass on the grade's RTL and netlist runs: no muxed phase     |
|                         | below 588 ps, counts intact                                  |
+-------------------------+--------------------------------------------------------------+
| views check             | pass: every arc of the timing models in fc64, fc32 and shift |
|                         | at SS and FF within its bounds of the block                  |
+-------------------------+--------------------------------------------------------------+
| views comparison        | pass: LEF outline, 434 pins, pin shapes and obstructions     |
|                         | equal to release 1.0's, pin order 432 rows, 0 differ         |
+-------------------------+--------------------------------------------------------------+
| lockup report           | pass at SS and FF (section 3)                                |
+-------------------------+--------------------------------------------------------------+

The views check compares each Liberty model with the block timed at the same corner, and each model
is written in a session with only its own corner loaded. At FF the transmit output arcs of the model
are within 0.2 ps of the block's, without common path pessimism removal.

8 Not checked here
==================

The grade's sign-off ran the DRC deck on 58 of the die's 289 windows, as for the releases. The power
and IR figures are estimates on typical-only macro views. The extraction rules have one corner, so
one SPEF serves every corner. The instance count stays at 44,234 after synthesis, below the plan's
50,000.
