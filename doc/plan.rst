.. ============================================================
.. plan.rst  Specification, floorplan and clocking
.. ============================================================

=====================================
Aardwolf-JAM plan
=====================================

1 Design
========

Aardwolf-JAM is a link jammer for one Fibre Channel link running at 64GFC or 32GFC. It sits inline
between two ports, A and B, and passes their 64-bit beats in both directions. On the way it can drop
frames, corrupt their payload and withhold R_RDY primitives, as selected by value/mask rules on the frame
header. A credit engine keeps every drop and every withheld R_RDY within what the ports' own BB_SCs and
BB_SCr exchange can recover, so the link is disturbed but never left short of credit for good.

The block is built in ASAP7 and closes at a 1.125 GHz core clock (888.89 ps) in three modes, ``fc64``,
``fc32`` and ``shift``, on one layout. The storage-network exerciser ASIC places four copies, one per
monitored link, each beside its own PCS/FEC macro.

The behaviour seen at the ports and registers is specified in the Aardwolf-JAM interface specification.
This document covers the structure, clocking, floorplan and budgets. Figures marked as derived are
computed from the planned numbers below and will be replaced by measured ones as the runs are made.

2 Levels and names
==================

The block is one hardened level, implemented flat. The top module, the level and its sign-off
configuration share the name ``aardwolf_jam``. The rule count per direction is the parameter ``RULES``,
planned at 8 and accepted from 4 to 12. It is set after the first synthesis to the value whose netlist,
the 14 macros included, comes nearest 50,000 instances. The RTL as built sets it to 12.

The planned size of about 50,000 instances was an estimate made before any synthesis. The first
synthesis (Run 1: first cell count and RULES) counted 49,747 instances at RULES = 12 on the RTL as it
then stood, about 1,110 a rule over both lanes; the RTL at freeze synthesized to 43,986 (release 1.0's
sign-off), and every release since has 44,000 to 44,300. The corrected estimate of the block's size is
therefore about 44,000 instances at RULES = 12, the 14 macros included, and it is the figure that the
later sections' floorplan, power and run-time estimates take. It is 12% under the statement of work's
about 50,000, which stays an open item.

Each direction is one instance of ``jam_lane``. Lane AB (``u_lane_ab``) carries the frames of port A to
port B, and lane BA (``u_lane_ba``) the reverse. The credit engine, the ledgers, the registers, the AHB
slave and the transmit clock generators sit at the top level.

3 Interfaces
============

Port names are fixed, because the sign-off limits match them by prefix. The ports of the block are
listed below.

+----------------------+----------------------------------------------------------+-------------+
| Group                | Ports                                                    | Clock       |
+======================+==========================================================+=============+
| Port A receive       | a_rx_data[63:0], a_rx_ctrl[1:0], a_rx_valid (67 inputs)  | rx_clk_a    |
+----------------------+----------------------------------------------------------+-------------+
| Port B receive       | b_rx_data[63:0], b_rx_ctrl[1:0], b_rx_valid (67 inputs)  | rx_clk_b    |
+----------------------+----------------------------------------------------------+-------------+
| Port A transmit      | a_tx_data[63:0], a_tx_ctrl[1:0], a_tx_valid (67 outputs) | a_tx_clk    |
|                      | and the forwarded clock a_tx_clk                         |             |
+----------------------+----------------------------------------------------------+-------------+
| Port B transmit      | b_tx_data[63:0], b_tx_ctrl[1:0], b_tx_valid (67 outputs) | b_tx_clk    |
|                      | and the forwarded clock b_tx_clk                         |             |
+----------------------+----------------------------------------------------------+-------------+
| AHB-Lite slave       | ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite,  | hclk        |
|                      | ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready (inputs),   |             |
|                      | ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0] (outputs)     |             |
+----------------------+----------------------------------------------------------+-------------+
| Triggers             | trig_ab[15:0], trig_ba[15:0]                             | clk_core    |
+----------------------+----------------------------------------------------------+-------------+
| Clocks               | clk_core, hclk, rx_clk_a, rx_clk_b, tx_ref               |             |
+----------------------+----------------------------------------------------------+-------------+
| Resets, active low   | core_rst_n, hresetn, rx_rst_a_n, rx_rst_b_n, tx_rst_n    | own domain  |
+----------------------+----------------------------------------------------------+-------------+
| Test                 | test_mode, scan_en, scan_in[15:0], scan_out[15:0]        | shift       |
+----------------------+----------------------------------------------------------+-------------+

A beat holds two 32-bit transmission words, and ``ctrl[i]`` marks word ``i`` as an ordered set. The
beat format, the registers and every rule that verification needs are given in the Aardwolf-JAM
interface specification.

4 Clocks and modes
==================

4.1 Clocks
----------

Every clock and port delay in the constraints belongs to one of the modes ``fc64``, ``fc32`` and
``shift``. The clocks are listed below with their constraint names and periods in ps.

+--------------------+--------------------------------+---------+---------+-------+-----------------------+
| Clock              | Source                         | fc64    | fc32    | shift | Relation              |
+====================+================================+=========+=========+=======+=======================+
| clk_core           | port clk_core                  | 888.89  | 888.89  | 4000  | main                  |
+--------------------+--------------------------------+---------+---------+-------+-----------------------+
| rx_clk_a, rx_clk_b | ports                          | 1176.47 | 2352.94 | 4000  | asynchronous          |
+--------------------+--------------------------------+---------+---------+-------+-----------------------+
| tx_ref             | port tx_ref                    | 1176.47 | 1176.47 | 4000  | asynchronous          |
+--------------------+--------------------------------+---------+---------+-------+-----------------------+
| tx_div_a, tx_div_b | divide-by-two register of each | 2352.94 | 2352.94 |       | generated from tx_ref |
|                    | port, where named              |         |         |       |                       |
+--------------------+--------------------------------+---------+---------+-------+-----------------------+
| tx_clk_a, tx_clk_b | glitch-free mux output of each | 1176.47 | 2352.94 | 4000  | generated from tx_ref |
|                    | port                           |         |         |       |                       |
+--------------------+--------------------------------+---------+---------+-------+-----------------------+
| a_tx_clk, b_tx_clk | forwarded clock output ports   | 1176.47 | 2352.94 | 4000  | generated from        |
|                    |                                |         |         |       | tx_clk_a, tx_clk_b    |
+--------------------+--------------------------------+---------+---------+-------+-----------------------+
| hclk               | port hclk                      | 2000    | 2000    | 4000  | asynchronous          |
+--------------------+--------------------------------+---------+---------+-------+-----------------------+

Each port has its own divide-by-two register on tx_ref and its own glitch-free mux, both placed at the
middle of that port's transmit pins. The mux selects tx_ref for 64GFC or tx_ref/2 for 32GFC from a rate
bit held in the clock generator on tx_ref. Only ``tx_rst_n`` resets that bit, to 64GFC, so a core or AHB
reset never changes the line rate. The forwarded clock is the mux output, buffered to its port. In
``shift`` every clock port is driven at 250 MHz, ``test_mode`` forces tx_ref through both muxes, and
``scan_en`` and ``test_mode`` are 1.

4.2 Clock budgets
-----------------

Timing is closed for setup at SS (0.63 V, 100 C) and for hold at SS and FF. Setup uncertainty is 3% of
each period and hold uncertainty is 8 ps. The derived time left for clock-to-output, logic, wire and
setup in one cycle is given below in ps.

+---------------------------------------------+------------+---------+-------------+---------+
| Clocks                                      | Modes      | Period  | Setup       | Left    |
|                                             |            |         | uncertainty |         |
+=============================================+============+=========+=============+=========+
| clk_core                                    | fc64, fc32 | 888.89  | 26.67       | 862.22  |
+---------------------------------------------+------------+---------+-------------+---------+
| rx_clk_a/b, tx_ref, tx_clk_a/b, a/b_tx_clk  | fc64       | 1176.47 | 35.3        | 1141.17 |
+---------------------------------------------+------------+---------+-------------+---------+
| tx_ref                                      | fc32       | 1176.47 | 35.3        | 1141.17 |
+---------------------------------------------+------------+---------+-------------+---------+
| rx_clk_a/b, tx_clk_a/b, a/b_tx_clk,         | fc32       | 2352.94 | 70.6        | 2282.34 |
| tx_div_a/b                                  |            |         |             |         |
+---------------------------------------------+------------+---------+-------------+---------+
| hclk                                        | fc64, fc32 | 2000    | 60          | 1940    |
+---------------------------------------------+------------+---------+-------------+---------+
| every clock                                 | shift      | 4000    | 120         | 3880    |
+---------------------------------------------+------------+---------+-------------+---------+

The 588 ps limit on mux phases is half the tx_ref period, so the mux may never shorten a phase of its
faster input while it switches.

4.3 Port budgets
----------------

The external delays of each interface leave the derived budgets below inside the block, in ps. Port
clocks are the clocks at the block's pins, so the insertion delay of the launching or capturing tree
counts against these figures.

+-------------------------+------------+---------+----------+-----------+--------------+
| Ports                   | Modes      | Period  | External | Left      | Left after   |
|                         |            |         | delay    |           | uncertainty  |
+=========================+============+=========+==========+===========+==============+
| a_rx_*, b_rx_* inputs   | fc64       | 1176.47 | 420      | 756.47    | 721.17       |
+-------------------------+------------+---------+----------+-----------+--------------+
| a_rx_*, b_rx_* inputs   | fc32       | 2352.94 | 840      | 1512.94   | 1442.34      |
+-------------------------+------------+---------+----------+-----------+--------------+
| a_tx_*, b_tx_* outputs  | fc64       | 1176.47 | 420      | 756.47    | 721.17       |
+-------------------------+------------+---------+----------+-----------+--------------+
| a_tx_*, b_tx_* outputs  | fc32       | 2352.94 | 840      | 1512.94   | 1442.34      |
+-------------------------+------------+---------+----------+-----------+--------------+
| ahb_* inputs, outputs   | fc64, fc32 | 2000    | 1000     | 1000      | 940          |
+-------------------------+------------+---------+----------+-----------+--------------+
| trig_* outputs          | fc64, fc32 | 888.89  | 480      | 408.89    | 382.22       |
+-------------------------+------------+---------+----------+-----------+--------------+
| every port              | shift      | 4000    | 1000     | 3000      | 2880         |
+-------------------------+------------+---------+----------+-----------+--------------+

Three consequences set the placement of the port registers.

* The minimum external delay is 0, so a receive input path must be longer than the insertion delay of
  its capturing receive tree plus 8 ps and the flop's hold time. Receive trees are therefore kept
  shallow and local, and the input registers sit next to their pins.
* Transmit outputs are captured against the forwarded clock at its own pin. The output registers and the
  forwarded clock share the mux, so only the difference of their branches counts. That difference plus
  clock-to-output and wire must stay within 721 ps (fc64), and for hold the data must not reach the pin
  earlier than the forwarded clock plus 8 ps.
* The trigger outputs leave 382 ps for the clk_core insertion at the trigger registers, their
  clock-to-output and the wire to the top edge. The trigger registers sit at the top edge, and the
  clk_core tree is built so that its insertion there stays well below the 350 ps cap.

4.4 Scan
--------

The block has full scan and clock gating throughout. In ``shift`` the 16 chains are balanced and follow
the clock domains, and a chain that crosses domains gets a lockup latch. Reset synchronizers and the
transmit clock muxes' control flops are bypassed in test mode and are not scanned. The clock
generators' rate registers are scan flops: test mode holds each transmit clock to tx_ref whatever they
hold (section 16.4). Every other register is a scan flop, and no chain ends on the first stage of a
synchronizer. Each scan output is its chain's last flop ANDed with ``scan_en``, so it reads 0 outside
shift, from power-up and through every reset.

5 Units and pipeline
====================

5.1 Units
---------

One module is written per file. The units and their first cell estimates at ``RULES = 8`` are listed
below. Rows marked x2 give the figure for both instances together.

+-----------------+-----------+-----------------------------------------------------------------+--------+
| Unit            | Clock     | Function                                                        | Cells  |
+=================+===========+=================================================================+========+
| jam_rx_front    | rx_clk    | input register, ordered-set and SOF/EOF delineation, CRC-32     | 3,000  |
|                 |           | check over 64 bits per cycle, beat tags                         |        |
+-----------------+-----------+-----------------------------------------------------------------+--------+
| jam_rx_fifo     | rx, core  | 32 x 92 two-clock FIFO on two fakeregfile_32x46, Gray pointers, | 600    |
|                 |           | SOF hold                                                        |        |
+-----------------+-----------+-----------------------------------------------------------------+--------+
| jam_matcher     | clk_core  | 96-bit key, RULES value/mask/action registers, compare,         | 9,000  |
|                 |           | priority, 16 trigger lines                                      |        |
+-----------------+-----------+-----------------------------------------------------------------+--------+
| jam_xtrack      | clk_core  | 512 exchanges in two fakeram_256x64, read-modify-write per      | 1,500  |
|                 |           | frame with bypass of writes in flight                           |        |
+-----------------+-----------+-----------------------------------------------------------------+--------+
| jam_tx_edit     | clk_core  | delay line to the decision, payload corruption with the CRC     | 4,000  |
|                 |           | difference, ordered-set replacement                             |        |
+-----------------+-----------+-----------------------------------------------------------------+--------+
| jam_tx_fifo     | core, tx  | 32 x 92 two-clock FIFO on two fakeregfile_32x46, fill-beat      | 800    |
|                 |           | deletion and insertion                                          |        |
+-----------------+-----------+-----------------------------------------------------------------+--------+
| jam_credit      | clk_core  | BB credit, withheld R_RDYs, counts modulo 2^BB_SC_N both ways,  | 2,500  |
|                 |           | refusal limits, one-cycle update                                |        |
+-----------------+-----------+-----------------------------------------------------------------+--------+
| jam_ledger (x2) | clk_core  | 4096 two-bit records in one fakeram7_256x32 each                | 800    |
+-----------------+-----------+-----------------------------------------------------------------+--------+
| jam_regs        | clk_core  | control and status, statistics counters, register bus           | 5,000  |
+-----------------+-----------+-----------------------------------------------------------------+--------+
| jam_ahb         | hclk      | AHB-Lite slave and its request/acknowledge mailbox              | 500    |
+-----------------+-----------+-----------------------------------------------------------------+--------+
| jam_txclk (x2)  | tx_ref    | divider, glitch-free mux, test bypass, forwarded clock          | 50     |
+-----------------+-----------+-----------------------------------------------------------------+--------+

The two lanes come to about 38,000 cells and the shared units to about 9,000. Each unit holds its own
registers on the 32-bit register bus from ``jam_regs``, so the rule storage sits beside its compare logic
and only the bus crosses the L. Every macro, clock gate, synchronizer and the clock mux is held in a
wrapper (``jam_rf_32x46``, ``jam_ram_256x64``, ``jam_ram_256x32``, ``jam_icg``, ``jam_sync``,
``jam_reset_sync``, ``jam_clk_mux``).

5.2 Pipeline
------------

The core path has a fixed latency and never stalls, so it accepts one beat per direction in every
clk_core cycle. The read side of each receive FIFO holds a beat that carries an SOF until four beats,
that one included, are stored, and then reads the four on consecutive cycles. It counts against the
write pointer of the cycle before, so the hold may last one core cycle longer but never ends early. The
header is therefore complete in cycle 5 in both rate modes, although at 32GFC beats arrive only once in
2.65 core cycles. The stages as built, counted from the cycle in which the receive FIFO presents a beat,
are listed below.

+---------+-----------------------------------------------------------------------+
| Cycle   | Stage                                                                 |
+=========+=======================================================================+
| 0       | receive FIFO read                                                     |
+---------+-----------------------------------------------------------------------+
| 1       | core input register, HOLD sampled with the beat                       |
+---------+-----------------------------------------------------------------------+
| 2-4     | header beats captured, key complete in cycle 5                        |
+---------+-----------------------------------------------------------------------+
| 5-7     | rule compare, priority, action and trigger registers                  |
+---------+-----------------------------------------------------------------------+
| 5-11    | exchange read (issued when OX_ID arrives), entry update, bypass,      |
|         | write back after the final action                                     |
+---------+-----------------------------------------------------------------------+
| 8       | trigger at the pins, decision meets the delayed SOF beat              |
+---------+-----------------------------------------------------------------------+
| 9-10    | credit engine event registered, then resolved                         |
+---------+-----------------------------------------------------------------------+
| 11-12   | engine answer, drop, ordered-set replacement and corruption decided,  |
|         | then the data edited with the CRC difference                          |
+---------+-----------------------------------------------------------------------+
| 13-15   | transport registers across the L                                      |
+---------+-----------------------------------------------------------------------+
| 16      | transmit FIFO write                                                   |
+---------+-----------------------------------------------------------------------+

The pass-through latency is 16 cycles (14.2 ns, derived) of the 20-cycle limit, which leaves four cycles
for transport registers that placement may add. The SOF hold costs at most three receive cycles and one
core cycle in the FIFO (4.4 ns at 64GFC, 7.9 ns at 32GFC, derived) and none of the pass-through budget,
which counts from the read. Lane AB crosses three spans of 60 to 105 um (receive FIFO to matcher,
matcher to the junction, junction to port B's transmit FIFO), and lane BA the same in reverse. Cycles 13
to 15 carry their transport registers.

5.3 Beat format
---------------

The receive front end tags every beat, and the receive FIFO carries the 92 bits listed below.

+---------+----------------------------------------------------------------------+
| Bits    | Field                                                                |
+=========+======================================================================+
| [63:0]  | word 1 and word 0 as received                                        |
+---------+----------------------------------------------------------------------+
| [65:64] | ordered-set flag of each word                                        |
+---------+----------------------------------------------------------------------+
| [67:66] | SOF of each word                                                     |
+---------+----------------------------------------------------------------------+
| [69:68] | EOF of each word, the first ordered set inside a frame               |
+---------+----------------------------------------------------------------------+
| [71:70] | frame word of each word, between SOF and EOF                         |
+---------+----------------------------------------------------------------------+
| [73:72] | CRC failure, set on the EOF of a frame whose CRC check failed        |
+---------+----------------------------------------------------------------------+
| [76:74] | kind of word 0 (0 other, 1 R_RDY, 2 BB_SCs, 3 BB_SCr, 4 LR, 5 LRR,   |
|         | 6 SOF, 7 EOF)                                                        |
+---------+----------------------------------------------------------------------+
| [79:77] | kind of word 1                                                       |
+---------+----------------------------------------------------------------------+
| [82:80] | index of word 0 in its frame (0 to 5 for H0 to H5, 6 for the next    |
|         | word, 7 for later words and words outside frames)                    |
+---------+----------------------------------------------------------------------+
| [85:83] | index of word 1                                                      |
+---------+----------------------------------------------------------------------+
| [86]    | a data word outside a frame in the beat                              |
+---------+----------------------------------------------------------------------+
| [87]    | word 0 is the frame's CRC word (word 1 is its EOF)                   |
+---------+----------------------------------------------------------------------+
| [88]    | word 1 is the frame's CRC word (word 0 of the next beat is its EOF)  |
+---------+----------------------------------------------------------------------+
| [91:89] | zero                                                                 |
+---------+----------------------------------------------------------------------+

The CRC word is marked by the EOF that follows it, so a beat whose word 1 is a frame word waits in the
front end's output register until the next beat is written. Beats that arrive back to back are not
delayed by this. The transmit FIFO has the same width and takes the edited words, the ordered-set
flags, a frame-open flag in [66], a fill flag in [67] and an SOF flag in [68], with the rest at zero.

5.4 Throughput
--------------

At 64GFC a port delivers 850 M beats/s, so the PCS fills 850/1125 = 75.6% of core cycles (derived). At
32GFC the share is 425/1125 = 37.8%. The SOF hold reads four beats in a burst and the core then catches
up with the receive clock, because it reads faster than the port writes. The sustained workload run
must show that every offered beat is forwarded.

6 Memories
==========

6.1 Macros
----------

Fourteen macros are used, seven per direction, with the masters of the ASAP7 platform. Their sizes and
planned powers are listed below.

+-------------------+------------------+-------+-----------+------------+---------------------------------+
| Master            | Size (um)        | Count | Area      | Power each | Use                             |
|                   |                  |       | (um2)     | (mW)       |                                 |
+===================+==================+=======+===========+============+=================================+
| fakeram_256x64    | 16.72 x 42.0     | 4     | 2,809     | 3.0        | exchange entries 0-255 and      |
|                   |                  |       |           |            | 256-511 of each lane            |
+-------------------+------------------+-------+-----------+------------+---------------------------------+
| fakeram7_256x32   | 8.36 x 42.0      | 2     | 702       | 2.0        | one ledger per direction        |
+-------------------+------------------+-------+-----------+------------+---------------------------------+
| fakeregfile_32x46 | 6.08 x 16.8      | 8     | 817       | 1.5        | receive and transmit FIFOs, two |
|                   |                  |       |           |            | per FIFO                        |
+-------------------+------------------+-------+-----------+------------+---------------------------------+
| total             |                  | 14    | 4,328     |            | 28 mW in all (derived)          |
+-------------------+------------------+-------+-----------+------------+---------------------------------+

The instances are ``u_rx_fifo/u_ram_lo`` and ``u_ram_hi``, ``u_xtrack/u_ram_lo`` and ``u_ram_hi``,
``u_tx_fifo/u_ram_lo`` and ``u_ram_hi`` in each lane, and ``u_ledger_ab/u_ram`` and
``u_ledger_ba/u_ram`` at the top. Each macro has its own behavioural model with the exact pin names of
its LEF, since the shipped model of the register file has wrong ports.

6.2 Macro timing and placement
------------------------------

The Liberty views of the macros are typical only, so their timing carries a 10% derate and every power
figure that uses them is an estimate. The read data leaves the macro 218 ps after the clock, or 240 ps
derated, and is registered before any logic. At clk_core this leaves 862 - 240 = 622 ps (derived) for
the wire to the capturing register and its setup. The pins are on the macro's left edge on M4 and need
about 50 ps of hold at every corner, so the address, data and enable paths get hold buffering.

M4 runs horizontally, so a macro may only be placed R0, MY, MX or R180. It then stands upright, with its
pin edge turned toward the logic it serves. R90 and its variants leave the pins without access.

6.3 FIFO depths
---------------

Every FIFO is 32 beats deep, the depth of its two register files side by side (92 bits). Each side sees
the other side's pointer through a two-flop synchronizer, about three cycles of its own clock late. The
derived occupancy bounds below show that 32 beats are enough. Both ends of the link keep their clocks
within the usual 100 ppm, so the receive clock and tx_ref differ by at most 200 ppm.

+-----------------------------------------+------------------------------------------------------+
| Quantity                                | Derived value                                        |
+=========================================+======================================================+
| longest frame                           | 537 words (SOF, 6 header, 528 payload, CRC, EOF),    |
|                                         | 269 beats                                            |
+-----------------------------------------+------------------------------------------------------+
| clock drift over the longest frame      | 269 x 200 ppm = 0.054 beat                           |
+-----------------------------------------+------------------------------------------------------+
| receive FIFO, SOF hold                  | SOF beat and three more, plus about three beats      |
|                                         | written while the pointer crosses: 7 beats at most   |
+-----------------------------------------+------------------------------------------------------+
| transmit FIFO, frame start threshold 6  | 3 beats of pointer crossing, 2 beats of arrival      |
|                                         | jitter through the core, 1 beat for drift            |
+-----------------------------------------+------------------------------------------------------+
| transmit FIFO, fill deletion at 28      | leaves 4 beats for the 3-cycle crossing of the read  |
|                                         | pointer and the drift within a frame, 5 beats where  |
|                                         | the early count deletes at 27                        |
+-----------------------------------------+------------------------------------------------------+

The receive FIFO is read faster than it is written, so after the SOF hold it drains back toward empty.
The transmit FIFO starts a frame only with twenty beats stored. About four beats are taken by the
crossing of the write pointer and one by a receive beat held behind an SOF, which leaves about 11 beats
for receive gaps within a frame, or within a train of frames sent back to back. More gaps than that run
the FIFO dry inside a frame, a limit stated in the interface specification. The FIFO deletes fill beats (two IDLE words outside a frame) at 28 beats, so it never reaches 32. Its
level is counted one beat early in some cycles, so a fill beat may already be deleted at 27. Between the
two thresholds its level floats freely by 7 to 8 beats.

7 Credit engine and ledgers
===========================

7.1 Recovery
------------

For each direction, every frame that enters the core gets a two-bit ledger record: forwarded, dropped,
or forwarded with its R_RDY to be withheld. R_RDYs from the far port return credit in frame order and
pop the records one by one. The engine deletes an R_RDY that meets a withhold record and puts IDLE in
its place. A dropped frame is never seen by the far port, so its credit comes back only through the far
port's recovery at the next BB_SCs. A withheld R_RDY comes back only through the sender's recovery at
the next BB_SCr (Fibre Channel Framing and Signaling (FC-FS), buffer-to-buffer state change).

The engine counts frames and R_RDYs modulo 2^BB_SC_N in both directions, so at every BB_SCs and BB_SCr
it knows what each port will conclude and can report a mismatch. A recovery interval restores at most
2^BB_SC_N - 1 losses, and only while the sender has credit left to finish it. The engine therefore
refuses a drop or withhold that would go past either limit, forwards the frame or R_RDY untouched and
counts the refusal. The refusal rules, the second check when an R_RDY is deleted and the effect of a
link reset are given in the Aardwolf-JAM interface specification, section 8.

The update takes one clk_core cycle. Events from both lanes (per lane one SOF, up to two R_RDYs,
BB_SCs, BB_SCr and LR/LRR) are registered at the engine, resolved together and written back before the
next beat. The engine answers the lane exactly two cycles after the event.

The recovery protocol is the block's main hazard, so two Murphi models come before its RTL. The message
model runs port A, the jammer and port B at BB_SC_N = 1. The engine model runs the engine's pipeline
cycle by cycle with its ledgers, prefetch and bypass.

7.2 Ledger
----------

A ledger packs sixteen two-bit records (0 FORWARDED, 1 DROPPED, 2 WITHHOLD) into one 32-bit word, so one
fakeram7_256x32 holds 4096 records. Each ledger also counts its DROPPED records, and it reports records
outstanding while it holds any other record, which the HOLD stop waits for. The head word and a
prefetched next head word are held in flops, and so are the tail word and one buffered full word. The
macro is read once per 16 popped records and written once per 16 pushed records. Reads have priority and
a buffered write goes in the next free cycle. When the head reaches the tail the records pass through
the flops alone. The macro never sees a read and a write in one cycle.

At most two R_RDYs arrive per beat, so the macro is read at most once in eight cycles and a buffered
write waits one cycle at most (derived).

The capacity is derived from the longest round trip that the block must cover. At 64GFC a port sends
1.7 G words/s. A full frame with the six IDLE words that follow it takes 543 words, or 319.4 ns. Over
10 km of fibre the round trip is about 100 us at 5 us/km, so about 100 us / 319.4 ns = 313 full frames
await their R_RDY. The 4096 records hold 13 times that, or a 1.31 ms round trip of full frames. A sender
never has more frames outstanding than its login BB_Credit, so the ledger cannot fill while BB_CREDIT_A
and BB_CREDIT_B are at most 4096.

8 Resets and crossings
======================

Each clock domain has its own reset input, asserted asynchronously and released through a synchronizer
in that domain. Registers use the synchronous reset from that synchronizer, since no ASAP7 scan flop has
an asynchronous reset. A domain in reset accepts no transfer. The AHB slave answers ERROR for core
registers while clk_core is in reset, a receive port drops beats while its domain or clk_core is in
reset, and a transmit port drives ``valid`` low while its domain is in reset. What each reset does on its
own is specified in the Aardwolf-JAM interface specification, section 11.

Each two-clock FIFO is reset as one unit. Either side's reset is synchronized into the other side and
clears both pointers and their synchronized copies, and neither side moves until both sides are out of
reset and the release has crossed. A lone reset therefore empties the FIFO and never replays a beat.

The AHB mailbox uses a four-phase request and acknowledge handshake with the address and data held
stable. Its core half is reset by hresetn synchronized into clk_core, never by core_rst_n. While
clk_core is in reset it answers every request itself with an error flag and performs nothing, so an
access is executed once or answered ERROR, never both and never twice.

The crossings are listed below. Every other path between domains is an error for the crossing check.

+-------------------------------+---------------------------+---------------------------------------+
| Crossing                      | Domains                   | Method                                |
+===============================+===========================+=======================================+
| receive FIFOs (2)             | rx_clk_a/b to clk_core    | Gray pointers, two-flop synchronizers |
+-------------------------------+---------------------------+---------------------------------------+
| transmit FIFOs (2)            | clk_core to tx_clk_a/b    | Gray pointers, two-flop synchronizers |
+-------------------------------+---------------------------+---------------------------------------+
| AHB mailbox                   | hclk and clk_core         | four-phase handshake, data held       |
+-------------------------------+---------------------------+---------------------------------------+
| rate request and acknowledge  | clk_core and tx_ref       | four-phase handshake per generator    |
+-------------------------------+---------------------------+---------------------------------------+
| reset status flags            | every domain to clk_core  | two-flop synchronizers                |
+-------------------------------+---------------------------+---------------------------------------+

9 Rate change
=============

A rate change is a software sequence with no reset in it. Software disables the drop rules, waits until
no drop of an open interval is left, stops frame traffic at both ports and sets ``CTRL.HOLD``. Ordered
sets keep flowing, and the receive write sides stop only when no frame is open and every forwarded
frame's R_RDY has come back, so no credit is lost across the change. Software then waits for
``STATUS.IDLE``, writes ``CTRL.RATE`` and waits for ``STATUS.RATE`` to show both muxes switched. The PCS
changes its receive clocks and software clears ``CTRL.HOLD``. The full sequence is in the Aardwolf-JAM
interface specification, section 12.

``CTRL.RATE`` reaches each clock generator by a request and acknowledge handshake. The divider keeps
running throughout, so the mux always sees edges on both inputs and can finish its switch. The mux never
outputs a high or low phase shorter than 588 ps. Frame and R_RDY counts, credits, BB_SC counts, ledgers
and statistics in clk_core are untouched by a rate change.

10 Floorplan
============

10.1 Outline and area
---------------------

The outline is an L, a W x H rectangle with a notch W/3 wide and H/2 tall at the lower-left corner. The
notch is kept for the PCS/FEC macro and gets no rows, cells, wires or grid. Utilization counts
standard cells and macros over the L. The first estimate is derived below, and the outline is set again
from the first synthesis.

+------------------------------------------+----------------------+
| Quantity                                 | Derived value        |
+==========================================+======================+
| standard cells (first estimate)          | about 8,000 um2      |
+------------------------------------------+----------------------+
| macros                                   | 4,328 um2            |
+------------------------------------------+----------------------+
| L at 53% utilization                     | 23,260 um2           |
+------------------------------------------+----------------------+
| bounding box (the L is 5/6 of it)        | 27,910 um2, about    |
|                                          | 167 x 167 um         |
+------------------------------------------+----------------------+
| notch                                    | 55.7 x 83.5 um       |
+------------------------------------------+----------------------+

The L is five sixths of its bounding box, so the box must be about 167 um square. A 155 um box would
hold 53% only if the macros were left out of the count.

The outline was set from the synthesized netlist at RTL freeze and is fixed since then at a die of
164.268 x 164.16 um (26,966 um2 of bounding box, a notch of 54.756 x 82.08 um), which holds the
synthesized cells and macros at 52.8% of the L core. A later netlist keeps this outline, the pins and
the macro sites, and the specification bounds the bounding box at 27,000 um2.

10.2 Regions
------------

The L is made of three rectangles. The left arm lies over the notch and is a fifth of the L. The lower
arm lies east of the notch and the upper block above it, each two fifths of the L. The regions and
their derived loads, at the first cell estimate and 0.17 um2 per cell, are listed below.

+------------------+-------------------------+-----------------------------------------------+---------+
| Region           | Place                   | Contents                                      | Load    |
+==================+=========================+===============================================+=========+
| Port A           | lower arm, west end     | port A pins on the notch's vertical edge,     | 47%     |
|                  |                         | receive front end, receive FIFO, transmit     | (lower  |
|                  |                         | FIFO and clock generator of port A            | arm)    |
+------------------+-------------------------+-----------------------------------------------+         |
| Lane AB core     | lower arm, east end     | matcher of lane AB, exchange macros upright   |         |
|                  |                         | (R0) against the east edge, pins facing west  |         |
+------------------+-------------------------+-----------------------------------------------+---------+
| Port B           | left arm, south end     | port B pins on the notch's horizontal edge,   | 25%     |
|                  |                         | the same units for port B                     | (left   |
|                  |                         |                                               | arm)    |
+------------------+-------------------------+-----------------------------------------------+---------+
| Lane BA core     | upper block, west part  | matcher of lane BA, exchange macros upright,  | 73%     |
|                  |                         | pins facing the logic                         | (upper  |
+------------------+-------------------------+-----------------------------------------------+ block)  |
| Junction         | upper block, middle     | credit engine, both ledgers, both transmit    |         |
|                  |                         | edit stages                                   |         |
+------------------+-------------------------+-----------------------------------------------+         |
| Registers        | top edge                | AHB slave, register file, statistics          |         |
+------------------+-------------------------+-----------------------------------------------+---------+

The upper block is the densest region. With the register region inside it, the upper block carries
about 73% and the left arm 25%. The register region may therefore extend along the top edge over
the north end of the left arm, which brings the loads to about 45% (left arm) and 63% (upper block). The
placed density per region decides it.

Lane AB runs from port A east along the lower arm, north into the junction and west to port B. Lane BA
runs from port B into the upper block's west part, east into the junction and south-west to port A. A
net that crosses more than about 60 um gets a transport register.

10.3 Pin sides
--------------

The pins are placed by side as listed below. Pins on the vertical edge use M4 and pins on horizontal
edges use M5, so that each leaves the edge in its layer's preferred direction.

+----------------------------+---------------------------------+-------------------------------------+
| Pins                       | Side                            | Position                            |
+============================+=================================+=====================================+
| port A group, 136 pins     | notch's vertical edge           | from the lower end up to the inner  |
|                            | (x = W/3, 0 to H/2)             | corner, about 0.61 um apart         |
+----------------------------+---------------------------------+-------------------------------------+
| port B group, 136 pins     | notch's horizontal edge         | from the west end to the inner      |
|                            | (y = H/2, 0 to W/3)             | corner, about 0.41 um apart         |
+----------------------------+---------------------------------+-------------------------------------+
| tx_ref                     | inner corner (W/3, H/2)         | between the two port groups         |
+----------------------------+---------------------------------+-------------------------------------+
| ahb_*, hclk, clk_core,     | top edge                        | clk_core at the middle, trig_ab     |
| trig_*, resets, test pins  |                                 | toward the east end                 |
+----------------------------+---------------------------------+-------------------------------------+

10.4 Pin order
--------------

Each port group is placed along its notch edge in one order, receive group first and transmit group
next, running toward the inner corner. The transmit group thus lies nearest tx_ref, which keeps the
transmit trees short. The order for port A is listed below, and port B follows it with the prefix ``b_``
and the clock ``rx_clk_b``.

+---------+---------------------------------------------+
| Slot    | Pin                                         |
+=========+=============================================+
| 1-34    | a_rx_data[0] to a_rx_data[33]               |
+---------+---------------------------------------------+
| 35      | rx_clk_a                                    |
+---------+---------------------------------------------+
| 36-65   | a_rx_data[34] to a_rx_data[63]              |
+---------+---------------------------------------------+
| 66-67   | a_rx_ctrl[0], a_rx_ctrl[1]                  |
+---------+---------------------------------------------+
| 68      | a_rx_valid                                  |
+---------+---------------------------------------------+
| 69-102  | a_tx_data[0] to a_tx_data[33]               |
+---------+---------------------------------------------+
| 103     | a_tx_clk                                    |
+---------+---------------------------------------------+
| 104-133 | a_tx_data[34] to a_tx_data[63]              |
+---------+---------------------------------------------+
| 134-135 | a_tx_ctrl[0], a_tx_ctrl[1]                  |
+---------+---------------------------------------------+
| 136     | a_tx_valid                                  |
+---------+---------------------------------------------+

Slot 1 is at the outer end of the edge and slot 136 next to the inner corner, where tx_ref follows. Each
clock has 34 pins of its group on one side and 33 on the other. The clock generator of each port sits
at its forwarded clock pin, about 20 um (port A) and 14 um (port B) from tx_ref (derived).

11 Power grid
=============

Rails are on M1 and M2, straps on M5 to M7 as the router allows, and the block's supply pins are straps
on M8 and M9, which the exerciser top joins. Signals stay on M1 to M7. Each macro's single M4 supply
strip gets M5 straps across it. The notch carries no grid.

Static IR drop is at most 3% per rail from the exerciser's bumps to any cell. The drops of the two
levels add, so the budget is split as below.

+----------------------+-------+-----------------------------------------------------+
| Level                | Share | Measured                                            |
+======================+=======+=====================================================+
| aardwolf_jam grid    | 1.5%  | from the block's M9 pins to every cell and macro    |
+----------------------+-------+-----------------------------------------------------+
| exerciser top grid   | 1.5%  | from the bumps to the block's M9 pins               |
+----------------------+-------+-----------------------------------------------------+

The analysis uses 3.0 mW per fakeram_256x64, 2.0 mW per fakeram7_256x32 and 1.5 mW per
fakeregfile_32x46, with cell power from the activity of the sustained workload run.

12 Clock trees
==============

clk_core enters at the middle of the top edge and is built as one tree, with the macros hung on the
register tree. Receive trees stay local to each receive front end. Each transmit tree starts at tx_ref,
passes its port's divider and mux, and ends at that port's FIFO read side, output registers and
forwarded clock. The divider and mux outputs are defined as generated clocks so that the tree is
balanced through them in each mode (Clock Tree Synthesis: Skew and Latency, section Prerequisites before
you run CTS). The transmit trees have the tightest reach, so they are built first, as the important
clocks are in Clock Tree Synthesis in ASIC Back-End Design, section III.

The targets are listed below. They hold in both rate modes on one layout.

+----------------------------+---------------+-----------------+
| Tree                       | Skew (ps)     | Insertion (ps)  |
+============================+===============+=================+
| clk_core                   | 80            | 350             |
+----------------------------+---------------+-----------------+
| hclk                       | 80            | 350             |
+----------------------------+---------------+-----------------+
| rx_clk_a, rx_clk_b         | 80            | 350             |
+----------------------------+---------------+-----------------+
| tx_clk_a, tx_clk_b, from   | 80            | 420             |
| tx_ref through divider and |               |                 |
| mux                        |               |                 |
+----------------------------+---------------+-----------------+

SLVT cells stay at or under 28% of all cells.

13 Checks of the project's own
==============================

Short project scripts measure what the sign-off command does not. They are listed below.

+-------------------------------+-------------------------------------------------------------+
| Check                         | Measures                                                    |
+===============================+=============================================================+
| clock trees                   | skew and insertion per domain and rate mode                 |
+-------------------------------+-------------------------------------------------------------+
| cell mix                      | SLVT share against 28%                                      |
+-------------------------------+-------------------------------------------------------------+
| floorplan check               | utilization of the L, pin sides and order, keep-outs, macro |
|                               | orientation, routing layers, scan chains                    |
+-------------------------------+-------------------------------------------------------------+
| scan flush                    | shift through every chain                                   |
+-------------------------------+-------------------------------------------------------------+
| four-state simulation         | no control output unknown after reset                       |
+-------------------------------+-------------------------------------------------------------+
| rate-change simulation        | no mux phase under 588 ps, counts intact                    |
+-------------------------------+-------------------------------------------------------------+
| pass-through latency          | cycles from receive FIFO read to transmit FIFO write        |
+-------------------------------+-------------------------------------------------------------+
| hold buffer report (releases  | hold buffers of the routed layout by class and cause        |
| 1.2 and 1.3)                  |                                                             |
+-------------------------------+-------------------------------------------------------------+
| gate mutant check (release    | each hand-made clock gate mutant fails a bench run, the     |
| 1.3)                          | unmutated sources pass                                      |
+-------------------------------+-------------------------------------------------------------+

The clock tree check also counts the macro clock pins as sinks, 22 in every release and all 22
behind a gate in release 1.3, and lists their offsets from their registers' mean.

14 Release 1.1 ECO
==================

14.1 Change
-----------

Release 1.1 changes two things in function. ERROR.TX_OVERFLOW_A and TX_OVERFLOW_B are set by every
beat that a full transmit FIFO drops, so an overflow after a clear is reported again, and ID reads
revision 0x02. The interface specification, section 14.2, gives both revisions. The change is made on
the release 1.0 routed database, as it would be once the block is placed in the top, so placement,
clock trees, pins and outline of 1.0 stay where they are.

The RTL of 1.0 stays as released. The change is a patch to a copy of it (``eco/eco1_rtl.patch``, and
``eco/eco1_tb.patch`` for the testbench). The overflow flag inside each transmit FIFO toggles with each
dropped beat instead of staying set, and the registers set the ERROR bit on each change of its level.
This keeps the register set of 1.0, so no flop joins or leaves a scan chain.

14.2 Method
-----------

The patched RTL is synthesized with the 1.0 script. ``scripts/eco_patch.py`` then compares the 1.0
routed netlist with the new one, with registers, macros and ports as cut points that pair by name.
Random simulation of 16,384 patterns, in blocks of different bias so that wide decodes are met, gives
each net a signature. An end point whose signature differs is changed. For each one the script first
looks for one gate on the old function (AND or OR with any routed net that fits, else XOR or XNOR with
an exact one), and otherwise copies the new cone down to nets whose signature the routed design
already has. Signatures only choose the cells; the equivalence check of the ECO netlist against the new
synthesis is the proof.

The layout stage (``flow/eco_change.tcl``) takes the fillers out, adds the new cells beside the cells
they connect to, rewires the changed register inputs, or the first buffer in front of one, and removes
the cells that are left unread. It legalizes the new cells with every other cell locked, puts the
fillers back under their own names where no new cell stands, fills the gaps, and routes again only
the nets whose pins changed.

14.3 Targets
------------

The patch of the new synthesis changes the six end points listed below.

+------------------------------------------+----------------------------------------+
| End point                                | Patch                                  |
+==========================================+========================================+
| u_lane_ab.u_tx_fifo.wr_overflow,         | new cone, 2 and 3 cells                |
| u_lane_ba.u_tx_fifo.wr_overflow          |                                        |
+------------------------------------------+----------------------------------------+
| u_regs.error_set[2], [3]                 | new cone, 2 cells each                 |
+------------------------------------------+----------------------------------------+
| u_regs.own_stage1[8], [9] (ID read)      | one AND2 and one XNOR2 on the old read |
|                                          | data and the ID address decode         |
+------------------------------------------+----------------------------------------+

The ECO's sign-off targets follow from it. The patch adds 11 cells and leaves 4 cells of the old
overflow logic unread. No cell of 1.0 may move or change size. The pins of 31 nets change, and the
router may reroute one neighbour for each of them to make room, which bounds the rerouted nets at 62.

+----------------+--------+
| Figure         | Target |
+================+========+
| cells_added    | <= 11  |
+----------------+--------+
| cells_removed  | <= 4   |
+----------------+--------+
| cells_moved    | 0      |
+----------------+--------+
| cells_resized  | 0      |
+----------------+--------+
| nets_rerouted  | <= 62  |
+----------------+--------+

15 Release 1.2, 1.25 GHz grade
==============================

Release 1.2 is a new layout of the release 1.1 design with clk_core at 1.25 GHz (800 ps) in ``fc64``
and ``fc32``. The RTL is release 1.1's, unchanged and with no change made for speed, so the pipeline,
latency and registers of sections 5 to 9 stand. The outline, pins and pin order are those of release
1.0, so the grade takes the block's place in the exerciser top as it is.

15.1 Figures
------------

The figures that the specification sets for the grade apart from those of the 1.125 GHz releases are
listed below. Every other figure is that of release 1.0, the other clocks, port delays, skew and
insertion limits, SLVT limit, routing layers and IR-drop share included.

+--------------------------------------+----------------------+----------------------+
| Figure                               | Release 1.0 and 1.1  | Release 1.2          |
+======================================+======================+======================+
| clk_core period, fc64 and fc32       | 888.89 ps            | 800 ps               |
+--------------------------------------+----------------------+----------------------+
| clk_core setup uncertainty (3%,      | 26.7 ps              | 24.0 ps              |
| rounded up to 0.1 ps)                |                      |                      |
+--------------------------------------+----------------------+----------------------+
| hold uncertainty, every clock        | 8 ps                 | 8 ps                 |
+--------------------------------------+----------------------+----------------------+
| scan port delay in fc64 and fc32 (a  | 222.23 ps            | 200 ps               |
| quarter of the core period)          |                      |                      |
+--------------------------------------+----------------------+----------------------+
| power per fakeram_256x64             | 3.0 mW               | 3.34 mW              |
+--------------------------------------+----------------------+----------------------+
| power per fakeram7_256x32            | 2.0 mW               | 2.23 mW              |
+--------------------------------------+----------------------+----------------------+
| power per fakeregfile_32x46          | 1.5 mW               | 1.67 mW              |
+--------------------------------------+----------------------+----------------------+
| die area (bounding box of the L)     | at most 27,000 um2   | at most 27,000 um2   |
+--------------------------------------+----------------------+----------------------+
| clk_core port registers from the     | 44.4 ps              | 40.0 ps              |
| mean arrival (5% of the period)      |                      |                      |
+--------------------------------------+----------------------+----------------------+

The macro powers scale with the core clock by 1.25/1.125 and are rounded up to 0.01 mW (3.333, 2.222
and 1.667 mW, derived). A clk_core cycle leaves 800 - 24 = 776 ps for clock-to-output, logic, wire
and setup, a macro read leaves 776 - 240 = 536 ps for its wire and capturing register, and a trigger
output leaves 800 - 480 - 24 = 296 ps (derived).

15.2 Timing budget
------------------

The budget starts from release 1.0's routed layout, whose sign-off run puts the worst clk_core setup
slack at +73.5 ps at SS in fc64 (``u_regs.g_count[5].value[31]``). The endpoint slacks of that run
were sorted into the path classes of ``scripts/path_classes.tcl``, which classes each setup endpoint
by the names at the ends of its worst path and by its capture clock. Endpoints count every timed data
pin, scan inputs included.

At 800 ps a clk_core path loses 88.89 ps of period and gains 2.7 ps of uncertainty (26.7 to 24.0 ps),
so its slack falls by 86.19 ps. The trigger outputs keep their 480 ps output delay and fall by the
same. Paths within hclk do not change. Every max-delay bound of the constraints is the shorter period
of the two clocks, which is clk_core's for every crossing (FIFO pointers and reset handshakes in both
directions, the rate handshake, the mailbox), for the five reset inputs and for the six lockup
latches, so each of them falls by 88.89 ps. The mailbox's response into the AHB read data (+498.0 ps
in release 1.0) becomes the worst hclk path of the grade. The scan ports' 200 ps input delay costs
them 22.2 ps more. Scan enable is timed in the layout stages, where it is left free, but not at
sign-off, which holds it at 0. Every class within 100 ps of its limit in release 1.0, and the
interface classes, are listed below with slack in ps. fc32 gives the same figures.

+------------------------+-----------+-----------+----------+----------+----------------------------+
| Class                  | Endpoints | Release   | Within   | At 800   | Measure                    |
|                        |           | 1.0 (ps)  | 100 ps   | ps (ps)  |                            |
+========================+===========+===========+==========+==========+============================+
| Statistics counters    | 1,190     | +73.5     | 38       | -12.7    | SLVT and LVT on the        |
|                        |           |           |          |          | counters' carry chains     |
+------------------------+-----------+-----------+----------+----------+----------------------------+
| Ledgers, counters and  | 692       | +83.4     | 11       | -2.8     | SLVT and LVT               |
| pointers               |           |           |          |          |                            |
+------------------------+-----------+-----------+----------+----------+----------------------------+
| Credit engine          | 457       | +83.4     | 20       | -2.8     | placement of section 10,   |
|                        |           |           |          |          | SLVT and LVT               |
+------------------------+-----------+-----------+----------+----------+----------------------------+
| Rule matcher           | 10,682    | +84.4     | 9        | -1.8     | SLVT and LVT               |
+------------------------+-----------+-----------+----------+----------+----------------------------+
| Core reset release     | 844       | +87.3     | 7        | +1.1     | buffering of the reset     |
|                        |           |           |          |          | net, setup margin          |
+------------------------+-----------+-----------+----------+----------+----------------------------+
| Transmit edit          | 6,252     | +100.9    | 0        | +14.7    | setup margin               |
+------------------------+-----------+-----------+----------+----------+----------------------------+
| AHB mailbox, core side | 1,100     | +124.0    | 0        | +37.8    | none                       |
+------------------------+-----------+-----------+----------+----------+----------------------------+
| Trigger outputs        | 32        | +190.7    | 0        | +104.5   | none                       |
+------------------------+-----------+-----------+----------+----------+----------------------------+
| AHB slave within hclk  | 205       | +451.5    | 0        | +451.5   | none                       |
+------------------------+-----------+-----------+----------+----------+----------------------------+
| Mailbox response into  |           | +498.0    | 0        | +409.2   | none                       |
| the AHB read data      |           |           |          |          |                            |
+------------------------+-----------+-----------+----------+----------+----------------------------+
| Crossings, 800 ps      |           | +272.6    | 0        | +205.9   | none                       |
| bound (scan_in[15]     |           |           |          |          |                            |
| into a synchronizer)   |           |           |          |          |                            |
+------------------------+-----------+-----------+----------+----------+----------------------------+

Four classes fall below zero, by 12.7 ps at most (1.6% of the period), and the core reset release
keeps 1.1 ps. Each is closed in layout by threshold voltage, sizing and buffering, and none needs an
RTL change. The only other endpoint within 100 ps in release 1.0 lies in port A's receive front end on
rx_clk_a (+93.2 ps), whose clock does not change.

The layout tool, timing release 1.0's routed layout with the flow's parasitics (``make path-classes``),
reads each class 1.7 to 9.6 ps below sign-off. With sign-off's own parasitics the clk_core classes
agree within 1.5 ps, so the difference lies in the extraction. Two differences remain with either parasitics and were
not traced: the trigger outputs read +153.6 ps against +190.7 ps, and one ledger counter path (into
``u_ledger_ba.count[12]``) reads +64.8 ps against +103.9 ps. With the grade's constraints the layout
tool reads release 1.0's layout at -21.4 ps worst clk_core (that ledger path) and -14.4 ps for the
statistics counters, which agrees with re-timing its own figures. Repair in the flow therefore works a
little harder on the ledger counters than sign-off needs.

15.3 Measures
-------------

The layout scripts carry out the measures below, in flow order.

1. Synthesis at the grade's period. This step is done. At 800 ps it leaves a worst clk_core slack of
   -71.8 ps with ideal clocks and no wires, against -50.1 ps for release 1.0 at 888.89 ps, with
   44,248 cells, the 14 macros included, and 11,280 um2 of cell area (grade synthesis,
   ``make grade-synth``). The period is 88.89 ps shorter but synthesis loses only 21.7 ps. Release
   1.0 gained 123.6 ps from synthesis to sign-off, and the same gain would bring the grade to about
   +52 ps.
2. Threshold voltages. Release 1.0's routed layout holds 1.9% SLVT (1,005) and 5.4% LVT (2,870) of
   52,730 cells (SLVT share check on its final database in the release 1.1 run). Repair in the grade may take LVT and SLVT
   cells, and the planned SLVT share is at most 15%, which leaves 13 points of the 28% limit for the
   repairs after routing. The SLVT share check holds the limit.
3. Placement and setup repair. The macros and the credit engine are placed as in release 1.0 (section
   10), with the credit engine between the ledgers and the exchange trackers. Setup is repaired after
   the tree with a margin, so that hold repair and routing start from positive slack.
4. Clock trees. The tree builder works to a skew target of 50 ps, inside the 80 ps skew limit, which
   holds for the spread of a whole domain, lockup latches included, at SS and FF in both rate modes.
   No useful skew is planned, and none may move the clk_core registers on port paths out of their
   40 ps window. Insertion stays within 350 ps, and within 420 ps for the transmit trees.
5. Hold. Hold is repaired at SS and FF in every mode with the 15 ps margin of release 1.0. The grade
   may take no more hold buffers than release 1.0's 4,110 (the instances that hold repair added to
   its final database), and its run record counts them.

15.4 Judging at placement
-------------------------

A placement goes on to the clock tree only if its setup timing at SS in fc64 and fc32, with scan
flops, clock gates, the 5% OCV derates and the uncertainty in place and ideal clocks, is no worse than
-20 ps, which is within the 5% of 0.8 ns that the specification allows for judging a placement. The
grade's placed timing stage fails below that gate. Release 1.0's placement read +43.2 ps worst
clk_core at 888.89 ps in fc64 (its placed timing report) and its routed layout +73.5 ps, so the stages
after placement gained 30.3 ps, and a placement at the gate would end near +10 ps. Release 1.0's
placement re-timed at 800 ps would read about -43.0 ps and fail it. Global route must end without
overflow before detailed routing starts. ``make grade-path-classes PATH_CLASS_STAGE=3_place`` gives
the class figures of the grade's placement.

Setup after a hold repair on global routes is not gated. The global route estimate read release 1.0
about 60 ps worse than its extracted layout (+14.1 ps against +73.5 ps), so a bar there would judge
the estimate rather than the layout.

15.5 Shift lockup latches
-------------------------

In release 1.0 port A's divider flop (``u_txclk_a.tx_div``) launches into the lockup latch
``scan_lockup_15_0`` at the head of chain 15. The divider is clocked from the tx_ref root buffer and
the latch about 110 ps further down the tree, so hold repair put nine buffers (247 ps) on the path. In
shift the latch then borrows 271.3 ps at SS (194.5 ps at FF) to meet its setup check at exactly 0 ps
(Aardwolf-JAM README, Open items; Run 09: transmit clock insertion delay, section 5).

In the grade, once the trees are built, each lockup latch is put on the very net that clocks the flop
launching into it and is placed beside that flop, before the clock stage legalizes its cells
(``flow/lockup_clock.tcl``). Launch and latch clocks then arrive together, no long wire lies on the
latch's clock or data pin, and no hold buffers stand on that path. The lockup report holds each latch
to that: its clock net is its launching flop's, no cell stands between them, and no latch borrows, at
SS and FF.

That alone does not stop the borrowing behind a divider. The divider's output carries the generated
clock tx_div_a, which in shift is tx_ref inverted, so the timer launches the path from that clock's
source at the tx_ref fall, which is when the latch opens. A latch behind a divider therefore borrows
whatever the clock arrivals are. The grade's scan stitching keeps both dividers off the end of a
domain segment, as it already keeps synchronizer first stages (``SCAN_SEGMENT_INSIDE`` in the grade's
settings). A tx_ref flop then launches into the latch, and the divider feeds the next tx_ref flop,
which captures on the following rising edge. The shift setup figure of the grade's sign-off will show
a positive slack with no time borrowed.

15.6 Derived figures at 800 ps
------------------------------

The figures of sections 5 and 9 that follow from the core period read as below at 800 ps (derived).
The sign-off bench runs every test with clk_core at 0.8 ns, so its throughput goal and its latency
assertion of 20 core cycles measure them.

+--------------------------------------------+-------------------+-------------------+
| Figure                                     | At 888.89 ps      | At 800 ps         |
+============================================+===================+===================+
| Pass-through latency, 16 core cycles       | 14.2 ns           | 12.8 ns           |
+--------------------------------------------+-------------------+-------------------+
| Latency limit, 20 core cycles              | 17.8 ns           | 16.0 ns           |
+--------------------------------------------+-------------------+-------------------+
| Core cycles carrying a beat, 64GFC         | 75.6%             | 68.0%             |
+--------------------------------------------+-------------------+-------------------+
| Core cycles carrying a beat, 32GFC         | 37.8%             | 34.0%             |
+--------------------------------------------+-------------------+-------------------+
| Core cycles per beat, 32GFC                | 2.65              | 2.94              |
+--------------------------------------------+-------------------+-------------------+
| SOF hold, 64GFC and 32GFC                  | 4.4 and 7.9 ns    | 4.33 and 7.86 ns  |
+--------------------------------------------+-------------------+-------------------+

15.7 Completion
---------------

The grade is complete when ``make signoff`` gives SIGNOFF PASS for its configuration
(``signoff/aardwolf_jam_1250.toml``), every check of section 13 passes on its layout with its bad
case failing, the lockup report passes at SS and FF, the transmit clock report passes in both rate
modes, and the views written from its layout pass their check, with an abstract and pin order equal
to release 1.0's.

The release run of commit 34eec93 met each of these (Run 18: release run of releases 1.0 and 1.1 and
the 1.25 GHz grade).


16 Release 1.3, low-power revision of the 1.25 GHz grade
=========================================================

Release 1.3 is release 1.2 with lower power: the same function, clock, outline, pins and pin order, so
that the exerciser top takes it as a drop-in with a lower power budget. The specification adds one
figure, a goal of at most 105.0 mW for the sustained 64GFC workload at 0.8 ns, the specified macro
power included (13% below release 1.2's 120.98 mW). Every other figure is that of release 1.2
(section 15.1). The RTL is release 1.1's with one patch of its own: a clock gate at each of the 22
macro clock pins (measure 1 of section 16.3) and at five register banks of each exchange tracker
(measure 3). No port, register or cycle at the ports changes, and ID stays 0x02.

16.1 Where the power goes
-------------------------

Release 1.2's sign-off power of the workload (Run 18: release run of releases 1.0 and 1.1 and the
1.25 GHz grade, at TT, extracted parasitics, the gate-level activity of the workload), by group:

+------------------------------+----------+
| Group                        | mW       |
+==============================+==========+
| macros                       | 98.46    |
+------------------------------+----------+
| sequential cells             | 13.76    |
+------------------------------+----------+
| clock network                | 6.42     |
+------------------------------+----------+
| combinational cells          | 2.35     |
+------------------------------+----------+
| total                        | 120.98   |
+------------------------------+----------+
| of which leakage             | 1.85     |
+------------------------------+----------+

The macro figure is the macros' Liberty power, 67.28 mW, plus the specification's macro power added
on top of each instance, 31.18 mW (4 x 3.34 + 2 x 2.23 + 8 x 1.67). Only the Liberty part can change.
The macros' Liberty charges 1.345 pJ for each clock edge, rising and falling, whether or not the macro
is enabled, which is 3.36 mW for a pin on clk_core at 1.25 GHz and 2.29 mW on a 850 MHz receive or
transmit clock. Each macro's Liberty power in run 18's instance power, and the access duty of each
clock pin, measured as the share of its clock's cycles in which the macro's enable is up in the
workload's gate-level activity of the same run:

+--------------------------------------+-------+-----------+----------+----------+---------------+
| Macro (instances)                    | Clock | Internal  | Leakage  | Enable   | Access duty   |
|                                      | pins  | mW each   | mW each  |          |               |
+======================================+=======+===========+==========+==========+===============+
| exchange tracker SRAM, lane AB low,  | 1     | 3.364     | 0.129    | ce       | 7.15%         |
| lane BA high (2)                     |       |           |          |          |               |
+--------------------------------------+-------+-----------+----------+----------+---------------+
| exchange tracker SRAM, lane AB high, | 1     | 3.364     | 0.129    | ce       | 1.13%         |
| lane BA low (2)                      |       |           |          |          |               |
+--------------------------------------+-------+-----------+----------+----------+---------------+
| ledger SRAM (2)                      | 1     | 3.362     | 0.129    | ce       | 0%            |
+--------------------------------------+-------+-----------+----------+----------+---------------+
| receive FIFO register file (4)       | 2     | 5.656     | 0.129    | wen, ren | write 99.76%  |
|                                      |       |           |          |          | of rx_clk,    |
|                                      |       |           |          |          | read 78.0% of |
|                                      |       |           |          |          | clk_core      |
+--------------------------------------+-------+-----------+----------+----------+---------------+
| transmit FIFO register file (4)      | 2     | 5.656     | 0.129    | wen, ren | write 67.6%   |
|                                      |       |           |          |          | of clk_core,  |
|                                      |       |           |          |          | read 99.65%   |
|                                      |       |           |          |          | of tx_clk     |
+--------------------------------------+-------+-----------+----------+----------+---------------+

Nearly all of the macros' internal power is clock-edge power: an exchange tracker SRAM that is enabled
in 1% of its cycles takes the same 3.36 mW as one enabled in 7%. The exchange trackers and the ledgers
are accessed a few cycles a frame, and the ledgers not at all in the workload, which sends no frame
that a drop rule deletes. At 64GFC a receive FIFO is written in nearly every rx_clk cycle and read in
68% of the clk_core cycles (the share of core cycles carrying a beat, section 15.6) plus 10 points of
repeated reads of a held SOF beat (section 16.3, measure 2). The transmit FIFOs are written at the
beat rate and read in nearly every transmit clock cycle.

16.2 Goal and forecast
----------------------

Each measure's forecast saving was worked from the figures above before any layout (derived); the
saving that each build measured at sign-off is in Run 19: release 1.3 layout builds, one measure at a
time.

+----------------------------------------------------+--------------+-----------------------------+
| Measure                                            | Forecast, mW | Basis                       |
+====================================================+==============+=============================+
| 1. Macro clock gates: exchange tracker SRAMs       | -12.90       | 3.364 x (1 - duty), four    |
+----------------------------------------------------+--------------+-----------------------------+
| 1. Macro clock gates: ledger SRAMs                 | -6.72        | 3.362 x 2, duty 0           |
+----------------------------------------------------+--------------+-----------------------------+
| 1. Macro clock gates: receive FIFO read side       | -2.96        | 3.36 x 0.220 x 4            |
+----------------------------------------------------+--------------+-----------------------------+
| 1. Macro clock gates: transmit FIFO write side     | -4.35        | 3.36 x 0.324 x 4            |
+----------------------------------------------------+--------------+-----------------------------+
| 1. Macro clock gates: receive write, transmit read | -0.05        | 2.29 x 0.003 x 8            |
+----------------------------------------------------+--------------+-----------------------------+
| 1. The 22 gates in place of the 22 macro clock     | about 0      | a clock gate at a clock pin |
| buffers                                            |              | in place of a buffer        |
+----------------------------------------------------+--------------+-----------------------------+
| 2. Accesses that need no macro cycle               | 0 taken      | section 16.3                |
+----------------------------------------------------+--------------+-----------------------------+
| 3. Register clock gating                           | at most -1.7 | section 16.3                |
+----------------------------------------------------+--------------+-----------------------------+
| 4. Repair margin, power recovery, hold buffers     | at most -1   | section 16.3                |
+----------------------------------------------------+--------------+-----------------------------+
| Release 1.2                                        | 120.98       | Run 18                      |
+----------------------------------------------------+--------------+-----------------------------+
| Forecast, measure 1 alone                          | 94.0         | 120.98 - 26.98              |
+----------------------------------------------------+--------------+-----------------------------+
| Goal                                               | at most 105  | the specification           |
+----------------------------------------------------+--------------+-----------------------------+

Measure 1 alone should meet the goal with some 11 mW to spare, so the others are taken where they
cost no risk to timing or function, and each is recorded against its forecast.

16.3 Measures
-------------

1. Macro clock gates. Each macro clock pin gets a clock gate (the kit's integrated clock gate, through
   the clock gate wrapper) in the macro's wrapper, enabled by the macro's own enable: ce for the SRAMs
   of the exchange trackers and the ledgers, wen on the write side and ren on the read side of every
   FIFO register file (receive: rx_clk write, clk_core read; transmit: clk_core write, transmit clock
   read). The macros keep their enables. The gates' test enable is the design's test enable (scan_en
   or test_mode), as for every other clock gate (Aardwolf-JAM interface specification, section 16).
   In test mode and in shift the macros therefore take every edge, as in releases 1.0 to 1.2, and a
   scan capture does not exercise the gates' enables; the functional runs and the gate mutant check
   do (section 16.1 of the interface specification). Each wrapper asserts that its macro clock rises
   only on an edge with an access or with the test enable up, and that the gate is open while the
   test enable is up.

   Placement and tree: each gate replaces the buffer that releases 1.0 to 1.2 put beside the macro
   (section 12). The flow takes the gate's clock pin off its net before the tree is built and hangs
   it after, in the kit's ICGx4 in LVT. The gate's own delay into the pin's 25 fF is about 56 ps at
   SS against 34 to 43 ps for the leaf buffers (BUFx12f to BUFx6f), so on the leaf buffers' feed net
   it would clock the macro 26 to 40 ps after its registers (design review, case L1). It hangs one
   tree level higher, on the net that feeds the feed's driver, wherever that net is below the clock
   port, and stands just outside the macro's halo, level with its pin on the nearest edge; the clock
   stage stops if a gate lands more than 10 um from its pin (``flow/clock.tcl``).

   Timing at 0.8 ns: with the gate at that depth the macro clock pins on clk_core arrive -8.5 to
   +13.5 ps from their registers' mean at SS in fc64, against -4.4 to +15.1 ps behind release 1.2's
   buffers (and +26 to +40 ps with the gate on the feed net), and the transmit and receive ones within
   +20 ps (the clock report's macro offsets, Run 19, build 4). A macro read thus keeps the 536 ps of
   section 15.1, and the macro input paths and their 50 ps macro hold time see the skew of release
   1.2. The gate's enable
   is the macro's enable, from registers on the same clock, and meets the gate's setup check before
   the rising edge at the gate's clock pin, which now lies about two buffer levels ahead of the
   registers' leaves: some 60 ps less than the same enable had to the macro's own enable pin. The
   exchange tracker's enable, chosen last from a copy of its frame read (the tracker's RTL), is the
   tightest of them. The enable's hold check is at the same edge and easy.
2. Accesses that need no macro cycle. The measured duties show no idle access of the SRAMs: the
   exchange trackers are enabled only for a lookup, a capture, a write or the sweep after reset, and
   the ledgers only for a push that spills or a pop that refills. The transmit FIFOs are written only
   with a beat. The receive FIFO's read side reads a held SOF beat again every other cycle until
   enough beats are stored, because its tag is known only once it sits in the stage register; that
   is about 10 points of the 78% read duty, some 1.4 mW at the four register files. Removing it needs
   the stage to hold the beat through a second register bank and changes the release timing of an SOF
   by a cycle at the ports, which the revision may not do, so it is not taken.
3. Register clock gating. In the revision's synthesis (``make lp-synth``) 7,051 of the 14,279
   flip-flops (49.4%) are behind a clock gate, by unit:

   +---------------------------------+---------+----------------+------------------------------+
   | Unit (both lanes)               | Flops   | Behind a gate  | Ungated, with an enable      |
   +=================================+=========+================+==============================+
   | matchers                        | 5,398   | 4,800 (88.9%)  | 10                           |
   +---------------------------------+---------+----------------+------------------------------+
   | transmit editors                | 3,282   | 0              | 70                           |
   +---------------------------------+---------+----------------+------------------------------+
   | registers (u_regs)              | 985     | 928 (94.2%)    | 2                            |
   +---------------------------------+---------+----------------+------------------------------+
   | exchange trackers               | 1,286   | 630 (49.0%)    | 44                           |
   +---------------------------------+---------+----------------+------------------------------+
   | receive front ends              | 1,122   | 0              | 190                          |
   +---------------------------------+---------+----------------+------------------------------+
   | receive FIFOs                   | 538     | 178 (33.1%)    | 68                           |
   +---------------------------------+---------+----------------+------------------------------+
   | transmit FIFOs                  | 454     | 134 (29.5%)    | 72                           |
   +---------------------------------+---------+----------------+------------------------------+
   | ledgers                         | 384     | 256 (66.7%)    | 18                           |
   +---------------------------------+---------+----------------+------------------------------+
   | credit engine                   | 322     | 51 (15.8%)     | 6                            |
   +---------------------------------+---------+----------------+------------------------------+
   | AHB slave                       | 167     | 74 (44.3%)     | 83                           |
   +---------------------------------+---------+----------------+------------------------------+
   | clock generators                | 76      | 0              | 24                           |
   +---------------------------------+---------+----------------+------------------------------+
   | synchronizers and lane beat     | 265     | 0              | 0                            |
   | registers                       |         |                |                              |
   +---------------------------------+---------+----------------+------------------------------+
   | total                           | 14,279  | 7,051 (49.4%)  | 587                          |
   +---------------------------------+---------+----------------+------------------------------+

   "Ungated, with an enable" counts the flip-flops that synthesis built with a hold multiplexer and no
   gate. Before the revision the exchange trackers had no gate and 674 such flip-flops, 630 of them in
   five banks of each tracker that load on one condition each and only a few cycles a frame: the frame
   bank (on frame_take), the base bank (stage 2), the count banks (stages 3 and 4), the write bank
   (stage 5) and the capture bank (a capture, its entry load, or reset). Each takes a clock gate of its
   own and keeps its load condition in its data, as the ledger's banks do, with an assertion that its
   clock rises only on a load or with the test enable up. Synthesis keeps every register by name (the
   register policy that the sign-off's register pairing needs), and under that policy it infers no
   clock gate, so every gate is in the RTL. At the sequential group's 13.76 mW for 14,279 flip-flops
   (about 1 uW each, nearly all of it clock), the 630 save at most about 0.6 mW and the clock tree
   behind them about as much. The groups left ungated are not worth a gate: the receive front ends'
   88-bit held beat loads on every beat, in nearly every rx_clk cycle at 64GFC; the transmit editors
   are a pipeline loaded in every cycle apart from 32 mask bits written by software; the AHB slave's
   83 run at hclk's 500 MHz; the FIFO pointers (6 bits each) and the clock generators' handshake
   registers are too small for a gate to pay.
4. Implementation. Routed setup repair in the flow's mode worked to a 90 ps margin in release 1.2
   (Run 17: 1.25 GHz grade, from placement to the routed layout), although the constraints already
   hold the specification's uncertainty and the 5% OCV derates. The revision repairs to 10 ps, for
   the difference between the router's extraction and the sign-off's. Power recovery (downsizing and
   swapping SLVT and LVT cells back to higher thresholds on paths with slack) runs after the routed
   setup repair and is taken back by the router where it costs slack under the margin; its outcome
   and the SLVT share are recorded. Leakage is 1.85 mW, so it is worth at most 1 mW.

   Hold buffers are counted by class (scan shift paths, crossings and asynchronous inputs, macro
   inputs, functional paths) and by cause (short path, skew, macro hold time, margin only, no hold
   check in the mode) from the routed database (``make lp-hold-report``, ``make grade-hold-report``).
   In release 1.2, 1,676 of 3,718 were on scan shift paths, 1,650 of them between flops on different
   leaf clock nets: the stitch orders each chain by location after global placement, before any
   clock net exists, so consecutive flops hang on different leaves and the skew between leaves, with
   the 15 ps repair margin, takes buffers on a hop that has none of its own. That cause is removed at
   its cause: once the trees stand, each chain segment keeps its first and last flop and walks one
   leaf net at a time (``flow/scan_reorder.tcl``). The macro inputs' buffers come from the macros'
   own 50 ps hold time; with the gate hung as measure 1 says they stay at release 1.2's skew. The
   crossings' buffers serve shift, where every clock runs in phase and the clk_core tree is about 90
   ps deeper than the receive, hclk and tx_ref trees; they are recorded, and the hold margin stays
   15 ps.

16.4 Rate registers in the scan chains
--------------------------------------

Section 4.4 said, until the revision, that the clock generators' rate registers are bypassed in test
mode and not scanned. In every layout the chains hold them: in each generator ``rate``, ``half_rate``,
``rate_set`` and ``rate_ack`` and the registers of its rate handshake are scan flops, and only the
clock mux's control flops (``u_txclk_*/u_mux``) and the reset synchronizers are left out (the scan
swap's exclusion list). Scanning them is safe, and the revision keeps them on the chains: in test mode
each clock mux passes tx_ref through its first gate, whose test enable is test_mode, and holds its
second gate shut, whose enable is ANDed with the inverse of test_mode. No value of ``rate`` or of the
mux's control flops then reaches a transmit clock, so both transmit clocks are tx_ref whatever the
rate registers hold while they shift. The scan flush on the revision's layout shifts patterns through
every chain, chain 15 with ``u_txclk_a/rate`` and ``u_txclk_a/half_rate`` among its tx_ref flops and
port A's and port B's transmit clock flops behind them; the flush passing shows that the transmit
clocks held steady. Section 4.4 now reads so. Releases 1.0 to 1.2 stay as released.

16.5 Judging at placement
-------------------------

As for the grade (section 15.4): setup at SS in fc64 and fc32, with scan flops, clock gates, derates and
uncertainty in place and ideal clocks, no worse than -20 ps, and no global-route overflow before
detailed routing. Placement times the gates' enables with ideal clocks; the gates' move beside the
macros and their earlier clock come in the clock stage, whose repair and the routed figures judge
them.

16.6 Completion
---------------

The revision is complete when ``make signoff`` gives SIGNOFF PASS for its configuration
(``signoff/aardwolf_jam_lp.toml``) with the power goal met, every check of section 13, the lockup
report and the hold buffer report pass on its layout with their bad cases failing, the gate mutant
check passes with its bad case failing, the clock report counts all 22 macro clock pins as sinks of
their domains with all 22 behind gates, and its views pass their check with an abstract and pin order
equal to release 1.0's.

The release run of commit 3bc9934 met each of these (Run 20: release run of releases 1.0, 1.1 and 1.2
and of release 1.3), with the revision's power at 92.79 mW.

17 Release 1.4: spare-cell base and metal-only change
=====================================================

A layout whose base masks are fixed takes later changes in the metal and via masks alone. Release 1.4
is such a change, made in two steps:

1. The spare-cell base (level ``aardwolf_jam_spares``): release 1.3's function, ID (0x02), clock,
   outline, pins and pin order, laid out again with spare cells spread over the core. Its RTL and
   synthesis are release 1.3's; spare cells exist in the layout only. Every figure of release 1.3
   holds, the 105 mW power goal included.
2. Release 1.4 (level ``aardwolf_jam_eco2``): the trigger mute of the interface specification
   (sections 6.3, 14.2, 14.5 and 15), made on the base's routed database from its spare cells. No cell
   is added, removed, moved or resized (the specification's goals of at most 0 on each), the base's
   cells and fill stand where they were, and M7 to M9 with their vias keep every shape.

The spares were chosen and the base laid out from the kinds of change of section 17.1 alone, while
release 1.4's RTL was being written and before its cells were derived from its patch (section 17.6),
so that they serve a change in any unit and not this one.

17.1 Changes the spares are for
-------------------------------

The count follows the changes that a block of this kind is likely to need once its masks are made:

+------------------------------------------+---------------------------------------------------+
| Kind of change                           | Cells, from this block's own changes              |
+==========================================+===================================================+
| a status or error condition redefined    | release 1.1's TX_OVERFLOW change: 11 cells in one |
|                                          | unit, two flags and two ERROR bits                |
+------------------------------------------+---------------------------------------------------+
| a control bit added: its flop, write     | 1 to 3 flops, 4 to 8 gates of decode and          |
| decode, read-back and the gate it drives | read-back, one gate or one moved input per signal |
|                                          | it acts on                                        |
+------------------------------------------+---------------------------------------------------+
| a condition of a state machine or a      | 3 to 10 gates, no flop                            |
| counter mended                           |                                                   |
+------------------------------------------+---------------------------------------------------+

The provision is two such changes in any one unit over the product's life, each up to about 15 gates
and 3 flops, found within about one grid pitch of the logic it changes. A unit of this block (a
lane's front, FIFO or editor, the credit engine, the register block) spans 40 to 80 um, so it has
four or more clusters within reach.

17.2 Kinds, count and spread
----------------------------

Each cluster holds the cells below, all from the kit's low-Vt library: faster than the regular-Vt
cells on a path that a change lengthens by a detour to its spares, and with a fraction of the
super-low-Vt cells' leakage. The kit has no 2:1 multiplexer; AO22 with an inverter is the mux kind.

+---------+-----------------+-------+--------------------------------------------------------------+
| Kind    | Cell            | Count | For                                                          |
+=========+=================+=======+==============================================================+
| inv     | INVx2           | 2     | polarity, the mux select                                     |
+---------+-----------------+-------+--------------------------------------------------------------+
| buf     | BUFx2           | 1     | a long new net                                               |
+---------+-----------------+-------+--------------------------------------------------------------+
| nand2   | NAND2x1         | 2     | decode, gating                                               |
+---------+-----------------+-------+--------------------------------------------------------------+
| nor2    | NOR2x1          | 2     | decode, synchronous clear                                    |
+---------+-----------------+-------+--------------------------------------------------------------+
| and2    | AND2x2          | 2     | gating a signal (release 1.1 used AND and OR on its ends)    |
+---------+-----------------+-------+--------------------------------------------------------------+
| or2     | OR2x2           | 1     | setting a bit, merging a read-back                           |
+---------+-----------------+-------+--------------------------------------------------------------+
| aoi21,  | AOI21x1,        | 1     | each: two-level logic in one cell                            |
| oai21   | OAI21x1         |       |                                                              |
+---------+-----------------+-------+--------------------------------------------------------------+
| aoi22,  | AOI22x1,        | 1     | each: a register's load or hold                              |
| oai22   | OAI22x1         |       |                                                              |
+---------+-----------------+-------+--------------------------------------------------------------+
| xor2,   | XOR2x1,         | 1     | each: compares, parity, toggles                              |
| xnor2   | XNOR2x1         |       |                                                              |
+---------+-----------------+-------+--------------------------------------------------------------+
| ao22    | AO22x1          | 1     | the mux kind                                                 |
+---------+-----------------+-------+--------------------------------------------------------------+
| dff     | SDFHx1          | 2     | new state; the only scan flop of the kit's x1 drives         |
+---------+-----------------+-------+--------------------------------------------------------------+
| icg     | ICGx1           | 1     | a gated bank in a later change (section 17.5)                |
+---------+-----------------+-------+--------------------------------------------------------------+
| tielo   | TIELOx1         | 3     | holds the spares' inputs low                                 |
+---------+-----------------+-------+--------------------------------------------------------------+
| tiehi   | TIEHIx1         | 1     | a constant 1 for a change                                    |
+---------+-----------------+-------+--------------------------------------------------------------+

A cluster is 24 cells: 17 gates, 2 flops, 1 clock gate and 4 tie cells. The inputs are spread over the
three tie-low cells, at most 20 gate inputs on each, well under the tie cell's Liberty limit of 46 fF.

Clusters stand on a 24 um square grid over the core, offset 12 um from its lower-left corner: 49 grid
points, of which 6 fall in the notch of the L. A point is used where a 6 um box around it lies in
placement rows and at least 4 um from every macro, else the nearest such point within half a pitch;
the 4 points on the two macro columns with no room within half a pitch are dropped. That leaves 39
clusters over both arms of the L, 936 cells: 663 gates, 78 flops, 39 clock gates and 156 tie cells.
Every cluster holds flops. Where every neighbouring point stands, a cell is at most one pitch (24 um,
Manhattan) from a cluster; beside the middle macro column, where two points have no room, cells lie
farther. The spare cell report measures the farthest standard cell of each layout and holds it to
30 um: in the base it is 28.2 um from cluster 21, at (53.4, 121.1) um (Run 21: the spare-cell base).

The spares are idle logic until a change uses them: they serve the block's function by making its
repairs possible in the metal masks alone, which is the purpose of this base, and the 5 cells that
release 1.4 leaves unread are of the same kind (section 17.6).

The cost, from the kit's Liberty and LEF, and the base's placement (Run 21: the spare-cell base):

+------------------------------+-------------------------------------------------------------------+
| Item                         | Cost                                                              |
+==============================+===================================================================+
| area                         | 116.0 um2 (2.97 um2 a cluster), 1.3% of the standard cell area    |
+------------------------------+-------------------------------------------------------------------+
| placement density            | standard cells on the rows 57.0% against release 1.3's 56.7%      |
+------------------------------+-------------------------------------------------------------------+
| leakage                      | 0.60 uW at TT (15.4 nW a cluster, the state average of each cell's|
|                              | leakage), against 1.84 mW for the whole block                     |
+------------------------------+-------------------------------------------------------------------+
| switching                    | none: every input is tied, no spare flop or gate is clocked       |
+------------------------------+-------------------------------------------------------------------+

17.3 How the spares are held in the base
----------------------------------------

- The placement stage creates the spares after global placement and the scan stitch, at their grid
  points, and legalizes them with every other cell (``flow/spares.tcl``). Each is named
  ``spare_<cluster>_<kind>_<n>``, its tie cells ``spare_<cluster>_tielo_<n>`` and
  ``spare_<cluster>_tiehi``, and the tie nets ``spare_<cluster>_lo_<n>``.
- Every input is tied low by a tie cell of its cluster; every output is open. The tie-high cell's
  output is open until a change needs a 1.
- Gates, clock gates, tie cells and tie nets are dont_touch, so no repair step sizes, buffers or
  removes them. Spare flops are not dont_touch, since the tree builder stops on a dont_touch flop; with
  their clock pin tied low they are no clock sink, so the tree builder and the hold repair leave them
  alone, and with nothing reading them no repair touches them.
- Spare flops are on no scan chain: the chains are stitched before the spares exist, and their scan
  enable and scan input are tied low. A chain through spares would clock them in function, for power
  and tree sinks that buy nothing until a change uses one. A spare flop that a change uses therefore
  stays out of the chains: it has no scan access, and the scan flush passes every chain as in the
  base. With its scan enable tied low it takes its functional data on every clock edge, in shift too,
  where that data comes from shifting flops, so its state after shift is unknown to a pattern
  generator. Release 1.4's six such flops (the mute bits and their read stages) then make the 32 pulse
  registers and read data bit 0 capture unknowns, and the faults of the change's gates and of the
  pulse registers' data gates escape scan test. A test program clears them by holding core_rst_n low
  for one capture cycle (the mute bits clear, their read stages two cycles later). Stitching used spare
  flops into a chain in the metal change (scan enable, scan input and a chain end moved) would remove
  that loss; release 1.4 does not.
- In a change, a spare flop gets its clock from the leaf clock net of the nearest register that shares
  its clock in the new synthesis (the same domain, behind the same gate or none), by a metal
  connection to that net. That adds one sink to a leaf net whose driver already drives 10 to 30.
- The four-state check sees the spares' tied inputs as constants and their outputs unread, so no X
  comes from them in the base. A used spare flop starts at X like every flop and is cleared by the
  reset that its data cone holds.
- A change may use M1 to M6 and the vias V1 to V5: a spare's pins are on M1, so its tie connection is
  cut and its new net joined there or on the via above. The base layers (wells, active, gate, implants,
  the cells' own layers) and M7 to M9 with V6 to V8 do not change: the change's nets route below M7,
  and the frozen check holds V6 to M9 to the base's shapes.

17.4 Routed setup repair margin of the base
-------------------------------------------

Release 1.3 repaired routed setup to a 10 ps margin and signed off at +15.7 ps at SS, so that a change
lengthening a path by a gate and a detour to a spare would fail. The base repairs to 40 ps, and its
worst fc64 path at SS is +40.7 ps (Run 21). As first written, this section counted a change's cost as
the gate and its wire, 20 to 30 ps. Release 1.4 measured more: its ID bit path lost 51.4 ps, of which
the OR2 spare and its wire took about 35 ps and the new load of the change's decode on the address
flop that starts the path about 17 ps (section 17.6). A change that gates a path already at the base's
worst slack therefore misses by 10 to 15 ps; the margin covers a change on a path that has 55 to 60 ps,
or one that puts its gate where the path has slack (a later stage, with a spare flop). The run records
give the base's and the change's worst paths (Run 21 and Run 22).

17.5 A spare clock gate and the test override
---------------------------------------------

Release 1.3's gates are opened by test_en (scan_en or test_mode), so scan capture does not exercise
their enables (design review L3; it stays listed). A spare clock gate used by a later change could
avoid that: its test enable pin joined to the scan_en net alone, not to test_en, keeps it open in
shift and leaves it to its enable in capture, where test_mode is 1 and scan_en 0. The cost is that in
test mode the bank behind it loads only on its condition, which the interface specification's test
mode table would then say. One clock gate a cluster gives a later change a gate within reach
anywhere.

17.6 The change: trigger mute on spare cells
--------------------------------------------

The interface specification gives the change (sections 6.3, 14.2, 14.5 and 15): a mute bit at lane offset
+0x204 of each lane, cleared by the core reset, that the lane's pulse register takes with the trigger,
and ID revision 0x03. The RTL (``eco/eco2_rtl.patch``) adds three flops a lane (the mute bit and the two
stages of its read, which answer two cycles after the read strobe as the lane's other registers do),
decodes +0x204 on the register bus, gives the pulse register the clear ``core_rst || trig_mute_q`` and
ORs the read into the lane's read data.

The patch is derived as release 1.1's was (section 14.2), with three additions for spares: the new
synthesis takes only the spares' kinds (the reset synchronizers' flop with clear aside, which the base
has), a register that only the new synthesis has becomes a spare flop clocked from the leaf clock net of
the nearest register on its clock, and an end point may change by moving one input of the gate in front
of it to another net, where that alone gives the new function. For each of the 32 pulse registers the
gate in front of its data pin takes the lane's clear on one input; that input moves to a new net, the
clear OR'ed with MUTE, so the 32 end points cost one gate a lane. The patch of the release run's
synthesis:

+------------------------------+------------------------------------------------------------------+
| Item                         | Count                                                            |
+==============================+==================================================================+
| end points changed           | 34 of 16,039: the 32 pulse registers, the read data bit 0 of the |
|                              | register bus (mb_rdata[0]) and the ID bit 8 of its first read    |
|                              | stage (own_stage1[8])                                            |
+------------------------------+------------------------------------------------------------------+
| spares used                  | 40: 16 and2, 4 nand2, 3 nor2, 4 or2, 2 inv, 2 aoi21, 1 oai21,    |
|                              | 2 oai22 and 6 dff (the mute bits and their read stages)          |
+------------------------------+------------------------------------------------------------------+
| clusters used                | 12, 7 of them beside the lanes' pulse registers and the register |
|                              | block; each spare is 9 um (median) and at most 32 um from the    |
|                              | middle of what it connects to                                    |
+------------------------------+------------------------------------------------------------------+
| gate inputs moved            | 32 (one on each pulse register's data gate)                      |
+------------------------------+------------------------------------------------------------------+
| base cells left unread       | 5, left in place: the old read-back of mb_rdata[0]               |
+------------------------------+------------------------------------------------------------------+
| cells added, removed, moved  | 0, 0, 0, 0                                                       |
| or resized                   |                                                                  |
+------------------------------+------------------------------------------------------------------+

The and2 kind runs short first: 16 are used against 2 a cluster, so they reach to clusters up to 32 um
away. Half of them are the +0x204 decode and read select of both lanes; the other half rebuild the
whole bit-0 read OR of mb_rdata[0] from the new synthesis, which leaves 5 base cells unread where an
OR of the old net and the two read stages would have taken two cells (section 17.9).

New paths at 0.8 ns at SS, fc64, from the change stage's trial layout (Run 22: the metal-only change),
against the same end points in the base:

+------------------------------------------+--------------+--------------+----------------------------+
| End points                               | Base, ps     | Change, ps   | Path                       |
+==========================================+==============+==============+============================+
| lane AB pulse registers (16)             | +295.9       | +245.2       | core reset and MUTE        |
+------------------------------------------+--------------+--------------+----------------------------+
| lane BA pulse registers (16)             | +320.7       | +323.0       | core reset and MUTE        |
+------------------------------------------+--------------+--------------+----------------------------+
| read data bit 0 (mb_rdata[0])            | +317.9       | +392.7       | lane read data             |
+------------------------------------------+--------------+--------------+----------------------------+
| ID bit 8 (own_stage1[8])                 | +58.4        | +7.0         | address to read mux, the   |
|                                          |              |              | OR2 spare at its end       |
+------------------------------------------+--------------+--------------+----------------------------+
| spare flops in use (6)                   | none         | +198.1       | register bus write         |
+------------------------------------------+--------------+--------------+----------------------------+

The ID bit costs 51.4 ps: the OR2 spare (35 ps with its wire) and the load of its decode on the address
flop (about 17 ps). It is the change's tightest path; fc32 gives the same figures, and the slack check
at sign-off holds it.

17.7 Masks
----------

The frozen check holds V6, M7, V7, M8, V8 and M9 to the base's shapes, with the base's cells and fill
in the same places (``base_layers``). The mask change report of the project (``make eco2-mask-report``)
compares the base's and the change's GDS layer by layer and lists each layer that changed; it fails
where a held layer or a layer below M1 changed.

The change's nets are global-routed with M6 as their top layer, and every other net is held
dont_touch while they are routed, so that no other wire moves; the changed nets keep their wires, and
only their new branches are routed. The router still takes M7 for some of them: in the kept layout 18
nets, the 9 longest new nets of the change and 9 base nets that gained a pin, have new M7 wires and V6
vias, and no M7 wire or V6 via of the base is gone. Run 22 gives each attempt to stop it: the layers of
the incremental global route alone, an M7 adjustment, the detailed router's top layer at M6 (it routes
anew every net with wire above its top layer, held or not: 1,345 V6 vias of the base gone), M7
blockages over the changed nets (the held nets under them are routed anew: 745 gone), and held nets
marked special (an open net). M8, V7, V8 and M9 and every layer below M1 are unchanged. The remedy not
tried is a routing session from the DEF with every held net made special with its wires as special
wires, and only the changed nets' new branches routed.

17.8 Completion
---------------

The base is complete when its sign-off configuration (``signoff/aardwolf_jam_spares.toml``) gives
SIGNOFF PASS with every figure of release 1.3 (section 16.6), every own check of release 1.3 passes on
it with its bad case, and the spare cell report counts 936 spares, none in use, with the farthest
standard cell within 30 um of a cluster with flops. Release 1.4 is complete when its configuration
(``signoff/aardwolf_jam_eco2.toml``) gives SIGNOFF PASS with no cell added, removed, moved or resized,
the mask report shows no held layer changed, the spare cell report lists the spares in use, the
scan flush passes every chain, every own check passes on its layout, and its views pass their check
with an abstract and pin order equal to release 1.0's.

17.9 For the next base
----------------------

Taken from release 1.4 and its review (design review section 5):

- Hold more of the kinds that a register change takes: and2 ran out first (16 used, 2 a cluster).
- A change's patch should try the old net OR'ed with the new registers' terms before it copies a whole
  read cone (8 of release 1.4's 16 and2 spares).
- Add clusters at the edges of the middle macro column, where the base's farthest cell lies 28.2 um
  from a cluster.
- Route a metal change in a session where every held net is special, so that M7 keeps its shapes.
- Stitch used spare flops into a chain in the change, so that they do not blind scan capture.

17.10 The base's second revision
--------------------------------

Release 1.4.1 is release 1.4's function (the interface specification's trigger mute, ID 0x03, the
change's RTL and bench as released) on a second revision of the spare-cell base, under the same
level names (``aardwolf_jam_spares``, ``aardwolf_jam_eco2``). The base is laid out again from release
1.3's sources and synthesis at 0.8 ns, in release 1.0's outline, with outline, pins and pin order
frozen to release 1.0's database and the die at most 27,000 um2; every figure of release 1.3 holds,
the 105 mW power goal included. Release 1.4 stays as released and builds from its own commit. This
section was written before the revision's layout; run 25 records it.

**Kinds and count.** Section 17.9's first lesson: the and2 kind ran out first (16 used against 2 a
cluster) and or2 next (4 used against 1). A cluster now holds 4 and2 and 2 or2, the other kinds as in
section 17.2: 20 gates, 2 flops, 1 clock gate and 5 tie cells, 28 cells. The gate inputs are spread
over three tie-low cells (15 each at most), the flops' and clock gate's inputs on a fourth. Even with
section 17.9's better patch, a register change of release 1.4's size takes about 13 and2 and or2 in
all (release 1.4.1's patch: 8 and 5), so a unit with four clusters in reach (24 of them) holds about
twice that; section 17.1's two changes of up to 12 each would take them all (design review T8).

**Clusters at the edges of the middle macro column.** A grid point that falls on a macro column,
with no room within half a pitch, is no longer simply dropped: the nearest usable point on each side
at the same height, within one pitch, takes a cluster where it lies at least 10 um from every other
cluster. On this floorplan that adds two clusters on the left edge of the middle column (at x = 48 um,
y = 109 and 133 um, beside the exchange tracker's RAM of lane BA), where release 1.4's farthest
standard cell lay 28.2 um from a cluster; on the right edge the clusters at x = 85 um already stand
within 10 um. The base holds 41 clusters, 1,148 cells (820 gates, 82 flops, 41 clock gates and 205
tie cells). The spare cell report holds the farthest standard cell to 30 um as before and is expected
to find it nearer than 24 um.

**Port B's forwarded clock.** The transmit clock report holds each forwarded clock's offset from its
port's output registers to 80 ps (the tree's skew limit, section 12). In release 1.3 port B's offset
was -74.2 ps at SS, and on release 1.4's base -81.3 ps. The cause, from the clock paths of the two
layouts at SS in fc64 (run 25): the forwarded clock leaves the tree's root net (the mux output) through
one port buffer, while the output registers sit three buffer levels lower, so the offset is the whole
depth of those levels and stood within 6 ps of the limit by construction. On the base the forwarded
clock moved by +2.3 ps only; the registers' clocks came 7 to 9 ps later, because the tree builder
made port B's transmit tree with two second-level buffers instead of four and a smaller first one
(BUFx6f for BUFx8, BUFx8 for BUFx12f), after the two spare clusters in the output registers' region
(48 spare cells within 5 um of them) had moved the registers' and leaf buffers' places in
legalization. The fix is at the structure: with ``FORWARDED_CLOCK_TAP = first_level`` the clock stage
feeds each forwarded clock's port buffer from the output of the first buffer of its tree instead of
the root net, one level nearer the registers. Where the tree builder splits the root into several
first buffers (release 1.4's base, port A: two, above 16 and 51 of the port's 67 output registers),
the one above most of the port's output registers is taken and the split is logged (design review
T1). The plan holds the offset within 55 ps either way, a 25 ps margin to the report's 80 ps limit,
in fc64, fc32 and shift at SS and FF; the report's limit stays 80 ps. As first written, this section
forecast about -35 ps on port B and -10 ps on port A; the base measured -13.2 to -8.2 ps at SS and
-12.3 to -6.9 ps at FF on both ports in every mode (run 25), 67 ps from the limit. The margin is a
measured one, not one by construction: a port whose registers lie one tree level deeper than now
(about 25 ps at SS) would lose that much of it (design review T7). The forwarded clocks come later at
their pins than on release 1.4's base: +49.0 ps (A) and +59.5 ps (B) at SS, +28.1 and +33.3 ps at FF.
That adds to the transmit outputs' setup slack against them and takes from their hold: at FF, the
hold corner, the worst transmit output keeps 54.3 ps (A) and 55.2 ps (B) against 76.5 and 86.4 on
release 1.4's base (design review T2). The views' forwarded clock arcs change with it, so a top
integrated with release 1.3's or 1.4's views takes release 1.4.1's (integration section 13).
Releases 1.0 to 1.3 read none of the setting.

**Routing room below M7.** Release 1.4's change took M7 for 18 nets where M6 and below were full near
its spares. The base keeps room where a change's new nets start: with ``SPARE_ROUTE_ROOM = 0.4``, the
global route keeps a further 40% of M3 to M6 free over each cluster's cells and 4 um around them
(about 11 by 10 um a cluster, 41 regions, 4,180 um2 or 19% of the L's area), on top of the quarter
kept on every layer; the detailed router follows those guides, so the base's wires stay lighter
there. M2 stays as it is, since the cells' pin access needs it. Far ends of a change's nets have no
room kept; there the change routes through what the base left. Two clusters stand in the 20 um
channel between lane BA's exchange tracker RAMs, where their regions take about 11 um of the channel
on M3 to M6 (design review T6); the base's global route ended with 3 gcell edges 3 tracks over their
adjusted capacity, all with free tracks (release 1.4's base: 4), and its setup at sign-off is
+42.0 ps (run 25).

**Holding M7 and V6 in the change.** The change is routed in a session of its own from the patched
DEF, where every net that the change leaves alone is made special with its wires as special wires, so
that the router can neither move them nor route through them, and the changed nets are routed with
global routes up to M6; M7 and V6 are blocked but round the changed nets' own shapes there (80
database units clear, which M7's spacing to a wide shape needs), so that a changed net's existing M7
wires stay and no new wire or via lands on M7 or V6 (design review T5). Their wiring is then spliced
into the patched DEF, every other net keeps its DEF lines byte for byte, and a check of the DEF, the
router's check of the whole design and extraction stop the stage on any difference or open net.

**A used spare flop on a scan chain.** In the change, a used spare flop is clocked from the leaf clock
net of a scanned register that shares its clock net in the new synthesis (the same domain, behind the
same gate or none, section 17.3; reset synchronizers and the transmit clock generators are unscanned
and never taken), the nearest one on a chain of the least length within 30 um, else the nearest on
any chain, so that the chains stay balanced; it joins that register's chain just ahead of it: the spare flop's scan input moves from its tie net to the net at that register's scan
input (the chain's hop from its predecessor, hold buffers and lockup latch included), its scan enable
to that register's scan enable net, and that register's scan input to the spare flop's output. The
spare flop thus stands on the same leaf clock net as the register it feeds, so its hop to it has no
skew; the hop into it is the predecessor's old hop, to a flop on the same leaf clock net as the old
end, so its skew, and any lockup latch on it, are as before. No lockup latch is added or moved, each
chain keeps its domains, and the lockup report holds. The chain table of the change lists the spare
flops in their places, with the chain's length and inversion (each SDFH stage inverts); the scan
flush passes every chain with it, and fails on the rewired chains with the base's table, which is
the flush's bad case for the change. Release 1.4's six spare flops (the mute bits and their read
stages) join the chains of the lane registers beside them, so scan capture no longer sees them
unknown; in release 1.4.1 they join six chains of 889 flops, which then hold 890 like the others
(16 chains of 889 to 890). The floorplan check takes a used spare flop as a scan flop, enabled from
scan_en and on a chain, and an unused one with its scan pins tied low (design review T3).

**Completion.** The revision is complete when section 17.8 holds with 1,148 spares, the transmit
clock report passes on the base and the change, the frozen check's held layers pass, and the scan
flush passes every chain with the spare flops in it.

18 Release 2.0: the 1,024-exchange derivative
=============================================

Release 2.0 is a derivative for exercisers that keep more exchanges open per link: release 1.4.1's
function (the interface specification with the trigger mute, section 17.6) with each lane's exchange
tracker doubled to 1,024 exchanges on other memories. It is a level of its own, ``aardwolf_jam_xl``,
with its own sources, synthesis, layout, views and release; releases 1.0 to 1.4.1 stay as they are
and build as before. This section was written before the derivative's RTL.

18.1 What changes and what does not
-----------------------------------

+----------------------------+----------------------------------+------------------------------------+
| Item                       | Release 1.4.1                    | Release 2.0                        |
+============================+==================================+====================================+
| exchanges per lane         | 512, OX_ID[8:0]                  | 1,024, OX_ID[9:0]                  |
+----------------------------+----------------------------------+------------------------------------+
| tracker memories per lane  | two fakeram_256x64 (16.72 x 42)  | two fakeram_256x128 (16.72 x 84)   |
+----------------------------+----------------------------------+------------------------------------+
| entry TAG                  | OX_ID[15:9], entry bits [62:56]  | OX_ID[15:10], entry bits [61:56];  |
|                            |                                  | bit 62 is 0                        |
+----------------------------+----------------------------------+------------------------------------+
| XT_INDEX                   | [8:0]                            | [9:0]                              |
+----------------------------+----------------------------------+------------------------------------+
| sweep after a core reset   | 256 words in each macro at once, | the same: 256 words in each macro  |
|                            | at least 256 clk_core cycles     | at once, both entries of a word    |
+----------------------------+----------------------------------+------------------------------------+
| ID[15:8] revision          | 0x03                             | 0x20                               |
+----------------------------+----------------------------------+------------------------------------+
| outline                    | 164.268 x 164.16 um              | set anew at 53% utilization, the   |
|                            |                                  | same notch (section 18.4)          |
+----------------------------+----------------------------------+------------------------------------+

Unchanged: ports, clocks, modes, constraints (the low-power revision's at 0.8 ns), every register but
XT_INDEX's width and ID[15:8], the tracker's pipeline length and its place in the lane, the macro
clock gates and the tracker's bank clock gates of release 1.3 (section 16), the FIFOs, ledgers and
credit engine, the rules (RULES = 12), the scan architecture (16 chains with lockup latches) and the
spare-cell provisions of section 17.10. The derivative is synthesized from its sources like release
1.3, not made by a change in the metal layers.

18.2 Tracker word, index and tag
--------------------------------

A fakeram_256x128 word holds two 64-bit entries, each with every field of the present entry (VALID,
TAG, SEQ_ID, NEXT_SEQ_CNT, DROPS, CORRUPTS) in its present bits. An exchange's place:

+---------------------+-----------------+--------------------------------------------------------+
| OX_ID bits          | Use             | Why                                                    |
+=====================+=================+========================================================+
| [7:0]               | word address    | as now: both macros of the lane take the same address  |
+---------------------+-----------------+--------------------------------------------------------+
| [8]                 | macro           | as now: ``u_ram_lo`` holds 0, ``u_ram_hi`` holds 1     |
+---------------------+-----------------+--------------------------------------------------------+
| [9]                 | entry in word   | new: 0 in word bits [63:0], 1 in bits [127:64]         |
+---------------------+-----------------+--------------------------------------------------------+
| [15:10]             | TAG             | six bits, entry bits [61:56]; bit 62 is written 0      |
+---------------------+-----------------+--------------------------------------------------------+

So the macro select, the address and the sweep are those of release 1.4.1, and two OX_IDs that differ
only in bit 9, which share one entry (and are told apart by TAG) in release 1.4.1, are two entries
of one word here. XT_INDEX takes the same split: [7:0] word, [8] macro, [9] entry.

18.3 Read-modify-write
----------------------

The macros have no write mask, so a frame's write-back writes the whole word: its own entry from the
pipeline and the other entry of the word (its partner). The frame read reads the whole word, so the
pipeline has both entries from its first stage; the one beat per core cycle and the frame pipeline of
release 1.4.1 stay, and a frame takes one read and one write of the macros as before.

The partner written back must be the newest. Frames are at least four core cycles apart (section
5.2), and a frame writes back 7 cycles after its read, 8 when a frame read takes that cycle, so a
frame's write-back can fall after the next frame's read and before its write-back, never later; a
frame older than that has written before the next frame reads. The existing merge, which gives a
frame the previous frame's entry when both have the same index and the previous one has not yet
written, is widened to the whole word: when the previous frame is still in flight and has the same
word (OX_ID[8:0]), the frame takes the previous frame's written word in place of the word it read,
its own entry and its partner both. By induction the word a frame writes is always the newest: the
previous frame's word holds every write before it. The cases:

- frames in a row on the same entry: as release 1.4.1, the previous frame's entry is taken;
- frames in a row on the two entries of one word, at any spacing from the least (four cycles) to
  seven: the second frame takes the first's word, so its write-back keeps the first frame's entry; at
  eight or more the first has written in the cycle before the second reads (at seven when the
  second's read delays the first's write-back by a cycle, the merge still applies);
- a capture (XT_INDEX) of one entry while a frame writes the other entry of its word: captures only
  read; every write is of a whole, newest word, so the capture's entry is the same before and after
  that write. A capture of the same entry keeps release 1.4.1's rule (before or after the update,
  interface specification section 15);
- a word the sweep has not yet cleared reads as empty, its own entry and its partner both: a frame
  that reads such a word writes back its entry with a zero partner. As in release 1.4.1, the sweep
  then clears the word when it reaches it, so an entry written before the sweep has passed it is
  cleared again (section 9 of the interface specification: the sweep clears every entry).

18.4 Floorplan
--------------

The notch keeps release 1.0's size, 54.756 x 82.08 um, since the PCS/FEC macro that fills it is
unchanged, and the outline grows to the east and the north. Port A's bundle stays on the notch's
vertical edge and port B's on its horizontal edge, in release 1.0's pin order and at release 1.0's
offsets from the notch corner, so the connection to the PCS/FEC macro is unchanged; tx_ref stays at
the inner corner. AHB-Lite, clk_core, the resets, the test pins and the triggers stay on the top edge
in their order, spread over its new length, with clk_core at its middle.

The floorplan script takes the notch's size as a setting (by default W/3 x H/2, which keeps every
earlier release's outline as it was). The height is set by the east edge, which holds lane AB's
tracker pair (84 um), both ledgers one above the other (84.27 um) and the 14.04 um strip for the
register file, 183.4 um of core, so H is at least 185.6 um, 185.76 um on whole rows; the width is
then set from the first synthesis so that the synthesized cells and macros fill 53% of the L core,
the floorplan check within half a point. At the estimate of the specification's limits (14,300 um2 of
cells and macros) that would be about 174 x 186 um, 32,300 um2 of bounding box, and the goal of
33,500 um2 allows 3.7% over it. This section's own forecast (section 18.5) is higher, about 14,840
um2, which leaves the goal only about 0.7% (design review X1). The first synthesis decided it: 7,592
um2 of cells and 7,137 um2 of macros (their LEF areas), so the die is 177.876 x 185.76 um, 33,042 um2
of bounding box at 53.0% of the L core, 1.4% under the goal. A later netlist keeps this outline. The
notch is 44% of the height, not half as in release 1.0: it is the PCS/FEC macro's, which is
unchanged, and the outline grows around it.

Macros, each upright (R0, MY, MX or R180) with its pin edge toward the logic it serves:

- lane AB's tracker pair at the east end of the lower arm, side by side with pins west, the east one
  flush with the edge and the other across a 20 um channel that holds the tracker's logic, as now;
  at 84 um they rise from the south edge a little above the notch's height;
- the ledgers one above the other against the east edge above them, pins west to the credit engine,
  below the register strip;
- lane BA's tracker pair in the upper block's west part, facing each other across a 20 um channel, as
  now, centred in the upper block's height (about 102 um of core, 9 um clear above and below);
- the FIFO register files as in release 1.0: port A's at the notch's vertical edge, port B's in one
  column at release 1.0's place, centred in a notch height above the notch, so that port B's
  registers keep their distance from its bundle (design review X3).

Regions (section 10.2) change with the taller pair in the upper block: the strips above and below
lane BA's pair hold about 720 um2 of rows, against about 2,000 um2 in release 1.4.1, so lane BA's
matcher and front end spread into the left arm, which grows by a third (about 5,150 um2 of rows above
port B's register files), and into the channel (design review X2). The placer decides where; the
run records give the placed density by region and the lanes' longest nets.

The arms hold the taller macros because each tracker pair keeps its column and channel: a pin column
of 84 um (rd_out over the lower 37 um, wd_in above it, address and controls at the top) faces a
channel as long as the macro, so the tracker's 128-bit read and write registers spread along the
channel instead of crowding the lower half, as they would at a 256x64's 42 um.

The layout is made ECO-ready as the second spare-cell base (section 17.10): spare clusters on the
same pitch and kinds (28 cells each, the count set by the larger core), clusters at the edges of the
macro columns, 8 um clear of macro clock pins, the forwarded clocks from the first buffer of their
trees, 40% of M3 to M6 kept over each cluster at global route, the routed setup repair margin of
40 ps.

**Room on the mailbox write strobe.** Release 1.4.1's tightest path is a base path that its change
loaded: the mailbox write strobe into the credit registers (``u_credit.credit[0][4]``) went from
+110.1 ps on the base to +5.3 ps on the change in the flow's timing with routed parasitics at SS in
fc64 (+15.6 at sign-off), 104.8 ps, since the +0x204 write decode's spares added load and wire to the
strobe's net; the mailbox class's worst moved from +58.2 to +5.3 ps. A change of the same kind again
hangs a write decode on that strobe. The
derivative's layout therefore repairs the paths that start at the strobe's register to 50 ps more
than the rest, 90 ps in the layout stages, by a path constraint that the layout stages read and
sign-off does not: a maximum delay of clk_core's period less 50 ps from the strobe's register, with
the clocks' latencies and uncertainty kept (``constraints/xl/strobe_room.sdc``, read in every mode by
the placement, clock, routing and repair stages through ``LAYOUT_PATH_SDC``; its reason is written
beside it). The stage's judge at placement, the reports and sign-off time the same paths against the
full period, so no figure hides a miss and none reads the class 50 ps worse than it is; the run
records list the class beside the rest (design review X4). Held to 90 ps, a later change that costs
the strobe 105 ps, as release 1.4.1's did, would leave it no worse than release 1.4.1's -15 ps short
of the 40 ps margin; the derivative's kept layout came to +206.6 ps on the strobe's worst path and
+250.3 ps into the credit registers (run 30), so such a change would leave it about 100 ps.

18.5 Forecast
-------------

+------------------------------------+-------------------------+------------------------------------+
| Figure                             | Release 1.4.1 (run 27)  | Release 2.0, forecast              |
+====================================+=========================+====================================+
| macros                             | 4,328 um2               | 7,137 um2 (four 16.72 x 84)        |
+------------------------------------+-------------------------+------------------------------------+
| synthesized cells                  | about 7,200 um2         | about 7,700 um2 (128 more read     |
|                                    |                         | flops, 64 partner flops and 64     |
|                                    |                         | more write flops a lane, wider     |
|                                    |                         | muxes)                             |
+------------------------------------+-------------------------+------------------------------------+
| die (bounding box)                 | 26,966 um2              | 32,300 to 33,300 um2               |
+------------------------------------+-------------------------+------------------------------------+
| power, sustained 64GFC workload    | 92.79 mW                | about 108 mW: 13.32 mW of specified|
|                                    |                         | macro power, about 2 mW of the     |
|                                    |                         | wider registers, against 118.3 mW  |
+------------------------------------+-------------------------+------------------------------------+
| clk_core insertion and skew at SS  | 267.8 ps, 34.5 ps       | about 280 ps (a longer tree over a |
|                                    |                         | larger core), skew under 50 ps     |
+------------------------------------+-------------------------+------------------------------------+
| forwarded clock offsets            | -13.2 to -6.9 ps        | the same: the port regions and the |
|                                    |                         | tap are unchanged                  |
+------------------------------------+-------------------------+------------------------------------+
| tracker paths                      | ox_id to the macro,     | the same paths plus the word merge |
|                                    | read data to entry_read | and the 4:1 entry select, each one |
|                                    |                         | gate level; run records compare    |
|                                    |                         | them by class                      |
+------------------------------------+-------------------------+------------------------------------+

18.6 Completion
---------------

The derivative is complete when ``signoff/aardwolf_jam_xl.toml`` gives SIGNOFF PASS with every figure
of release 1.4.1's class (setup at SS, hold at SS and FF in fc64, fc32 and shift at 0.8 ns; skew,
insertion, transmit clock report, IR drop, SLVT share, 16 balanced scan chains with the flush
passing), power at most 118.3 mW and die at most 33,500 um2, every own check passes on its layout
with its bad case, and its views pass their check with the port bundles in release 1.0's pin order
at release 1.0's offsets from the notch corner.

19 Releases 1.4.2 and 2.0.1: mended engine, matcher, mailbox and clock generators
=================================================================================

Releases 1.4.1 and 2.0, and every release before them, share seven faults in units that no release
changed: the credit engine's stop under HOLD, its ledgers after R_RDYs lost before the core, its stop
and ledgers after frames lost before the core, its statistics under sustained pairs of R_RDYs, the
matcher's rule fields under a CTRL write, the transmit clock generators' reset and the AHB mailbox
after a short hresetn pulse. Release 1.4.2 is release 1.4.1's function and release 2.0.1 is release
2.0's, each with the same two RTL patches after its own (``fix/fix_rtl.patch``, then
``fix/fix2_rtl.patch`` for the frames lost before the core and the matcher) and its bench's tests of
the mend. They are levels of their own, ``aardwolf_jam_fix`` and ``aardwolf_jam_xlfix``, and keep the IDs
of the releases they mend. The levels of releases 1.0 to 2.0 build as before.

19.1 Faults and mends
---------------------

+-------------------------------+---------------------------------------+----------------------------------------+
| Fault                         | Cause                                 | Mend                                   |
+===============================+=======================================+========================================+
| the stop loses the far port's | the stop counted only FORWARDED and   | the stop waits for every R_RDY still   |
| recovery R_RDY, a later HOLD  | WITHHOLD records, while a DROPPED     | due, DROPPED records of closed frame   |
| hangs                         | record of a closed interval is        | intervals included (section 19.2)      |
|                               | answered by a recovery R_RDY          |                                        |
+-------------------------------+---------------------------------------+----------------------------------------+
| R_RDYs lost before the core   | only R_RDYs that reach the engine pop | a BB_SCr that shows R_RDYs missing     |
| leave their records, a later  | records, while the ports restore the  | pops their records (section 19.2)      |
| HOLD hangs                    | credit at the next BB_SCr             |                                        |
+-------------------------------+---------------------------------------+----------------------------------------+
| the stop loses the recovery   | a frame lost before the core pushes   | a BB_SCs that shows frames missing     |
| R_RDYs for frames lost before | no record, so nothing is due for the  | makes their R_RDYs owed, and the stop  |
| the core, and the ledger      | recovery R_RDY that the far port      | waits for them (section 19.2)          |
| holds too few records         | sends for it                          |                                        |
+-------------------------------+---------------------------------------+----------------------------------------+
| REFUSALS, RRDY_DELETED and    | one count per cycle into a backlog    | each counter adds its cycle's count,   |
| RRDY_UNMATCHED lose counts    | of seven, against up to 1.52 counts a | 0 to 3, at once (section 19.3)         |
|                               | cycle of legal input                  |                                        |
+-------------------------------+---------------------------------------+----------------------------------------+
| a runt phase can leave on the | tx_rst_n, asserted at once, reaches   | the generator's resets change only at  |
| forwarded clocks when         | the divider's data input and gate 1's | tx_ref edges, and gate 1 closes by its |
| tx_rst_n falls at 32GFC       | enable at any time                    | registered enable (section 19.4)       |
+-------------------------------+---------------------------------------+----------------------------------------+
| an hresetn pulse shorter than | the core half leaves reset before the | request clears at once, and the core   |
| an hclk period repeats the    | hclk half clears request, and takes   | half takes a request only after seeing |
| write in flight               | the old request again                 | it low (section 19.5)                  |
+-------------------------------+---------------------------------------+----------------------------------------+
| a rule CTRL write right after | the match took ENABLE in the compare  | the match takes ENABLE as it stands    |
| a compare gives the frame     | cycle, the action and trigger line a  | once a CTRL write in the compare cycle |
| the old ENABLE with the new   | cycle later                           | has landed, the value that the action  |
| action and trigger line       |                                       | and trigger line read next (section    |
|                               |                                       | 19.6)                                  |
+-------------------------------+---------------------------------------+----------------------------------------+

19.2 Credit engine
------------------

The engine keeps three more values for each direction XY. open_dropped counts the DROPPED records
pushed since the last BB_SCs from X (13 bits, held at its top). A flag records that the R_RDY interval
count is aligned with port Y's intervals: a BB_SCr sets it, and a core reset, an LR or LRR and a write
to BB_SC_N clear it, a port reset does not, since it keeps the count. At a BB_SCr with the flag set,
(2^N - count) modulo 2^N is the number of R_RDYs lost before the engine in that interval, which port X
restores at the same BB_SCr. It is registered and added to recover, capped at the records left in the
ledger, and recover is spent by popping records in cycles without an R_RDY from Y, two at most. The
value is registered before the addition, so the negation stays off the R_RDY pop path, and the cap
leaves out the record pushed in the cycle before, which is newer than every R_RDY that recover stands
for.

An R_RDY is due from port Y for every record beyond open_dropped: a DROPPED record of a closed
interval is answered by the far port's recovery R_RDY after that BB_SCs, and one of the open interval
only after the next. The write sides stop once no R_RDY is due in either direction and recover is
empty. The ledger's own count of DROPPED records, which the stop read before, is removed.

A frame lost before the core pushes no record, yet the far port answers the BB_SCs that closes its
interval with a recovery R_RDY for it. A second flag records that the frame interval count is aligned
with port X's: a BB_SCs sets it, and it clears as the R_RDY flag does. At a BB_SCs with the flag set,
(2^N - count) modulo 2^N frames were lost before the engine. The count is registered, as missing is,
and added in the next cycle to the owed R_RDYs (12 bits), at most 2047 at a time and nothing while 2048
or more are owed, so the owed count never passes 4094. Owed R_RDYs stand behind the ledger's records: an R_RDY, or a recovery pop, that finds the
ledger empty takes one instead of counting as unmatched, and the recovery cap counts them with the
records. An R_RDY is due for every owed one as well, so the stop waits for the far port's recovery
R_RDYs. LEDGER_XY reads records plus owed R_RDYs. The sum is kept in a register of its own (held),
updated with the pushes, pops, takes and additions of each cycle, so the cap compares registered values
and picks among the results for 0, 1 and 2 pops late in the cycle.

19.3 Statistics
---------------

The backlog of seven pending counts is removed. The engine registers each cycle's refusals (0 to 3),
deletions (0 to 2) and unmatched R_RDYs (0 to 2) as two-bit increments, and each of the six engine
counters adds its increment in one step; its clock gate opens on a nonzero increment. The mismatch
counters and the lane counters keep one count a cycle. In test mode every counter still advances by
one a cycle (interface specification, section 16). An engine count reaches its counter 4 clk_core
cycles after the engine resolves its event, against up to 10 before.

19.4 Transmit clock generators
------------------------------

tx_rst_n now enters each generator at the data input of a two-flop synchronizer on tx_ref with no
asynchronous clear (``jam_reset_sync_ref``, with the test-mode bypass of ``jam_reset_sync``). The
wait, divided-side and mux stages are the same module, cleared by the synchronized reset, so all three
assert together at the tx_ref edge that stops the divider low and release in the same order and after
the same number of edges as before: a_tx_valid still rises on the 11th tx_ref edge (interface
specification, section 11.4). Gate 1's enable is its registered enable alone, which the divided-side
reset clears at a tx_ref edge while the divider is low. The reset of the transmit clock domains
(``u_reset_out``) still asserts at once, as it resets only ordinary registers.

At 32GFC the forwarded clock finishes its last phase whole and is held low for 2 tx_ref periods when
tx_rst_n falls in a high phase, 3 when it falls in a low phase, then runs at tx_ref; no phase is
shorter than 588 ps. Since the synchronizer samples tx_rst_n, a pulse must last two tx_ref periods.
Because tx_rst_n now reaches a data input, which is an endpoint of its own, the levels' constraints
give it an arrival against tx_ref in the functional modes beside the reset inputs' bound and hold cut
(``constraints/fix/tx_reset.sdc``).

19.5 AHB mailbox
----------------

The hclk half's request flop clears as soon as hresetn falls (an asynchronous reset from the slave's
reset synchronizer), so the core half, which leaves its reset two clk_core edges after hresetn rises,
finds it low. A pulse too short for the clear to reach the core half's synchronizer first can still
pass a stale request, so the core half also takes a request only once it has seen request low since
its own reset (``armed``). The request flop has no scan twin with an asynchronous reset and stays off
the chains, like the reset synchronizers (``SCAN_UNSCANNED``). In test mode the reset synchronizers
pass hresetn straight through, and a pulse that meets no hclk edge can still repeat the access; test
mode is not a functional mode.

19.6 Matcher
------------

The matcher registered each rule's match with ENABLE and the key compare in the compare cycle, and took
ACTION, TRIG_EN and TRIG_LINE from the rule registers one cycle later, so a CTRL write performed in that
cycle gave the frame the old ENABLE with the new action and line. The match now takes each rule's ENABLE
as it stands once a CTRL write of the compare cycle has landed: the bus write data's ENABLE bit where
that rule's CTRL is loaded in the cycle, the register's otherwise. That is the CTRL that ACTION,
TRIG_EN and TRIG_LINE are read from in the next cycle, before any later write lands, so a frame takes
each CTRL whole, and a CTRL write in its compare cycle is seen by all four fields (interface
specification, section 6.2). A copy of the bus data's bit 0 (``bus_enable``) drives the twelve selects,
away from the 84 rule words that the bus data loads. The select adds one mux a rule where registering
the action and trigger fields beside the match took 7 flops a rule.

The register read's word select is decoded from the registered bus address and a registered read
strobe in the cycle that reads the rule words, where 84 flops a lane held it decoded a cycle ahead; the
read returns its data in the same cycle as before.

The top's test enable (scan_en OR test_mode) is an instantiated OR cell, because the scan enable tree,
rebuilt after placement, carries scan_en uninverted and one synthesis of the mended RTL had inverted it
into a NOR.

19.7 Layout
-----------

The first patch adds about 100 flops (open_dropped, the alignment flag, missing, recover and the last
push for each direction, and the wider statistics increments) and removes 44 (the ledgers' DROPPED
counts and the backlog), with adders of 13 to 16 bits. The second adds about 80 (the frame alignment
flag, the registered shortfall, owed and held for each direction) and, in the matcher, removes 82 a
lane (section 19.6). Synthesis of run 36 reads 14,272 and 14,942 flops, and 53.7% of the frozen L
cores at RTL freeze on both levels, within the 53% target's one point. The spare-cell base holds 82
spare flops, so a metal-only change cannot carry it. Each release is laid out anew from its own synthesis at 0.8 ns:
release 1.4.2 with the spare-cell base's settings in release 1.0's outline, with outline, pins and
pin order frozen to release 1.0's database, release 2.0.1 with release 2.0's settings in its outline.
Each level includes the locked limits of the level it revises: the spare-cell base's for release 1.4.2,
release 2.0's for release 2.0.1.

19.8 Completion
---------------

Each level is complete when its configuration gives SIGNOFF PASS and every own check passes with its
bad case, among them the bench's tests of the mend against the RTL before the mend, the mailbox's unit
bench and the clock generators' reset check.
