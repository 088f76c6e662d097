.. ============================================================
.. 14_eco1_bench.rst  Release 1.1 testbench runs
.. ============================================================

======================================
Run 14: release 1.1 testbench
======================================

Release 1.1 sets ERROR.TX_OVERFLOW_A and TX_OVERFLOW_B for every beat that a full transmit FIFO drops,
so an overflow after a clear is reported again, and ID reads revision 0x02 (interface specification,
section 14.2). The RTL change is ``eco/eco1_rtl.patch`` and the testbench change ``eco/eco1_tb.patch``,
both applied by ``make eco-sources`` to a copy of the released ``rtl/`` and ``tb/`` in
``build/eco1/src/``. The released files are unchanged. All runs below were made on the working tree.

1 Testbench change
==================

The testbench expects revision 0x02 in every ID read, and the reference model holds the transmit
overflow bits of release 1.1 (``jam_overflow_model``: each overflow seen at a transmit port sets the
bit, and a W1C write clears it). The overflow phase at the end of the hold run no longer expects the
second overflow to go unreported. It now expects ERROR to read 0x08 (TX_OVERFLOW_B alone), clears it
and expects 0.

Two runs were added, each chained behind a short 1.0 run with ``+then=``, because the design
description allows twelve runs and all twelve are taken. Both start again from a power-on reset of every
domain. The runs of ``eco/design_eco1.json`` are listed below.

+----------------------------------------+----------------------------------------------------------+
| Plusargs                               | Covers                                                   |
+========================================+==========================================================+
| +test=reset_core +then=overflow_eco    | core reset run of 1.0, then the new overflow run         |
+----------------------------------------+----------------------------------------------------------+
| +test=reset_tx +then=overflow_w1c      | transmit reset run of 1.0, then the clear sweep          |
+----------------------------------------+----------------------------------------------------------+
| the ten other 1.0 runs                 | unchanged plusargs                                       |
+----------------------------------------+----------------------------------------------------------+

In both new runs the ports send frames back to back faster than tx_ref (12% in overflow_eco, 15% in
overflow_w1c), outside the port models so that no credit is needed. A frame that does not reach the far
port whole lost a beat in a full transmit FIFO. The bench reads no signal inside the design, which the
sign-off rules forbid, so the drops are seen only in the transmit streams. The steps of overflow_eco are
listed below.

+----+-----------------------------------------------------------------------+--------------------------+
| #  | Step                                                                  | Expected ERROR           |
+====+=======================================================================+==========================+
| 1  | ID read                                                               | ID[15:8] = 0x02          |
+----+-----------------------------------------------------------------------+--------------------------+
| 2  | port A fast three times, each followed by a W1C of TX_OVERFLOW_B      | 0x08 each time, then 0   |
+----+-----------------------------------------------------------------------+--------------------------+
| 3  | port B fast, W1C of TX_OVERFLOW_A                                     | 0x04, then 0             |
+----+-----------------------------------------------------------------------+--------------------------+
| 4  | both fast, W1C of TX_OVERFLOW_A alone, port B fast again, W1C of both | 0x0C, 0x08, 0x0C, 0      |
+----+-----------------------------------------------------------------------+--------------------------+
| 5  | one 528-word frame per port: ERROR polled until the bit is set, then  | 0                        |
|    | cleared with at least 40 beats of the cut still to come, then 1.5 us  |                          |
|    | of fill beats at the fast rate                                        |                          |
+----+-----------------------------------------------------------------------+--------------------------+
| 6  | 40 short frames per port with three fill beats between them, both     | 0, no frame cut          |
|    | fast                                                                  |                          |
+----+-----------------------------------------------------------------------+--------------------------+
| 7  | overflow at both ports, core reset, overflow from port A              | 0, then 0x08             |
+----+-----------------------------------------------------------------------+--------------------------+

Step 5 covers beats dropped in a cut while the FIFO has room. The FIFO is not written during the cut
and drains, so the rest of the frame is dropped with room and must leave the bit clear. Steps 5 and 6
cover fill beats deleted for rate matching, more than the FIFO could hold at the fast rate.

The overflow_w1c run makes 37 trials. In each, port A sends 48 nine-word frames back to back, so port
B's transmit FIFO drops beats every few tens of beats, and TX_OVERFLOW_B is cleared with a write issued
at another time around the end of the stream (from 100 ns before the last beat to 80 ns after it, in
5 ns steps). The last dropped beat is found in port B's stream. A beat reaches the transmit FIFO at
the earliest 16 clk_core cycles after it was sampled at the receive pins (section 5), so a clear
completed before then must leave the bit set. A clear issued more than 60 ns after the beat was
sampled must leave the bit clear. The run fails unless both cases and trials between them occur. The
clk_core cycle in which the last beat is dropped cannot be seen at the pins, so the bench cannot tell
which trial's clear met it in the same cycle. A design in which the clear wins in that cycle would move
the boundary by one cycle and would pass this run.

2 Results
=========

The sign-off configuration of release 1.1 ran the bench on ``build/eco1/src`` with Verilator, the way
the sign-off runs it:

::

    make eco-sources
    signoff run signoff/aardwolf_jam_eco1.toml --only design,bench --out build/h_eco_verif/so_bench -j 4

Every run passed, and the twelve runs took 25.5 s of simulation together, under the limit of 40 s. The
result of each run is listed below, with the bench's own summary line where the run prints one.

+----------------------------------------+--------+----------------------------------------------------------+
| Run                                    | Result | Bench line                                               |
+========================================+========+==========================================================+
| test=workload                          | pass   | FIGURE throughput_pct 100.00                             |
+----------------------------------------+--------+----------------------------------------------------------+
| test=fc32                              | pass   | FIGURE latency_max_ns 95.86                              |
+----------------------------------------+--------+----------------------------------------------------------+
| test=recovery                          | pass   | BENCH PASS                                               |
+----------------------------------------+--------+----------------------------------------------------------+
| test=ledger                            | pass   | BENCH PASS                                               |
+----------------------------------------+--------+----------------------------------------------------------+
| test=reset_core,then=overflow_eco      | pass   | TX_OVERFLOW_B seen after 8 reads and cleared, 131 beats  |
|                                        |        | of the frame still to send                               |
+----------------------------------------+--------+----------------------------------------------------------+
| test=reset_ahb                         | pass   | BENCH PASS                                               |
+----------------------------------------+--------+----------------------------------------------------------+
| test=reset_rx                          | pass   | cut steps: 5 cut before H4, 4 whole, SEQ_ERRORS_BA 13    |
+----------------------------------------+--------+----------------------------------------------------------+
| test=reset_tx,then=overflow_w1c        | pass   | w1c sweep: 37 trials, 13 cleared before the last drop    |
|                                        |        | (13 set), 8 after it (8 clear), 16 near it (8 set, 8     |
|                                        |        | clear)                                                   |
+----------------------------------------+--------+----------------------------------------------------------+
| test=rate                              | pass   | FIGURE min_tx_clk_phase_ps 588                           |
+----------------------------------------+--------+----------------------------------------------------------+
| test=regs,then=test_mode               | pass   | BENCH PASS                                               |
+----------------------------------------+--------+----------------------------------------------------------+
| test=random,seed=6                     | pass   | BENCH PASS                                               |
+----------------------------------------+--------+----------------------------------------------------------+
| test=hold                              | pass   | port B after overflows: 8 frames cut, 8 whole frames     |
|                                        |        | next                                                     |
+----------------------------------------+--------+----------------------------------------------------------+

The overflow_eco part of the chained run also printed ``frames cut or lost in full transmit FIFOs: 8
at port A, 12 at port B``. The same twelve runs passed in the 4-state simulator, started directly from
the file list of ``eco/design_eco1.json`` with the kit cell models that the sign-off writes.

3 Release 1.0 testbench on the release 1.1 RTL
==============================================

The released ``tb/`` ran once against ``build/eco1/src/rtl``, with every run of ``design.json``, in
Verilator and in the 4-state simulator. Every run failed, and every failure is one of the two changes.
The errors are listed below (times from Verilator).

+--------------------------------+-------------------------------------------------------------+------------+
| Run                            | BENCH ERROR lines                                           | Cause      |
+================================+=============================================================+============+
| every run                      | 116.500 ns: ID reads 4a4d020c, expected 4a4d01 with RULES 4 | revision   |
|                                | to 12                                                       | 0x02       |
+--------------------------------+-------------------------------------------------------------+------------+
| test=regs,then=test_mode       | reset value (000) and three read/write bits checks (000):   | revision   |
|                                | register 4a4d020c, expected 4a4d010c                        | 0x02       |
+--------------------------------+-------------------------------------------------------------+------------+
| test=hold                      | 28444.500 ns: ERROR after a second overflow (00c): register | second     |
|                                | 8 (00000008), expected 0 (00000000)                         | overflow   |
|                                |                                                             | reported   |
+--------------------------------+-------------------------------------------------------------+------------+

No other check failed. The test_mode phase of the regs run, the cut-frame checks of the hold run and
every model comparison passed.

4 Release 1.1 testbench on the release 1.0 RTL
==============================================

The patched testbench ran against the released ``rtl/`` with every run of ``eco/design_eco1.json``, in
Verilator and in the 4-state simulator. Every run failed on the ID revision (4a4d010c, expected
4a4d02). The new checks failed as listed below, which shows that they catch the 1.0 behaviour. The
overflow_eco run ended with 12 errors and the overflow_w1c run with 15, one for each of the 13 trials
whose clear came before the last dropped beat.

+--------------------------------------+------------------------------------------------------------------+
| Run                                  | First BENCH ERROR lines of the change (Verilator)                |
+======================================+==================================================================+
| test=reset_core,then=overflow_eco    | 14078.500 ns: ID reads 4a4d010c, revision 02 expected            |
|                                      |                                                                  |
|                                      | 16204.500 ns: ERROR after overflow 2 at port B (00c): register 0 |
|                                      | (00000000), expected 8 (00000008)                                |
|                                      |                                                                  |
|                                      | 19420.500 ns: ERROR after overflows at both ports (00c):         |
|                                      | register 0 (00000000), expected 12 (0000000c)                    |
+--------------------------------------+------------------------------------------------------------------+
| test=reset_tx,then=overflow_w1c      | 12140.500 ns: w1c trial 0: clear done 42.5 ns before a beat      |
|                                      | dropped at the pins 11664.978 ns, TX_OVERFLOW_B reads 0          |
+--------------------------------------+------------------------------------------------------------------+
| test=hold                            | 28444.500 ns: ERROR after a second overflow from port A (00c):   |
|                                      | register 0 (00000000), expected 8 (00000008)                     |
+--------------------------------------+------------------------------------------------------------------+

5 Mutants and coverage
======================

The mutants and coverage groups ran on the patched sources with the testbench of section 1, on four
cores (14.7 minutes):

::

    signoff run signoff/aardwolf_jam_eco1.toml --only mutants,coverage --out build/h_eco_verif/so_mut -j 4

Both passed, as listed below.

+-----------------------------+------------------+---------+--------+
| Figure                      | Result           | Bar     | Status |
+=============================+==================+=========+========+
| mutants over all modules    | 28 of 30 caught  | 26      | pass   |
+-----------------------------+------------------+---------+--------+
| mutants in control logic    | 20 of 20 caught  | 14      | pass   |
+-----------------------------+------------------+---------+--------+
| RTL lines                   | 98.0% (1302 of   | 90%     | pass   |
|                             | 1328)            |         |        |
+-----------------------------+------------------+---------+--------+
| RTL branches                | 97.8% (485 of    | 90%     | pass   |
|                             | 496)             |         |        |
+-----------------------------+------------------+---------+--------+

The two survivors are 18 (a receive FIFO register file write enable stuck at 1) and 29 (the ledger's
buffer_valid clear inverted), the two that stand in run 11. One mutant of the draw lies in the changed
logic, control mutant 99 (the overflow condition of the transmit FIFO stuck at 1), and it was caught.

Three mutants of the changed logic were also made by hand in a copy of the patched RTL under
``build/h_eco_verif/manual_mutants/`` and run in the 4-state simulator with the hold run and the two new
runs. Their results are listed below.

+----------------------------------------------+---------+---------------+---------------+
| Mutant (jam_regs)                            | hold    | overflow_eco  | overflow_w1c  |
+==============================================+=========+===============+===============+
| overflow_q stuck at 0 in the level compare   | caught  | caught        | caught        |
+----------------------------------------------+---------+---------------+---------------+
| rising edge of the toggle only, so every     | passes  | caught        | caught        |
| second overflow is missed                    |         |               |               |
+----------------------------------------------+---------+---------------+---------------+
| W1C wins over a set in the same cycle        | passes  | passes        | passes        |
+----------------------------------------------+---------+---------------+---------------+

The last one is the limit stated in section 1. No run at the pins can place a clear in the clk_core
cycle of the last dropped beat and know that it did, so this rule stays unchecked by the testbench. It
is unchanged from release 1.0, whose testbench did not check it either.

6 Not checked
=============

A beat that arrives while the FIFO is full in the middle of a cut sets the bit in release 1.1. The
bench did not make that case on its own. Such beats occur only in the first cycles of a cut, before
the write side sees the room, and the stream does not tell them from the first dropped beat. The
same-cycle rule of the W1C write is not checked (section 5). The gate-level runs of the sign-off were
not made here.
