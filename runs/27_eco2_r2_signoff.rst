.. ============================================================
.. 27_eco2_r2_signoff.rst  Release run of releases 1.0 to 1.3, the second base and release 1.4.1
.. ============================================================

==========================================================================================
Run 27: release run of releases 1.0 to 1.3, the second spare-cell base and release 1.4.1
==========================================================================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of commit fbc87b6, placed beside
the specification folder so that the lock check reads the locked files, with an empty build folder.
It started at 00:05:21 and ended at 01:48:50 (1 h 43 min on 15 cores), exit 2. It built and signed
off release 1.0, the release 1.1 ECO, the 1.25 GHz grade, release 1.3, the base's second revision and
release 1.4.1 on the base's database, each with its own checks; every sign-off passed. The machine's
disk filled while release 1.4.1's own checks ran (errno 28, "No space left on device", in a GDS write
of the mask report's bad case and in the patching of the sources' copies), so 9 of its 36 own
checks failed on writes: gate-mutants and its bad case, eco2-mutants and its bad case,
check-clocks-gates-bad, spare-report-bad, mask-report-bad, scan-flush-base-table and held-check-bad.
Every sign-off run and every other own check had finished before. Space was freed (earlier release
runs' build folders removed) and ``make eco2-signoff-scripts-eco2 THREADS=8`` ran release 1.4.1's own
checks again, all 36, in the same checkout; section 3 gives its result.

1 Verdicts
==========

::

    SIGNOFF PASS aardwolf_jam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aardwolf_jam_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aardwolf_jam_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aardwolf_jam_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aardwolf_jam_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aardwolf_jam_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ran under the release bars with ``tb/pending`` empty, and every record check passed: every figure
of ``runs/signoff.csv`` was measured again within its bound (2%). The lock check found every locked
file unchanged. Release 1.4.1's frozen check (excerpt of ``build/signoff/aardwolf_jam_eco2/report.json``):

::

    frozen base_layers pass 0 changes
    frozen outline pass 0 changes
    frozen pins pass 0 changes
    frozen pin_order pass 0 changes
    frozen layer/V6 pass 0 changes
    frozen layer/M7 pass 0 changes
    frozen layer/V7 pass 0 changes
    frozen layer/M8 pass 0 changes
    frozen layer/V8 pass 0 changes
    frozen layer/M9 pass 0 changes
    goals cells_added pass 0 (at most 0)
    goals cells_removed pass 0 (at most 0)
    goals cells_moved pass 0 (at most 0)
    goals cells_resized pass 0 (at most 0)

The final DEFs of the base and of the change equal those of the development builds of runs 25 and 26
(the same MD5 sums).

2 Figures
=========

+---------------------------------+--------------------------+--------------------------+
| Figure                          | Release 1.4.1            | Its base                 |
+=================================+==========================+==========================+
| setup at SS, fc64 and fc32      | +15.6 ps                 | +42.0 ps                 |
+---------------------------------+--------------------------+--------------------------+
| shift setup at SS               | +1,557.2 ps              | +1,556.4 ps              |
+---------------------------------+--------------------------+--------------------------+
| hold, every mode, SS and FF     | +11.1 ps                 | +10.3 ps                 |
+---------------------------------+--------------------------+--------------------------+
| power, 64GFC workload at TT     | 92.79 mW                 | 92.77 mW                 |
+---------------------------------+--------------------------+--------------------------+
| IR drop VDD, VSS                | 0.81%, 0.91%             | 0.81%, 0.91%             |
+---------------------------------+--------------------------+--------------------------+
| coverage, lines and branches    | 98.1%, 97.8%             | 98.0%, 97.8%             |
+---------------------------------+--------------------------+--------------------------+
| mutants, all and control        | 28 of 30, 20 of 20       | 28 of 30, 20 of 20       |
+---------------------------------+--------------------------+--------------------------+
| cells added, removed, moved,    | 0, 0, 0, 0; 100 nets     | n/a                      |
| resized; nets rerouted          | rerouted                 |                          |
+---------------------------------+--------------------------+--------------------------+
| cell area as routed, die        | 9,063.8 um2, 26,966 um2  | 9,063.8 um2, 26,966 um2  |
+---------------------------------+--------------------------+--------------------------+
| forwarded clock offsets         | -13.2 to -6.9 ps         | -13.2 to -6.9 ps         |
+---------------------------------+--------------------------+--------------------------+
| clk_core skew, insertion at SS  | 34.5 ps, 267.8 ps        | 32.6 ps, 265.8 ps        |
+---------------------------------+--------------------------+--------------------------+
| masks changed against the base  | M2 to M6, V1 to V5       | n/a                      |
+---------------------------------+--------------------------+--------------------------+

Worst paths by class, setup at SS in fc64, from ``make spares-path-classes`` and ``make
eco2-path-classes`` with ``PATH_CLASS_MODES=fc64`` on the release run's databases and the flow's SPEF
(the flow's timing, a few ps from the sign-off's; the sign-off's worst are +42.0 and +15.6 ps):

+-------------------------------+-----------+--------------+--------------+----------------------------------+
| Class                         | Endpoints | Base (ps)    | Change (ps)  | Change's worst path              |
+===============================+===========+==============+==============+==================================+
| AHB mailbox, core side        | 1,305     | +58.2        | +5.3         | u_ahb.u_mailbox.mb_wr to         |
|                               |           |              |              | u_credit.credit[0][4]            |
+-------------------------------+-----------+--------------+--------------+----------------------------------+
| Rule matcher                  | 10,680    | +34.1        | +34.1        | ox_id[8] to match[3], lane AB    |
+-------------------------------+-----------+--------------+--------------+----------------------------------+
| Credit engine                 | 477       | +41.1        | +41.1        | ledger read pointer to           |
|                               |           |              |              | last_deletions[0]                |
+-------------------------------+-----------+--------------+--------------+----------------------------------+
| Transmit edit                 | 6,351     | +43.3        | +43.3        | gen_copy, lane BA                |
+-------------------------------+-----------+--------------+--------------+----------------------------------+
| Ledgers, other                | 719       | +43.9        | +45.7        | ledger count, lane AB            |
+-------------------------------+-----------+--------------+--------------+----------------------------------+
| Statistics counters           | 1,019     | +46.1        | +45.9        | a counter's carry                |
+-------------------------------+-----------+--------------+--------------+----------------------------------+
| Trigger outputs               | 32        | +75.1        | +68.3        | trig_q[13] to trig_ab[13]        |
+-------------------------------+-----------+--------------+--------------+----------------------------------+
| Core reset release            | 655       | +83.0        | +82.9        | reset synchronizer to the        |
|                               |           |              |              | tracker                          |
+-------------------------------+-----------+--------------+--------------+----------------------------------+
| Ledger reads, other classes   |           | +81.4 and    | +81.4 and    | as the base                      |
|                               |           | more         | more         |                                  |
+-------------------------------+-----------+--------------+--------------+----------------------------------+

The change moves two classes: the AHB mailbox class, where the +0x204 write decode's spares add load
and wire to the mailbox write strobe's net (-52.9 ps), and the trigger outputs, whose pulse registers'
data gates take the mute clear (-6.8 ps). The change's other end points (mb_rdata[0], own_stage1[8])
and the spare flops' paths lie in the mailbox class above its worst. Endpoint counts are the
change's; the base's differ by the classes' patterns meeting the change's new nets.

3 Own checks
============

Own checks of releases 1.0 to 1.3 and of the base passed in the release run itself (``own checks
passed`` with 19, 21, 25, 28 and 30 targets, every bad case failing as it must). Release 1.4.1's 36
own checks, run again by ``make eco2-signoff-scripts-eco2 THREADS=8`` after the disk was cleared
(exit 0, ``own checks passed``), include:

- transmit clock report: 36 clock rows and 12 offset rows within their limits, the offsets -13.2 to
  -6.9 ps; its bad case fails;
- views check (abstract, pin order, models against the block within 2 ps without the common-path
  removal and within 40 ps with it) and the views comparison with release 1.0 (LEF and pin order
  equal); their bad cases fail;
- lockup report at SS and FF: 6 lockup latches without borrowing or hold buffers, each on its
  launching flop's clock net; its bad cases (release 1.0's borrowing latch, a missing SPEF, an
  unparsed line) fail;
- floorplan check: 6 used spare flops checked as scan flops, 76 unused spare flops with their scan
  pins tied low, 16 chains of 889 to 890 flops;
- scan flush: 16 of 16 with the change's chain table; with the base's table chains 8 to 13 fail and
  the others pass (``scan-flush-base-table``); the broken-chain case fails;
- spare cell report: 1,148 spares, 33 in use as expected, farthest cell 24.4 um; mask change report:
  M2 to M6 and V1 to V5 changed, V6 to M9, M1 and the 15 front-end layers unchanged; their bad cases
  fail;
- held-wire check's bad case: the moved held wire, the lost M7 wire and the open net found;
- gate mutant check on release 1.4.1's sources: 21 of 21 caught, the comment-only bad case survives;
  trigger mute mutant check with release 1.4.1's bench: 12 of 12 caught, the bad case survives.

4 Timing
========

Release run 27 took 1 h 43 min to its end and the own checks' second pass about 32 min. Releases 1.0
and 1.3 rebuilt with the same final DEFs as the development builds kept beside them (same MD5 sums);
releases 1.1 and 1.2 had no such build left to compare, and all four records were within bounds.

5 Records
=========

The release run held both levels to release 1.4's rows of ``runs/signoff.csv``, within bounds. After
it, ``signoff run signoff/aardwolf_jam_spares.toml --record`` and ``signoff run
signoff/aardwolf_jam_eco2.toml --record``, each with its own ``--out``, in the same checkout, gave
SIGNOFF PASS (29 passed, record not applicable while recording) and rewrote those two levels' rows
with the second base's and release 1.4.1's figures (setup 0.041983 and 0.015612 ns, hold 0.010326 and
0.011135 ns, power 92.7746 and 92.792 mW, cell area 9,063.83 um2, wire length and timed endpoints);
the other levels' rows are unchanged.
