.. ============================================================
.. runs.rst  Table of layout and synthesis runs
.. ============================================================

====
Runs
====

Each run that decided something is listed below, with its record in this folder. Setup slack (WNS) is
at the slow corner over the functional modes, and hold at the worse of the slow and fast corners over
every mode, both in ps. TNS is the total negative setup slack in ns. Overflow is that of the last
global route, which stops on any overflow, so every routed run had none. DRC counts the router's
violations after detailed routing. Cell area is the standard cells and macros in um2, as synthesized
unless marked, and die area the bounding box of the L. A synthesis run has only the synthesis
estimate of WNS, and n/a marks a figure of a stage that the run did not reach.

+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| Run | Stage reached                 | RULES | WNS    | TNS   | Hold   | Ovfl | DRC   | Cell area   | Die     |
|     |                               |       | (ps)   | (ns)  | (ps)   |      |       | (um2)       | (um2)   |
+=====+===============================+=======+========+=======+========+======+=======+=============+=========+
| 01  | synthesis                     | 8     | -98.2  | n/a   | n/a    | n/a  | n/a   | 11,311.7    | n/a     |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 01  | synthesis                     | 12    | -71.2  | n/a   | n/a    | n/a  | n/a   | 12,093.7    | n/a     |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 02  | placement, trial global route | 8     | +10.1  | 0     | n/a    | 0    | n/a   | 12,819      | 27,060  |
|     |                               |       |        |       |        |      |       | as placed   |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 03  | route, final, GDS             | 12    | +82.1  | 0     | -132.2 | 0    | 1,165 | not kept    | not     |
|     |                               |       |        |       |        |      |       |             | kept    |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 04  | route, ECO, final, GDS        | 12    | +93.9  | 0     | +13.4  | 0    | 0     | 11,266.5    | 26,966  |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 05  | whole sign-off, grid fix      | 12    | +94.7  | 0     | +13.8  | 0    | 0     | 11,269.1    | 26,966  |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 06  | whole sign-off, clean         | 12    | +95.4  | 0     | +13.3  | 0    | 0     | 11,269.1    | 26,966  |
|     | checkout                      |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 07  | simulation (rate change)      | 12    | n/a    | n/a   | n/a    | n/a  | n/a   | n/a         | n/a     |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 08  | synthesis, race simulation    | 12    | -50.1  | n/a   | n/a    | n/a  | n/a   | 11,266.9    | n/a     |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 09  | route, ECO, final, GDS        | 12    | +73.5  | 0     | +12.5  | 0    | 0     | 11,266.9    | 26,966  |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 10  | views of a working layout     | 12    | n/a    | n/a   | n/a    | n/a  | n/a   | n/a         | n/a     |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 11  | mutants (simulation)          | 12    | n/a    | n/a   | n/a    | n/a  | n/a   | n/a         | n/a     |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 12  | whole sign-off, clean         | 12    | +73.5  | 0     | +12.5  | 0    | 0     | 11,266.9    | 26,966  |
|     | checkout, release             |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 13  | transmit clock report         | 12    | n/a    | n/a   | n/a    | n/a  | n/a   | n/a         | n/a     |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 14  | release 1.1 bench             | 12    | n/a    | n/a   | n/a    | n/a  | n/a   | n/a         | n/a     |
|     | (simulation)                  |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 15  | release 1.1 ECO on the 1.0    | 12    | +73.5  | 0     | +12.5  | 0    | 0     | 11,270.5    | 26,966  |
|     | database, whole sign-off of   |       |        |       |        |      |       |             |         |
|     | both releases, release bars   |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 16  | release 1.1 bench review      | 12    | n/a    | n/a   | n/a    | n/a  | n/a   | n/a         | n/a     |
|     | (simulation)                  |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 17  | grade at 800 ps: synthesis to | 12    | +84.8  | 0     | +13.8  | 0    | 0     | 11,280      | 26,966  |
|     | routed layout, three builds   |       | (flow) |       | (flow) |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 18  | grade at 800 ps, whole        | 12    | +87.2  | 0     | +14.0  | 0    | 0     | 11,280      | 26,966  |
|     | sign-off with both releases,  |       |        |       |        |      |       |             |         |
|     | clean checkout, release bars  |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 19  | release 1.3 at 800 ps: four   | 12    | +15.7  | 0     | +14.1  | 0    | 0     | 11,280      | 26,966  |
|     | builds, one measure each;     |       |        |       |        |      |       |             |         |
|     | sign-off of builds 1 and 4    |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 20  | release 1.3, whole sign-off   | 12    | +15.7  | 0     | +14.1  | 0    | 0     | 11,280      | 26,966  |
|     | with releases 1.0 to 1.2,     |       |        |       |        |      |       |             |         |
|     | clean checkout, release bars  |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 21  | spare-cell base at 800 ps:    | 12    | +44.8  | 0     | +11.4  | 0    | 0     | 11,280      | 26,966  |
|     | route, final, GDS, whole      |       |        |       |        |      |       |             |         |
|     | sign-off                      |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 22  | release 1.4, metal-only       | 12    | +11.6  | 0     | +11.4  | 0    | 0     | 9,039.8     | 26,966  |
|     | change on the base: attempts, |       |        |       |        |      |       | as routed   |         |
|     | whole sign-off                |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 23  | release 1.4 and the base,     | 12    | +11.6  | 0     | +11.4  | 0    | 0     | 9,039.8     | 26,966  |
|     | whole sign-off with releases  |       |        |       |        |      |       | as routed   |         |
|     | 1.0 to 1.3, clean checkout,   |       |        |       |        |      |       |             |         |
|     | release bars                  |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 24  | core reset run in both        | 12    | n/a    | n/a   | n/a    | n/a  | n/a   | n/a         | n/a     |
|     | simulators, releases 1.2 to   |       |        |       |        |      |       |             |         |
|     | 1.4: a bench race             |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 25  | spare-cell base, second       | 12    | +42.0  | 0     | +10.3  | 0    | 0     | 9,063.8     | 26,966  |
|     | revision: route, final, GDS,  |       |        |       |        |      |       |             |         |
|     | whole sign-off                |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 26  | release 1.4.1, the change on  | 12    | +15.6  | 0     | +11.1  | 0    | 0     | 9,063.8     | 26,966  |
|     | the second base, held-wire    |       |        |       |        |      |       | as routed   |         |
|     | routing: attempts, sign-off   |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 27  | release 1.4.1 and its base,   | 12    | +15.6  | 0     | +11.1  | 0    | 0     | 9,063.8     | 26,966  |
|     | whole sign-off with releases  |       |        |       |        |      |       | as routed   |         |
|     | 1.0 to 1.3, clean checkout,   |       |        |       |        |      |       |             |         |
|     | release bars                  |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 28  | simulation (release 2.0       | 12    | n/a    | n/a   | n/a    | n/a  | n/a   | n/a         | n/a     |
|     | bench and tracker mutants)    |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 29  | synthesis, outline (release   | 12    | -35.0  | n/a   | n/a    | n/a  | n/a   | 14,729.7    | 33,042  |
|     | 2.0), plan review             |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 30  | release 2.0: five layouts,    | 12    | +43.3  | 0     | +13.6  | 0    | 0     | 9,562.9     | 33,042  |
|     | whole sign-off of the kept    |       |        |       |        |      |       | as routed   |         |
|     | one                           |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 31  | release 2.0 and releases 1.0  | 12    | +43.3  | 0     | +13.6  | 0    | 0     | 9,562.9     | 33,042  |
|     | to 1.4.1, whole sign-off,     |       |        |       |        |      |       | as routed   |         |
|     | clean checkout, release bars  |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 32  | simulation (releases 1.4.2    | 12    | n/a    | n/a   | n/a    | n/a  | n/a   | n/a         | n/a     |
|     | and 2.0.1: tests of the mend) |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 33  | releases 1.4.2 and 2.0.1,     | 12    | +43.5  | 0     | +12.7  | 0    | 0     | 9,242.7     | 26,966  |
|     | whole sign-off, FAIL on       |       |        |       |        |      |       | as routed   |         |
|     | mutants alone                 |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 34  | releases 1.4.2 and 2.0.1,     | 12    | +43.5  | 0     | +12.7  | 0    | 0     | 9,242.7     | 26,966  |
|     | whole sign-off, clean         |       |        |       |        |      |       | as routed   |         |
|     | checkout, OPEN on mutants     |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 35  | releases 1.4.2 and 2.0.1,     | 12    | +37.2  | 0     | +9.3   | 0    | 0     | 9,461.3     | 26,966  |
|     | second mend, whole sign-off,  |       |        |       |        |      |       | as routed   |         |
|     | OPEN on mutants               |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+
| 36  | releases 1.4.2 and 2.0.1,     | 12    | +46.0  | 0     | +13.8  | 0    | 0     | 9,290.5     | 26,966  |
|     | matcher area, clean checkout, |       |        |       |        |      |       | as routed   |         |
|     | OPEN on mutants               |       |        |       |        |      |       |             |         |
+-----+-------------------------------+-------+--------+-------+--------+------+-------+-------------+---------+

Run 03 predates the run records' area lines, and its database was not kept. Runs 07, 10, 11, 13, 14 and 16
judged simulations, views and reports and have no layout figures of their own. The overflow of run 15 is
that of the ECO's incremental global route, which stored no congestion marker, and its cell area is that
of the patched RTL's synthesis. The setup figures of runs 09, 12 and 15
exclude one lockup latch in shift that meets its check at exactly 0 ps by borrowing (run 09, section 5),
which the sign-off command reports as a setup slack of 0 in that mode. Runs 17 and 18 are the 1.25 GHz grade
at a clk_core period of 800 ps, with the cell area of its synthesis at that period; run 17's figures
are the flow's own on its third build, and run 18 rebuilt that layout with the same figures and also
rebuilt releases 1.0 and 1.1 with run 15's. Runs 19 and 20 are release 1.3, the low-power revision of
the grade; run 19's figures are the sign-off's on its fourth build, which run 20 rebuilt, and its cell
area is that of the revision's synthesis (11,279.6 um2). Their power figures, which this table does
not hold, are in runs 19 and 20. Run 21 is the spare-cell base, release 1.3's synthesis laid out again
with spare cells; run 22 is release 1.4, a change in the metal and via layers of run 21's database,
whose cell area is the base's as routed (its synthesis in the spares' kinds is larger and is not
laid out), and whose overflow is that of the incremental global route of the changed nets. Run 23
rebuilt both with the same figures; its row gives release 1.4's, the base's being run 21's. Run 24 judged
simulations only. Run 25 is the base's second revision; run 26 is release 1.4.1 on it, whose
overflow is that of its global routes of the changed nets in their own routing session, and whose
attempts on release 1.4's data are not in the table. Run 27 rebuilt both with the same DEF; its row
gives release 1.4.1's, the base's being run 25's.
Runs 28 to 31 are release 2.0, the 1,024-exchange derivative, in an outline of its own. Run 28 judged
simulations only. Run 29's cell area is the synthesized cells with the macros at their LEF areas (the
synthesis summary, which counts the macros' Liberty areas, gives 14,443.5 um2), and its die the
outline that it set; run 30's figures are the sign-off's on its fifth build, the kept one, whose
cell area is as routed. Run 31 rebuilt all seven levels, each within its record; its row gives
release 2.0's, which equal run 30's. Run 32 judged simulations and checks of the mend of releases
1.4.2 and 2.0.1 only. Run 33 laid out both and ran their sign-off; its row gives release 1.4.2's
figures, release 2.0.1's being in its record (setup +44.0 ps, hold +14.3 ps, 9,765.4 um2 as routed,
33,042 um2). Run 34 rebuilt both from a clean checkout with the same figures; its row gives release
1.4.2's. Run 35 laid out both again after the second mend, in seven trial builds judged at
placement, and ran their sign-off in the working tree; its row gives release 1.4.2's figures, release
2.0.1's being in its record (setup +43.5 ps, hold +13.3 ps, 10,000.5 um2 as routed, 33,042 um2).
Run 36 laid both out again with the matcher's smaller form and rebuilt them from a clean checkout; its
row gives release 1.4.2's figures, release 2.0.1's being in its record (setup +43.3 ps, hold +12.8 ps,
9,869.5 um2 as routed, 33,042 um2).
