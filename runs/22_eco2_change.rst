.. ============================================================
.. 22_eco2_change.rst  Release 1.4: the metal-only change on the spare-cell base
.. ============================================================

=====================================================================
Run 22: release 1.4, the metal-only change on the spare-cell base
=====================================================================

Release 1.4 is the trigger mute of the interface specification (sections 6.3, 14.2, 14.5 and 15),
made on the spare-cell base's routed database (run 21) from its spare cells (Aardwolf-JAM plan,
sections 17.6 and 17.7). Each attempt below is ``make eco2-layout`` with the patch and the change
stage as they stood then; the last attempts were built with ``THREADS=8``, as the release run builds
them. Flow figures are the change stage's own (``eco spares`` lines of ``5_eco.log``, worst slack
after extraction); mask figures are the sign-off command's frozen check, run alone with
``--only frozen`` and its own ``--out``, against the base's final DEF. The whole sign-off of the kept
attempt, with ``--record``, wrote release 1.4's rows of ``runs/signoff.csv``.

1 The patch
===========

``make eco2-patch``: the patched RTL synthesized at 0.8 ns with the spares' kinds alone
(``SYNTH_CELL_KINDS``, 50,971 cells, 14,285 flip-flops against the base's 14,279), then
``scripts/eco_patch.py --spares`` against the base's routed netlist.

+---------+----------------------------------------------------+----------------------------------------+
| Attempt | Change to the patch or its stage                   | Outcome                                |
+=========+====================================================+========================================+
| P1      | first form: new registers as spare flops, gate     | 37 cells; setup at SS -196.1 ps: the   |
|         | inputs moved, constants from tie cells             | clear OR2 took the core reset from the |
|         |                                                    | tree's root inverter, 24 um away       |
|         |                                                    | (504 ps slew on the reset net)         |
+---------+----------------------------------------------------+----------------------------------------+
| P2      | every routed net of a function kept, and the stage | +5.6 ps at SS; the ID bit through an   |
|         | takes the one with a pin nearest to the spare      | XNOR2 spare on an exact routed net     |
+---------+----------------------------------------------------+----------------------------------------+
| P3      | leaf patterns seeded by the leaf's name, 65,536    | two runs of P2 had given 37 and 39     |
|         | patterns, constants only from tie cells            | cells: the patterns followed a hash    |
|         |                                                    | order; now the same patch each run, 39 |
|         |                                                    | cells                                  |
+---------+----------------------------------------------------+----------------------------------------+
| P4      | an AND or OR with its other input built from the   | 40 cells, +6.3 ps: the OR2 spare 19.7  |
|         | new synthesis before an XOR on a routed net        | um away, the near ones taken           |
+---------+----------------------------------------------------+----------------------------------------+
| P5      | single gates on an end point's late path choose    | +6.8 ps, OR2 spare 4.3 um away         |
|         | their spare first                                  |                                        |
+---------+----------------------------------------------------+----------------------------------------+
| P6      | signatures with scan_en held alone, test_mode free | same 40 cells; no net that differs in  |
|         | (design review, case S3)                           | test mode can stand for another        |
+---------+----------------------------------------------------+----------------------------------------+
| P7      | a new spare flop takes the leaf clock of the       | the clock report had found 114.5 ps of |
|         | nearest flop on its clock, never a clock gate's    | clk_core skew: one spare flop hung on  |
|         | clock pin                                          | a rule bank gate's clock pin, higher in|
|         |                                                    | the tree; after: 29.4 ps               |
+---------+----------------------------------------------------+----------------------------------------+

The kept patch: 34 of 16,039 end points changed (the 32 pulse registers, mb_rdata[0], own_stage1[8]),
40 spares (16 and2, 4 nand2, 3 nor2, 4 or2, 2 inv, 2 aoi21, 1 oai21, 2 oai22, 6 dff), 32 gate inputs
moved, one single gate (OR2 on own_stage1[8]), 5 base cells left unread, 12 clusters used, each spare a
median 9.0 um and at most 31.6 um from the middle of what it connects to.

2 Holding M7 and the supply layers
==================================

+---------+----------------------------------------------------+---------------------+------------+
| Attempt | Routing of the changed nets                        | V6 and M7 changes   | Setup, SS  |
+=========+====================================================+=====================+============+
| M1      | wires taken off; global routes with M6 as top      | 23, new on changed  | +6.8 ps    |
|         | layer set for the end of the incremental route     | nets                |            |
+---------+----------------------------------------------------+---------------------+------------+
| M2      | layers set before the incremental route starts,    | 23, the same; the   | +6.9 ps    |
|         | M7 adjustment 1.0                                  | global router       |            |
|         |                                                    | ignores layers above|            |
|         |                                                    | its top             |            |
+---------+----------------------------------------------------+---------------------+------------+
| M3      | detailed router's top layer M6                     | 1,345: every net    | +3.1 ps    |
|         |                                                    | with M7 routed anew |            |
+---------+----------------------------------------------------+---------------------+------------+
| M4      | every other net dont_touch; changed nets routed    | 27 changed nets;    | +7.0 ps    |
|         | first in their guides' layers                      | nothing else moves  |            |
+---------+----------------------------------------------------+---------------------+------------+
| M5      | M4 with the top layer at M6                        | 1,345: held nets    | -5.6 ps    |
|         |                                                    | routed anew too     |            |
+---------+----------------------------------------------------+---------------------+------------+
| M6      | M4 with blockages on M7 over each changed net      | 745: held nets under| -11.4 ps   |
|         |                                                    | them routed anew    |            |
+---------+----------------------------------------------------+---------------------+------------+
| M7      | M4 with every other net marked special, top M6     | extraction stopped: | -3.6 ps    |
|         | (wires of changed nets taken off)                  | net _028234_ open   | (stage)    |
+---------+----------------------------------------------------+---------------------+------------+
| M8      | M4 with the changed nets keeping their wires (the  | 18 nets: 9 new nets | +7.2 ps    |
|         | incremental route takes off what no longer leads   | and 9 base nets     |            |
|         | to a pin)                                          | take M7; no base    |            |
|         |                                                    | wire gone           |            |
+---------+----------------------------------------------------+---------------------+------------+
| M9      | M8 with blockages on M7 over each changed net      | 745, as M6          | -5.1 ps    |
+---------+----------------------------------------------------+---------------------+------------+

M8 is kept. In every attempt V7, M8, V8 and M9 and the base layers (cells and fill in the same places)
were unchanged, and cells added, removed, moved and resized were 0. The 9 new nets that take M7 are
the change's longest (the MUTE clear of lane AB runs 12 segments of M7 to its 16 data gates). The
remedy not tried is a routing session from the DEF with every held net made special with its wires as
special wires, and only the new branches of the changed nets routed (plan section 17.7).
