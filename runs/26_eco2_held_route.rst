.. ============================================================
.. 26_eco2_held_route.rst  Release 1.4.1: the change on the second base, routed with every other wire held
.. ============================================================

==============================================================================
Run 26: release 1.4.1, the change on the second base with every other wire held
==============================================================================

Release 1.4.1 is release 1.4's function (the trigger mute, ID 0x03, ``eco/eco2_rtl.patch`` as
released) made from the spare cells of the base's second revision (run 25), with three changes to the
change's flow (Aardwolf-JAM plan, section 17.10): the patch script joins the old net with new terms
before it copies a read cone, the changed nets are routed in a session of their own where every other
net is special wiring, and the used spare flops join the scan chains. The attempts of section 2 were
made on release 1.4's base and change (runs 21 to 23) while the second base was being laid out; the
kept method was then built on the second base with ``make eco2-layout THREADS=8``, at first in a
build folder of its own (``build/aardwolf_jam_eco2_r2`` on ``build/aardwolf_jam_spares_r2``), whose
sign-off with ``-D layout=...`` gave the figures of section 4. Its frozen check and its goals compare
against the base named in ``signoff/aardwolf_jam_eco2.toml``, which was then still release 1.4's, so
both are judged in the release run (run 27).

1 The patch
===========

``scripts/eco_patch.py --spares`` with the joined terms (plan section 17.9): where no single routed
net completes an end point's old function, up to three nets of the new cone, each within the new
function for an OR (containing it for an AND) or whose complement is, are joined with the old net;
two complemented terms take a NAND (for an OR) or a NOR (for an AND). On release 1.4's base it took
the change from 40 spares to 33: mb_rdata[0] is now the old read OR'ed with a NAND2 of two new
terms, where the 1.4 patch rebuilt the whole bit-0 read OR from 8 and2 and a nand2 and left 5 base
cells unread.

+------------------------------+---------------------------------------------------------------+
| Item                         | Release 1.4.1 (on the second base)                            |
+==============================+===============================================================+
| end points changed           | 34 of 16,039, as release 1.4                                  |
+------------------------------+---------------------------------------------------------------+
| spares used                  | 33: 8 and2, 5 or2, 4 nand2, 3 nor2, 2 inv, 2 aoi21, 1 oai21,  |
|                              | 2 oai22 and 6 dff (release 1.4: 40, 16 of them and2)          |
+------------------------------+---------------------------------------------------------------+
| clusters used                | 7; each spare a median 5.5 um and at most 23.4 um from the    |
|                              | middle of what it connects to (release 1.4: 9.0 and 31.6 um)  |
+------------------------------+---------------------------------------------------------------+
| gate inputs moved            | 32, one on each pulse register's data gate                    |
+------------------------------+---------------------------------------------------------------+
| joined terms                 | mb_rdata[0]: old OR2 with a NAND2 of 2 complemented terms     |
+------------------------------+---------------------------------------------------------------+
| base cells left unread       | 0 (release 1.4: 5)                                            |
+------------------------------+---------------------------------------------------------------+
| nets touched                 | 100 in the change stage (pins changed)                        |
+------------------------------+---------------------------------------------------------------+

2 Holding M7 and V6: the attempts
=================================

Each attempt ran release 1.4's patched state (a copy of the change stage that stops after the
incremental global route and writes the patched DEF, its guides and the touched nets) through
``scripts/def_hold.py hold``, a routing session (``flow/eco_route_held.tcl``), ``def_hold.py splice``
and the checks, 4 threads. Release 1.4 had taken new M7 wires and V6 vias on 18 nets (run 22).

+---------+------------------------------------------------+---------------------------------------------+
| Attempt | Method                                         | Outcome                                     |
+=========+================================================+=============================================+
| H0      | stop copy of the change stage                  | 6 s; 106 nets listed; the incremental       |
|         |                                                | global route took the wires of 32 off       |
+---------+------------------------------------------------+---------------------------------------------+
| H1      | held nets special; a lost pin found by the     | failed: a pin reached by a VIA23 was not    |
|         | cell's footprint                               | found, and a tie net keeps one pin of a     |
|         |                                                | cell while losing another; pins are now     |
|         |                                                | matched against their LEF shapes            |
+---------+------------------------------------------------+---------------------------------------------+
| H2      | router top M7, M7 blocked but round the        | 12,210 violations: held special M7 wires    |
|         | touched nets' shapes                           | against the blockage                        |
+---------+------------------------------------------------+---------------------------------------------+
| H3      | touched nets' M7 and V6 as their own special   | 19 minimum-area violations on M6: the       |
|         | wiring, router top M6                          | router counts no special wire for           |
|         |                                                | connectivity, dropped the M6 stubs and left |
|         |                                                | the M7 pieces floating                      |
+---------+------------------------------------------------+---------------------------------------------+
| H4      | M7 track grids left out                        | stopped (ODB-0139)                          |
+---------+------------------------------------------------+---------------------------------------------+
| H5      | blockage round all 11,280 M7 shapes, 40 units  | 31,637 end-of-line and spacing violations   |
|         | clear                                          | against the blockage                        |
+---------+------------------------------------------------+---------------------------------------------+
| H6      | router top M7, guides on M6, no blockage       | 0 violations, but 11 nets took 36 new       |
|         |                                                | held-layer shapes and lost 3 (V6 taps into  |
|         |                                                | M7 trunks)                                  |
+---------+------------------------------------------------+---------------------------------------------+
| H7      | H6 with the touched nets first                 | 8 nets, 27 new and 3 lost                   |
+---------+------------------------------------------------+---------------------------------------------+
| H8      | M7 and V6 blocked, holes 56 units clear        | 0 violations, but the 9 touched nets with   |
|         |                                                | M7 lost all 36 of their M7/V6 shapes: a     |
|         |                                                | blockage counts as a wide shape, which M7   |
|         |                                                | keeps 72 units from, so they were routed    |
|         |                                                | below M7                                    |
+---------+------------------------------------------------+---------------------------------------------+
| H9      | holes 80 units clear (kept)                    | 0 violations; V6 to M9 unchanged; every     |
|         |                                                | untouched net's DEF lines equal the base's  |
+---------+------------------------------------------------+---------------------------------------------+

Also found: the change stage had found touched nets by their pin count, so ``_028234_``, which
swapped one pin for another, was missed (the open net of run 22's attempt 7); the stage now compares
each net's pins. ``read_def -incremental`` does not load wiring, so the change's database is written
from the spliced DEF by a session of its own. With H9 on release 1.4's data: 107 touched nets, 4,221
base shapes kept on them and 227 cut back, the router 4.9 s, 0 violations in the scratch session and
0 in the check of the whole design, 0 open nets, M2 to M6 and V1 to V5 changed, M1, V6 to M9 and
every front-end layer unchanged; setup at SS -3.0 ps (release 1.4's kept attempt: +7.2 ps), which
is why the method was judged on the second base.

3 Used spare flops on the chains
================================

The change stage clocks each used spare flop from the leaf net of a scanned register that shares its
clock in the new synthesis, the nearest on a chain of the least length within 30 um, and puts it
just ahead of that register on its chain. On the second base the six spare flops joined chains 8 to
13, which had 889 flops and now have 890: 16 chains of 889 to 890, as balanced as the base's. The
change's chain table (``scan_chains.txt`` of the change) lists them.

+----------------+----------------------------------------------+-------+
| Spare flop     | Ahead of                                     | Leaf  |
+================+==============================================+=======+
| spare_31_dff_1 | u_lane_ab.u_matcher.trig_q[6]                | 191   |
+----------------+----------------------------------------------+-------+
| spare_32_dff_1 | u_lane_ba.u_matcher.trig_q[15]               | 57    |
+----------------+----------------------------------------------+-------+
| spare_35_dff_0 | u_lane_ba.u_matcher.match[3]                 | 55    |
+----------------+----------------------------------------------+-------+
| spare_33_dff_0 | u_lane_ba.u_matcher.head0[7]                 | 50    |
+----------------+----------------------------------------------+-------+
| spare_30_dff_0 | u_regs.event_q[2]                            | 187   |
+----------------+----------------------------------------------+-------+
| spare_31_dff_0 | u_lane_ab.trig_q[13]                         | 137   |
+----------------+----------------------------------------------+-------+

Leaf: the clknet_leaf_N_clk_core net that the spare flop and the register share.

4 Results on the second base
============================

Change stage: 100 nets touched, 0 router violations, the DEF check found 54,470 untouched nets equal
to the base's and 0 shapes added or lost on V6 and above, 0 open nets, and the router's check of the
whole design 0 violations, 0 antenna violations.

Sign-off of the change (``signoff run signoff/aardwolf_jam_eco2.toml -D layout=build/aardwolf_jam_eco2_r2/6_final``):
28 checks pass (bench 19/19 with release 1.4.1's bench, coverage, mutants, gatesim, equiv, rtl, slack,
power, drc, lvs, routing, ir, record ...); frozen and goals compare against release 1.4's base and
fail on that alone (run 27 judges them against the second base). Setup +15.6 ps at SS
(u_ahb.u_mailbox.mb_wr to u_credit.credit[0][4]: the change's write decode adds load to mb_wr's net),
hold +11.1 ps, power 92.79 mW, cell area 9,063.8 um2 as routed.

Own checks on the change's build: mask change report (M7, V6 to M9 and 15 front-end layers unchanged),
spare cell report (33 spares in use, as expected), floorplan check (6 used spare flops as scan flops,
16 chains of 889 to 890), scan flush 16 of 16 with the change's table, and with the base's table chains 8
to 13 fail and the others pass (``scan-flush-base-table``), the held-wire check's bad case (a moved
held wire, a lost M7 wire and the open net all found). The other own checks are in run 27.
