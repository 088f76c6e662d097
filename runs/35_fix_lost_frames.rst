.. ============================================================
.. 35_fix_lost_frames.rst  Releases 1.4.2 and 2.0.1, second mend
.. ============================================================

=====================================================================
Run 35: releases 1.4.2 and 2.0.1 with the second mend
=====================================================================

Both levels were laid out again with ``make fix-gds`` and ``make xlfix-gds`` (``THREADS=8``, side by
side) after the second RTL patch (``fix/fix2_rtl.patch``: R_RDYs owed for frames lost before the
engine, and the matcher's rule fields registered beside the match), then had one whole sign-off run
each with ``--record`` and their own checks, in the working tree at commit 619aa21 with the bench as
committed there. No clean-checkout rebuild was run for these builds.

1 Builds
========

Seven trial builds of each level stopped at placement or were stopped there, each read from the
placement timing report before the next:

+-------+--------------------------------------------------+---------------------------------------------+
| Build | Placement, clk_core worst setup at SS            | Change for the next build                   |
+=======+==================================================+=============================================+
| 1     | 1.4.2 -14.2 ps; 2.0.1 -70.1 ps, the recovery cap | the cap, owed count and held sum worked out |
|       | ``u_credit.recover[1][*]`` (ledger count through | for 0, 1 and 2 pops and picked late         |
|       | the pops into a 14-bit compare and a mux)        |                                             |
+-------+--------------------------------------------------+---------------------------------------------+
| 2     | 2.0.1 stopped in scan stitching: synthesis had   | the test enable is an instantiated OR2 cell |
|       | made scan_en the inverted input of an AND2       |                                             |
+-------+--------------------------------------------------+---------------------------------------------+
| 3     | -76.5 and -46.8 ps, the cap from ``owed``        | records + owed kept in a register (held)    |
|       | through the records + owed adder                 |                                             |
+-------+--------------------------------------------------+---------------------------------------------+
| 4     | -21.4 and -57.9 ps, ``held`` from the frame      | the BB_SCs shortfall registered first, as   |
|       | count's negation through the saturation          | missing is                                  |
+-------+--------------------------------------------------+---------------------------------------------+
| 5     | -19.4 and -41.2 ps, ``last_deletions`` and       | last_deletions tests its sum for nonzero    |
|       | statistics counters of release 2.0.1             | without the adder                           |
+-------+--------------------------------------------------+---------------------------------------------+
| 6     | -34.1 and -34.9 ps, ``held`` and ``withholds``   | held and WITHHOLDS pick among values for    |
|       |                                                  | -2 to +1 late                               |
+-------+--------------------------------------------------+---------------------------------------------+
| 7     | -47.0 and -68.3 ps, the matchers' match and read | none: run through with a placement gate of  |
|       | paths and the credit engine                      | -80 ps                                      |
+-------+--------------------------------------------------+---------------------------------------------+

The worst placement path moved among the credit engine, the matchers and the statistics counters by
20 to 40 ps with each change, all before any repair. Build 7 routed with +29.2 ps (release 1.4.2) and
+41.1 ps (release 2.0.1) of setup in the flow and 0 router violations, so the levels' placement gate
became -80 ps (``fix/fix.mk``). Each restructured form was proven equal to the plain one with Yosys
(equiv_make, equiv_simple; the cap 911 of 911 cells, a copy with one term changed 26 unproven).

The first sign-off of build 7 failed one check: ``rtl`` found 182 of 14,604 registers' next states
different from the RTL, all of them the matchers' new fields, declared ``[7:1]`` and paired by bit
position with the netlist's registers named by index. Declared ``[6:0]`` (commit 619aa21), the
synthesis and layout gave the same figures to the last digit, and that build is the one kept.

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

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

for release 1.4.2, and the same line for release 2.0.1, with the same six survivors.

The survivors of release 1.4.2 are the ledger's ``buffer_valid`` reset value (7), a statistics
counter's clock gate enable (11), port B's reset wait stage clear value (17), the receive FIFO's
write enable at its macro (18), the core reset of ``port_rst_last`` (21) and ``pushed`` in the sum
that the recovery cap compares (27). The first four are those of run 33 (there 7, 11, 17 and 19),
each invisible at the pins. 21 changes ``port_reset_ab`` only in the first cycle after a core reset,
when the engine has nothing to lose or taint. 27 lets the recovery pops take a record pushed in the
BB_SCr's own cycle, which only a core reset in mid-traffic, a lost R_RDY and a frame meeting the
BB_SCr in one cycle can show (section 3).

+----------------------------+---------------+---------------+---------------+---------------+
| Figure                     | 1.4.2, run 34 | 1.4.2, run 35 | 2.0.1, run 34 | 2.0.1, run 35 |
+============================+===============+===============+===============+===============+
| Setup at SS, fc64 and fc32 | +43.5 ps      | +37.2 ps      | +44.0 ps      | +43.5 ps      |
+----------------------------+---------------+---------------+---------------+---------------+
| Hold, every mode           | +12.7 ps      | +9.3 ps       | +14.3 ps      | +13.3 ps      |
+----------------------------+---------------+---------------+---------------+---------------+
| Power, 64GFC workload      | 93.14 mW      | 93.15 mW      | 106.68 mW     | 107.33 mW     |
+----------------------------+---------------+---------------+---------------+---------------+
| Synthesized cells          | 45,113        | 46,301        | 47,041        | 48,839        |
+----------------------------+---------------+---------------+---------------+---------------+
| Registers                  | not recorded  | 14,604        | 15,030        | 15,274        |
+----------------------------+---------------+---------------+---------------+---------------+
| Cell area as routed        | 9,242.7 um2   | 9,461.3 um2   | 9,765.4 um2   | 10,000.5 um2  |
+----------------------------+---------------+---------------+---------------+---------------+
| Die                        | 26,966 um2    | 26,966 um2    | 33,042 um2    | 33,042 um2    |
+----------------------------+---------------+---------------+---------------+---------------+
| Static IR drop, worse rail | 0.91%         | 0.91%         | 0.92%         | 0.90%         |
+----------------------------+---------------+---------------+---------------+---------------+
| Coverage, lines, branches  | 98.1%, 97.9%  | 98.1%, 97.6%  | 98.4%, 98.1%  | 98.4%, 97.8%  |
+----------------------------+---------------+---------------+---------------+---------------+
| Mutants, all and control   | 25/30, 19/20  | 24/30, 19/20  | 25/30, 19/20  | 24/30, 19/20  |
+----------------------------+---------------+---------------+---------------+---------------+
| Bench, 12 runs             | not recorded  | 29.0 s        | 33.7 s        | 32.3 s        |
+----------------------------+---------------+---------------+---------------+---------------+

3 Tests
=======

``fix_lost_frame`` (chained after ``recovery``) and ``fix_rule_write`` (after ``hold``) pass on
both levels and fail on the RTL before the second patch (``make fix-mend-faults-prior`` and
``xlfix-mend-faults-prior``: base passes, prior_rtl caught in both runs; the comment-only bad case
survives). On that RTL the first reset's run stopped with port A 6 of 8 credits back and counted
BBSCR_MISMATCHES_AB = 1, and the second left LEDGER_AB at 5 with 8 frames outstanding and 4
unmatched R_RDYs; the rule test dropped one frame of 16 at its fourth step, with a pulse on line 9.
The first mend's four tests still fail on release 1.4.1's RTL (``mend-faults``, 4 of 4).

Release 2.0.1 gives the same on its bench. The two new tests add about 1.1 s each to the sign-off's
bench, which took 29.0 s (release 1.4.2) and 32.3 s (release 2.0.1) for its 12 runs.

Mutant 27's case needs a core reset while port A has frames outstanding (so that port B's R_RDYs
outnumber the ledger's records), R_RDYs lost in a receive reset at port B, and a frame from port A
reaching the engine in the same cycle as port B's next BB_SCr; section 6 gives the test added for it.

4 Own checks
============

``make fix-signoff-scripts-fix`` and ``make xlfix-signoff-scripts-xlfix`` on the same builds: 37 of
38 own checks pass on each level, each bad case failing as it must, and one fails:

::

    FAIL utilization: 54.2% of the L core (21767 um2) at RTL freeze, target 53%
    own checks failed: check-floorplan

for release 1.4.2, and 54.1% of 27,767 um2 for release 2.0.1 (run 34: 53.4% and within the point).
The statement of work's target is 53% at RTL freeze, and the levels' outlines are frozen to releases
1.0 and 2.0, so the mend's area shows there as a miss. It is left as a listed miss; the target and
the outlines stay as they are.

5 Not done
==========

- No clean-checkout rebuild of these builds (``make signoff-fix``) and no whole ``make signoff``
  were run.
- The remedies for the utilization miss were not tried: a deferred CTRL write in place of the
  matchers' 168 registered rule fields (about 0.2 point), and the plain forms of the restructured
  credit logic, which placement then read up to 76 ps short.
- The bench's model owes the frames that ``reset_rx`` keeps from it for 300 ns after its release,
  more than the engine does; that test checks no counter, so it passes, and it would disagree with a
  counter check added there.

6 Mutant 27
===========

``fix_recover_cap`` (commit 12dbed0, chained after ``reset_rx``) sweeps a new frame's arrival over
seven one-cycle steps around port B's BB_SCr after a core reset with 8 frames outstanding and 2 of
port B's R_RDYs lost, in a reference round and a round with one older record in the ledger. On the
mutated RTL it fails at the step where the frame meets the BB_SCr's cycle (step 4 at 0.8 ns, step 3 at
0.88889 ns) with LEDGER_AB 0 where 1 is due and RRDY_UNMATCHED_AB 8 where 7 is due, alone and
chained, in the simulator and in Verilator; the mended RTL passes all eight runs. Its first shape, with
no older record, passed on the mutated RTL, since the cap was then 0 either way.

``signoff run --only bench,coverage,mutants`` with their own output folders on run 35's builds:

::

    PASS  bench        19 of 19 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF PARTIAL aardwolf_jam_fix (not signed off): 2 passed; open: mutants

for release 1.4.2 (bench 26.9 s, coverage 98.1% and 97.6%), and the same for release 2.0.1 (bench
34.6 s, coverage 98.4% and 97.8%). The survivors are 7, 11, 17, 18 and 21 on both. The whole sign-off
runs of section 2 were not repeated with this test.
