.. ============================================================
.. 33_fix_layouts.rst  Releases 1.4.2 and 2.0.1, layouts and sign-off runs
.. ============================================================

=====================================================================
Run 33: layouts and sign-off runs of releases 1.4.2 and 2.0.1
=====================================================================

Both levels were laid out anew from their own synthesis at 0.8 ns with ``make fix-gds`` and ``make
xlfix-gds`` (``THREADS=8``), release 1.4.2 with the spare-cell base's settings in release 1.0's
outline and release 2.0.1 with release 2.0's, at commit b1bca5a. Each then had one whole sign-off run
with ``--record`` and its own checks (``make fix-signoff-scripts-fix``, ``make
xlfix-signoff-scripts-xlfix``) on the same builds.

1 Builds
========

Three builds stopped at a check of the flow before the kept ones, each for a cause of the mend:

+-------+-----------------------------------------------+------------------------------------------------+
| Build | Stop                                          | Change for the next build                      |
+=======+===============================================+================================================+
| 1     | scan swap: ``u_ahb/request$_DFFE_PN0P_`` is a | the request flop, which now clears as hresetn  |
|       | DFFASRHQNx1, which has no scan twin           | falls, stays off the chains like the reset     |
|       |                                               | synchronizers (``SCAN_UNSCANNED``)             |
+-------+-----------------------------------------------+------------------------------------------------+
| 2     | placement: 2 pins unconstrained,              | tx_rst_n now ends at a synchronizer's data     |
|       | ``u_txclk_a.u_reset_ref.stage1/D`` and port   | input, an endpoint that check_setup counts as  |
|       | B's                                           | unconstrained under a maximum delay alone (its |
|       |                                               | path was timed: +767.3 ps); the levels'        |
|       |                                               | constraints give the port an arrival against   |
|       |                                               | tx_ref in fc64 and fc32                        |
|       |                                               | (``constraints/fix/tx_reset.sdc``)             |
+-------+-----------------------------------------------+------------------------------------------------+
| 3     | release 1.4.2's clock stage: port A's         | macro clock gates held in place through the    |
|       | transmit FIFO write gate 12.8 um from its pin | clock stage's repair, as in release 2.0        |
|       | after the repair                              | (``MACRO_GATES_FIRM``)                         |
+-------+-----------------------------------------------+------------------------------------------------+

At placement, clk_core's worst slack was -17.2 ps in release 1.4.2 (within the placement gate of -20
ps; 3 endpoints, the credit limit check from ``u_credit.credit[1]`` into ``drops[1]`` and
``withholds[1]``) and +2.2 ps in release 2.0.1. After the routed repair the flow read +39.0 ps of
setup and +13.8 ps of hold (release 1.4.2) and +40.3 ps and +14.3 ps (release 2.0.1), with 0 router
violations.

2 Sign-off
==========

::

    SIGNOFF FAIL aardwolf_jam_fix (not signed off): 28 passed; failed: mutants; not applicable: antenna,
    rebuilt, levels, faults, record
    SIGNOFF FAIL aardwolf_jam_xlfix (not signed off): 27 passed; failed: mutants; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Every other check passed, the crossings (13 items) and constrained (26 items) groups with the
transmit reset's new synchronizer and arrival included, and release 1.4.2's frozen check against
release 1.0's outline, pins and pin order. The record check wrote each level's 17 figures to
``runs/signoff.csv``. The main figures:

+-------------------------------+------------------+------------------+
| Figure                        | Release 1.4.2    | Release 2.0.1    |
+===============================+==================+==================+
| setup at SS, fc64 and fc32    | +43.5 ps         | +44.0 ps         |
+-------------------------------+------------------+------------------+
| shift setup at SS             | +1,568.2 ps      | +1,542.3 ps      |
+-------------------------------+------------------+------------------+
| hold, every mode              | +12.7 ps (FF)    | +14.3 ps (FF)    |
+-------------------------------+------------------+------------------+
| power, 64GFC workload         | 93.14 mW         | 106.68 mW        |
+-------------------------------+------------------+------------------+
| die                           | 26,966 um2       | 33,042 um2       |
+-------------------------------+------------------+------------------+
| static IR drop, worse rail    | 0.91%            | 0.92%            |
+-------------------------------+------------------+------------------+
| cells, logic and placed       | 45,081; 54,918   | 47,005; 57,202   |
+-------------------------------+------------------+------------------+
| cell area as routed           | 9,242.7 um2      | 9,765.4 um2      |
+-------------------------------+------------------+------------------+
| coverage, lines and branches  | 98.1%, 97.9%     | 98.4%, 98.1%     |
+-------------------------------+------------------+------------------+
| mutants, all and control      | 25 of 30, 19/20  | 25 of 30, 19/20  |
+-------------------------------+------------------+------------------+

Against the levels they revise (runs 27 and 31), setup moved from +15.6 ps (release 1.4.1, its base
+42.0 ps) and +43.3 ps (release 2.0), hold from +11.1 ps and +13.6 ps, and power from 92.79 mW and
106.44 mW.

3 Mutants
=========

Both levels drew the same 30 mutants over all modules, and the same five survived:

::

    survivor 7: jam_ledger.sv:203: bit 0 of a constant inverted in 'buffer_valid <= 1'b0;'
    survivor 11: jam_regs.sv:220: u_lane_ab.u_matcher.rst stuck at 1 in 'rst || stat_clear', in the
                 logic of u_regs.g_count[25].u_gate.en
    survivor 17: jam_reset_sync_ref.sv:19: bit 0 of a constant inverted in 'if (clear) begin', in the
                 logic of u_txclk_b.u_reset_wait.stage2
    survivor 19: jam_rf_32x46.sv:38: u_lane_ab.u_rx_fifo.u_ram_hi.u_wgate.en stuck at 1 at pin wen_in
    survivor 29: bit 3 of a constant inverted in 'memwr_v2', in the logic of u_lane_ba.u_tx_edit.carry

The draw follows each expression's text, and the mend's changes moved it: 7, 11 and 17 lie in lines
that the mend wrote or realigned. No test was found for any of them, and none was changed:

- 7 sets the ledger's buffer valid after a reset or link reset, so the buffer word is written once
  into memory word 0. Word 0 is read from the memory only after the ledger has gone round its 256
  words, and by then the completed tail word has been written there again or taken straight to the
  head or next word.
- 11 holds one statistics counter's clock gate open. Each counter now adds its own registered
  increment, which is 0 whenever the gate would be closed, so the gate only saves power.
- 17 gives port B's reset wait stage a clear value of 1. During the release the divided-side and mux
  resets then drop for one tx_ref cycle and rise again before their final release, which comes at the
  same edge; the rate handshake and the transmit domain's reset take the pulse and the reset back in
  the same time step. A simulation of the mutant with tx_rst_n pulses of two tx_ref periods at every
  divider phase gave the same output as the design.
- 19 holds the receive FIFO's write enable at the macro's pin at 1. The macro's write clock is gated
  by the same enable, so the pin is read only in cycles with a write (found again in a test that
  overflowed the receive FIFO at a clk_core of 2 ns; the test was not kept).
- 29 moves one constant write address of the carry registers' reset, which every later cycle
  overwrites while the reset lasts.

The proof that replaces an equivalent mutant left 7 and 29 undecided at its frame limit and found 11,
17 and 19 different at a cut instance's pin. A run of the mutants group with ``patience = 4`` gave the
same survivors. The item is listed in ``tb/pending`` for both levels.

4 Own checks
============

Every own check passed on both levels, each bad case failing as it must: release 1.4.2's 34 targets
(the spare-cell base's checks and the mend's) and release 2.0.1's 34 but one. The rate-change record
failed first on release 2.0.1 because it did not find the rate run with a test chained behind it; the
script was corrected (commit b76c27c) and the record then passed on both levels, 40 rows, the
transmit reset at 32GFC with a gap of 3,530 ps and no phase under 588 ps. ``mailbox-pulse`` and its
bad case were missing from the levels' lists; they were added and passed on both levels. Figures:

- floorplan check: release 1.4.2 in release 1.0's outline, release 2.0.1's at 53.3% of its L core;
- clock report: clk_core skew 35.0 and 31.4 ps, insertion 258.0 and 263.7 ps at SS; 22 of 22 macro
  clock pins behind their gates;
- transmit clock report: 36 clock rows and 12 offset rows within limits; transmit insertion up to
  300.4 and 307.7 ps (tx_clk_b, fc32, SS); forwarded clocks -23.0 to -4.3 ps and -14.2 to -8.6 ps
  from their ports' registers;
- SLVT share 1.7% and 1.5%; scan flush of 16 chains of 894 to 895 and 936 to 937 flops with 6 lockup
  latches, none borrowing;
- views: release 1.4.2's abstract and pin order equal release 1.0's; release 2.0.1's 273 bundle pins
  at release 1.0's offsets from the notch corner; every model arc within its bounds;
- spare cell report: 1,148 in 41 clusters and 1,372 in 49, none in use, farthest standard cell 24.55
  and 27.06 um from a cluster with flops;
- gate mutant checks: every gate mutant caught on both levels' sources;
- the mend's checks as in run 32.

5 Noticed and left alone
========================

- The test that overflowed the receive FIFO at a clk_core of 2 ns (outside the specified clocks) saw
  every cut frame leave as an exact prefix closed by the next ordered set, as section 11.2 says, and
  two things that the specification does not cover at that clock: restoring clk_core while frames
  still stream sets TX_OVERFLOW_B, and after a cut the transmit side can start the next frame without
  its twenty-beat wait and run dry.
- Release 1.4.2's forwarded clocks leave up to 23.0 ps ahead of their registers, against release
  1.4.1's 13.2 ps; the limit is 80 ps.
