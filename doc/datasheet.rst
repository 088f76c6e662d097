.. ============================================================
.. datasheet.rst  Figures of every release of Aardwolf-JAM
.. ============================================================

======================
Aardwolf-JAM datasheet
======================

Aardwolf-JAM is a dual-port 64GFC/32GFC Fibre Channel link jammer, one flat hardened block in ASAP7
with 14 SRAM macros on an L-shaped outline of 164.268 x 164.16 um (177.876 x 185.76 um for the
derivative of release 2.0). This datasheet gives, release by
release, what each release is and the figures that its release run measured against the
specification's limits. The block is described in the Aardwolf-JAM plan, its ports and registers in
the Aardwolf-JAM interface specification, and its use in the exerciser top in the Aardwolf-JAM
integration notes. Each release section names its release run by commit and run number, and that
run's record holds the run in full.

Levels
======

Each release is built and signed off as one level, with its sign-off configuration in
``signoff/LEVEL.toml``. The levels are listed below.

+-------------------------+-------------+-------------------------------------------------------------------+
| Level                   | Release     | What it is                                                        |
+=========================+=============+===================================================================+
| ``aardwolf_jam``        | 1.0         | the block, synthesized and laid out with clk_core at 888.89 ps    |
|                         |             | (1.125 GHz), closed in the modes fc64, fc32 and shift             |
+-------------------------+-------------+-------------------------------------------------------------------+
| ``aardwolf_jam_eco1``   | 1.1         | a functional ECO on release 1.0's routed database:                |
|                         |             | ERROR.TX_OVERFLOW set by every dropped beat, ID revision 0x02     |
+-------------------------+-------------+-------------------------------------------------------------------+
| ``aardwolf_jam_1250``   | 1.2         | the 1.25 GHz grade of release 1.1 (clk_core at 800 ps), laid out  |
|                         |             | anew in release 1.0's outline, pins and pin order                 |
+-------------------------+-------------+-------------------------------------------------------------------+
| ``aardwolf_jam_lp``     | 1.3         | the low-power revision of the grade, with a clock gate at each    |
|                         |             | of the 22 macro clock pins, laid out anew at 800 ps               |
+-------------------------+-------------+-------------------------------------------------------------------+
| ``aardwolf_jam_spares`` | 1.4, base   | the spare-cell base: release 1.3's RTL and synthesis laid out     |
|                         |             | again with 936 spare cells                                        |
+-------------------------+-------------+-------------------------------------------------------------------+
| ``aardwolf_jam_eco2``   | 1.4         | a change in the base's metal and via layers alone: a trigger mute |
|                         |             | bit for each lane and ID revision 0x03, built from 40 spares      |
+-------------------------+-------------+-------------------------------------------------------------------+
| ``aardwolf_jam_xl``     | 2.0         | the 1,024-exchange derivative: release 1.4.1's function with each |
|                         |             | tracker in two fakeram_256x128, ID revision 0x20, laid out anew   |
|                         |             | in a larger L with release 1.0's notch                            |
+-------------------------+-------------+-------------------------------------------------------------------+
| ``aardwolf_jam_fix``    | 1.4.2       | release 1.4.1's function with seven faults mended, laid out anew  |
|                         |             | with the spare-cell base's settings in release 1.0's outline      |
+-------------------------+-------------+-------------------------------------------------------------------+
| ``aardwolf_jam_xlfix``  | 2.0.1       | release 2.0's function with the same seven faults mended, laid    |
|                         |             | out anew with release 2.0's settings in its outline               |
+-------------------------+-------------+-------------------------------------------------------------------+

Release 1.4.1 keeps the level names ``aardwolf_jam_spares`` and ``aardwolf_jam_eco2`` for a second
revision of the base and release 1.4's change on it (Aardwolf-JAM plan, section 17.10).

Reading the tables
==================

Each release section says what the release is, names its release run by commit and run number, and
lists its results against the targets from that run. In the tables:

- *Target* names the quantity and *Limit* the specification's limit for that level. "(goal)" marks a
  goal of the sign-off, and "reported" or "estimate" a figure that has no limit.
- *Measured*, or the column named after the release, gives its figure. Columns named after another
  release or the base give that level's figure from the same run, for comparison, unless the column
  names its run.
- *Check* names what measured the figure: "sign-off" and a group name for the sign-off command's
  groups (``sign-off slack``, ``sign-off ir``), otherwise the project's own check, report or run.
- Setup slack is at the slow corner (SS), in fc64 and fc32 unless the row names scan shift, and hold
  slack at the worse of SS and FF over every mode, in ps. Areas are in um2 and power, on the 64GFC workload, in mW.
  "n/a" marks a figure that the level does not have.
- Paths in literals are from the top of the repository; the layout pictures are in this folder.

Release 1.0
===========

Release 1.0 (level ``aardwolf_jam``) is the block as first handed to chip integration, with clk_core
at 888.89 ps (1.125 GHz) in fc64 and fc32. It was first signed off at commit f417ea1 (run 12), from a
checkout away from the specification folder, where the lock check was not applicable. Its figures
below come from that run, and the release 1.1 and 1.2 runs reproduced them.

The results against the targets are listed below, from the run at f417ea1.

+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Target                        | Limit                      | Measured                                    | Check                |
+===============================+============================+=============================================+======================+
| Setup at SS, fc64 and fc32    | slack >= 0 at 888.89 ps    | +73.5 ps                                    | sign-off slack       |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Scan shift at 250 MHz         | slack >= 0                 | met (0.0 ps at a borrowing lockup latch)    | sign-off slack       |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Hold at SS and FF, every mode | slack >= 0                 | +12.5 ps                                    | sign-off slack       |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Clock skew per domain         | <= 80 ps                   | 27.6 ps at most (clk_core)                  | clock report         |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Insertion delay               | <= 350 ps, 420 ps transmit | 256.5 ps clk_core, 299.3 ps transmit (fc32) | clock and transmit   |
|                               |                            |                                             | clock reports        |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| SLVT share                    | <= 28% of cells            | 1.9%                                        | SLVT check           |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Utilization at RTL freeze     | 53%                        | 52.8% of the L core                         | floorplan check      |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Die area (bounding box)       | <= 27,000 um2              | 26,966 um2                                  | sign-off goals       |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Static IR drop, block share   | <= 1.5% per rail           | 0.87% VDD, 0.94% VSS                        | sign-off ir          |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Instances                     | about 50,000               | 43,986 (RULES = 12)                         | sign-off size        |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Throughput, 64GFC full fill   | 100%                       | 100%                                        | bench workload       |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Pass-through latency          | <= 20 core cycles          | 16 cycles                                   | assertion, every run |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Muxed transmit clock phase    | >= 588 ps                  | 588 ps, RTL and netlist                     | rate-change record   |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Router, DRC, LVS              | clean                      | 0 violations, pass, pass                    | sign-off             |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Scan chains                   | 16, balanced               | 16 of 889 to 890 flops, flushed, outputs 0  | scan flush           |
|                               |                            | outside shift                               |                      |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Coverage, lines and branches  | >= 90%                     | 98.0%, 97.8%                                | sign-off coverage    |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Mutants, all and control      | 26 of 30, 14 of 20         | 28 of 30, 19 of 20                          | sign-off mutants     |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+

Release 1.0 hands the block to chip integration. Each hand-off view is built from a clean checkout by
the target below, into ``build/aardwolf_jam/views/`` unless named otherwise.

+----------------------------------+-------------------------------------------+------------------------+
| View                             | File                                      | Target                 |
+==================================+===========================================+========================+
| GDS, macros as empty cells       | aardwolf_jam.gds                          | ``make views``         |
+----------------------------------+-------------------------------------------+------------------------+
| netlist without and with         | aardwolf_jam.v, aardwolf_jam_physical.v   | ``make views``         |
| physical-only cells              |                                           |                        |
+----------------------------------+-------------------------------------------+------------------------+
| LEF abstract of the L            | aardwolf_jam.lef                          | ``make views``         |
+----------------------------------+-------------------------------------------+------------------------+
| Liberty, fc64, fc32 and shift at | aardwolf_jam_MODE_CORNER.lib              | ``make views``         |
| SS and FF                        |                                           |                        |
+----------------------------------+-------------------------------------------+------------------------+
| SPEF                             | aardwolf_jam.spef                         | ``make views``         |
+----------------------------------+-------------------------------------------+------------------------+
| SDC of each mode                 | aardwolf_jam_MODE.sdc                     | ``make views``         |
+----------------------------------+-------------------------------------------+------------------------+
| pin order                        | aardwolf_jam_pins.csv                     | ``make views``         |
+----------------------------------+-------------------------------------------+------------------------+
| transmit clock report            | build/aardwolf_jam/reports/tx_clock.rst   | ``make                 |
|                                  |                                           | tx-clock-report``      |
+----------------------------------+-------------------------------------------+------------------------+
| rate-change record               | build/aardwolf_jam/reports/               | ``make signoff``       |
|                                  | rate_change.rst                           |                        |
+----------------------------------+-------------------------------------------+------------------------+

``make check-views`` compares the timing models and the abstract with the block itself. The Aardwolf-JAM
integration notes give placement, pins, power, clock latencies, resets, test and scan for the exerciser
top.

The plan's section 4.4 now says that the rate registers are scanned and why that is safe (plan, section
16.4); releases 1.0 to 1.2 stay as released, with the same chains.

The RTL of release 1.0 was frozen at commit 4680131 and changed once since, in the transmit clock mux,
for a same-edge race that a report showed (run 08). Release 1.1 leaves ``rtl/`` and ``tb/`` as
released and changes a copy of them by the patches in ``eco/``; release 1.3 adds its own patch in
``lp/``.

Release 1.1
===========

Release 1.1 (level ``aardwolf_jam_eco1``) changes ERROR.TX_OVERFLOW_A and _B, which every beat that a
full transmit FIFO drops now sets, and the ID revision, 0x02 (interface specification, section 14.2). It
was made as an ECO on the release 1.0 routed database (Aardwolf-JAM plan, section 14): the patched RTL
was synthesized, the changed end points were found against the routed netlist, and 11 cells were placed
in free sites with every 1.0 cell locked, 4 unread cells removed and the changed nets routed again
(``make eco-layout``, run 15). Its sign-off configuration is ``signoff/aardwolf_jam_eco1.toml``.

The release run of release 1.1 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit b2ffa8d, placed beside the specification folder so that the lock check reads the locked
files. It rebuilt release 1.0 from its RTL and gave SIGNOFF PASS at aardwolf_jam under the release
bars, with its figures within the record that release 1.0 committed. Release 1.0's own checks
passed. It then built the release 1.1 ECO on that database and gave SIGNOFF PASS at
aardwolf_jam_eco1, also under the release bars, and every own check passed on the ECO layout, with
each bad case failing as it must. The run is recorded as run 15.

The results against the targets are listed below, from the release run at b2ffa8d.

+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Target                        | Limit                      | Measured                                    | Check                |
+===============================+============================+=============================================+======================+
| Function of release 1.1       | interface specification    | 12 runs pass; the 1.0 bench fails on the    | sign-off bench,      |
|                               | section 14.2               | ECO RTL only at the two changes             | run 14               |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| ECO netlist                   | equal to the new synthesis | proved, both                                | sign-off equiv, rtl  |
|                               | and to the patched RTL     |                                             |                      |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Placement, clock trees, pins, | as release 1.0             | unchanged, the 4 removed cells excepted     | sign-off frozen      |
| pin order, outline            |                            |                                             |                      |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Cells added, removed          | <= 11, <= 4                | 11, 4                                       | sign-off goals       |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Cells moved, resized          | 0, 0                       | 0, 0                                        | sign-off goals       |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Nets rerouted                 | <= 62                      | 34                                          | sign-off goals       |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Setup at SS, fc64 and fc32    | slack >= 0 at 888.89 ps    | +73.5 ps (1.0: +73.5 ps)                    | sign-off slack       |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Scan shift at 250 MHz         | slack >= 0                 | met (0.0 ps at the borrowing lockup latch)  | sign-off slack       |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Hold at SS and FF, every mode | slack >= 0                 | +12.5 ps                                    | sign-off slack       |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Router, DRC, LVS              | clean                      | 0 violations, pass, pass                    | sign-off             |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Abstract and pin order        | equal to release 1.0       | equal                                       | views comparison     |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Static IR drop, block share   | <= 1.5% per rail           | 0.87% VDD, 0.94% VSS                        | sign-off ir          |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Coverage, lines and branches  | >= 90%                     | 98.0%, 97.8%                                | sign-off coverage    |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+
| Mutants, all and control      | 26 of 30, 14 of 20         | 28 of 30, 20 of 20                          | sign-off mutants     |
+-------------------------------+----------------------------+---------------------------------------------+----------------------+

Its hand-off views are built from a clean checkout by ``make signoff``, or alone by ``make eco-layout``
and then ``make eco-views``, into ``build/aardwolf_jam_eco1/views/``, beside those of release 1.0.
They are the files of the table in section Release 1.0. ``make eco-check-views`` compares them with the
ECO block, and ``make eco-views-compare`` holds the abstract and the pin order file to release 1.0's.
The Aardwolf-JAM integration notes, section 9, say which views the top replaces.

Release 1.2
===========

Release 1.2 (level ``aardwolf_jam_1250``) is the 1.25 GHz grade of release 1.1. It has release 1.1's RTL
unchanged, clk_core at 800 ps in fc64 and fc32, and every other clock, port budget and target as in
release 1.1 (limits in ``signoff/aardwolf_jam_1250.limits.toml``). It was laid out anew from synthesis
at that period, in release 1.0's outline, pins and pin order, with placement and clock trees of its own
(Aardwolf-JAM plan, section 15). Its settings live in ``grade/grade.mk`` and ``constraints/1250/``, and
``make grade-TARGET`` runs any target on it, ``make grade-gds`` for example. Release 1.0's stages read
none of them. Three builds led to its layout (run 17). The second and third kept the transmit dividers
off scan segment ends and put each lockup latch beside its launching flop on that flop's clock net, so
no latch borrows in shift.

The release run of release 1.2 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout
of commit 34eec93, placed beside the specification folder so that the lock check reads the locked files
(run 18). It took 1 h 28 min on 15 cores. It rebuilt release 1.0 and the release 1.1 ECO and gave
SIGNOFF PASS at aardwolf_jam and aardwolf_jam_eco1, with their records within bounds and their figures
equal to those of their earlier release runs. It built the 1.25 GHz grade's layout from its synthesis
and gave SIGNOFF PASS at aardwolf_jam_1250, with its record within bounds. Every own check passed on all
three layouts, each with its bad case failing as it must. The figures of this section come from this
run, and the release 1.3 run reproduced them.

The results against the targets are listed below, from the release run at 34eec93
(run 18), which also reproduced the figures of release 1.1 given beside them.

.. image:: layout_1250.png
   :width: 240

+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Target                          | Limit                       | Grade                             | Release 1.1                 | Check                  |
+=================================+=============================+===================================+=============================+========================+
| Setup at SS, fc64 and fc32      | slack >= 0 at the period    | +87.2 ps at 800 ps                | +73.5 ps at 888.89 ps       | sign-off slack         |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Scan shift at 250 MHz           | slack >= 0                  | +1,576.5 ps, no latch borrows     | 0.0 ps, borrowing latch     | sign-off slack, lockup |
|                                 |                             |                                   |                             | report                 |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Hold at SS and FF, every mode   | slack >= 0                  | +14.0 ps                          | +12.5 ps                    | sign-off slack         |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Hold buffers                    | at most release 1.0's       | 3,718                             | 4,110                       | run 18                 |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Clock skew per domain           | <= 80 ps                    | 24.7 ps at most (tx_clk_b)        | 27.6 ps at most             | clock report           |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Insertion delay                 | <= 350 ps, 420 ps transmit  | 261.1 ps clk_core, 306.9 ps       | 256.5 ps, 299.3 ps          | clock and transmit     |
|                                 |                             | transmit (fc32)                   |                             | clock reports          |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| clk_core port registers         | within 40 ps of the mean    | 6.8 ps                            | 6.4 ps of 44.4              | sign-off clocks        |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| SLVT share                      | <= 28% of cells             | 4.2% (2,195 of 52,279)            | 1.9%                        | SLVT check             |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Outline, pins, pin order        | as release 1.0              | unchanged                         | unchanged                   | sign-off frozen, views |
|                                 |                             |                                   |                             | comparison             |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Die area (bounding box)         | <= 27,000 um2               | 26,966 um2                        | 26,966 um2                  | sign-off goals         |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Power, 64GFC workload           | estimate                    | 121.0 mW, leakage 1.85 mW         | 111.3 mW, leakage 1.83 mW   | sign-off power         |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Static IR drop, block share     | <= 1.5% per rail            | 0.94% VDD, 1.01% VSS              | 0.87% VDD, 0.94% VSS        | sign-off ir            |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Throughput, 64GFC full fill     | 100%                        | 100% at 800 ps                    | 100%                        | bench workload         |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Pass-through latency            | <= 20 core cycles           | met in every run at 800 ps        | met                         | assertion, every run   |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Muxed transmit clock phase      | >= 588 ps                   | 588 ps                            | 588 ps                      | rate-change record     |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Router, DRC, LVS                | clean                       | 0 violations, pass, pass          | 0 violations, pass, pass    | sign-off               |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Coverage, lines and branches    | >= 90%                      | 98.0%, 97.8%                      | 98.0%, 97.8%                | sign-off coverage      |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Mutants, all and control        | 26 of 30, 14 of 20          | 28 of 30, 20 of 20 at 800 ps      | 28 of 30, 20 of 20          | sign-off mutants       |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+

Its hand-off views are built by ``make signoff``, or alone by ``make grade-gds`` and then
``make grade-views``, into ``build/aardwolf_jam_1250/views/``, beside those of the releases. They are
the files of the table in section Release 1.0, with timing models at 800 ps. ``make grade-check-views``
compares them with the grade's block, and ``make grade-views-compare`` holds the abstract and the pin
order file to release 1.0's. The Aardwolf-JAM integration notes, section 10, say what
the top changes to take the grade.

Release 1.3
===========

Release 1.3 (level ``aardwolf_jam_lp``) is the low-power revision of the 1.25 GHz grade: release 1.1's
RTL with one patch of its own (``lp/lp_rtl.patch``), clk_core at 800 ps, and release 1.2's limits with a
goal of at most 105 mW on the 64GFC workload's power (``signoff/aardwolf_jam_lp.limits.toml``). A clock
gate stands at each of the 22 macro clock pins, open only in a cycle in which that macro side is
accessed or while a test input is up (interface specification, section 16.1), and at five register banks
of each exchange tracker. The wrappers and the tracker assert that each gate passes an edge only then,
and the gate mutant check (``make gate-mutants``) shows 21 hand-made gate mutants failing. It was laid
out anew from synthesis at 800 ps in release 1.0's outline, pins and pin order (Aardwolf-JAM plan,
section 16), with the macro gates beside their pins one tree level above the leaves, the scan chains
reordered by leaf clock net after the tree, and the routed setup repair at a 10 ps margin. Its settings
live in ``lp/``, and ``make lp-TARGET`` runs any target on it. Releases 1.0 to 1.2 read none of them.
Four builds, one measure each, led to its layout (run 19).

The release run of release 1.3 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean
checkout of commit 3bc9934, placed beside the specification folder so that the lock check reads the
locked files (run 20). It took 1 h 58 min on 15 cores. It rebuilt releases 1.0, 1.1
and 1.2 and gave SIGNOFF PASS at aardwolf_jam, aardwolf_jam_eco1 and aardwolf_jam_1250 with their
records within bounds, then built the low-power revision's layout from its synthesis and gave
SIGNOFF PASS at aardwolf_jam_lp, with its power goal met (92.79 mW against at most 105 mW) and its
record within bounds. Every own check passed on all four layouts, each with its bad case failing as it
must. The figures of this section come from this run.

The results against the targets are listed below, from the release run at 3bc9934
(run 20), which also reproduced the figures of release 1.2 given beside them.

.. image:: layout_lp.png
   :width: 240

The picture is the one that ``flow/layout_picture.py`` drew from the release run's GDS
(``build/aardwolf_jam_lp/layout.png``), copied into this folder.

+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Target                          | Limit                       | Release 1.3                       | Release 1.2                 | Check                  |
+=================================+=============================+===================================+=============================+========================+
| Power, 64GFC workload at 0.8 ns | <= 105.0 mW (goal)          | 92.79 mW                          | 120.98 mW                   | sign-off power, goals  |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Setup at SS, fc64 and fc32      | slack >= 0 at 800 ps        | +15.7 ps                          | +87.2 ps                    | sign-off slack         |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Scan shift at 250 MHz           | slack >= 0                  | +1,565.2 ps, no latch borrows     | +1,576.5 ps                 | sign-off slack, lockup |
|                                 |                             |                                   |                             | report                 |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Hold at SS and FF, every mode   | slack >= 0                  | +14.1 ps                          | +14.0 ps                    | sign-off slack         |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Hold buffers                    | causes recorded             | 2,441                             | 3,718                       | hold buffer report     |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Clock skew per domain           | <= 80 ps                    | 27.8 ps at most (clk_core)        | 24.7 ps at most             | clock report           |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Macro clock pins                | sinks of their domains      | 22, all 22 behind a gate, -8.5 to | 22, none gated              | clock report           |
|                                 |                             | +20.0 ps from their registers     |                             |                        |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Insertion delay                 | <= 350 ps, 420 ps transmit  | 260.6 ps clk_core, 315.8 ps       | 261.1 ps, 306.9 ps          | clock and transmit     |
|                                 |                             | transmit (fc32)                   |                             | clock reports          |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| clk_core port registers         | within 40 ps of the mean    | 13.2 ps                           | 6.8 ps                      | sign-off clocks        |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| SLVT share                      | <= 28% of cells             | 2.6% (1,346 of 51,633)            | 4.2%                        | SLVT check             |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Outline, pins, pin order        | as release 1.0              | unchanged                         | unchanged                   | sign-off frozen, views |
|                                 |                             |                                   |                             | comparison             |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Die area (bounding box)         | <= 27,000 um2               | 26,966 um2                        | 26,966 um2                  | sign-off goals         |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Cell area, routed               | reported                    | 8,981.7 um2                       | 9,013.8 um2                 | sign-off               |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Static IR drop, block share     | <= 1.5% per rail            | 0.81% VDD, 0.91% VSS              | 0.94% VDD, 1.01% VSS        | sign-off ir            |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Throughput, 64GFC full fill     | 100%                        | 100% at 800 ps                    | 100%                        | bench workload         |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Pass-through latency            | <= 20 core cycles           | met in every run at 800 ps        | met                         | assertion, every run   |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Muxed transmit clock phase      | >= 588 ps                   | 588 ps                            | 588 ps                      | rate-change record     |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Router, DRC, LVS                | clean                       | 0 violations, pass, pass          | 0 violations, pass, pass    | sign-off               |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Coverage, lines and branches    | >= 90%                      | 98.0%, 97.8%                      | 98.0%, 97.8%                | sign-off coverage      |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Mutants, all and control        | 26 of 30, 14 of 20          | 28 of 30, 20 of 20 at 800 ps      | 28 of 30, 20 of 20          | sign-off mutants       |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+
| Gate mutants                    | each caught                 | 21 of 21                          | none                        | gate mutant check      |
+---------------------------------+-----------------------------+-----------------------------------+-----------------------------+------------------------+

The power by group against release 1.2's, in mW, from the same run. Every figure rests on the
macros' typical-only views and includes the specification's macro power (31.18 mW) on top of the
macros' Liberty power, so all are estimates.

+-------------------------------+---------------+---------------+-------------------------------------+
| Group                         | Release 1.3   | Release 1.2   | Measure (forecast; run 19)          |
+===============================+===============+===============+=====================================+
| macros                        | 71.46         | 98.46         | macro clock gates: -27.00 (-26.98)  |
+-------------------------------+---------------+---------------+-------------------------------------+
| sequential cells              | 12.88         | 13.76         | tracker bank gates: -0.91           |
+-------------------------------+---------------+---------------+-------------------------------------+
| clock network                 | 6.17          | 6.42          | tracker bank gates: -0.38; fewer    |
|                               |               |               | hold buffers                        |
+-------------------------------+---------------+---------------+-------------------------------------+
| combinational cells           | 2.27          | 2.35          | 2,441 hold buffers against 3,718    |
+-------------------------------+---------------+---------------+-------------------------------------+
| total                         | 92.79         | 120.98        | forecast 94.0 for the macro gates   |
|                               |               |               | alone; goal at most 105             |
+-------------------------------+---------------+---------------+-------------------------------------+
| of which leakage              | 1.84          | 1.85          | power recovery taken back           |
+-------------------------------+---------------+---------------+-------------------------------------+

Its hand-off views are built by ``make signoff``, or alone by ``make lp-gds`` and then
``make lp-views``, into ``build/aardwolf_jam_lp/views/``, beside those of the releases. ``make
lp-check-views`` compares them with the revision's block, and ``make lp-views-compare`` holds the
abstract and the pin order file to release 1.0's. The Aardwolf-JAM integration notes,
section 11, say what the top changes to take it.

Release 1.4
===========

Release 1.4 is a change in the metal and via layers alone, made in two steps (Aardwolf-JAM plan,
section 17). The spare-cell base (level ``aardwolf_jam_spares``, ``signoff/aardwolf_jam_spares.toml``)
is release 1.3's RTL and synthesis laid out again with 936 spare cells: 39 clusters of 24 low-Vt cells
(inverters, a buffer, NAND, NOR, AND, OR, AOI and OAI, XOR and XNOR, AO22 as a mux, two scan flops, a
clock gate and tie cells) on a 24 um grid over both arms of the L, every input tied low, every output
open, the flops off the scan chains, and a routed setup repair margin of 40 ps so that a later change
has slack to spend (``spares/spares.mk``, ``flow/spares.tcl``). Release 1.4 (level
``aardwolf_jam_eco2``, ``signoff/aardwolf_jam_eco2.toml``) adds the trigger mute of the interface
specification (sections 6.3, 14.2, 14.5 and 15) on the base's routed database: its RTL patch
(``eco/eco2_rtl.patch``) is synthesized in the spares' kinds, ``scripts/eco_patch.py --spares``
finds the 34 changed end points and builds them from 40 spares, and ``flow/eco_spares.tcl`` rewires
them with every base cell in place and every other net held. No cell was added, removed, moved or
resized. Its testbench patch (``eco/eco2_tb.patch``) adds a trigger mute run, and 12 mutants of the
change all fail it (``make eco2-mutants``). ``make spares-TARGET`` and ``make eco2-TARGET`` run any
target on either.

The release run of release 1.4 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout
of commit e830147, placed beside the specification folder so that the lock check reads the locked files
(run 23). It rebuilt releases 1.0 to 1.3 and gave SIGNOFF PASS at aardwolf_jam, aardwolf_jam_eco1,
aardwolf_jam_1250 and aardwolf_jam_lp with their records within bounds, built the spare-cell base and
gave SIGNOFF PASS at aardwolf_jam_spares, and built release 1.4 on the base's database, where the
sign-off gives SIGNOFF FAIL at aardwolf_jam_eco2: every check passes but the frozen check's held layers
V6 and M7, which 18 of the change's nets cross (see section Known limits and estimates). The own checks
fail in two places, both listed below: the transmit clock report on the base and on release 1.4 (port
B's forwarded clock 1.3 ps beyond its limit), and the mask change report on release 1.4 (M7 and V6).
Every other own check passed on all six layouts, each bad case failing as it must. The figures of this
section come from this run, whose layouts equal those of runs 21 and 22. Release 1.4 is therefore not
signed off; the base is.

The results against the targets are listed below, from the release run at e830147 (run 23); the base's
layout is run 21 and the change's attempts run 22.

.. image:: layout_eco2.png
   :width: 240

The picture is the one that ``flow/layout_picture.py`` drew from the release run's GDS of release 1.4
(``build/aardwolf_jam_eco2/layout.png``), copied into this folder.

+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Target                          | Limit                      | Release 1.4                  | Base                         | Release 1.3            | Check                   |
+=================================+============================+==============================+==============================+========================+=========================+
| Sign-off                        | SIGNOFF PASS               | FAIL: frozen layers V6, M7   | PASS                         | PASS                   | signoff run --release   |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Cells added, removed, moved,    | 0 each (goals)             | 0, 0, 0, 0                   | n/a                          | n/a                    | sign-off frozen, goals  |
| resized                         |                            |                              |                              |                        |                         |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Base layers, outline, pins, pin | unchanged                  | unchanged                    | outline, pins, order as 1.0  | as 1.0                 | sign-off frozen         |
| order                           |                            |                              |                              |                        |                         |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| M7 to M9 with their vias        | unchanged                  | M7 and V6 changed on 18      | n/a                          | n/a                    | sign-off frozen, mask   |
|                                 |                            | nets; V7, M8, V8, M9 not     |                              |                        | change report           |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Power, 64GFC workload at 0.8 ns | <= 105.0 mW (goal)         | 92.88 mW                     | 92.87 mW                     | 92.79 mW               | sign-off power, goals   |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Setup at SS, fc64 and fc32      | slack >= 0 at 800 ps       | +11.6 ps (the ID bit read)   | +44.8 ps                     | +15.7 ps               | sign-off slack          |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Scan shift at 250 MHz           | slack >= 0, no borrowing   | +1,561.1 ps, none borrows    | +1,561.2 ps, none borrows    | +1,565.2 ps            | sign-off, lockup report |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Hold at SS and FF, every mode   | slack >= 0                 | +11.4 ps                     | +11.4 ps                     | +14.1 ps               | sign-off slack          |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Clock skew per domain           | <= 80 ps                   | 29.4 ps at most (clk_core)   | 29.4 ps                      | 27.8 ps                | clock report            |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| clk_core port registers         | within 40 ps of the mean   | 9.4 ps                       | 9.4 ps                       | 13.2 ps                | sign-off clocks         |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Insertion delay                 | <= 350 ps, 420 ps transmit | 275.0 ps clk_core, 303.5 ps  | 275.0 ps, 303.5 ps           | 260.6 ps, 315.8 ps     | clock and transmit      |
|                                 |                            | transmit (fc32)              |                              |                        | clock reports           |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Forwarded clock against its     | within the 80 ps skew      | b_tx_clk -81.3 ps: misses    | -81.3 ps: misses             | -74.2 ps               | transmit clock report   |
| port's registers                | limit (own check)          |                              |                              |                        |                         |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Macro clock pins                | behind their gates         | 22 of 22                     | 22 of 22                     | 22 of 22               | clock report            |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| SLVT share                      | <= 28% of cells            | 3.5%                         | 3.5% (1,799 of 52,128)       | 2.6%                   | SLVT check              |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Static IR drop, block share     | <= 1.5% per rail           | 0.81% VDD, 0.91% VSS         | 0.81%, 0.91%                 | 0.81%, 0.91%           | sign-off ir             |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Die area (bounding box)         | <= 27,000 um2              | 26,966 um2                   | 26,966 um2                   | 26,966 um2             | sign-off goals          |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Cell area, routed               | reported                   | 9,039.8 um2                  | 9,039.8 um2 (116.0 spares)   | 8,981.7 um2            | sign-off                |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Spares                          | per plan 17.2, reach <= 30 | 40 of 936 in use             | 936, none in use, farthest   | none                   | spare cell report       |
|                                 | um                         |                              | cell 28.2 um                 |                        |                         |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Throughput, 64GFC full fill     | 100%                       | 100% at 800 ps               | 100%                         | 100%                   | bench workload          |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Equivalence                     | routed netlist = RTL       | proved (202 of 202 outputs)  | proved                       | proved                 | sign-off equiv, rtl     |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Router, DRC, LVS                | clean                      | 0 violations, pass, pass     | 0, pass, pass                | 0, pass, pass          | sign-off                |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Scan chains                     | every chain flushed        | 16 of 16, the base's chains  | 16 of 16                     | 16 of 16               | scan flush              |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Coverage, lines and branches    | >= 90%                     | 98.1%, 97.8%                 | 98.0%, 97.8%                 | 98.0%, 97.8%           | sign-off coverage       |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Mutants, all and control        | 26 of 30, 14 of 20         | 28 of 30, 20 of 20           | 28 of 30, 20 of 20           | 28 of 30, 20 of 20     | sign-off mutants        |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Change's and gate mutants       | each caught                | 12 of 12, 21 of 21           | 21 of 21 (gate)              | 21 of 21 (gate)        | mutant checks           |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+

Masks that release 1.4 changes against the base (mask change report): M2, M3, M4, M5, M6 and M7, and
V1, V2, V3, V4, V5 and V6, 12 in all. M1, M8, M9, V7, V8 and the 15 front-end layers (wells, active,
fins, gate and its cuts, local interconnect, the threshold implants, V0) are unchanged.

Its hand-off views are built by ``make signoff``, or alone by ``make eco2-layout`` and then ``make
eco2-views``, into ``build/aardwolf_jam_eco2/views/``, and the base's into
``build/aardwolf_jam_spares/views/``. ``make eco2-check-views`` compares them with the change's
block, and ``make eco2-views-compare`` holds the abstract and the pin order file to release 1.0's.
The Aardwolf-JAM integration notes, section 12, say what the top changes to take it.

Release 1.4.1
=============

Release 1.4.1 is release 1.4's function (the trigger mute, ID 0x03, ``eco/eco2_rtl.patch`` as
released) on the second revision of the spare-cell base, under the same level names (Aardwolf-JAM
plan, section 17.10). The base (level ``aardwolf_jam_spares``) is release 1.3's synthesis laid out
again with 1,148 spare cells: 41 clusters of 28 low-Vt cells (4 and2 and 2 or2 among them), two of
them at the left edge of the middle macro column, every cluster 8 um clear of the macro clock pins,
a further 40% of M3 to M6 kept free over each cluster at global route, and each forwarded clock taken
from the first buffer of its transmit tree, which moves port B's forwarded clock from 81.3 ps ahead
of its output registers to 13.2 ps at most (run 25). The change (level ``aardwolf_jam_eco2``) takes 33
spares (the patch joins the old read with new terms instead of copying a read cone), is routed in a
session where every other net is special wiring so that M7 to M9 and their vias keep every shape,
and puts its six used spare flops on the scan chains (run 26). Its bench is release 1.4's with one more
patch (``eco/eco2_tb_reset.patch``) that mends a race of the core reset run (run 24).

The release run of release 1.4.1 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean
checkout of commit fbc87b6 beside the specification folder (run 27). It rebuilt releases 1.0 to 1.3
and gave SIGNOFF PASS at all six levels, aardwolf_jam_spares and aardwolf_jam_eco2 included, with their
records within bounds. The base's layout and the change's equal those of runs 25 and 26 (same DEF).

.. image:: layout_1_4_1.png
   :width: 240

The picture is the one that ``flow/layout_picture.py`` drew from the release run's GDS of release
1.4.1 (``build/aardwolf_jam_eco2/layout.png``), copied into this folder.

+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Target                          | Limit                      | Release 1.4.1                | Its base                     | Release 1.3            | Check                   |
+=================================+============================+==============================+==============================+========================+=========================+
| Sign-off                        | SIGNOFF PASS               | PASS                         | PASS                         | PASS                   | signoff run --release   |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Cells added, removed, moved,    | 0 each (goals)             | 0, 0, 0, 0                   | n/a                          | n/a                    | sign-off frozen, goals  |
| resized                         |                            |                              |                              |                        |                         |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Base layers, outline, pins, pin | unchanged                  | unchanged                    | outline, pins, order as 1.0  | as 1.0                 | sign-off frozen         |
| order                           |                            |                              |                              |                        |                         |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| M7 to M9 with their vias        | unchanged                  | unchanged (0 changes on V6,  | n/a                          | n/a                    | sign-off frozen, mask   |
|                                 |                            | M7, V7, M8, V8, M9)          |                              |                        | change report           |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Power, 64GFC workload at 0.8 ns | <= 105.0 mW (goal)         | 92.79 mW                     | 92.77 mW                     | 92.79 mW               | sign-off power, goals   |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Setup at SS, fc64 and fc32      | slack >= 0 at 800 ps       | +15.6 ps (mailbox write to   | +42.0 ps                     | +15.7 ps               | sign-off slack          |
|                                 |                            | the credit registers)        |                              |                        |                         |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Scan shift at 250 MHz           | slack >= 0, no borrowing   | +1,557.2 ps                  | +1,556.4 ps                  | +1,565.2 ps            | sign-off, lockup report |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Hold at SS and FF, every mode   | slack >= 0                 | +11.1 ps                     | +10.3 ps                     | +14.1 ps               | sign-off slack          |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Clock skew per domain           | <= 80 ps                   | 34.5 ps at most (clk_core)   | 32.6 ps                      | 27.8 ps                | clock report            |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| clk_core port registers         | within 40 ps of the mean   | 8.8 ps                       | 8.6 ps                       | 13.2 ps                | sign-off clocks         |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Insertion delay                 | <= 350 ps, 420 ps transmit | 267.8 ps clk_core, 308.6 ps  | 265.8 ps, 308.6 ps           | 260.6 ps, 315.8 ps     | clock and transmit      |
|                                 |                            | transmit (fc32)              |                              |                        | clock reports           |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Forwarded clock against its     | within the 80 ps skew      | -13.2 to -6.9 ps             | -13.2 to -6.9 ps             | -74.2 ps               | transmit clock report   |
| port's registers                | limit (own check)          |                              |                              |                        |                         |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Macro clock pins                | behind their gates         | 22 of 22                     | 22 of 22                     | 22 of 22               | clock report            |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| SLVT share                      | <= 28% of cells            | 2.6%                         | 2.6% (1,345 of 52,358)       | 2.6%                   | SLVT check              |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Static IR drop, block share     | <= 1.5% per rail           | 0.81% VDD, 0.91% VSS         | 0.81%, 0.91%                 | 0.81%, 0.91%           | sign-off ir             |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Die area (bounding box)         | <= 27,000 um2              | 26,966 um2                   | 26,966 um2                   | 26,966 um2             | sign-off goals          |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Cell area, routed               | reported                   | 9,063.8 um2                  | 9,063.8 um2                  | 8,981.7 um2            | sign-off                |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Spares                          | per plan 17.10, reach <=   | 33 of 1,148 in use           | 1,148, none in use, farthest | none                   | spare cell report       |
|                                 | 30 um                      |                              | cell 24.4 um                 |                        |                         |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Throughput, 64GFC full fill     | 100%                       | 100% at 800 ps               | 100%                         | 100%                   | bench workload          |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Equivalence                     | routed netlist = RTL       | proved                       | proved                       | proved                 | sign-off equiv, rtl     |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Router, DRC, LVS                | clean                      | 0 violations, pass, pass     | 0, pass, pass                | 0, pass, pass          | sign-off                |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Scan chains                     | every chain flushed        | 16 of 16 with the six used   | 16 of 16                     | 16 of 16               | scan flush              |
|                                 |                            | spare flops on chains 8-13   |                              |                        |                         |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Coverage, lines and branches    | >= 90%                     | 98.1%, 97.8%                 | 98.0%, 97.8%                 | 98.0%, 97.8%           | sign-off coverage       |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+
| Mutants, all and control        | 26 of 30, 14 of 20         | 28 of 30, 20 of 20           | 28 of 30, 20 of 20           | 28 of 30, 20 of 20     | sign-off mutants        |
+---------------------------------+----------------------------+------------------------------+------------------------------+------------------------+-------------------------+

Masks that release 1.4.1 changes against its base (mask change report): M2, M3, M4, M5 and M6, and V1,
V2, V3, V4 and V5, 10 in all. M1, V6, M7, V7, M8, V8, M9 and the 15 front-end layers are unchanged.

Its views are built by ``make signoff``, or by ``make eco2-layout`` and ``make eco2-views``, into
``build/aardwolf_jam_eco2/views/``, and the base's into ``build/aardwolf_jam_spares/views/``; ``make
eco2-check-views`` compares them with the change's block, and ``make eco2-views-compare`` holds the
abstract and pin order file to release 1.0's. The Aardwolf-JAM integration notes, section 13, say
what the top changes to take it.

Release 2.0
===========

Release 2.0 (level ``aardwolf_jam_xl``) is the 1,024-exchange derivative: release 1.4.1's function with
each lane's exchange tracker in two fakeram_256x128, two 64-bit entries a word, indexed by OX_ID[9:0]
(Aardwolf-JAM plan, section 18; interface specification, sections 9 and 14.5). Its RTL and bench are
patches of their own after release 1.4.1's (``xl/xl_rtl.patch``, ``xl/xl_tb.patch``); ID[15:8] reads
0x20. It is laid out anew from its own synthesis at 0.8 ns, in an L of 177.876 x 185.76 um set at 53%
utilization, with release 1.0's notch and the port bundles at release 1.0's offsets from the notch
corner, and made ready for metal-only changes as the second spare-cell base is (1,372 spares in 49
clusters, the forwarded clocks from the first tree buffer, routing room below M7). Its plan's review
is design review section 7; runs 28 to 30 record the bench, the outline and the layouts.

The release run of release 2.0 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean
checkout of commit 6fbbb83 beside the specification folder (run 31). It rebuilt releases 1.0 to 1.4.1
and gave SIGNOFF PASS at all seven levels, aardwolf_jam_xl included, with every record within bounds
and every own check passing. The derivative's sign-off figures are those of run 30's kept layout to
the digits recorded, and the figures below are run 31's.

.. image:: layout_xl.png
   :width: 240

The picture is the one that ``flow/layout_picture.py`` drew from the GDS of release 2.0's kept layout
(``build/aardwolf_jam_xl/layout.png``), copied into this folder.

+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Target                          | Limit                      | Release 2.0                      | Release 1.4.1 (run 27)       | Check                   |
+=================================+============================+==================================+==============================+=========================+
| Sign-off                        | SIGNOFF PASS               | PASS                             | PASS                         | signoff run --release   |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Power, 64GFC workload at 0.8 ns | <= 118.3 mW (goal)         | 106.44 mW                        | 92.79 mW                     | sign-off power, goals   |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Die area (bounding box)         | <= 33,500 um2 (goal)       | 33,042 um2                       | 26,966 um2                   | sign-off goals          |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Utilization at the first        | 53%, within half a point   | 53.0% of the L core              | 52.9%                        | floorplan check         |
| synthesis                       |                            |                                  |                              |                         |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Setup at SS, fc64 and fc32      | slack >= 0 at 800 ps       | +43.3 ps (a statistics           | +15.6 ps                     | sign-off slack          |
|                                 |                            | counter's carry)                 |                              |                         |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Scan shift at 250 MHz           | slack >= 0, no borrowing   | +1,622.5 ps, none borrows        | +1,557.2 ps                  | sign-off, lockup report |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Hold at SS and FF, every mode   | slack >= 0                 | +13.6 ps                         | +11.1 ps                     | sign-off slack          |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Clock skew per domain           | <= 80 ps                   | 23.1 ps at most (clk_core)       | 34.5 ps                      | clock report            |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| clk_core port registers         | within 40 ps of the mean   | 8.4 ps                           | 8.8 ps                       | sign-off clocks         |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Insertion delay                 | <= 350 ps, 420 ps transmit | 278.0 ps clk_core, 298.9 ps      | 267.8 ps, 308.6 ps           | clock and transmit      |
|                                 |                            | transmit (fc32)                  |                              | clock reports           |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Forwarded clock against its     | within the 80 ps skew      | -26.9 to -14.2 ps                | -13.2 to -6.9 ps             | transmit clock report   |
| port's registers                | limit, 55 ps planned       |                                  |                              |                         |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Macro clock pins                | behind their gates         | 22 of 22                         | 22 of 22                     | clock report            |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| SLVT share                      | <= 28% of cells            | 3.8% (2,103 of 54,840)           | 2.6%                         | SLVT check              |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Static IR drop, block share     | <= 1.5% per rail           | 0.81% VDD, 0.90% VSS             | 0.81%, 0.91%                 | sign-off ir             |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Instances, cell area routed     | reported                   | 46,440; 9,562.9 um2              | 44,048 synthesized; 9,063.8  | sign-off size           |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Spares                          | per plan 17.10, reach <=   | 1,372 in 49 clusters, none in    | 1,148 on its base, 24.4 um   | spare cell report       |
|                                 | 30 um                      | use, farthest cell 27.2 um       |                              |                         |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Room on the mailbox write       | 50 ps over the rest in the | +206.6 ps (worst path from the   | +5.3 ps (its base: +110.1)   | run 30, flow timing     |
| strobe (plan 18.4)              | layout                     | strobe, flow timing)             |                              |                         |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Port bundles against release    | same order, offsets from   | equal (273 pins)                 | equal (whole abstract)       | bundle comparison       |
| 1.0                             | the notch corner           |                                  |                              |                         |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Throughput, 64GFC full fill     | 100% (goal)                | 100% at 800 ps                   | 100%                         | bench workload          |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Equivalence                     | routed netlist = RTL       | proved                           | proved                       | sign-off equiv, rtl     |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Router, DRC, LVS                | clean                      | 0 violations, pass, pass         | 0, pass, pass                | sign-off                |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Scan chains                     | 16, balanced, flushed      | 16 of 931 to 932 flops, flushed  | 16 of 889 to 890             | scan flush              |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Coverage, lines and branches    | >= 90%                     | 98.4%, 98.0%                     | 98.1%, 97.8%                 | sign-off coverage       |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Mutants, all and control        | 26 of 30, 14 of 20         | 28 of 30, 20 of 20               | 28 of 30, 20 of 20           | sign-off mutants        |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+
| Tracker mutants (project)       | each caught                | 12 of 12, and 4 of 4 of its      | n/a                          | xl-mutants, gate        |
|                                 |                            | macro gates                      |                              | mutants                 |
+---------------------------------+----------------------------+----------------------------------+------------------------------+-------------------------+

Its views are built by ``make signoff``, or by ``make xl-gds`` and ``make xl-views``, into
``build/aardwolf_jam_xl/views/`` (GDS, LEF, Liberty for fc64, fc32 and shift at SS and FF, netlists,
SPEF, SDC and pin order); ``make xl-check-views`` compares the models with the block, and ``make
xl-bundles-compare`` holds the port bundles' pin order and their offsets from the notch corner to
release 1.0's. The Aardwolf-JAM integration notes, section 14, say what the top changes to take it.

Releases 1.4.2 and 2.0.1
========================

Release 1.4.2 (level ``aardwolf_jam_fix``) is release 1.4.1's function and release 2.0.1 (level
``aardwolf_jam_xlfix``) release 2.0's, each with seven faults mended (Aardwolf-JAM plan, section 19):
the HOLD stop that lost the far port's recovery R_RDY, ledgers left with the records of R_RDYs lost
before the core, the stop and ledgers that left out the recovery R_RDYs for frames lost before the
core, engine statistics that dropped counts, a rule CTRL write that gave a frame two rule states, the
transmit reset's asynchronous path into the clock generators, and the mailbox that repeated a write
after a short hresetn pulse. Two RTL patches (``fix/fix_rtl.patch``, then ``fix/fix2_rtl.patch``) are
the same for both, after each release's own; the benches take the mend's tests (``fix/fix_tb.patch``
and ``fix/fix2_tb.patch``, ``fix/xlfix_tb.patch`` and ``fix/xlfix2_tb.patch``). LEDGER_XY now reads
the ledger's records plus the R_RDYs owed for frames lost before the core (interface specification,
section 8.2). Both keep the IDs of the releases they mend
(0x4A4D030C and 0x4A4D200C). Each is laid out anew: release 1.4.2 with the spare-cell base's settings
in release 1.0's outline, pins and pin order, release 2.0.1 with release 2.0's settings in its
outline. The figures below are those of run 36, ``make signoff-fix`` on a clean checkout of commit
a2d7683, with the own checks of the same builds.

Neither level is signed off. Each sign-off run passes every check but one: 25 of 30 mutants are
caught against the bar of 26 (run 36, section 2), and ``tb/pending`` lists the item for both levels,
so the verdicts are SIGNOFF OPEN. Every own check of both levels passes.

.. image:: layout_xlfix.png
   :width: 240

The picture is the one that ``flow/layout_picture.py`` drew from release 2.0.1's GDS
(``build/aardwolf_jam_xlfix/layout.png``); release 1.4.2's is ``layout_fix.png``.

+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Target                          | Limit                      | Release 1.4.2             | Release 2.0.1             | Check                   |
+=================================+============================+===========================+===========================+=========================+
| Sign-off                        | SIGNOFF PASS               | OPEN on mutants alone (28 | OPEN on mutants alone (27 | signoff run, run 36     |
|                                 |                            | passed)                   | passed)                   |                         |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Mutants, all and control        | 26 of 30, 14 of 20         | 25 of 30, 19 of 20        | 25 of 30, 19 of 20        | sign-off mutants        |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Power, 64GFC workload at 0.8 ns | <= 105 mW, <= 118.3 mW     | 92.48 mW                  | 106.81 mW                 | sign-off power, goals   |
|                                 | (goals)                    |                           |                           |                         |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Die area (bounding box)         | <= 27,000, <= 33,500 um2   | 26,966 um2                | 33,042 um2                | sign-off goals          |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Outline, pins, pin order        | release 1.0's (1.4.2),     | equal (frozen check and   | equal bundles (273 pins)  | sign-off frozen, views  |
|                                 | release 2.0's bundles      | whole abstract)           |                           | and bundle comparisons  |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Utilization at RTL freeze       | 53%, within one point      | 53.7% of the L core       | 53.7% of the L core       | check-floorplan         |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Setup at SS, fc64 and fc32      | slack >= 0 at 800 ps       | +46.0 ps                  | +43.3 ps                  | sign-off slack          |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Scan shift at 250 MHz           | slack >= 0, no borrowing   | +1,542.5 ps               | +1,519.9 ps               | sign-off, lockup report |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Hold at SS and FF, every mode   | slack >= 0                 | +13.8 ps                  | +12.8 ps                  | sign-off slack          |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Clock skew, every clock         | <= 80 ps                   | 24.4 ps                   | 29.2 ps                   | sign-off clocks         |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Insertion delay, greatest       | <= 350 ps, 420 ps transmit | 264.1 ps (tx_clk_b, fc32) | 295.1 ps (tx_clk_b, fc32) | sign-off clocks         |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Forwarded clock against its     | within the 80 ps skew      | -14.2 to +0.8 ps          | -66.0 to -16.7 ps         | transmit clock report   |
| port's registers                | limit                      |                           |                           |                         |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| SLVT share                      | <= 28% of cells            | 2.6%                      | 4.7%                      | SLVT check              |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Static IR drop, block share     | <= 1.5% per rail           | 0.91%, the worse rail     | 0.90%, the worse rail     | sign-off ir             |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Instances, cell area routed     | reported                   | 45,893; 9,290.5 um2       | 48,200; 9,869.5 um2       | sign-off size           |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Spares                          | reach <= 30 um             | 1,148 in 41 clusters,     | 1,372 in 49 clusters,     | spare cell report       |
|                                 |                            | none in use               | none in use               |                         |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Throughput, 64GFC full fill     | 100% (goal)                | 100% at 800 ps            | 100% at 800 ps            | bench workload          |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Equivalence                     | routed netlist = RTL       | proved                    | proved                    | sign-off equiv, rtl     |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Router, DRC, LVS                | clean                      | 0 violations, pass, pass  | 0 violations, pass, pass  | sign-off                |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Scan chains                     | 16, balanced, flushed      | 16 of 888 to 889 flops,   | 16 of 930 to 931 flops,   | scan flush              |
|                                 |                            | flushed                   | flushed                   |                         |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Coverage, lines and branches    | >= 90%                     | 98.1%, 97.6%              | 98.4%, 97.8%              | sign-off coverage       |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Mend's tests on the RTL before  | each fails before, passes  | 4 of 4 runs, 2 of 2 of    | 4 of 4 runs, 2 of 2 of    | mend-faults, mend-      |
| and after the mend (project)    | after                      | the second patch, unit    | the second patch, unit    | faults-prior, mailbox-  |
|                                 |                            | bench 433 of 1,924 trials | bench 433 of 1,924 trials | pulse                   |
|                                 |                            | fail                      | fail                      |                         |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Asynchronous reset into clock   | none                       | none (4 before the mend)  | none (4 before the mend)  | clock-resets            |
| generation (project)            |                            |                           |                           |                         |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+
| Muxed transmit clock phase      | >= 588 ps                  | 588 ps; 3.53 ns at most   | 588 ps; 3.53 ns at most   | rate-change record      |
|                                 |                            | at a transmit reset       | at a transmit reset       |                         |
+---------------------------------+----------------------------+---------------------------+---------------------------+-------------------------+

``make signoff-fix`` builds release 1.0's layout and views, both levels' layouts and views into
``build/aardwolf_jam_fix/views/`` and ``build/aardwolf_jam_xlfix/views/``, their sign-off runs and
own checks. The Aardwolf-JAM integration notes, section 15, say what the top changes. Releases 1.0 to
1.4.1 and 2.0 keep the seven faults; their figures stand as released. Release 1.4.1's change in the
base's metal layers, which release 1.4.2 replaces, is out of ``make signoff`` after commit 6163ba6,
from which it builds and signs off; its scripts stay in the tree.

Known limits and estimates
==========================

The misses, weaknesses and estimates that stand after the release runs above are listed below. Those
still open are in the Aardwolf-JAM README, section Open items, which follows ``tb/pending``. Release
1.4's misses (its first five items) stand for release 1.4 as built from e830147; release 1.4.1
closes them on the base's second revision (runs 25 to 27) and adds the items after them.

- Release 1.4 misses the hold of M7 and its vias: 18 of its changed nets (9 new nets of the change and
  9 base nets that gained a pin) take new M7 wires and V6 vias, so the sign-off frozen check fails its
  V6 and M7 items and the mask change report fails on both; M8, V7, V8, M9 and every layer below M1 are
  unchanged, and no other net's wire moved. Nine attempts are in run 22, section
  2; the remedy not tried is a routing run with every held net made special (Aardwolf-JAM plan,
  section 17.7). Release 1.4 is therefore not signed off.
- The spare-cell base and release 1.4 (one clock tree) fail the project's transmit clock report on port
  B: the forwarded clock b_tx_clk leaves 81.3 ps ahead of its output registers' clocks at SS, against
  the 80 ps that the report holds it to (release 1.3: 74.2 ps). The port's output timing, with the
  limits' budgets, passes at sign-off; the layout was not built again for the 1.3 ps.
- Release 1.4's tightest path is the ID bit's read (+11.6 ps at sign-off, +7.2 ps in the flow at SS,
  against +58.4 ps in the base): the OR2 spare and the load of its decode on the address flop cost
  51.4 ps. The base's 40 ps
  margin covers a change only on a path with 55 to 60 ps (plan, section 17.4).
- The six spare flops that release 1.4 uses (the mute bits and their read stages) are on no scan chain
  and load functional data in shift, so a scan capture sees them unknown and the change's gates and the
  pulse registers' data gates escape scan test until core_rst_n clears them (plan, section 17.3).
- Release 1.4's patch rebuilds the whole bit-0 read OR of the register bus from the new synthesis (8
  and2 spares and a nand2) where two cells would do, and leaves 5 base cells unread (design review,
  case S5). The farthest standard cell of the base lies 28.2 um from a cluster with spare flops,
  beside the middle macro column, against the 24 um grid pitch.
- Release 1.4.1's tightest path is a base path that the change loads: the mailbox write strobe
  (u_ahb.u_mailbox.mb_wr) into the credit registers, +15.6 ps at sign-off against +42.0 ps in its
  base, since the change's +0x204 write decode adds load and wire to that net (run 26).
- Release 1.4.1's forwarded clocks leave later than release 1.4's (plan, section 17.10): the transmit
  outputs keep 54.3 ps (A) and 55.2 ps (B) of hold at FF against 76.5 and 86.4 ps, and the views'
  transmit arcs read up to 35.5 ps under the block's own slack at 32GFC and SS, which the views check
  allows to 40 ps for this base (run 25).
- The core reset run's race (run 24) is mended in release 1.4.1's bench alone
  (``eco/eco2_tb_reset.patch``); the benches of releases 1.0 to 1.4 keep it and pass at the sign-off's
  seed in its two-state simulator.
- The trigger mute bench places a TRIG_MUTE write's cycle only within the AHB transfer, as the
  interface specification does, so a mute taken one clk_core cycle earlier or later for writes of 1
  and of 0 alike is not visible at the pins; two such mutants survive the bench and are not among the
  project's mutants. The write-meets-pulse rule itself is checked.
- The release 1.4 bench's reset_core run (with overflow_eco behind it) fails seven frame checks in the
  project's four-state simulator, on releases 1.2 and 1.3 as well, and passes in the sign-off's
  two-state simulator at its seed: a race of the bench, not of the design (run 24).
- Releases 1.0 and 1.1 keep a borrowing lockup latch in shift. Port A's divider flop
  (u_txclk_a.tx_div) reaches the lockup latch at the head of chain 15 (scan_lockup_15_0) through nine
  hold buffers, and the latch borrows 271.3 ps at SS (194.5 ps at FF) to meet its setup check at
  exactly 0 ps, so the sign-off setup figure reads 0 in shift. The latch is clocked about 110 ps
  after the divider, which hangs on the tx_ref root buffer (run 09). Their
  layout is released and stays as it is. The grade fixes it in its own layout: each lockup latch is
  placed beside its launching flop on that flop's clock net, and no scan segment ends on a divider,
  so no latch borrows and the shift setup slack is +1,576.5 ps (run 17).
- The same-cycle W1C rule of TX_OVERFLOW is now checked from the pins by the overflow_w1c run of the
  release 1.1 testbench, which both release 1.1 and the grade run; a clear-wins register block fails
  it at both periods (run 16). The check depends on the AHB slave's present
  alignment of read and write strobes, and a mailbox change that moved the read by a cycle would keep
  it passing without meeting the same-cycle case (run 16, section 6).
- A beat that meets a full transmit FIFO in the middle of a cut cannot be produced from the ports at
  64GFC, where the FIFO's read pointer always moves within the two clk_core periods that a second
  such drop would need (run 16, section 2). At 32GFC it could follow the four-beat burst that the
  receive FIFO reads after an SOF beat, but no run overflows a FIFO at 32GFC, so that case was not
  produced.
- Macro timing and power rest on the platform's typical-only SRAM views, so the figures that touch the
  macros, the power (111.3 mW in release 1.1, 121.0 mW in the grade, 92.8 mW in release 1.3) and the
  IR drop are estimates. The sign-off adds the specification's macro power to the macros' own Liberty
  power, so they are pessimistic. Release 1.3's saving rests on the macros' Liberty charging each
  clock edge, which the gates remove in cycles without an access.
- Two mutants survive in all four (28 of 30 caught), each shown in run 11
  to be invisible at the specified clocks. The grade's earlier record run left a third alive, the
  stuck class check of the SOF decoder, which the SOF class check of run 16, section 7, now catches.
  In the grade, eight of the caught mutants were counted as hung rather than failing a check.
- The fc32 timing models time the forwarded clocks from tx_ref, so a top that declares them as
  divided clocks needs the multicycle of the Aardwolf-JAM integration notes, section 3.
- The ASAP7 extraction rules have one corner, so one SPEF serves every corner.
- The instance count is 43,986 (44,010 in release 1.1, 44,234 in the grade and 44,034 in release 1.3
  after synthesis) at RULES = 12, the largest accepted value, 12% short of the statement of work's
  about 50,000; the plan's section 2 takes about 44,000 as the corrected estimate.
- The receive-gap limit of the transmit FIFO (11 gaps per frame or back-to-back train, interface
  specification section 5) follows from its 32 entries.
- Release 1.3's clock gates follow the interface specification's test mode: test_mode opens every
  gate, so a scan capture does not exercise the gates' enables, which only the functional runs and
  the gate mutant check cover (design review, case L3). The macros' content is undefined after shift.
- In release 1.3 the 741 hold buffers on crossings stay: 475 of them serve shift alone, where every
  clock runs in phase and the clk_core tree is about 90 ps deeper than the others, and 204 are short
  paths from the receive data inputs. The 1,062 at macro inputs serve the macros' own 50 ps hold time
  (run 19, section 5).
- Power recovery after the routed setup repair was taken back in release 1.3, since it took the slack
  under the 10 ps repair margin. The SLVT share is 2.6%, against release 1.2's 4.2%, with the smaller
  repair margin.
- The receive FIFO's repeated read of a held SOF beat (about 10% of the core cycles, some 1.4 mW) was
  not removed, since that changes an SOF's release cycle at the ports (plan, section 16.3).
- Scan enable is timed in the layout stages, where it is left free, but not at sign-off, which holds
  it at 0 in every mode (Aardwolf-JAM plan, section 15.2). Its tree is checked only by the flow and by
  the scan flush.

Release 2.0 adds the items below (runs 28 to 31, design review section 7).

- Release 2.0's die is 33,042 um2, 1.4% under its goal of 33,500 um2: the specification's estimate of
  14,300 um2 of cells and macros was under the first synthesis's 14,730 um2 (LEF areas), and a later
  netlist keeps the outline (design review, case X1).
- Its forwarded clocks leave 14.2 to 26.9 ps ahead of their ports' output registers, against release
  1.4.1's 6.9 to 13.2 ps and the plan's forecast of no change; the plan's 55 ps bound holds with a 28
  ps margin (run 30).
- Its tracker's simulation assertions (frames four cycles apart, one frame in flight) fire on a frame
  shorter than nine words followed at once by another, which the interface specification leaves
  unspecified and the bench does not send (design review, case X9).
- Its count test reaches 128 in each quarter of the index, not the counts' upper bits or their hold at
  0xFFFF there; its sweep test's coverage check rests on the sweep's speed, which the specification
  bounds from below only (run 28).
- Its spare clusters keep 2 um from the macros and are placed on a 5 um room box (release 1.4.1's
  base: 4 um and 6 um), so that the 8.8 um strips beside its 84 um macros hold clusters (run 30).
- The room that its layout keeps on the mailbox write strobe (+206.6 ps on the strobe's worst path)
  is the flow's timing; sign-off holds the strobe's paths to the full period only (plan, section
  18.4).
- Its scan enable tree has one hold buffer, inserted where the layout times scan enable; the hold
  buffer report counts it, and two on a reset held constant in shift, as buffers with no hold check.

Releases 1.4.2 and 2.0.1 add the items below (runs 32, 33, 35 and 36).

- Both levels catch 25 of 30 mutants against the bar of 26, so neither is signed off. The survivors
  are the ledger's buffer_valid reset value, the clock gate enable of a statistics counter (redundant
  once each counter adds its own increment), port B's reset wait stage reset value in the clock
  generator, the receive FIFO's write enable at its macro and the core reset of ``port_rst_last``;
  each changes nothing at the pins at the specified clocks (runs 35 and 36).
- Release 2.0.1's port B forwarded clock leaves 59.7 to 66.0 ps ahead of its port's output registers
  at SS (port A 25.0 to 39.5 ps), within the transmit clock report's 80 ps limit and more than
  release 2.0's 14.2 to 26.9 ps (run 36).
- 38 of the 244 clock gates that do not gate a forwarded clock have an asynchronously asserted reset
  in their enable's fan-in (``en = rst | ...`` in the clk_core units); the clock generators' reset
  check reports them and does not judge them (run 32).
- With test_mode at 1 the reset synchronizers pass hresetn straight through, and an hresetn pulse that
  meets no hclk edge can still repeat the access in flight (interface specification, section 11.3).
- A BB_SCs from X already in the receive FIFO when the write sides stop is answered by recovery R_RDYs
  after the stop; they are restored at port Y's next BB_SCr after HOLD clears and counted as a BBSCR
  mismatch. No test produces it.
- Frames lost before the engine in the open frame interval show in no register, so a rate change can
  cross short of their credit, which the ports regain at port X's next BB_SCs after HOLD clears. A
  BB_SCs adds at most 2047 owed R_RDYs, and none while 2048 or more are owed.
- open_dropped holds at 8,191 after as many frames discarded under HOLD at N = 0 with no link reset;
  the stop no longer waits for those frames' R_RDYs after that.
- The mended releases keep the IDs of the releases they mend, so software cannot tell them apart.
- tx_rst_n must now be held low for at least two tx_ref periods with tx_ref running.
- Release 1.4.2's forwarded clocks leave from 14.2 ps ahead of their ports' output registers to 0.8
  ps after them (run 36), against release 1.4.1's 6.9 to 13.2 ps ahead, within the 80 ps limit.
