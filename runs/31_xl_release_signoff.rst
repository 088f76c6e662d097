.. ============================================================
.. 31_xl_release_signoff.rst  Release run of releases 1.0 to 1.4.1 and release 2.0
.. ============================================================

=====================================================================
Run 31: release run of releases 1.0 to 1.4.1 and release 2.0
=====================================================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of commit 6fbbb83, placed beside
the specification folder so that the lock check reads the locked files, with an empty build folder on
its own file system folder (``/var/cache``). Commit 6fbbb83 differs from 668c26c, whose sign-off record
run 30 wrote, in documents only. It started at 13:21:05 and ended at 18:15:09 (4 h 54 min on 15
cores), exit 0. It checked the build folder's free space first (``check-space``), built and
signed off release 1.0, the release 1.1 ECO, the 1.25 GHz grade, release 1.3, the base's second
revision, release 1.4.1 on the base's database and release 2.0 in its own outline, each with its own
checks.

1 Verdicts
==========

::

    SIGNOFF PASS aardwolf_jam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aardwolf_jam_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aardwolf_jam_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aardwolf_jam_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aardwolf_jam_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aardwolf_jam_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aardwolf_jam_xl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each ran under the release bars with ``tb/pending`` empty, and every record check passed: every figure
of ``runs/signoff.csv`` was measured again within its bound (2%). The lock check found every locked
file unchanged, release 2.0's limits included.

Release 2.0's record in ``runs/signoff.csv`` was written by run 30 on its kept layout; this run
measured every one of its 17 figures again to the digits recorded (setup 0.043282 ns, hold 0.013649
ns, power 106.437 mW, cell area 9,562.86 um2, wire length 392,757 um, 94,072 timed endpoints, 46,479
synthesized cells), and the layout picture that ``flow/layout_picture.py`` drew from this run's GDS
is byte for byte ``doc/layout_xl.png``. Run 30's final DEF was not kept, so the two DEFs were not
compared.

2 Release 2.0's figures
=======================

From ``build/signoff/aardwolf_jam_xl/report.json`` of this run:

+------------------------------------+-------------------------+----------------------------------+
| Figure                             | Limit                   | Run 31                           |
+====================================+=========================+==================================+
| setup at SS, fc64 and fc32         | slack >= 0 at 800 ps    | +43.3 ps                         |
+------------------------------------+-------------------------+----------------------------------+
| shift setup at SS                  | slack >= 0              | +1,622.5 ps                      |
+------------------------------------+-------------------------+----------------------------------+
| hold, every mode, SS and FF        | slack >= 0              | +13.6 ps (FF)                    |
+------------------------------------+-------------------------+----------------------------------+
| power, 64GFC workload              | <= 118.3 mW             | 106.44 mW (macros 84.54 mW)      |
+------------------------------------+-------------------------+----------------------------------+
| die, bounding box                  | <= 33,500 um2           | 33,042 um2 (177.876 x 185.76 um) |
+------------------------------------+-------------------------+----------------------------------+
| static IR drop                     | <= 1.5% per rail        | 0.90% (6.3 mV), the worse rail   |
+------------------------------------+-------------------------+----------------------------------+
| throughput, 64GFC full fill        | 100%                    | 100% (15,375 cycles)             |
+------------------------------------+-------------------------+----------------------------------+
| coverage, lines and branches       | >= 90%                  | 98.4%, 98.0%                     |
+------------------------------------+-------------------------+----------------------------------+
| mutants, all and control           | 26 of 30, 14 of 20      | 28 of 30, 20 of 20               |
+------------------------------------+-------------------------+----------------------------------+
| router and DRC violations          | 0                       | 0, 0                             |
+------------------------------------+-------------------------+----------------------------------+
| cells: synthesized, logic, placed  | reported                | 46,479; 46,440; 55,547           |
+------------------------------------+-------------------------+----------------------------------+
| cell area as routed, utilization   | reported                | 9,562.9 um2, 52.4% of the core   |
+------------------------------------+-------------------------+----------------------------------+

The sign-off's clock figures (``clock_skew_ns`` 22.6 ps, ``clock_latency_ns`` 265.1 ps) are its own
measure; the project's clock report gives 23.1 ps of clk_core skew and 278.0 ps of insertion at SS,
and the transmit clock report 298.9 ps of insertion on tx_clk_b in fc32 at SS (section 3).

3 Own checks
============

Every level's own checks passed in the run itself (``own checks passed`` for releases 1.0, 1.1, 1.2,
1.3, the base and release 1.4.1, with 19, 21, 25, 28, 30 and 36 targets). Release 2.0's 33 own
checks (``make xl-signoff-scripts-xl``, run last) passed, every bad case failing as it must:

- floorplan check: outline 177.876 x 185.760 um with the 54.756 x 82.080 um notch empty, 53.0% of
  the L core at the first synthesis, port A's and port B's 136 pins each in their slots, 14 macros
  upright with no pin edge against an edge or a macro, no signal net above M7, 98 unused spare flops
  off the chains, 16 chains of 931 to 932 flops; its bad case fails on ten items;
- clock report in fc64, fc32 and shift: 22 of 22 macro clock pins behind a macro clock gate, clk_core
  skew 23.1 ps and insertion 278.0 ps at SS; the gate check's bad case fails;
- SLVT share 3.8% (2,103 of 54,840 cells); its bad case (41.5%) fails;
- scan flush: 16 of 16 chains; the broken-chain case catches chains 3, 11 and the ungated chain 7;
- X-propagation, race and rate-record checks, each with its bad case;
- transmit clock report: 36 clock rows and 12 offset rows within their limits, insertion up to 298.9
  ps (tx_clk_b, fc32, SS); its bad case fails;
- views check: abstract (434 pins, supply straps on M8 and M9, nothing in the notch), pin order file
  (432 rows) and the models of every mode and corner against the block, within 2 ps without the
  common-path removal and within 40 ps with it (at most -34.3 ps, b_tx hold, fc32, SS); its bad case
  fails;
- port bundle comparison with release 1.0: notch 54.756 x 82.08 um on both, 137 and 136 pins in
  order, 273 pins at the same offsets from the notch corner (largest difference 0.0000 um), 159 top
  edge pins in order, 434 ports; its bad case (three pins moved) fails;
- lockup report at SS and FF: 6 lockup latches without borrowing or hold buffers; hold buffer report:
  2,363 of 2,363 hold buffers classified in fc64 and in shift; their bad cases fail;
- gate mutant check on release 2.0's sources with its four tracker macro gate mutants, and the
  tracker mutant check, 12 of 12 caught: each unmutated run passes and every mutant is caught; both
  bad cases fail;
- spare cell report: 1,372 cells in 49 clusters, 0 in use, farthest cell 27.21 um from a cluster with
  flops (limit 30 um); its bad case (a spare removed, one taken into use) fails;
- free space check's bad case fails on a need of 1,073.90 GB and on a missing folder.

4 Time and space
================

Release run 31 took 4 h 54 min from the free space check to the end of release 2.0's own checks, on a
machine that ran nothing else for most of it; release 2.0's own checks alone took about 40 min (17:34
to 18:15), during which a CI dry run of the same commit (section 5) shared the machine. At the end the
build folder held 43 GB, within the 45 GB that ``check-space`` asks for.

5 CI
====

A dry run of ``.ci/run`` from a clean clone of commit 6fbbb83 in a folder with no specification
folder beside it, with a bare environment (``env -i`` with ``PATH`` alone) and no home folder, passed
(exit 0) in 21 min 28 s, from 17:35:26 to 17:56:54, beside the release run's last own checks. Its
lock check has no locked files to read there and says so (N/A), as in every CI run.

6 What was not run
==================

- The trigger mute survivors and mutants 18 and 29 were not run again beyond the sign-off's mutant
  check; runs 28 and 11 give why no port tells them apart.
- The path classes of run 30 were not measured again on this run's databases; release 2.0's final
  DEF equals run 30's kept layout's (section 1), so they are the same.
