.. ============================================================
.. 30_xl_layout.rst  Release 2.0: layouts and sign-off of the kept layout
.. ============================================================

==============================================================
Run 30: release 2.0, the layouts and the kept layout's sign-off
==============================================================

Release 2.0's layout (level ``aardwolf_jam_xl``, Aardwolf-JAM plan, section 18.4) is built by ``make
xl-gds THREADS=8`` from the first synthesis and outline of run 29, with the second spare-cell base's
settings (plan section 17.10) and the derivative's own (``xl/xl.mk``). Every figure below is from the
layout in the development folder, timed by the flow unless marked sign-off; the release run (run 31)
rebuilt the kept layout from a clean checkout.

1 Builds
========

+-------+-----------------------------------------+-----------------------------------------------------+
| Build | Settings                                | Result                                              |
+=======+=========================================+=====================================================+
| 1     | as run 29's outline                     | the clock stage stopped: port B's transmit FIFO     |
|       |                                         | clock gate (``u_lane_ab.u_tx_fifo.u_ram_hi``) lay   |
|       |                                         | 17.9 um from its macro pin, over the stage's 10 um, |
|       |                                         | after the setup repair moved it along its enable's  |
|       |                                         | late path (legalization alone moved no cell over    |
|       |                                         | 1.2 um)                                             |
+-------+-----------------------------------------+-----------------------------------------------------+
| 2     | macro clock gates held in place through | GDS; router 0 violations; flow setup +41.7 ps, hold |
|       | the clock stage's repair                | +14.0 ps; sign-off PASS (28 checks), setup +49.1    |
|       | (``MACRO_GATES_FIRM``)                  | ps, hold +13.1 ps, 106.55 mW; one new surviving     |
|       |                                         | sign-off mutant (27 of 30, run 28 adds xl_counts);  |
|       |                                         | the spare cell report failed its reach: a cell at   |
|       |                                         | the top edge above lane BA's tracker pair lay 34.0  |
|       |                                         | um from a cluster with flops (limit 30)             |
+-------+-----------------------------------------+-----------------------------------------------------+
| 3     | build 2 again, after an edit that       | 6_final.def and GDS byte-identical to build 2's     |
|       | touched the stages' inputs and was      | (the stages repeat at 8 threads)                    |
|       | taken back                              |                                                     |
+-------+-----------------------------------------+-----------------------------------------------------+
| 4     | spare clusters 2 um from the macros,    | reach 32.5 um: the strip above lane BA's pair has   |
|       | the tap cells' halo, in place of 4      | 6.5 um of rows (178.2 to 184.7 um), and a 6 um room |
|       |                                         | box around the grid point fits only between 181.2   |
|       |                                         | and 181.7 um, which the 1 um search steps miss      |
+-------+-----------------------------------------+-----------------------------------------------------+
| 5,    | and a cluster's room tested on a 5 um   | 49 clusters, 1,372 spares, farthest cell 27.2 um    |
| kept  | box (``SPARE_HALO_UM = 2``,             | from a cluster with flops; router 0 violations;     |
|       | ``SPARE_BOX_UM = 5``)                   | flow setup +40.0 ps, hold +13.8 ps; sign-off PASS   |
|       |                                         | (28 checks), setup +43.3 ps, hold +13.6 ps,         |
|       |                                         | 106.44 mW, mutants 28 of 30; every own check passes |
+-------+-----------------------------------------+-----------------------------------------------------+

Build 2's cause of the reach miss: the tracker pair of lane BA stands 84 um tall in the upper block,
centred with 8.8 um to spare above and below it (plan section 18.4). The grid point above the pair's
west macro found no 6 um box clear of the macro's 4 um halo, the one over the channel is held by the
keep-outs of both macros' clock pins (8 um, plan section 17.10), and the cells of the strip above the
pair were served from clusters 24 um to either side. Build 5 places a cluster at (61.0, 181.3) um
over the west macro; the farthest cell is now over the channel's top end, 27.2 um from it. The halo
and box are settings read only by this level (``flow/spares.tcl``), so releases 1.0 to 1.4.1 place
their spares as before.

At placement, clk_core has +18.7 ps in fc64 at SS with ideal clocks in builds 2 and 5 alike (release
1.4.1's base: +21.3 ps, run 25).

2 Global route
==============

Build 5's global route ends with 924 gcell edges over the adjusted capacity by 1,062 tracks in all,
every one with free tracks (build 2: 222 edges, 390 tracks; release 1.4.1's base: 215 edges, 381
tracks). The adjusted capacity holds the room that the routing room setting keeps over the 49
clusters (plan section 17.10); the detailed router ends with 0 violations.

3 Paths by class
================

Setup at SS in fc64, from ``make xl-path-classes PATH_CLASS_MODES=fc64`` with ``PATH_CLASS_STAGE=3_place``
(wires estimated from placement, ideal clocks) and at the final stage (extracted parasitics,
propagated clocks), against release 1.4.1's base (level ``aardwolf_jam_spares``) from the same
command on run 27's databases. Worst slack in ps and endpoint counts:

+------------------------------+--------------------+--------------------+--------------------+--------------------+
| Class                        | Base, placed       | Release 2.0,       | Base, routed       | Release 2.0,       |
|                              |                    | placed             |                    | routed             |
+==============================+====================+====================+====================+====================+
| Exchange tracker reads       | +493.6 (507)       | +493.4 (1,020)     | +464.3 (512)       | +475.8 (1,023)     |
+------------------------------+--------------------+--------------------+--------------------+--------------------+
| Exchange tracker, other      | +140.0 (2,148)     | +85.6 (3,231)      | +113.8 (2,076)     | +93.6 (3,287)      |
+------------------------------+--------------------+--------------------+--------------------+--------------------+
| AHB mailbox, core side       | +112.2             | +55.9              | +58.2              | +50.4              |
+------------------------------+--------------------+--------------------+--------------------+--------------------+
| Statistics counters          | +40.1              | +41.1              | +46.1              | +40.0              |
+------------------------------+--------------------+--------------------+--------------------+--------------------+
| Credit engine                | +28.1              | +18.7              | +41.1              | +40.2              |
+------------------------------+--------------------+--------------------+--------------------+--------------------+
| Ledgers, other               | +21.3              | +52.0              | +43.9              | +40.6              |
+------------------------------+--------------------+--------------------+--------------------+--------------------+
| Rule matcher                 | +51.6              | +72.9              | +34.1              | +44.0              |
+------------------------------+--------------------+--------------------+--------------------+--------------------+
| Transmit edit                | +75.6              | +77.8              | +43.3              | +55.3              |
+------------------------------+--------------------+--------------------+--------------------+--------------------+
| Trigger outputs              | +132.3             | +137.4             | +75.1              | +48.9              |
+------------------------------+--------------------+--------------------+--------------------+--------------------+

The tracker's reads (macro output to its register) keep their slack with twice the endpoints: the
128-bit read data leaves each 84 um macro over 37 um of its pin edge (rd_out[0] to rd_out[127]), and
the read registers spread along the channel. The tracker's other paths lose 54 ps at placement and
20 ps routed against the base, the word merge and the 4:1 entry select of section 18.3: the worst
placed path is the frame read decision (``beat_valid`` to ``macro_read``), the worst routed one the
sequence check (``frame_seq_count`` to ``seq_error_q``); both stay the largest margins of the logic
classes. The tightest routed classes are the statistics counters' carry (+40.0 ps), the credit
engine and the ledgers, as in release 1.4.1, all at the 40 ps margin of the routed repair; sign-off
gives +43.3 ps (a counter's carry).

The mailbox write strobe (plan section 18.4): its worst path, to a counter's clock gate enable, has
+206.6 ps, and into the credit registers +250.3 ps, in the flow's timing with routed parasitics at SS
in fc64 and without the layout's bound (release 1.4.1's base: +110.1 ps into the credit registers;
release 1.4.1: +5.3 ps). The mailbox class's worst (+50.4 ps) is the address to the ID read stage, not
the strobe.

4 Clocks and the forwarded clocks
=================================

clk_core's tree has 13,245 sinks; at SS its register clocks arrive at 254.9 to 278.0 ps (skew 23.1
ps), at FF 146.9 to 165.0 ps (``make xl-check-clocks``). The transmit trees' insertion is at most
298.9 ps (tx_clk_b at 32GFC, SS) against 420 ps. Each forwarded clock leaves its pin 14.2 to 26.9 ps
ahead of its port's 67 output registers at SS and FF in every mode (``make xl-tx-clock-report``),
against release 1.4.1's 6.9 to 13.2 ps; the plan's bound of 55 ps with its 25 ps margin to the
report's 80 ps holds. Section 18.5 forecast the offsets unchanged; they grew by 8 to 14 ps, since the
transmit trees are built anew over the larger core (the port regions and the tap setting are the
same).

5 Kept layout
=============

.. image:: ../doc/layout_xl.png
   :width: 240

The kept layout's sign-off (``signoff run signoff/aardwolf_jam_xl.toml --record``, 28 checks passed,
SIGNOFF PASS) wrote the level's rows of ``runs/signoff.csv``: setup +43.3 ps at SS (a statistics
counter's carry), hold +13.6 ps at FF (a receive input), power 106.44 mW on the 64GFC workload at 0.8
ns, IR drop 0.81% VDD and 0.90% VSS, skew 22.6 ps, 55,547 placed cells with 9,562.9 um2 of cell
area, 392,757 um of wire, coverage 98.4% of lines and 98.0% of branches, mutants 28 of 30 and 20 of
20. The own checks (``make xl-signoff-scripts-xl``) pass with their bad cases; the SLVT share is 3.8%
(2,103 of 54,840 cells).
