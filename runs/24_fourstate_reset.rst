.. ============================================================
.. 24_fourstate_reset.rst  The core reset run in the four-state simulator
.. ============================================================

==========================================================
Run 24: the core reset run in the four-state simulator
==========================================================

The bench run ``+test=reset_core +then=overflow_eco +period_ns=0.8`` (bench top ``aardwolf_jam_tb``)
fails in the four-state simulator and passes in the sign-off's two-state simulator. This run finds
why. Verdict: a fault of the bench, a race between the BB_SC_N write after the core reset and the
start of the bench's refusal window. The design behaves as the interface specification states.

1 What was run
==============

Sources: copies of ``rtl/`` and ``tb/`` patched with ``patch -p1`` in the order of ``eco/eco2.mk``:
release 1.2 with ``eco/eco1_rtl.patch`` and ``eco/eco1_tb.patch``, release 1.3 with
``lp/lp_rtl.patch`` added, release 1.4 with ``eco/eco2_rtl.patch`` and ``eco/eco2_tb.patch`` added.
The copies equal ``build/eco1/src``, ``build/lp/src`` and ``build/eco2/src`` but for ``tb/pending``.

* The four-state simulator, one thread, seed 1, with the file list of ``tools/gate_mutants.sh``: the
  design's RTL in the order of ``eco/design_eco2.json``, the macro models, the kit's cell models, the
  bench packages and the bench.
* The sign-off's two-state simulator, built as the sign-off's bench check builds it (same defines,
  warnings, 1 ns/1 ps and unique initial values), with a behavioural model of the clock gate cell
  (latch open while the clock is low, holding enable OR test enable) and of the two gates that the
  RTL instantiates, run with seed 1. Its release 1.4 log equals the sign-off's in every bench line.
* Tracing: a probe module bound into the bench top printed the credit engine's state of each
  direction at every clk_core edge where it changed, and every start of frame with its grant. A copy
  of the bench printed each BB_SCs that it released and the time at which its refusal window opens.
  The four-state simulator dumped every design signal of the release 1.4 run (``+test=reset_core``),
  and the dump was scanned for unknown or floating bits.
* Further seeds: seeds 1 to 9 in the four-state simulator on release 1.4, seeds 1 to 30 in the
  two-state simulator on each release.

2 Results
=========

+---------+---------------------------+-----------------------------------------------------------+
| Release | Simulator                 | Result (seed 1)                                           |
+=========+===========================+===========================================================+
| 1.2     | four-state                | FAIL, 7 frame checks, lane AB at port B                   |
+---------+---------------------------+-----------------------------------------------------------+
| 1.3     | four-state                | FAIL, the same 7 checks at the same times                 |
+---------+---------------------------+-----------------------------------------------------------+
| 1.4     | four-state                | FAIL, the same 7 checks at the same times                 |
+---------+---------------------------+-----------------------------------------------------------+
| 1.2     | two-state                 | PASS                                                      |
+---------+---------------------------+-----------------------------------------------------------+
| 1.3     | two-state                 | PASS                                                      |
+---------+---------------------------+-----------------------------------------------------------+
| 1.4     | two-state                 | PASS                                                      |
+---------+---------------------------+-----------------------------------------------------------+

The four-state logs differ only in the ID read (``4a4d020c`` on 1.2 and 1.3, ``4a4d030c`` on 1.4).
The simulator exits 0 on these runs; the verdict is the log's ``BENCH FAIL``. Release 1.2 has no
macro or tracker clock gates, so the gates of release 1.3 play no part. The failing checks, each a
frame with a drop request that the bench expects refused (disposition 4) and the design dropped:

::

    BENCH ERROR 9282.398 ns lane AB (port A to port B) at port B: expected frame seq 592
                (17 words, sent 9204.723 ns, ..., request 1, disposition 4), seen R_RDY
    BENCH ERROR 9282.398 ns ... expected frame seq 593 (23 words, sent 9214.136 ns, ...), seen R_RDY
    BENCH ERROR 9321.222 ns ... expected frame seq 596 (13 words, sent 9251.786 ns, ...), seen frame seq 597
    BENCH ERROR 9462.398 ns ... expected frame seq 610 (12 words, sent 9398.858 ns, ...), seen R_RDY
    BENCH ERROR 9481.222 ns ... expected frame seq 612 (12 words, sent 9418.860 ns, ...), seen R_RDY
    BENCH ERROR 9703.575 ns ... expected frame seq 632 (23 words, sent 9636.526 ns, ...), seen R_RDY
    BENCH ERROR 9717.692 ns ... expected frame seq 633 (23 words, sent 9650.645 ns, ...), seen R_RDY

The two simulators draw different random traffic from the same seed (core_rst_n asserted at 5910.5 ns
against 5908.5 ns, 897 frames offered on lane AB against 882), so the runs differ from the start.
Failure follows the seed in both: four-state seeds 1 and 6 fail (seed 6 with 7 checks), seeds 2 to 5
and 7 to 9 pass; two-state seed 19 fails on releases 1.2, 1.3 and 1.4 alike (4 checks, lane BA, first
``expected frame seq 596 (15 words, sent 9243.079 ns, ...), seen R_RDY``), the other 29 seeds pass.
Every failing run reads SEEN_SCS of its failing direction set at the bench's read of SEEN (four-state
seed 1: ``SEEN reads 00000003``; two-state seed 19: ``0000000c``); no passing run does.

3 Unknowns
==========

No design signal turns unknown at the core reset. In the dump of the release 1.4 run the last unknown
period of any design signal starts at 3.579 ns and all end by 2935.411 ns, except the timing-check
notifier registers of the cell models and 12 signals that no event loads in the run: the tracker's
``capture_fresh`` and ``capture_high`` (no capture), the read data of the tracker macro halves and
ledger macros that are never read, and the clock generators' ``request_rate`` (no rate change). None
of them reaches a frame check. The credit engine holds no unknown from the power-on reset to the end.

4 Trace of the first difference
===============================

Four-state simulator, release 1.4, seed 1, direction AB (engine samples at clk_core edges):

::

    9008.500 ns  bench: rules loaded, setup writes BB_CREDIT_A, BB_CREDIT_B, BB_SC_N
    9049.011 ns  engine: BB_SC_N 0, SEEN_SCS_AB 1 (last sample before the write)
    9049.415 ns  bench: port A sends BB_SCs (refusal window not yet open)
    9049.811 ns  engine: BB_SC_N 6, SEEN_SCS_AB 0, SEEN_SCR_AB 0 (write has taken effect)
    9056.500 ns  bench: write answered; refusal window opens for ports A and B
    9070.611 ns  engine: SEEN_SCS_AB 1 (the BB_SCs of 9049.415 ns, 20.4 ns through the receive side)
    9227.411 ns  engine: SOF of frame 592, drop requested, granted (first of 7 grants to 9673.011 ns)
    9747.125 ns  bench: next BB_SCs from port A; the bench's window for A closes

Two-state simulator, seed 19, direction BA: port B sends BB_SCs at 9027.754 ns, the write shows at
9045.811 ns, SEEN_SCS_BA is set at 9047.411 ns, and the bench's window opens at 9052.500 ns.

5 Cause
=======

The interface specification (section 8.4) clears SEEN on any write to BB_SC_N and sets it on the
first BB_SCs that reaches the engine after the write; section 11.1 refuses drops after a core reset
until the next BB_SCs; section 13 completes an access in clk_core before its data phase ends. The
bench opens its refusal window when the setup task returns, after the write's response, and ends it
only on a BB_SCs sent at or after that time. A BB_SCs sent between about 20 ns before the write takes
effect and the response is counted by the engine, which then grants drops, while the bench keeps
expecting refusals until the port's next BB_SCs, 64 frames later. That span is about 28 ns wide in
both traces (the BB_SCs fell 7 ns and 25 ns before the bench's window opened); the traffic of a
given simulator and seed decides whether a BB_SCs falls into it.

6 Verdict and bench fix
=======================

A fault of the bench, in ``test_reset`` of the bench top; the design and both simulators are right.
No RTL change and no cell is needed. The proposed fix, not applied: after the window opens, wait
30 ns (longer than the receive latency) and read SEEN, still ahead of the first frame the window
checks; if SEEN_SCS of a direction is set while its window is open, turn the windows off, write
BB_SC_N again and reopen them; fail after four writes.

With the fix: the four-state simulator passes seeds 1 to 9 on release 1.4 and seed 1 on releases 1.2
and 1.3; the two-state simulator passes seeds 1 to 30 on release 1.4. The refusal checks keep their
coverage (seed 1 checks 10 frames from A and 6 from B as refused, against 8 and 0 before). Bad cases,
in the four-state simulator with the fixed bench on release 1.4: an engine that keeps SEEN_SCS across
a BB_SC_N write fails 13 checks, among them the four-write failure; an engine that grants drops
without SEEN_SCS fails 17.

7 What was not run
==================

The fixed bench was not run on other tests, nor in the two-state simulator on releases 1.2 and 1.3.
The dump holds no memory arrays, so the macro contents were not scanned for unknowns.

Fix in release 1.4.1
====================

The bench change above is ``eco/eco2_tb_reset.patch``, applied after ``eco/eco2_tb.patch`` to release
1.4.1's bench only (``eco/eco2.mk``); the benches of releases 1.0 to 1.4 stay as released, and their
core reset run keeps the race (it passes at the sign-off's seed in the two-state simulator). No RTL
change follows from this run: the design's SEEN behaviour is the interface specification's, and the
change carries release 1.4's function and ID unchanged. The sign-off's bench, coverage and mutant
checks of ``aardwolf_jam_eco2`` run with the patched bench in the release run.
