.. ============================================================
.. 23_eco2_signoff.rst  Release run of releases 1.0 to 1.3, the spare-cell base and release 1.4
.. ============================================================

==================================================================================
Run 23: release run of releases 1.0 to 1.3, the spare-cell base and release 1.4
==================================================================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of commit e830147, placed beside
the specification folder so that the lock check reads the locked files, with an empty build folder. It
started at 20:24:51 and ended at 22:19:23 (1 h 55 min on 15 cores), exit 2: make signoff fails at the
end since release 1.4's sign-off and three own checks fail, as listed below. It built and signed
off release 1.0, the release 1.1 ECO on its database, the 1.25 GHz grade, the low-power revision
(release 1.3), the spare-cell base and release 1.4 on the base's database, each with its own checks;
layouts ran beside sign-off runs, and the sign-off runs one at a time.

A first release run, of commit 0ffdab9, was stopped after its release 1.1 sign-off had failed
``equiv`` and ``rtl`` on one register, u_regs.own_stage1[9]: its ECO patch had put an OR gate on that
ID bit where the released patch has an XNOR, because the patch script drew its random patterns in an
order that followed Python's hash order and so differed from run to run, and that run's patterns let
a wrong OR match. Commit e830147 seeds each leaf's patterns by its name; the patch then equals the
released one for any hash seed, and this run rebuilt it byte for byte.

1 Verdicts
==========

::

    SIGNOFF PASS aardwolf_jam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aardwolf_jam_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aardwolf_jam_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aardwolf_jam_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aardwolf_jam_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL aardwolf_jam_eco2 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

Each ran under the release bars, and every record check passed: every figure of ``runs/signoff.csv``
was measured again within its bound (2%). The lock check found every locked file unchanged, the
limits of the base and of release 1.4 included. Release 1.4 fails its frozen check on two items alone,
the held layers V6 and M7:

::

    FAIL  frozen       8 of 10 items passed
            fail layer/V6: 18 changes: _004561_ (VIA67 new at 130.368 50.24), _012384_ (VIA67 new at
            111.104 143.36), _012388_ (VIA67 new at 116.608 133.056), _016462_ (VIA67 new at 93.248
            156.352), _027660_ (VIA67 new at 114.496 132.608) and 13 more
            fail layer/M7: the same 18

The items base_layers, outline, pins, pin_order, V7, M8, V8 and M9 passed with 0 changes.

and its goals read cells added, removed, moved and resized 0, power 92.88 mW against at most 105 mW,
die 26,966 um2 against at most 27,000 um2 and throughput 100%.

2 Reproduction
==============

The final DEF and netlist of release 1.3, the base and release 1.4 have the same checksums as the
builds of runs 20, 21 and 22, so every figure of runs 21 and 22 is this run's. Releases 1.0 to 1.2
rebuilt with the figures of runs 15 and 18, and their stages and those of release 1.3 read none of the
base's or release 1.4's settings: ``SPARE_CELLS_TCL`` and ``ECO_TOP_LAYER`` stay out of their stamps
while unset.

3 Own checks
============

+------------------------+---------+------------------------------------------------------------------+
| Layout                 | Targets | Outcome                                                          |
+========================+=========+==================================================================+
| release 1.0            | 19      | all passed, each bad case failing                                |
+------------------------+---------+------------------------------------------------------------------+
| release 1.1            | 21      | all passed, views comparison with release 1.0 included           |
+------------------------+---------+------------------------------------------------------------------+
| release 1.2            | 25      | all passed, lockup and hold buffer reports included              |
+------------------------+---------+------------------------------------------------------------------+
| release 1.3            | 28      | all passed, gate mutants 21 of 21                                |
+------------------------+---------+------------------------------------------------------------------+
| spare-cell base        | 30      | 29 passed; the transmit clock report fails: b_tx_clk 81.3 ps     |
|                        |         | ahead of port B's registers at SS against 80 ps (its bad case    |
|                        |         | fails as it must); spare cell report 936 spares, none in use,    |
|                        |         | farthest cell 28.2 um                                            |
+------------------------+---------+------------------------------------------------------------------+
| release 1.4            | 34      | 32 passed; the transmit clock report fails as on the base, and   |
|                        |         | the mask change report fails on M7 and V6 (M2 to M7 and V1 to V6 |
|                        |         | changed; M8, M9, V7, V8 and the 15 front-end layers unchanged).  |
|                        |         | Passed among them: floorplan with 78 spare flops off the chains, |
|                        |         | clock report (clk_core skew 29.4 ps, 22 macro pins gated), scan  |
|                        |         | flush 16 of 16, four-state checks, views check and comparison    |
|                        |         | with release 1.0 (LEF and pin order equal), lockup and hold      |
|                        |         | reports, gate mutants 21 of 21 on release 1.4's sources, the     |
|                        |         | change's mutants 12 of 12, spare cell report (40 of 936 in use)  |
+------------------------+---------+------------------------------------------------------------------+

Every bad case of every layout failed as it must, those of the two failing reports included.

4 What was not run
==================

The base and release 1.4 have one SPEF for every corner, as every release. Scan enable is timed in the
layout stages only. No pattern generator was run on the change's unscanned spare flops (plan, section
17.3); the scan flush shows the chains alone.
