.. ============================================================
.. 25_spares_base_r2.rst  The spare-cell base's second revision
.. ============================================================

==========================================================
Run 25: the spare-cell base's second revision
==========================================================

The base's second revision (level ``aardwolf_jam_spares``, Aardwolf-JAM plan, section 17.10) is
release 1.3's synthesis laid out again by ``make spares-gds THREADS=8`` with the revision's settings
(``spares/spares.mk``): 4 and2 and 2 or2 a cluster, edge clusters beside the middle macro column,
clusters 8 um clear of every macro clock pin, routing room over the clusters, and each forwarded
clock taken from the first buffer of its tree. It was built in a folder of its own
(``SPARES_LAYOUT_DIR=build/aardwolf_jam_spares_r2``) while release 1.4's base was still in use; its
sign-off (``signoff run signoff/aardwolf_jam_spares.toml -D layout=build/aardwolf_jam_spares_r2/6_final``)
gave SIGNOFF PASS (30 checks passed), and its own checks ran by ``make spares-signoff-scripts-spares``.
The release run (run 27) built it again from a clean checkout at the level's own folder.

1 Port B's forwarded clock: the cause
=====================================

On release 1.4's base the transmit clock report found b_tx_clk 81.3 ps ahead of port B's output
registers at SS (limit 80 ps; release 1.3: 74.2 ps). Both layouts were timed at SS in fc64, one corner
loaded, with the report's own session setup, and the clock path of port B's latest output register
printed (``report_checks -format full_clock_expanded``). Arrivals in ps:

+--------------------------------------+--------------------------+--------------------------+
| Point                                | Release 1.3              | Release 1.4's base       |
+======================================+==========================+==========================+
| mux output (u_txclk_b.u_mux.u_merge) | 85.6                     | 87.3                     |
+--------------------------------------+--------------------------+--------------------------+
| first tree buffer (clkbuf_0)         | 138.4, BUFx8             | 131.8, BUFx6f            |
+--------------------------------------+--------------------------+--------------------------+
| second level                         | 175.5, BUFx12f, 4 such   | 180.6, BUFx8, 2 such     |
+--------------------------------------+--------------------------+--------------------------+
| leaf buffer                          | 200.3                    | 209.2                    |
+--------------------------------------+--------------------------+--------------------------+
| output registers, earliest to latest | 196.3 to 201.0           | 203.6 to 210.5           |
+--------------------------------------+--------------------------+--------------------------+
| b_tx_clk at its pin                  | 126.8                    | 129.1                    |
+--------------------------------------+--------------------------+--------------------------+

The forwarded clock leaves the root net (the mux output) through its port buffer, while the registers
sit three levels lower; it moved by 2.3 ps, the registers by 7 to 9 ps. The tree builder made port B's
transmit tree with two second-level buffers instead of four and smaller first and second levels, after
two spare clusters in the output registers' region (48 spare cells within 5 um of the 67 registers,
none in release 1.3) had moved the registers' and leaf buffers' places in legalization. The offset is
the depth of the levels below the tap, so it stood within 6 ps of the limit by construction. The fix
(plan section 17.10, ``FORWARDED_CLOCK_TAP = first_level``) takes the forwarded clock from the
output of the tree's first buffer above most of the port's output registers.

2 Placement and routing
=======================

+--------------------------------------+---------------------------+---------------------------+
| Stage figure                         | Second base               | Release 1.4's base (21)   |
+======================================+===========================+===========================+
| spares placed                        | 1,148 in 41 clusters (two | 936 in 39 clusters        |
|                                      | at the middle column's    |                           |
|                                      | left edge, x = 48 um)     |                           |
+--------------------------------------+---------------------------+---------------------------+
| placed clk_core setup at SS, ideal   | +21.3 ps (gate -20 ps)    | +21.3 ps                  |
| clocks                               |                           |                           |
+--------------------------------------+---------------------------+---------------------------+
| macro clock gates from their pins    | 3.5 um at most            | 3.5 um at most            |
+--------------------------------------+---------------------------+---------------------------+
| forwarded clock taps                 | clknet_0 of each port's   | root net                  |
|                                      | tree (67 of 67 output     |                           |
|                                      | registers below each)     |                           |
+--------------------------------------+---------------------------+---------------------------+
| routing room                         | 41 regions, 40% more of   | none                      |
|                                      | M3 to M6 kept             |                           |
+--------------------------------------+---------------------------+---------------------------+
| global route after repair            | 3 gcell edges 3 tracks    | 4 tracks over on one edge |
|                                      | over the adjusted         |                           |
|                                      | capacity, all with free   |                           |
|                                      | tracks                    |                           |
+--------------------------------------+---------------------------+---------------------------+
| router violations                    | 0                         | 0                         |
+--------------------------------------+---------------------------+---------------------------+

The first build stopped in the clock stage: the transmit FIFO's read clock gate of lane AB lay
22.7 um from its macro pin (limit 10 um), where a spare cluster, now 28 cells, filled the rows
beside the pins. Clusters were then kept 8 um clear of every macro clock pin
(``SPARES_PIN_KEEPOUT_UM``), which moved that cluster and no other, and the second build was kept.

3 Figures against release 1.3 and release 1.4's base
====================================================

+---------------------------------+-------------------------+-------------------------+-------------------------+
| Figure                          | Second base             | Release 1.4's base (23) | Release 1.3 (20)        |
+=================================+=========================+=========================+=========================+
| sign-off setup at SS            | +42.0 ps                | +44.8 ps                | +15.7 ps                |
+---------------------------------+-------------------------+-------------------------+-------------------------+
| sign-off hold, SS and FF        | +10.3 ps                | +11.4 ps                | +14.1 ps                |
+---------------------------------+-------------------------+-------------------------+-------------------------+
| transmit outputs' hold at FF    | 54.3 ps (A), 55.2 (B)   | 76.5 ps (A), 86.4 (B)   |                         |
+---------------------------------+-------------------------+-------------------------+-------------------------+
| forwarded clock offset at SS,   | -13.2 to -8.2 ps (A and | -81.3 ps (B, FAIL),     | -74.2 ps (B), -65.0 (A) |
| worst, every mode               | B)                      | -62.1 (A)               |                         |
+---------------------------------+-------------------------+-------------------------+-------------------------+
| forwarded clock offset at FF    | -12.3 to -6.9 ps        | -49.7 ps (B)            | -46.8 ps (B)            |
+---------------------------------+-------------------------+-------------------------+-------------------------+
| clk_core skew, insertion at SS  | 32.6 ps, 265.8 ps       | 29.4 ps, 275.0 ps       | 27.8 ps, 260.6 ps       |
+---------------------------------+-------------------------+-------------------------+-------------------------+
| transmit insertion, fc32 at SS  | 308.6 ps (tx_clk_b)     | 303.5 ps                | 315.8 ps                |
+---------------------------------+-------------------------+-------------------------+-------------------------+
| power, 64GFC workload at TT     | 92.78 mW (goal 105)     | 92.87 mW                | 92.79 mW                |
+---------------------------------+-------------------------+-------------------------+-------------------------+
| SLVT share                      | 2.6% (1,345 of 52,358)  | 3.5%                    | 2.6%                    |
+---------------------------------+-------------------------+-------------------------+-------------------------+
| IR drop VDD, VSS                | 0.81%, 0.91%            | 0.81%, 0.91%            | 0.81%, 0.91%            |
+---------------------------------+-------------------------+-------------------------+-------------------------+
| hold buffers (fc64)             | 2,388                   | 2,484                   | 2,441                   |
+---------------------------------+-------------------------+-------------------------+-------------------------+
| cell area as routed             | 9,063.8 um2             | 9,039.8 um2             | 8,981.7 um2             |
+---------------------------------+-------------------------+-------------------------+-------------------------+
| die, outline, pins, pin order   | 26,966 um2; 0 changes   | 26,966 um2; 0 changes   | 26,966 um2              |
+---------------------------------+-------------------------+-------------------------+-------------------------+
| farthest cell from a cluster    | 24.4 um (limit 30)      | 28.2 um                 |                         |
| with flops                      |                         |                         |                         |
+---------------------------------+-------------------------+-------------------------+-------------------------+
| scan chains                     | 16 of 889 to 890 flops  | 16 of 889 to 890        | 16 of 889 to 890        |
+---------------------------------+-------------------------+-------------------------+-------------------------+

4 Own checks
============

``make spares-signoff-scripts-spares THREADS=4`` on the build: every check of release 1.3 and the spare
cell report with their bad cases. The first pass failed the views check alone: on the transmit arcs
at 32GFC and SS the model read 35.2 to 35.5 ps under the block's own slack, against the 30 ps that the
check allows for the block's common-path derate removal (releases 1.3 and 1.4: 27.3 to 28.3 ps). The
forwarded clock now shares the tree's first buffer with the output registers, so the common path is
longer; the model still matches the block within 0.4 ps without the removal. The revision's views
check allows 40 ps (``SPARES_VIEW_COMMON_PATH``, ``spares/spares.mk``) and passes; the model is that
much more pessimistic than the block on those arcs, which integration section 13 states.
