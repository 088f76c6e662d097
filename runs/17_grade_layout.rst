.. ============================================================
.. 17_grade_layout.rst  1.25 GHz grade, placement to routed layout
.. ============================================================

===========================================================
Run 17: 1.25 GHz grade, from placement to the routed layout
===========================================================

The grade is a new layout of the release 1.1 RTL with clk_core at 800 ps, in release 1.0's outline,
pins and pin order (Aardwolf-JAM plan, section 15). Three builds were made from the same synthesis
and the same placement, each from the floorplan on with ``make grade-gds THREADS=8``. Each changed
only what the previous one showed wrong. Figures are the flow's own: the placed timing report, the
``hold`` and ``eco`` lines of the stage logs, the path class report (``make grade-path-classes``)
and the project's checks, at SS unless marked. The sign-off of build 3, which the release run
rebuilt with the same figures, is recorded in run 18. The hold buffer count of build 3 was first
given as 3,892, a miscount; the stages' hold repair lines sum to 3,718, all of which stand in the
final database (run 18, section 4).

1 Synthesis and placement
=========================

Synthesis at 800 ps gave 44,248 cells with the 14 macros and 11,280 um2 of cell area, with a worst
clk_core slack of -71.8 ps at ideal clocks and no wires (release 1.0 at 888.89 ps: -50.1 ps). The
placement, the same in all three builds, read +29.8 ps on clk_core in fc64 and fc32 with scan flops,
clock gates, derates and uncertainty in place, against the plan's gate of -20 ps, which the placed
timing stage now enforces::

    timing fc64: cells 51282: RVT 90.7%, LVT 5.7%, SLVT 3.6%
    timing fc64: clk_core 29.8 ps meets the gate of -20 ps

The class report of the placement in fc64 is summarized below, with the worst setup slack in ps and
the endpoints within 100 ps of their limit. Every class stands above zero, and the credit engine,
the ledger counters and the statistics counters, which the plan's budget put below zero before any
measure, lead the list.

+----------------------------+-----------+-------------+----------+
| Class                      | Endpoints | Worst (ps)  | Within   |
|                            |           |             | 100 ps   |
+============================+===========+=============+==========+
| Credit engine              | 500       | +29.8       | 46       |
+----------------------------+-----------+-------------+----------+
| Ledgers, other             | 693       | +32.8       | 29       |
+----------------------------+-----------+-------------+----------+
| Statistics counters        | 1,277     | +52.2       | 76       |
+----------------------------+-----------+-------------+----------+
| Transmit edit              | 6,290     | +76.4       | 19       |
+----------------------------+-----------+-------------+----------+
| Rule matcher               | 10,677    | +81.6       | 8        |
+----------------------------+-----------+-------------+----------+
| Core reset release         | 775       | +90.9       | 2        |
+----------------------------+-----------+-------------+----------+
| AHB mailbox, core side     | 915       | +107.1      | 0        |
+----------------------------+-----------+-------------+----------+
| Trigger outputs            | 32        | +124.1      | 0        |
+----------------------------+-----------+-------------+----------+

2 Lockup latches in shift
=========================

Build 1 put each lockup latch on the clock net of its launching flop after the tree
(``flow/lockup_clock.tcl``). The nine hold buffers of release 1.0 were gone: port A's divider drove
the latch at the head of chain 15 over 3.3 ps of wire, with a hold slack of +51.0 ps. The latch still
borrowed 189.1 ps and met its setup check at exactly 0 ps::

    Startpoint: u_txclk_a.tx_div$_SDFF_PP0_/QN (clock source 'tx_div_a')
    Endpoint: scan_lockup_15_0 (negative level-sensitive latch clocked by tx_ref)
                      189.1 2100.7   time borrowed from endpoint
                               0.0   slack (MET)

The divider's output carries the generated clock tx_div_a, which in shift is tx_ref inverted, so the
path is launched at the tx_ref fall, when the latch opens. Any latch behind a divider borrows,
whatever its clock arrival. Build 2 kept both dividers off the ends of scan domain segments
(``SCAN_SEGMENT_INSIDE``), so a tx_ref flop launches into the latch. The shift setup slack at the
tree went from 0.0 to +1546.0 ps.

A review of build 2 found the latches 66 to 100 um from their launching flops, since only the clock
pin had moved. Their clock then arrived late (137.9 ps at scan_lockup_15_2, the latest rx_clk_a
sink), and repair buffers stood on two D nets. Build 3 also places each latch beside its launching
flop before the clock stage legalizes its cells. The lockup report (``make grade-lockup-report``) of
build 3 reads as follows at SS, with the clock arrivals of each latch and its launching flop and
the setup slack, all in ps.

+------------------+---------------------------+-------------+-------------+-------+--------+
| Latch            | Launching flop            | Launch (ps) | Latch (ps)  | Setup | Borrow |
+==================+===========================+=============+=============+=======+========+
| scan_lockup_14_0 | u_lane_ab.u_tx_fifo       | 189.6       | 189.5       | +1785 | 0      |
|                  | .out_data[26]             |             |             |       |        |
+------------------+---------------------------+-------------+-------------+-------+--------+
| scan_lockup_14_1 | u_lane_ba.u_rx_front      | 104.6       | 104.6       | +1681 | 0      |
|                  | .in_data[2]               |             |             |       |        |
+------------------+---------------------------+-------------+-------------+-------+--------+
| scan_lockup_14_2 | u_ahb.request_wdata[15]   | 116.2       | 116.4       | +1777 | 0      |
+------------------+---------------------------+-------------+-------------+-------+--------+
| scan_lockup_15_0 | u_txclk_b.div_low         | 199.1       | 198.9       | +1796 | 0      |
+------------------+---------------------------+-------------+-------------+-------+--------+
| scan_lockup_15_1 | u_lane_ba.u_tx_fifo       | 194.5       | 194.6       | +1777 | 0      |
|                  | .out_data[10]             |             |             |       |        |
+------------------+---------------------------+-------------+-------------+-------+--------+
| scan_lockup_15_2 | u_lane_ab.u_rx_front      | 99.2        | 98.9        | +1675 | 0      |
|                  | .in_data[5]               |             |             |       |        |
+------------------+---------------------------+-------------+-------------+-------+--------+

The report holds every latch to its launching flop's clock net, no hold buffer on the path, no
borrowing and met setup and hold at SS and FF, and it fails on release 1.0's layout, where
scan_lockup_15_0 borrows 271.3 ps behind nine hold buffers. Two latches keep the slew buffer that
electrical repair put on their launching flop's functional net (load_slew4587 and load_slew4588),
which only delays their data. Port A's divider is clocked 28.2 ps after the tx_ref pin at SS
(release run, run 18), as in release 1.0 (27.4 ps).

3 Builds
========

The stage figures of the three builds, worst setup slack of clk_core in fc64 and worst hold over
SS and FF, are listed below in ps. The routed figures are those of the flow's routed repair stage
with extracted parasitics.

+-------------------------------+---------+---------+---------+
| Stage                         | Build 1 | Build 2 | Build 3 |
+===============================+=========+=========+=========+
| Tree, setup                   | +29.2   | +28.3   | +19.2   |
+-------------------------------+---------+---------+---------+
| Global route, setup           | +12.5   | +29.4   | +11.7   |
+-------------------------------+---------+---------+---------+
| Routed, setup                 | n/a     | +81.4   | +84.8   |
+-------------------------------+---------+---------+---------+
| Routed, hold                  | n/a     | +14.2   | +13.8   |
+-------------------------------+---------+---------+---------+
| Shift setup at the tree       | 0.0     | +1546.0 | +1577.4 |
|                               | (borrow)|         |         |
+-------------------------------+---------+---------+---------+

Build 1 was not routed. Each global route ended with some gcell edges over the adjusted capacity and
none over the real one (15 edges in build 3, with free tracks on each), as in release 1.0, and the
router left no violation.

4 Routed layout
===============

Build 3 is the grade's layout. Its final figures are listed below beside release 1.0's.

+-------------------------------------------+---------------+---------------+
| Figure                                    | Release 1.0   | Grade         |
+===========================================+===============+===============+
| clk_core period (ps)                      | 888.89        | 800           |
+-------------------------------------------+---------------+---------------+
| Worst setup, fc64 SS, flow (ps)           | +71.8         | +84.8         |
+-------------------------------------------+---------------+---------------+
| Worst hold, FF, flow (ps)                 | +13.1         | +13.8         |
+-------------------------------------------+---------------+---------------+
| Hold buffers in the final database        | 4,110         | 3,718         |
+-------------------------------------------+---------------+---------------+
| Cells, SLVT share (SLVT share check)      | 52,730, 1.9%  | 52,279, 4.2%  |
+-------------------------------------------+---------------+---------------+
| LVT cells                                 | 2,870         | 2,972         |
+-------------------------------------------+---------------+---------------+
| clk_core insertion, SS (ps)               | see run 12    | 237.2 - 261.1 |
+-------------------------------------------+---------------+---------------+
| clk_core skew, SS and FF (ps)             | see run 12    | 23.8, 18.9    |
+-------------------------------------------+---------------+---------------+

The class report of the routed layout puts every clk_core class between +84.8 ps (statistics
counters) and +95.3 ps (core reset release), with the trigger outputs at +107.5 ps. Setup repair
after routing works to a 90 ps margin, so the classes end close together.

5 Not checked here
==================

The global route's congestion map was read only from its report, not as a picture. Builds 1 and 2
had no project check beyond the flow's own lines and, for build 2, the lockup report. The sign-off
and the project's checks on build 3 are in run 18.
