.. ============================================================
.. 16_review_bench.rst  Same-cycle W1C check, cut overflow, SOF class check
.. ============================================================

======================================================
Run 16: same-cycle W1C check and overflow inside a cut
======================================================

ERROR.TX_OVERFLOW_A and TX_OVERFLOW_B are W1C bits, and a bit set in the same clk_core cycle as its
clear stays set (interface specification, section 14.2, and section 15). Until this run no check
covered that rule: a register block in which the clear wins passed every run (run 14, section 5).
The release 1.1 testbench change, ``eco/eco1_tb.patch``, now holds a check of it, which the
overflow_w1c run makes after its clear sweep. Release 1.1 and the 1.25 GHz grade both run it, since
both take their testbench from ``build/eco1/src/tb``. The released ``rtl/`` and ``tb/`` are unchanged.

1 Same-cycle check
==================

1.1 Why at the pins
-------------------

A checker bound to ``jam_regs`` would see the set and the clear directly, but the sign-off's design
check counts every ``bind`` in the bench as a place where the bench reaches inside the design. A
trial bench with one such line failed that check:

::

    fail bench/inside: 1 places where the bench reaches inside the design: .../aardwolf_jam_tb.sv:3263 bind jam_regs

The gate-level runs have no ``jam_regs`` either, since the netlists are flat. The check is therefore
made from the pins, and it runs unchanged on RTL and on netlists. Like the bench's other checks, it
reports through the bench's own error count.

1.2 Method
----------

The bench cannot see the clk_core cycle in which a beat is dropped, but it can make that cycle the
same in two trials. A trial stops every clock but hclk and starts them again at fixed delays from an
hclk rising edge, with the receive clocks stopped 80 ns earlier so that both FIFOs of the lane drain
to the same level. The sending port then sends one 256-word frame 15% fast, eight IDLE words and a
16-word frame, so the transmit FIFO of the far port drops a beat and cuts the long frame. Each trial
is run twice: once with a read of ERROR, and once with a W1C write of the bit issued one hclk earlier.
The AHB slave spends one more hclk cycle on a write's data phase, so both accesses reach the register
in the same clk_core cycle. The read returns the bit as it stood before that cycle, and the write
clears it at the end of that cycle. The outcomes are read as listed below.

+------------+-----------------------+--------------------------------------------------------------+
| Read       | Bit after the write   | Meaning                                                      |
+============+=======================+==============================================================+
| 0          | 1                     | every set falls into the write's cycle or later, as required |
+------------+-----------------------+--------------------------------------------------------------+
| 0          | 0                     | a set in the write's cycle was lost: the check fails         |
+------------+-----------------------+--------------------------------------------------------------+
| 1          | 0                     | every set came before the write's cycle                      |
+------------+-----------------------+--------------------------------------------------------------+
| 1          | 1                     | sets came before the write's cycle and in it or later        |
+------------+-----------------------+--------------------------------------------------------------+

Between trials all restarted clocks move against hclk in steps of 0.25 ns, shorter than a clk_core
period, which moves the access across the stream one cycle at a time. A search on reads alone
(11 trials) finds the step where the read turns from 0 to 1, and reads and writes are then made
on two steps each side of it. At the last step that reads 0 the write falls into the cycle of the
first set. When the write of the next step leaves the bit clear, that set was the only one, so the
trial before met the same-cycle case. Every trial must also give the same cut frame at the far port,
to the word and to the picosecond, or the run fails. The settings are listed below.

+---------------------------+--------------------------------------------+
| Setting                   | Value                                      |
+===========================+============================================+
| episodes                  | port A to B (tx_ref delay 0.05 ns), port B |
|                           | to A (0.65 ns)                             |
+---------------------------+--------------------------------------------+
| sending rate              | 15% above 64GFC                            |
+---------------------------+--------------------------------------------+
| access window             | 40 to 140 ns after the restart             |
+---------------------------+--------------------------------------------+
| step                      | 0.25 ns                                    |
+---------------------------+--------------------------------------------+
| trials                    | 38 per run (19 per episode)                |
+---------------------------+--------------------------------------------+
| simulated time added      | 17 us (about 1.1 s in Verilator)           |
+---------------------------+--------------------------------------------+

The run fails unless at least one episode meets the same-cycle case. In every run below both did.

2 Beat at a full FIFO inside a cut
==================================

A beat of a cut that arrives while the transmit FIFO is full sets TX_OVERFLOW (section 14.2). No run
produces it at 64GFC, and the design cannot reach it there from the ports. The write side of the
32-beat FIFO registers its full flag each clk_core cycle from the read pointer after a two-flop
synchronizer. If a beat is written in cycle a and fills the FIFO, the beats of cycles a+1 and a+2 are
both dropped only if the synchronized read pointer reads the same in cycles a-1, a and a+1, that is
if it stands still for two clk_core periods. At 64GFC the read side takes a beat every 1.176 ns, as
listed below, so the pointer always moves within two periods, and a cut holds at most one beat that
met a full FIFO. The beats after it find room and are dropped without setting the bit.

+-----------------------------+-----------------+-----------------+
| Figure                      | clk_core        | clk_core        |
|                             | 0.889 ns        | 0.8 ns          |
+=============================+=================+=================+
| read side, 64GFC            | 1.32 periods    | 1.47 periods    |
+-----------------------------+-----------------+-----------------+
| pointer must stand for      | 1.78 ns         | 1.60 ns         |
+-----------------------------+-----------------+-----------------+
| read side, 32GFC            | 2.65 periods    | 2.94 periods    |
+-----------------------------+-----------------+-----------------+
| receive beats at 32GFC, 15% | 2.30 periods    | 2.56 periods    |
| fast                        |                 |                 |
+-----------------------------+-----------------+-----------------+

At 32GFC the read pointer can stand for two periods, but beats from a 32GFC receive port come at
most every other cycle, which would need it to stand for four. The exception is the four beats that
the receive FIFO reads on consecutive cycles after an SOF beat (section 5). If such a burst meets a
full FIFO at 32GFC, its second beat can be the first drop and its third the second one. No run
overflows a FIFO at 32GFC, so that case was not produced.

A scratch copy of ``jam_tx_fifo`` that printed every dropped beat, with its alignment and frame
state, ran the three overflow runs at both clock periods. The drops are counted below.

+-------------------------------------+------------------+------------------+
| Run                                 | 0.889 ns: drops, | 0.8 ns: drops,   |
|                                     | inside a cut     | inside a cut     |
+=====================================+==================+==================+
| test=reset_core,then=overflow_eco   | 12, 0            | 12, 0            |
+-------------------------------------+------------------+------------------+
| test=reset_tx,then=overflow_w1c     | 224, 0           | 263, 0           |
+-------------------------------------+------------------+------------------+
| test=hold                           | 13, 0            | 13, 0            |
+-------------------------------------+------------------+------------------+

3 Hand-made mutant
==================

``tests/cases/jam_regs_clear_wins.patch`` lets a W1C write win over a set of the same cycle:

::

    error <= (error | error_set) & ~reg_wdata[7:0];

It was applied to a scratch copy of the patched sources and the bench was built in Verilator with the
options of the sign-off's bench build:

::

    make eco-sources
    mkdir -p build/h_tb/mutant && cp -r build/eco1/src/rtl build/eco1/src/tb build/h_tb/mutant/
    patch -d build/h_tb/mutant -p1 < tests/cases/jam_regs_clear_wins.patch
    build/h_tb/obj_mut/bench +verilator+seed+1 +test=reset_tx +then=overflow_w1c +period_ns=0.88889

The mutant failed at both periods, and release 1.1's RTL passed the same runs. The lines at
0.889 ns are listed below. At 0.8 ns the mutant gave the same four errors, at 94.75, 95.00, 90.75 and
91.00 ns after the restart.

::

    mutant:
    BENCH ERROR 43320.500 ns: cycle episode 0: TX_OVERFLOW_B cleared by a W1C write 91.75 ns after the restart, though no set came before the write's cycle
    BENCH ERROR 44240.500 ns: cycle episode 0: TX_OVERFLOW_B cleared by a W1C write 92.00 ns after the restart, though no set came before the write's cycle
    BENCH ERROR 51876.500 ns: cycle episode 1: TX_OVERFLOW_A cleared by a W1C write 82.75 ns after the restart, though no set came before the write's cycle
    BENCH ERROR 52778.500 ns: cycle episode 1: TX_OVERFLOW_A cleared by a W1C write 83.00 ns after the restart, though no set came before the write's cycle
    4 errors
    BENCH FAIL

    release 1.1:
    cycle episode 0: port A to B, tx_ref delay 0.05 ns, first read of 1 at 92.25 ns, cut after 141 words; reads 0011, bit after writes 1100
    cycle episode 1: port B to A, tx_ref delay 0.65 ns, first read of 1 at 83.25 ns, cut after 123 words; reads 0011, bit after writes 1100
    cycle trials: 38, W1C clears in the cycle of a single set: 2 of 2 episodes
    BENCH PASS

The clear sweep of run 14, which runs first in the same run, passed on the mutant as before. Only
the new check catches it.

4 Sign-off runs
===============

The changed bench ran in both configurations, as listed below:

::

    make eco-sources
    signoff run signoff/aardwolf_jam_eco1.toml --only design,bench --out build/h_tb/so_eco1 -j 3
    signoff run signoff/aardwolf_jam_1250.toml --only design,bench,coverage --out build/h_tb/so_1250 -j 3
    signoff run signoff/aardwolf_jam_1250.toml --only mutants --out build/h_tb/so_1250_mut -j 4

The results are listed below. Every run of the bench passed in both, the grade's at period_ns = 0.8.

+------------------------------+---------------------+---------------------+
| Item                         | Release 1.1         | Grade, 0.8 ns       |
+==============================+=====================+=====================+
| design                       | pass, 14 of 14      | pass, 14 of 14      |
+------------------------------+---------------------+---------------------+
| bench                        | pass, 12 of 12 runs | pass, 12 of 12 runs |
+------------------------------+---------------------+---------------------+
| FIGURE throughput_pct        | 100.00              | 100.00              |
+------------------------------+---------------------+---------------------+
| FIGURE cycles                | 13838               | 15375               |
+------------------------------+---------------------+---------------------+
| FIGURE latency_max_ns        | 60.44 (max 95.86)   | 58.64 (max 94.27)   |
+------------------------------+---------------------+---------------------+
| rtl_simulation_s             | 28.0                | 27.7                |
+------------------------------+---------------------+---------------------+
| coverage, lines              | not run             | 98.0% (1302 of      |
|                              |                     | 1328)               |
+------------------------------+---------------------+---------------------+
| coverage, branches           | not run             | 97.8% (485 of 496)  |
+------------------------------+---------------------+---------------------+
| mutants, all modules         | not run             | 27 of 30 (bar 26)   |
+------------------------------+---------------------+---------------------+
| mutants, control logic       | not run             | 20 of 20 (bar 14)   |
+------------------------------+---------------------+---------------------+

The overflow_w1c run took 3.7 s in Verilator at 0.889 ns and 4.6 s at 0.8 ns, against 2.6 s in
run 14. The grade's mutant group took 715 s. Its survivors are 18 and 29, the two of run 14, and 7, a
stuck class check in the SOF decoder of ``jam_rx_front`` (``class_ok`` stuck at 1). The release 1.1
sign-off caught mutant 7 in its fc32 run. Its fc32 run, repeated from the grade's mutant build, failed
with 27 errors at period_ns = 0.88889 and passed at 0.8, so the period lets it survive and the bench
change does not. Section 7 adds a check that catches it.

5 Gate-level build
==================

The same bench was built in Verilator against release 1.1's synthesized netlist, in the flat form
and with the macro models that the release 1.1 sign-off wrote for its gate-level group, and it ran
the overflow_w1c run twice. Both passed, with the same-cycle case met in both episodes.

+----------------------------------+----------+-------------------+--------+---------+
| Run                              | Period   | Start             | Result | Time    |
+==================================+==========+===================+========+=========+
| test=reset_tx,then=overflow_w1c  | 0.889 ns | random, seed 3    | pass   | 47 s    |
+----------------------------------+----------+-------------------+--------+---------+
| test=reset_tx,then=overflow_w1c  | 0.8 ns   | all ones          | pass   | 41 s    |
+----------------------------------+----------+-------------------+--------+---------+

6 Not checked
=============

The sign-off's gate-level group was not run, nor the bench on the routed netlists or on the grade's
own synthesis. The other eleven runs were not repeated on gates here. The check takes the alignment
of the read and write strobes from the RTL of the AHB slave. A change of the mailbox that moved the
read a cycle later would keep the check passing on a correct design but would stop it meeting the
same-cycle case, and the count printed at the end of the run would then overstate it. A beat of a cut
that meets a full FIFO was not produced (section 2). The mutants of release 1.1's configuration were
not run again.

7 SOF class check
=================

The grade's sign-off record run left one mutant alive that release 1.1's had caught: the class check
of the receive front end's SOF decoder stuck at 1 (mutant 7), so that an SOF code of a class that
the interface specification, section 3, does not list starts a frame. The specification says that
outside a frame every ordered set that it does not list is forwarded, and that a data word is a stray
word. The release 1.1 testbench change now ends the fc32 run with a sweep of the three class 4 SOF
codes of FC-FS (0xBCB51919, 0xBCB55959, 0xBCB53939), each sent from each port in word 0 and in word 1
of a beat and followed by a whole frame body and an EOF. Each must leave the far port once, in the
same word, with IDLE in place of every body word, and STRAY_WORDS must rise by the body's beats while
FRAMES stays. The sweep also runs alone at 64GFC as +test=sof_class.

``tests/cases/rx_front_class_ok_stuck.patch`` is the hand-made form of mutant 7. It was applied to a
scratch copy of ``build/eco1/src`` and both were run in the simulator with the kit's RVT cell models,
at both periods:

+----------------------------+-----------+------------------------------------------------+
| Run                        | Period    | Result                                         |
+============================+===========+================================================+
| sof_class, release 1.1 RTL | 0.889 ns  | 12 unlisted SOFs sent, 0 failed, BENCH PASS    |
+----------------------------+-----------+------------------------------------------------+
| sof_class, release 1.1 RTL | 0.8 ns    | 12 unlisted SOFs sent, 0 failed, BENCH PASS    |
+----------------------------+-----------+------------------------------------------------+
| fc32, release 1.1 RTL      | 0.889 ns  | 0 failed, BENCH PASS, latency at most 95.86 ns |
+----------------------------+-----------+------------------------------------------------+
| fc32, release 1.1 RTL      | 0.8 ns    | 0 failed, BENCH PASS, latency at most 94.03 ns |
+----------------------------+-----------+------------------------------------------------+
| sof_class, mutant          | 0.889 ns  | 80 errors, BENCH FAIL                          |
+----------------------------+-----------+------------------------------------------------+
| sof_class, mutant          | 0.8 ns    | 80 errors, BENCH FAIL                          |
+----------------------------+-----------+------------------------------------------------+
| fc32, mutant               | 0.8 ns    | 61 failed class checks, 80 errors, BENCH FAIL  |
+----------------------------+-----------+------------------------------------------------+

The first errors of the mutant's fc32 run:

::

    BENCH ERROR 8978.295 ns: SOF class: bcb51919 in word 0 from port A with a 7-word body: port B sent 7 data words, expected IDLE in their place
    BENCH ERROR 9012.500 ns: SOF class: bcb51919 in word 0 from port A with a 7-word body: STRAY_WORDS rose by 0, expected 4
    BENCH ERROR 9012.500 ns: SOF class: bcb51919 in word 0 from port A with a 7-word body: FRAMES rose by 1, expected no frame

The sign-off's bench group of release 1.1 (lock, design and bench in Verilator) passed with the
change: 19 of 19 items, throughput 100%, latency at most 60.44 ns. Whether the sign-off's own
mutant 7 now fails is shown by the release run's mutants group, not by this run.
