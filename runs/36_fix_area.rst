.. ============================================================
.. 36_fix_area.rst  Releases 1.4.2 and 2.0.1 within the utilization target
.. ============================================================

=====================================================================
Run 36: releases 1.4.2 and 2.0.1 back within the utilization target
=====================================================================

After the second mend both levels read 54.2% and 54.1% of their frozen L cores at RTL freeze (run 35),
past the statement of work's 53% and the floorplan check's one point. The matcher was changed in the
second RTL patch (``fix/fix2_rtl.patch``, commit a2d7683) and both levels were laid out anew.

Trial builds: ``make fix-gds fix-views`` and ``make xlfix-gds xlfix-views`` with ``THREADS=4``, side by
side, in the working tree at commit a2d7683, then one whole sign-off run of each with ``--record`` and
the own checks of each. Release run: ``make signoff-fix THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit a2d7683, beside the specification folder so that the lock check reads the locked
files, with an empty build folder under ``/var/cache``; it built release 1.0's layout and views, both
levels' layouts and views, both sign-off runs and both levels' own checks, from 23:32:46 to 02:12:39
(2 h 40 min), and ended with status 0. The figures below are the
release run's; the trial builds gave the same sign-off figures (165 of release 1.4.2, 160 of
release 2.0.1) to the last digit but the simulation time. A CI dry run of commit 600be20 (a clean
clone, a bare environment, no home folder) passed in 32 min beside the release run's own checks.

1 Change
========

Area at RTL freeze is the synthesized cells and macros at their LEF sizes over the L core, as the
floorplan check counts it. Flops were most of the second mend's area, and two groups of the matcher's
flops could go without a change of function:

- The 84 registered rule fields a lane (ACTION, TRIG_EN and TRIG_LINE of 12 rules, registered beside
  the match so that a CTRL write right after the compare could not give a frame two rule states).
  The match now takes each rule's ENABLE as it stands once a CTRL write of the compare cycle has
  landed: the bus data's ENABLE bit where that rule's CTRL is loaded in the cycle, the register's
  otherwise. That is the value from which the action and trigger fields are read in the next cycle,
  before any later write lands, so a frame still takes CTRL whole. A write in the compare cycle is
  now seen by all four fields, where run 35's form had it seen by none; the interface specification,
  section 6.2, says which.
- The 84 flops a lane that held the register read's word select decoded a cycle ahead. The select is
  decoded from the registered bus address and a registered read strobe in the cycle that reads the
  rule words, with the same latency.

The first form put the bus data's bit 0, which loads 84 rule words, on the compare path: synthesis
read clk_core -161.8 ps on ``match``. A copy of that bit (``bus_enable``) drives the twelve selects, and
synthesis then read -74.5 ps, on credit engine paths that run 35's synthesis also had (-51.3 ps).

The read select's new form was proven equal to the old with Yosys (equiv_make, equiv_simple -seq 3,
equiv_induct -seq 3 on the matcher: 4,118 of 4,118 points proven); a copy without the read strobe left
56 unproven. The ENABLE select changes the cycle in which a CTRL write takes effect for a frame, so it
has no equivalence proof; the bench's ``fix_rule_write`` judges it (section 3).

+-------------------------------+---------------+---------------+---------------+---------------+
| Synthesis and layout          | 1.4.2, run 35 | 1.4.2, run 36 | 2.0.1, run 35 | 2.0.1, run 36 |
+===============================+===============+===============+===============+===============+
| Flops                         | 14,604        | 14,272        | 15,274        | 14,942        |
+-------------------------------+---------------+---------------+---------------+---------------+
| Utilization at RTL freeze     | 54.2%         | 53.7%         | 54.1%         | 53.7%         |
+-------------------------------+---------------+---------------+---------------+---------------+
| clk_core at placement, before | -47.0 ps      | -17.1 ps      | -68.3 ps      | +5.2 ps       |
| repair, SS                    |               |               |               |               |
+-------------------------------+---------------+---------------+---------------+---------------+
| Setup in the flow, routed, SS | +29.2 ps      | +40.5 ps      | +41.1 ps      | +39.6 ps      |
+-------------------------------+---------------+---------------+---------------+---------------+
| Router violations             | 0             | 0             | 0             | 0             |
+-------------------------------+---------------+---------------+---------------+---------------+

The placement gate of both levels stays at -80 ps (``fix/fix.mk`` gives its reason); the spare cells
are as before, 1,148 in 41 clusters and 1,372 in 49.

2 Sign-off
==========

::

    SIGNOFF OPEN aardwolf_jam_fix (not signed off): 28 passed; open: mutants; not applicable: antenna,
    rebuilt, levels, faults, record
    SIGNOFF OPEN aardwolf_jam_xlfix (not signed off): 27 passed; open: mutants; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

The record check wrote each level's 17 figures to ``runs/signoff.csv`` (``--record``) and compared
none. The one open item of each is the mutant bar, listed in ``tb/pending``:

::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

for both levels, with the five survivors of run 35, section 6 (7, 11, 17, 18 and 21), each invisible at
the pins. The draw is unchanged.

+----------------------------+---------------+---------------+---------------+---------------+
| Figure                     | 1.4.2, run 35 | 1.4.2, run 36 | 2.0.1, run 35 | 2.0.1, run 36 |
+============================+===============+===============+===============+===============+
| Setup at SS, fc64 and fc32 | +37.2 ps      | +46.0 ps      | +43.5 ps      | +43.3 ps      |
+----------------------------+---------------+---------------+---------------+---------------+
| Hold, every mode           | +9.3 ps       | +13.8 ps      | +13.3 ps      | +12.8 ps      |
+----------------------------+---------------+---------------+---------------+---------------+
| Power, 64GFC workload      | 93.15 mW      | 92.48 mW      | 107.33 mW     | 106.81 mW     |
+----------------------------+---------------+---------------+---------------+---------------+
| Synthesized cells          | 46,301        | 45,923        | 48,839        | 48,238        |
+----------------------------+---------------+---------------+---------------+---------------+
| Registers                  | 14,604        | 14,272        | 15,274        | 14,942        |
+----------------------------+---------------+---------------+---------------+---------------+
| Cell area as routed        | 9,461.3 um2   | 9,290.5 um2   | 10,000.5 um2  | 9,869.5 um2   |
+----------------------------+---------------+---------------+---------------+---------------+
| Die                        | 26,966 um2    | 26,966 um2    | 33,042 um2    | 33,042 um2    |
+----------------------------+---------------+---------------+---------------+---------------+
| Static IR drop, worse rail | 0.91%         | 0.91%         | 0.90%         | 0.90%         |
+----------------------------+---------------+---------------+---------------+---------------+
| Coverage, lines, branches  | 98.1%, 97.6%  | 98.1%, 97.6%  | 98.4%, 97.8%  | 98.4%, 97.8%  |
+----------------------------+---------------+---------------+---------------+---------------+
| Mutants, all and control   | 24/30, 19/20  | 25/30, 19/20  | 24/30, 19/20  | 25/30, 19/20  |
+----------------------------+---------------+---------------+---------------+---------------+
| Bench, 12 runs             | 29.0 s        | 54.4 s        | 32.3 s        | 66.5 s        |
+----------------------------+---------------+---------------+---------------+---------------+

The bench's time is the sign-off's count of its 12 runs, taken while the sign-off ran its other checks
and, in the release run, the other level's layout or own checks beside it; the command notes that over
40 s slows its gate simulation and mutant checks, and both passed. The trial runs took 48.5 s and
57.2 s on the same load. Run 35's 29.0 s and 32.3 s were taken with less beside them.

3 Tests
=======

Both benches pass their 12 sign-off runs (19 of 19 items). ``fix_rule_write`` (ten one-cycle steps of
a CTRL write against a frame's compare, writes of 0x9A and 0x92) passes on both levels with the new
ENABLE select, and ``make fix-mend-faults-prior`` and ``xlfix-mend-faults-prior`` still find both
tests of the second patch failing on the RTL before it (prior_rtl caught, bench fail in both runs) and
passing on the mended sources. The first mend's four tests (``mend-faults``) and the mailbox's unit
bench pass as before.

4 Own checks
============

All 38 own checks pass on each level, each bad case failing as it must, ``check-floorplan`` among
them:

::

    PASS utilization: 53.7% of the L core (21767 um2) at RTL freeze, target 53%
    PASS utilization: 53.7% of the L core (27767 um2) at RTL freeze, target 53%

for releases 1.4.2 and 2.0.1. Placed with scan, taps and repair, they fill 61.2% and 60.1% of their
L cores. Scan: 16 chains of 888 to 889 flops (release 1.4.2) and 930 to 931 (release 2.0.1); SLVT
share 2.6% and 4.7%.

5 Noticed
=========

- Release 2.0.1's port B forwarded clock leaves 59.7 to 66.0 ps ahead of its port's output registers
  at SS (port A 25.0 to 39.5 ps), against run 30's 14.2 to 26.9 ps for release 2.0 and within the
  transmit clock report's 80 ps limit. Release 1.4.2 reads 14.2 ps ahead to 0.8 ps behind. Left as
  the layout gives it.
- The placement of both levels read better than in run 35 (-17.1 and +5.2 ps against -47.0 and -68.3
  ps): the compare path no longer carries registered rule fields and the read select's flops are gone.
- No whole ``make signoff`` of the earlier levels was run.
