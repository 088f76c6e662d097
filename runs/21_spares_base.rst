.. ============================================================
.. 21_spares_base.rst  The spare-cell base: release 1.3 laid out again with spare cells
.. ============================================================

========================================================================
Run 21: the spare-cell base, release 1.3 laid out again with spare cells
========================================================================

The spare-cell base (level ``aardwolf_jam_spares``, Aardwolf-JAM plan, sections 17.1 to 17.5) is
release 1.3's synthesis laid out again by ``make spares-gds THREADS=8`` with the spare cells of
``flow/spares.tcl`` placed after global placement and the scan stitch, and a routed setup repair
margin of 40 ps in place of 10 ps. The layout was built once and then once more from a clean stage
chain, and the final DEF, netlist and database of both builds were identical. Its whole sign-off
(``signoff run signoff/aardwolf_jam_spares.toml --record``) gave SIGNOFF PASS (29 checks passed) and
wrote the base's rows of ``runs/signoff.csv``; its own checks ran by ``make
spares-signoff-scripts-spares THREADS=8``. Release 1.3's figures (run 20) stand beside the base's.

1 Placement and routing
=======================

+--------------------------------------+---------------------------+---------------------------+
| Stage figure                         | Base                      | Release 1.3               |
+======================================+===========================+===========================+
| spares placed                        | 936 in 39 clusters        | none                      |
+--------------------------------------+---------------------------+---------------------------+
| placed clk_core setup at SS, ideal   | +21.3 ps (gate -20 ps)    | +21.3 ps                  |
| clocks                               |                           |                           |
+--------------------------------------+---------------------------+---------------------------+
| global-route overflow                | 0                         | 0                         |
+--------------------------------------+---------------------------+---------------------------+
| routed setup repair margin, fc64 at  | 40 ps; +37.8 ps after it  | 10 ps                     |
| SS after the repair (flow)           |                           |                           |
+--------------------------------------+---------------------------+---------------------------+
| router violations                    | 0                         | 0                         |
+--------------------------------------+---------------------------+---------------------------+

2 Figures against release 1.3
=============================

+---------------------------------+-------------------------------+-------------------------------+----------------------+
| Figure                          | Base                          | Release 1.3                   | Check                |
+=================================+===============================+===============================+======================+
| Setup at SS, fc64 and fc32      | +44.8 ps                      | +15.7 ps                      | sign-off slack       |
+---------------------------------+-------------------------------+-------------------------------+----------------------+
| Scan shift                      | +1,561.2 ps, no latch borrows | +1,565.2 ps                   | sign-off, lockup     |
|                                 |                               |                               | report               |
+---------------------------------+-------------------------------+-------------------------------+----------------------+
| Hold at SS and FF, every mode   | +11.4 ps                      | +14.1 ps                      | sign-off slack       |
+---------------------------------+-------------------------------+-------------------------------+----------------------+
| Hold buffers                    | 2,484                         | 2,441                         | hold buffer report   |
+---------------------------------+-------------------------------+-------------------------------+----------------------+
| Clock skew, clk_core at SS      | 29.4 ps                       | 27.8 ps                       | clock report         |
+---------------------------------+-------------------------------+-------------------------------+----------------------+
| clk_core port registers         | 9.4 ps from their mean        | 13.2 ps                       | sign-off clocks      |
+---------------------------------+-------------------------------+-------------------------------+----------------------+
| Insertion at SS                 | 275.0 ps clk_core, 303.5 ps   | 260.6 ps, 315.8 ps            | clock and transmit   |
|                                 | transmit (fc32)               |                               | clock reports        |
+---------------------------------+-------------------------------+-------------------------------+----------------------+
| Macro clock pins                | 22 behind gates, -7.8 to      | 22, -8.5 to +13.5 ps          | clock report         |
|                                 | +11.1 ps from their registers |                               |                      |
|                                 | (clk_core, SS)                |                               |                      |
+---------------------------------+-------------------------------+-------------------------------+----------------------+
| Forwarded clock b_tx_clk against| -81.3 ps at SS: misses 80 ps  | -74.2 ps                      | transmit clock       |
| its port's registers            |                               |                               | report               |
+---------------------------------+-------------------------------+-------------------------------+----------------------+
| SLVT share                      | 3.5% (1,799 of 52,128)        | 2.6% (1,346 of 51,633)        | SLVT check           |
+---------------------------------+-------------------------------+-------------------------------+----------------------+
| IR drop                         | 0.81% VDD, 0.91% VSS          | 0.81%, 0.91%                  | sign-off ir          |
+---------------------------------+-------------------------------+-------------------------------+----------------------+
| Power, 64GFC workload at 0.8 ns | 92.867 mW                     | 92.788 mW                     | sign-off power, goal |
|                                 |                               |                               | at most 105 mW       |
+---------------------------------+-------------------------------+-------------------------------+----------------------+
| Cell area, routed               | 9,039.8 um2 (116.0 of spares) | 8,981.7 um2                   | sign-off             |
+---------------------------------+-------------------------------+-------------------------------+----------------------+
| Placed cells                    | 52,746 (936 spares)           | 52,095                        | sign-off placement   |
+---------------------------------+-------------------------------+-------------------------------+----------------------+
| Die area                        | 26,966 um2, outline, pins and | the same                      | sign-off goals,      |
|                                 | pin order as release 1.0      |                               | frozen, views        |
+---------------------------------+-------------------------------+-------------------------------+----------------------+

The power by group, in mW: macros 71.46 (71.46), sequential 12.87 (12.88), clock network 6.28
(6.17), combinational 2.25 (2.27), leakage 1.844 (1.84), release 1.3 in brackets. The spares' own
leakage is 0.6 uW at TT (plan, section 17.2), too small to show; the 0.08 mW more comes from the base's
own tree and repairs (0.11 mW more on the clock network with the margin's larger cells). Power and IR
are estimates, as for release 1.3 (typical-only macro views, specified macro power added).

What the spares cost: 116.0 um2 of cell area (1.3%), the standard cells on the rows at 57.0% against
56.7%, no measurable power, 43 hold buffers more and 453 more SLVT cells, which come with the 40 ps
margin rather than the spares. The margin bought the base +44.8 ps of setup at sign-off against
release 1.3's +15.7 ps.

3 Spare cell report
===================

``make spares-spare-report``: 936 cells (780 spares and 156 tie cells) in 39 clusters, each of the
plan's 24 cells, all in the core and clear of the 14 macros, every one with spare flops; none in use;
117 tie nets driving spare inputs alone; no spare clock pin on a clock net. The farthest standard
cell from a cluster with flops is _047108_ at (53.4, 121.1) um, 28.2 um from cluster 21 (limit 30 um),
beside the two grid points dropped on the middle macro column. The bad case (one spare removed, one
input off its tie net) failed on the count and on the spares in use.

4 Worst setup paths by class
============================

``make spares-path-classes`` (fc64 at SS, extracted parasitics; fc32 the same on clk_core), the
classes of plan section 15.2, worst slack in ps and the path's ends:

+--------------------------------+---------+-----------------------------------------------------------------+
| Class                          | Worst   | From, to                                                        |
+================================+=========+=================================================================+
| Credit engine                  | +40.7   | u_credit.ev_rrdy[0][0] to u_credit.flags[1][1]                  |
+--------------------------------+---------+-----------------------------------------------------------------+
| Ledgers, other                 | +41.1   | u_ledger_ba.rd_ptr[4] to u_ledger_ba.dropped_count[11]          |
+--------------------------------+---------+-----------------------------------------------------------------+
| Statistics counters            | +41.2   | u_regs.g_count[9].value[2] to value[31]                         |
+--------------------------------+---------+-----------------------------------------------------------------+
| Transmit edit                  | +41.4   | u_lane_ba.u_tx_edit.gen_copy[13] to gen[8]                      |
+--------------------------------+---------+-----------------------------------------------------------------+
| Rule matcher                   | +50.9   | u_lane_ab.u_matcher.source_id[13] to match[3]                   |
+--------------------------------+---------+-----------------------------------------------------------------+
| AHB mailbox, core side         | +51.9   | u_ahb.u_mailbox.mb_addr[8] to u_regs.own_stage1[13]             |
+--------------------------------+---------+-----------------------------------------------------------------+
| Transmit FIFO write            | +67.8   | u_lane_ab.u_tx_fifo.wr_ptr[1] to wr_high                        |
+--------------------------------+---------+-----------------------------------------------------------------+
| Ledger reads                   | +79.6   | u_ledger_ba.count[5] to next_word[1]                            |
+--------------------------------+---------+-----------------------------------------------------------------+
| Exchange tracker, other        | +86.6   | u_lane_ba.beat[70] to u_xtrack.frame_read                       |
+--------------------------------+---------+-----------------------------------------------------------------+
| other                          | +97.6   | u_lane_ab.u_rx_front.crc_state[23] to hold_beat[73]             |
+--------------------------------+---------+-----------------------------------------------------------------+
| Core reset release             | +104.9  | u_rst_core.stage2 to u_ledger_ba.u_icg_tail enable              |
+--------------------------------+---------+-----------------------------------------------------------------+
| Trigger outputs                | +109.2  | u_lane_ba.trig_q[5] to trig_ba[5]                               |
+--------------------------------+---------+-----------------------------------------------------------------+
| Receive FIFO read              | +117.1  | u_lane_ab.u_rx_fifo.rd_head[0] to the read gate's enable        |
+--------------------------------+---------+-----------------------------------------------------------------+

The other classes (AHB slave, exchange tracker reads, receive FIFO write, transmit FIFO read) have over
200 ps. The flow's own timing reads the worst clk_core path at +40.7 ps, the sign-off's at +44.8 ps.

5 Own checks
============

Every own check of release 1.3 ran on the base with its bad case, and the spare cell report with its
bad case: all passed but the transmit clock report, which fails port B's forwarded clock, b_tx_clk,
at -81.3 ps from its output registers' clock pins at SS in every mode, against the 80 ps skew limit
that the report holds it to (release 1.3: -74.2 ps). Port B's registers' clocks arrive 191.6 to 210.7
ps, the forwarded clock at 129.1 ps; the port's output setup and hold against the limits' budgets
pass at sign-off (output setup +133.2 ps, hold +105.4 ps at SS in fc64). The layout was not built
again for it. The floorplan check counts 78 spare flops off the chains, scan enable and scan input
tied low, and its bad case, which puts one spare flop's scan enable on scan_en, fails that item.
