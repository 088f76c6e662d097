.. ============================================================
.. interface.rst  Ports, registers and behaviour seen outside
.. ============================================================

=====================================
Aardwolf-JAM interface specification
=====================================

1 Design
========

Aardwolf-JAM forwards the beats that port A sends to port B, and those that port B sends to port A.
Lane AB carries port A's receive stream to port B's transmit pins, and lane BA the reverse. By rule, a
lane drops a frame, corrupts its first payload word, or forwards it and withholds one R_RDY that the far
port returns for it. A credit engine refuses every drop and withhold that the ports' BB_SCs and BB_SCr
recovery could not restore. Registers sit behind an AHB-Lite slave on hclk.

Everything seen at the pins and registers is specified here. Where two requests can meet on one
register or resource, section 15 gives the outcome or states that the order is free. The structure,
clocks and floorplan are in the Aardwolf-JAM plan.

2 Port beats
============

A beat is one transfer on a port's receive or transmit pins, sampled on the rising edge of its clock.
The fields of a beat are listed below.

+-------------+-----------------------------------------------------------------+
| Field       | Meaning                                                         |
+=============+=================================================================+
| data[31:0]  | word 0, the first word on the line                              |
+-------------+-----------------------------------------------------------------+
| data[63:32] | word 1                                                          |
+-------------+-----------------------------------------------------------------+
| ctrl[i]     | 1 when word i is an ordered set                                 |
+-------------+-----------------------------------------------------------------+
| valid       | 1 when the beat carries two words                               |
+-------------+-----------------------------------------------------------------+

Within a word, bits [31:24] hold the first character. A receive beat with ``valid`` at 0 is ignored.
A transmit port drives ``valid`` at 1 at all times except while its transmit domain is in reset. When it
has nothing to send outside a frame, it sends two IDLE words (ctrl 2'b11).

3 Ordered sets
==============

An ordered set is a word whose ``ctrl`` bit is 1. The block recognises the ordered sets listed below
(Fibre Channel Framing and Signaling (FC-FS)). Every ordered set starts with K28.5 (0xBC).

+---------+------------+----------------------------------------------------------+
| Name    | Value      | Use in the block                                         |
+=========+============+==========================================================+
| IDLE    | 0xBC95B5B5 | fill, and the replacement for every deleted word         |
+---------+------------+----------------------------------------------------------+
| R_RDY   | 0xBC954A4A | pops a ledger record                                     |
+---------+------------+----------------------------------------------------------+
| BB_SCs  | 0xBC959696 | closes a frame interval                                  |
+---------+------------+----------------------------------------------------------+
| BB_SCr  | 0xBC95D6D6 | closes an R_RDY interval                                 |
+---------+------------+----------------------------------------------------------+
| LR      | 0xBC49BF49 | link reset of the credit state                           |
+---------+------------+----------------------------------------------------------+
| LRR     | 0xBC35BF49 | link reset of the credit state                           |
+---------+------------+----------------------------------------------------------+
| SOFc1   | 0xBCB51717 | starts a frame                                           |
+---------+------------+----------------------------------------------------------+
| SOFi1   | 0xBCB55757 | starts a frame                                           |
+---------+------------+----------------------------------------------------------+
| SOFn1   | 0xBCB53737 | starts a frame                                           |
+---------+------------+----------------------------------------------------------+
| SOFi2   | 0xBCB55555 | starts a frame                                           |
+---------+------------+----------------------------------------------------------+
| SOFn2   | 0xBCB53535 | starts a frame                                           |
+---------+------------+----------------------------------------------------------+
| SOFi3   | 0xBCB55656 | starts a frame                                           |
+---------+------------+----------------------------------------------------------+
| SOFn3   | 0xBCB53636 | starts a frame                                           |
+---------+------------+----------------------------------------------------------+
| SOFf    | 0xBCB55858 | starts a frame                                           |
+---------+------------+----------------------------------------------------------+

Inside a frame, the first ordered set of any value ends the frame and is its EOF (EOFn 0xBC95D5D5 and
EOFt 0xBC954242 in the testbench). Outside a frame, the listed ordered sets and every other ordered set
are forwarded, and a data word (ctrl 0) is a stray word.

4 Frames
========

A frame is an SOF, six header words, 0 to 528 payload words, a CRC word and an EOF, so the shortest
frame has nine words. An SOF may be in word 0 or word 1, and frames may follow back to back, with an
EOF in word 0 and the next SOF in word 1 of one beat. The header words are listed below.

+------+-----------------------------------------------+
| Word | Fields                                        |
+======+===============================================+
| H0   | {R_CTL[7:0], D_ID[23:0]}                      |
+------+-----------------------------------------------+
| H1   | {CS_CTL[7:0], S_ID[23:0]}                     |
+------+-----------------------------------------------+
| H2   | {TYPE[7:0], F_CTL[23:0]}                      |
+------+-----------------------------------------------+
| H3   | {SEQ_ID[7:0], DF_CTL[7:0], SEQ_CNT[15:0]}     |
+------+-----------------------------------------------+
| H4   | {OX_ID[15:0], RX_ID[15:0]}                    |
+------+-----------------------------------------------+
| H5   | parameter                                     |
+------+-----------------------------------------------+

The CRC word is the CRC-32 with polynomial 0x04C11DB7 over H0 to the last payload word. Words are taken
bit 31 first, the register is preset to 0xFFFFFFFF and the result is complemented. The block checks the
CRC of every received frame and counts failures, and it never regenerates a CRC.

Frames shorter than nine words are not specified. The block forwards their words, but their rule
action, exchange update and CRC result are undefined, and the testbench does not send them.

5 Forwarding
============

The transmit stream of port B is the receive stream of port A, beat for beat and in the same order,
with the changes listed below. Port A's transmit stream is formed from port B's in the same way. Word
positions within a beat are kept.

+---------------------------------------+-----------------------------------------------------------+
| Received                              | Sent                                                      |
+=======================================+===========================================================+
| frame of a drop action                | IDLE in every word from its SOF to its EOF                |
+---------------------------------------+-----------------------------------------------------------+
| frame of a corrupt action             | first payload word XORed with CORRUPT_MASK, CRC word      |
|                                       | XORed with the CRC difference (section 7)                 |
+---------------------------------------+-----------------------------------------------------------+
| R_RDY deleted by the credit engine    | IDLE                                                      |
+---------------------------------------+-----------------------------------------------------------+
| data word outside a frame             | IDLE                                                      |
+---------------------------------------+-----------------------------------------------------------+
| frame started while CTRL.HOLD is set  | IDLE in every word from its SOF to its EOF                |
+---------------------------------------+-----------------------------------------------------------+
| beat while the receive port is closed | nothing (section 11)                                      |
+---------------------------------------+-----------------------------------------------------------+
| frame cut by a receive reset          | words read before the cut, then one beat of EOFa and IDLE |
|                                       | (section 11.1)                                            |
+---------------------------------------+-----------------------------------------------------------+

Every beat is written into its transmit FIFO exactly 16 clk_core cycles after it is read from the
receive FIFO. The receive FIFO holds a beat that carries an SOF until four beats, that beat included,
are stored (at times one cycle longer, never shorter), and then reads the four on consecutive cycles.
Outside the SOF hold, a beat is read from the receive FIFO at most 6 clk_core cycles after it is
written, or 7 in silicon, where the write pointer may be sampled one edge late. Beats queued behind a
held SOF beat wait longer, until the queue has drained. A beat whose word 1 is a data word of a frame is
kept in the receive front end until the next beat is written, because only then is it known whether that
word is the CRC word. Across a gap in ``rx_valid`` within a frame, that beat is therefore forwarded
later.

The transmit side also inserts and deletes fill beats. A fill beat leaves the core with two IDLE words,
such as the idle beats between frames and the beats of a dropped frame. The transmit side inserts one
whenever it has nothing to send outside a frame. It deletes one that arrives while its FIFO holds 28
beats or more, and at times already at 27, because the level is counted one beat early. A frame is sent
on consecutive beats without inserted beats, because the transmit side starts a frame only with twenty
beats stored. The twenty beats cover a receive beat held back behind an SOF (section 5) and the receive
gaps (beats with valid at 0) of the frame, up to 11 gaps in one frame, or in one train of frames sent
back to back. A frame or train with more receive gaps than that can run the transmit FIFO dry, and an
IDLE beat is then sent inside the frame. A testbench therefore compares the two streams after removing
fill beats from both.

6 Rules, actions and triggers
=============================

6.1 Key and match
-----------------

Each lane holds ``RULES`` rules (4 to 12, 12 as built, read from ID). Each frame gives a 96-bit key of
three words, listed below.

+-------+---------------------------------------------+
| Word  | Fields                                      |
+=======+=============================================+
| KEY0  | {R_CTL[7:0], D_ID[23:0]}                    |
+-------+---------------------------------------------+
| KEY1  | {F_CTL[23:16], S_ID[23:0]}                  |
+-------+---------------------------------------------+
| KEY2  | {TYPE[7:0], SEQ_ID[7:0], OX_ID[15:0]}       |
+-------+---------------------------------------------+

Rule n matches when its ENABLE bit is 1 and ``((KEYi ^ VALUEi) & MASKi) == 0`` for i = 0, 1, 2. A mask
bit at 1 compares that bit. The lowest-numbered matching rule gives the frame's action. A frame that no
rule matches is forwarded.

6.2 Rule registers
------------------

Rule n of a lane sits at the lane base + 0x20 x n, with the lane bases 0x400 (lane AB) and 0x800 (lane
BA). Its registers are listed below. All are read/write and reset to 0.

+--------+----------+-----------------------------------------------------------------+
| Offset | Name     | Bits                                                            |
+========+==========+=================================================================+
| +0x00  | VALUE0   | [31:0] compared with KEY0                                       |
+--------+----------+-----------------------------------------------------------------+
| +0x04  | VALUE1   | [31:0] compared with KEY1                                       |
+--------+----------+-----------------------------------------------------------------+
| +0x08  | VALUE2   | [31:0] compared with KEY2                                       |
+--------+----------+-----------------------------------------------------------------+
| +0x0C  | MASK0    | [31:0] mask for KEY0                                            |
+--------+----------+-----------------------------------------------------------------+
| +0x10  | MASK1    | [31:0] mask for KEY1                                            |
+--------+----------+-----------------------------------------------------------------+
| +0x14  | MASK2    | [31:0] mask for KEY2                                            |
+--------+----------+-----------------------------------------------------------------+
| +0x18  | CTRL     | [0] ENABLE, [2:1] ACTION, [3] TRIG_EN, [7:4] TRIG_LINE,         |
|        |          | [31:8] read 0                                                   |
+--------+----------+-----------------------------------------------------------------+

The action encoding is listed below.

+--------+-------------------+----------------------------------------------------------+
| ACTION | Name              | Effect                                                   |
+========+===================+==========================================================+
| 0      | trigger only      | forwarded unchanged                                      |
+--------+-------------------+----------------------------------------------------------+
| 1      | drop              | replaced by IDLE from SOF to EOF, unless refused         |
+--------+-------------------+----------------------------------------------------------+
| 2      | corrupt           | first payload word and CRC word edited (section 7)       |
+--------+-------------------+----------------------------------------------------------+
| 3      | withhold R_RDY    | forwarded, one later R_RDY from the far port deleted,    |
|        |                   | unless refused                                           |
+--------+-------------------+----------------------------------------------------------+

A frame uses the rule values present in the cycle of its compare and takes each rule's CTRL word whole:
its ENABLE, ACTION, TRIG_EN and TRIG_LINE come from one value of CTRL. A register write in that cycle
may or may not be seen by the frame (a CTRL write is seen by all four fields, a VALUE or MASK write is
not), and a later write is not. Rule writes are single words, so software clears ENABLE before it
changes a rule's values and sets it again afterwards.

6.3 Triggers
------------

Every matching rule with TRIG_EN at 1 pulses ``trig_ab[TRIG_LINE]`` (lane AB) or ``trig_ba[TRIG_LINE]``
(lane BA) high for one clk_core cycle, whatever the frame's action and whether or not it is refused.
Rules on the same line give one pulse. The pulse comes exactly 8 clk_core cycles after the frame's SOF
beat is read from the receive FIFO, which is 8 cycles before that beat is written into the transmit
FIFO. It therefore follows the SOF at the receive pins and precedes it at the transmit pins. SOF beats
are read at least four cycles apart, so the pulses of two frames never merge. A frame discarded under
HOLD raises no trigger. A frame cut by a receive reset before its H4 word was read raises no trigger.

From release 1.4 each lane has a trigger mute bit, TRIG_MUTE.MUTE (section 14.5). While it is 1, no
line of that lane pulses; the frames are matched, acted on, refused and counted exactly as while it is
0, and the other lane is not affected. The pulse register of a lane takes the mute with the trigger
itself: a pulse that would be high in clk_core cycle P is driven if and only if MUTE held 0 in cycle
P - 1. A write to TRIG_MUTE performed in clk_core cycle W sets the bit from cycle W + 1, so:

- after a write of 1, the last pulse let through is one high in cycle W + 1, and the first silenced is
  one that would be high in cycle W + 2;
- after a write of 0, the last pulse silenced is one that would be high in cycle W + 1, and the first
  let through is one high in cycle W + 2;
- where the write and the pulse's load meet in one cycle (the pulse high in W + 1), the pulse takes the
  bit as it was before the write.

A pulse is never cut short or stretched: each is one whole clk_core cycle, or none. Seen from the AHB
pins, cycle W lies within the write's transfer (section 13): every pulse that rises before the
write's address phase starts takes the old value, every pulse that rises after the write's data phase
has ended takes the new one, and of the pulses in between, those silenced by a write of 1 are the
latest ones (none of them is let through after one has been silenced).

7 Corruption and the CRC difference
===================================

A corrupted frame has its first payload word (the word after H5) XORed with the lane's CORRUPT_MASK.
Its CRC word is XORed with the CRC difference D of that change. No other word changes. A frame that
was good therefore stays CRC-good, and a frame that arrived damaged stays CRC-bad.

D is the value of a CRC-32 register preset to 0, without final complement, after it has taken the 32
bits of CORRUPT_MASK (bit 31 first) followed by 32 x n zero bits. Here n is the number of payload words
after the first one. Equivalently, D = CORRUPT_MASK(x) x^(32(n+1)) mod G(x), with G(x) the CRC-32
polynomial.

A frame without payload is forwarded unchanged and counted as corrupted. A frame that the credit engine
has to forward because of a refusal is never corrupted by that refusal, since corruption costs no
credit and is never refused.

8 Credit engine
===============

8.1 Directions
--------------

The engine keeps one ledger and one set of counts per direction. A direction is named by the port that
sends its frames, as listed below.

+-----------+--------------+-------------------------+-----------+--------------+
| Direction | Frames and   | R_RDYs and BB_SCr from  | Ledger    | Credit       |
|           | BB_SCs from  |                         |           | register     |
+===========+==============+=========================+===========+==============+
| AB        | port A       | port B                  | ledger AB | BB_CREDIT_A  |
+-----------+--------------+-------------------------+-----------+--------------+
| BA        | port B       | port A                  | ledger BA | BB_CREDIT_B  |
+-----------+--------------+-------------------------+-----------+--------------+

Below, X sends the frames of direction XY and Y returns the R_RDYs. N stands for BB_SC_N.

8.2 Ledger
----------

Every frame from X that enters the core pushes one two-bit record into ledger XY. The record is
DROPPED (1) for a frame that is dropped or discarded, WITHHOLD (2) for a frame whose withhold is
recorded, and FORWARDED (0) for every other frame, refused ones included. A ledger holds 4096 records.

Every R_RDY from Y outside a frame pops the oldest record of ledger XY. A FORWARDED or DROPPED record
lets the R_RDY pass. A WITHHOLD record has the R_RDY deleted (IDLE in its place) if the deletion check
of section 8.5 allows it, and otherwise the R_RDY passes and a refusal is counted. An R_RDY that finds
the ledger empty and no R_RDY owed (below) passes and is counted as unmatched. R_RDYs carry no frame
identity, so the R_RDY that
the far port returns for a later frame pops a DROPPED record in its place. The later frame's record is
then popped by an R_RDY of the far port's recovery after the next BB_SCs.

A frame that finds its ledger holding 4096 records gets no record, and LEDGER_FULL of its direction is
set in ERROR. It is forwarded without its drop or withhold (a corrupt action still applies), and a
requested drop or withhold is refused and counted. The ledger then holds one record fewer than the
frames outstanding, so one later R_RDY finds it empty and is counted as unmatched. A sender never has
more frames outstanding than its login BB_Credit, so the ledger does not fill while BB_CREDIT_X is at
most 4096.

A core reset, and an LR or LRR at either port, empties both ledgers whole, records that have not yet
reached the ledger memory included. No record pushed before the reset is popped after it, and the
first R_RDY after it finds an empty ledger or a record pushed since. A receive, transmit or AHB reset
leaves the ledgers and the interval counts as they are.

An R_RDY from Y can be lost before it reaches the engine: in a receive reset, while the receive ports
are closed for a transmit reset or stopped under HOLD, or in a beat lost to a full receive FIFO. Port X
restores that credit at the next BB_SCr from Y, and the engine then pops the R_RDY's record itself. Once
a BB_SCr from Y has reached the engine since the last core reset, LR, LRR or write to BB_SC_N, every
later BB_SCr finds the R_RDY interval count, as the mismatch check of section 8.3 takes it, short of a
multiple of 2^N by the R_RDYs lost. The engine pops (2^N - count) modulo 2^N records, at most as many as
the ledger holds, owed R_RDYs included, after the pops of the BB_SCr's own cycle and without a record
pushed in that cycle or later. These recovery pops start two clk_core cycles after the BB_SCr and take
up to two records a cycle, in cycles in which no R_RDY from Y and no LR or LRR reaches the engine. A
WITHHOLD record popped in this way lowers WITHHOLDS and is counted nowhere.

A frame from X can be lost before it reaches the engine as well: in a receive reset, while the receive
ports are closed, or in a beat lost to a full receive FIFO. It pushes no record, and port Y answers the
BB_SCs that closes its interval with one recovery R_RDY for it. Once a BB_SCs from X has reached the
engine since the last core reset, LR, LRR or write to BB_SC_N, every later BB_SCs finds the frame
interval count, as the mismatch check of section 8.3 takes it, short of a multiple of 2^N by the frames
lost. The engine then owes (2^N - count) modulo 2^N R_RDYs from Y to direction XY from the second cycle
after it on, counted behind the ledger's records. A BB_SCs adds at most 2047 owed R_RDYs, and none while
2048 or more are owed. An R_RDY from Y that finds the ledger empty takes one owed R_RDY, passes and is
counted nowhere, and a recovery pop that finds the ledger empty takes one owed R_RDY a cycle. Since owed
R_RDYs come after the records, a recovery R_RDY can pop the record of a later frame, whose own R_RDY
then takes the owed one. A core reset or an LR or LRR clears the owed count. A receive, transmit or AHB
reset leaves it and the alignment as they are.

Once the ports have recovered, the records of ledger XY and its owed R_RDYs number the frames
outstanding at the ports, and LEDGER_XY reads their sum. A loss of 2^N or more frames or R_RDYs in one
interval is seen neither by the engine nor by the ports.

8.3 Intervals
-------------

The frame interval of direction XY counts the frames from X since the last BB_SCs from X. The R_RDY
interval counts the R_RDYs from Y since the last BB_SCr from Y. Both counts include dropped, discarded
and refused frames and deleted and unmatched R_RDYs, because they count what the sender sent, and both
run modulo 2^N. Every BB_SCs restarts the frame interval and DROPS, and every BB_SCr restarts the R_RDY
interval and DELETIONS, whether or not the SEEN flag is set. A write to BB_SC_N clears both interval
counts of both directions but leaves DROPS and DELETIONS until the next BB_SCs and BB_SCr.

A BB_SCs that finds a nonzero frame interval count while SEEN_SCS is set is a mismatch. It is counted in
BBSCS_MISMATCHES and sets BBSCS_MISMATCH of its direction in ERROR. A BB_SCr is checked against the
R_RDY interval in the same way, and that count includes an R_RDY that precedes it in its beat. The
first BB_SCs (or BB_SCr) after its SEEN flag was cleared only sets the flag and restarts the interval,
since the block did not see that interval start.

8.4 Refusal at frame time
-------------------------

The losses of direction XY are LOSSES = DROPS + DELETIONS + WITHHOLDS. DROPS counts drops and discards
in the open frame interval, DELETIONS counts deleted R_RDYs in the open R_RDY interval, and WITHHOLDS
counts WITHHOLD records not yet popped. The check takes them, and SEEN_SCR, as they were before the
R_RDYs and BB_SCr of the same cycle, which can only overstate LOSSES or refuse a withhold. It takes
DROPS as 0 when a BB_SCs precedes the SOF in its beat. A requested drop or withhold is refused, so that
the frame is forwarded with a FORWARDED record and the refusal is counted, when any condition marked
below holds.

+---------------------------------------------------+------+----------+
| Condition                                         | Drop | Withhold |
+===================================================+======+==========+
| N = 0                                             | yes  | yes      |
+---------------------------------------------------+------+----------+
| TAINT of the direction is 1                       | yes  | yes      |
+---------------------------------------------------+------+----------+
| SEEN_SCS of the direction is 0 and no BB_SCs      | yes  |          |
| precedes the SOF in its beat                      |      |          |
+---------------------------------------------------+------+----------+
| SEEN_SCR of the direction is 0                    |      | yes      |
+---------------------------------------------------+------+----------+
| DROPS + 1 > 2^N - 1                               | yes  |          |
+---------------------------------------------------+------+----------+
| LOSSES + 1 >= BB_CREDIT_X                         | yes  | yes      |
+---------------------------------------------------+------+----------+
| ledger XY holds 4096 records                      | yes  | yes      |
+---------------------------------------------------+------+----------+
| an LR or LRR reaches the engine in the same cycle | yes  | yes      |
+---------------------------------------------------+------+----------+

The SEEN flags are set by the first BB_SCs from X and BB_SCr from Y. They are cleared by a core reset,
by any write to BB_SC_N, by an LR or LRR at either receive port, and in every cycle in which any
receive or transmit reset, synchronized into clk_core, is asserted and in the cycle after. A port reset loses frames and R_RDYs in both directions, so it
clears all four flags, and drops and withholds are refused until the next BB_SCs and BB_SCr.

A port reset may also lose frames or R_RDYs of an interval that already holds losses. The ports can then
be short of credit for good, and the engine cannot measure it. TAINT_XY is therefore set in any cycle in
which a port reset is seen in clk_core (as above) while direction XY has an open loss. An open loss is a
nonzero DROPS, DELETIONS or WITHHOLDS, a drop or deletion in the frame or R_RDY interval closed last, or
a drop, withhold or deletion granted in that cycle. A write to BB_SC_N leaves a drop or deletion of the
interval closed last open. While TAINT_XY is set, every drop, withhold and deletion of the direction is
refused. TAINT is cleared only by a core reset, an LR or LRR at either port, and a write to BB_SC_N.

8.5 Refusal at deletion time
----------------------------

A WITHHOLD record met by an R_RDY is checked again, because the R_RDY may arrive in a later R_RDY
interval than the frame. The R_RDY is deleted only if all of the following hold, and otherwise it passes
and a refusal is counted:

* SEEN_SCR of the direction is 1, or a BB_SCr precedes the R_RDY in its beat
* TAINT of the direction is 0
* DELETIONS + 1 <= 2^N - 1, where DELETIONS includes a deletion made for word 0 of the same beat

Either way the record is popped and WITHHOLDS falls by one. The credit limit is not checked again.

8.6 Link reset
--------------

An LR or LRR received at either port clears both ledgers, the interval counts, DROPS, DELETIONS and
WITHHOLDS of both directions, and the SEEN and TAINT flags. It wins over every other engine event of its
beat, in either word, and of its cycle from both lanes. A drop or withhold requested in that cycle is
refused and counted as a refusal, no record is pushed or popped, R_RDYs pass and are counted neither as
deleted nor as unmatched, and no mismatch is counted. The LR or LRR itself is forwarded. Statistics are
not cleared.

8.7 Frames discarded under HOLD
-------------------------------

A frame that starts while CTRL.HOLD is set is discarded whole and counted in HOLD_DISCARDS. The engine
treats it as a drop without the refusal checks, even at N = 0 or with TAINT set. It pushes a DROPPED
record and counts in the frame interval and DROPS, so the far port's BB_SCs recovery restores its credit
when the limits allow. On a full ledger it pushes no record and still counts in DROPS. It is not counted
in DROPPED. It is not matched, raises no trigger and does not update the exchange tracker.

8.8 Update
----------

The engine resolves all events of one cycle from both lanes together and writes the results back before
the next beat. The events of one beat are resolved in word order. A BB_SCs comes before an SOF in the
same beat. A BB_SCr comes before the R_RDY of its beat when that R_RDY is in word 1 only, and after it
otherwise. Two R_RDYs pop in word order. Section 15 gives the outcome where events meet.

One cycle can bring up to three refusals and two deletions or two unmatched R_RDYs per direction. Each
engine counter adds the whole count of its cycle at once, so no count is deferred or lost.

The limits leave no margin for losses on the line. With LOSSES at BB_CREDIT_X - 1, one frame or R_RDY
lost in a port reset leaves the sender without credit until its own link reset. This is a limit of the
method.

9 Exchange tracker
==================

Each lane tracks 512 exchanges, indexed by OX_ID[8:0]; release 2.0 tracks 1,024, indexed by
OX_ID[9:0]. Every frame that enters the core reads and writes back the entry of its OX_ID, except a
frame discarded under HOLD and a frame cut by a receive reset before its H4 word was read (section
11.1). The entry layout is listed below.

+---------+---------------+----------------------------------------------------+
| Bits    | Field         | Meaning                                            |
+=========+===============+====================================================+
| [63]    | VALID         | entry in use                                       |
+---------+---------------+----------------------------------------------------+
| [62:56] | TAG           | OX_ID[15:9]; in release 2.0 OX_ID[15:10] in        |
|         |               | [61:56], and [62] reads 0                          |
+---------+---------------+----------------------------------------------------+
| [55:48] | SEQ_ID        | SEQ_ID of the last frame                           |
+---------+---------------+----------------------------------------------------+
| [47:32] | NEXT_SEQ_CNT  | SEQ_CNT expected next, modulo 2^16                 |
+---------+---------------+----------------------------------------------------+
| [31:16] | DROPS         | frames of the sequence dropped, held at 0xFFFF     |
+---------+---------------+----------------------------------------------------+
| [15:0]  | CORRUPTS      | frames of the sequence corrupted, held at 0xFFFF   |
+---------+---------------+----------------------------------------------------+

In release 2.0 two OX_IDs that differ only in bit 9 have an entry each, where releases 1.0 to 1.4.1
give them one entry and tell them apart by TAG. A frame's update of its entry leaves every other entry
as it was.

A frame continues the entry when the entry is VALID with the frame's TAG and SEQ_ID. If its SEQ_CNT
then differs from NEXT_SEQ_CNT, it is counted as a sequence error. Any other frame starts the entry
afresh with its TAG and SEQ_ID and counts of zero. In every case the entry becomes VALID, NEXT_SEQ_CNT
becomes SEQ_CNT + 1, and DROPS or CORRUPTS is raised by one when the frame is dropped by its rule or
corrupted. A refused drop does not count in DROPS.

After a core reset a sweep clears the entries, which takes at least 256 clk_core cycles and longer
under traffic. An entry that the sweep has not yet cleared reads as 0 (empty), to frames and captures
alike.

A write to XT_INDEX starts a capture of that entry in the first cycle that frames leave the macros
free. Frame reads, frame writes, captures and the sweep take the macros in that order of priority.
XT_INDEX reads back the index in [8:0] ([9:0] in release 2.0) and BUSY in [31], which is 1 until the
capture is complete. A capture is complete at most 7 clk_core cycles after the cycle in which the
XT_INDEX write is performed, under full frame traffic too.
XT_DATA_LO and XT_DATA_HI read the two halves of the last completed capture. A frame writes its entry
back several cycles after reading it, so a capture of the same entry may return it before or after
that frame's update.

10 Statistics
=============

Each counter is 32 bits wide and wraps from 0xFFFFFFFF to 0. Writing 1 to CTRL.STAT_CLEAR clears every
counter, and writes to the counters themselves are ignored. A count reaches its counter at most 15
clk_core cycles after the cycle in which the beat that carries its event is read from the receive FIFO,
and an engine count at most 4 cycles after the cycle in which the engine resolves the event. The lane
counters, one set per lane, are listed below.

+----------------+------------------------------------------------------------------+
| Counter        | Counts                                                           |
+================+==================================================================+
| FRAMES         | frames read from the receive FIFO, whatever their outcome        |
+----------------+------------------------------------------------------------------+
| DROPPED        | frames dropped (refused drops not included)                      |
+----------------+------------------------------------------------------------------+
| CORRUPTED      | frames corrupted, those without payload included                 |
+----------------+------------------------------------------------------------------+
| WITHHELD       | frames whose withhold was recorded                               |
+----------------+------------------------------------------------------------------+
| CRC_ERRORS     | frames received with a bad CRC, and frames cut by a receive      |
|                | reset                                                            |
+----------------+------------------------------------------------------------------+
| STRAY_WORDS    | beats with a data word outside a frame (replaced by IDLE); a     |
|                | beat with two such words counts once                             |
+----------------+------------------------------------------------------------------+
| SEQ_ERRORS     | frames with an unexpected SEQ_CNT (section 9)                    |
+----------------+------------------------------------------------------------------+
| HOLD_DISCARDS  | frames discarded because they started under HOLD                 |
+----------------+------------------------------------------------------------------+

The engine counters, one set per direction, are listed below.

+------------------+----------------------------------------------------------------+
| Counter          | Counts                                                         |
+==================+================================================================+
| REFUSALS         | drops and withholds refused at frame time, and deletions       |
|                  | refused at deletion time, link reset refusals included         |
+------------------+----------------------------------------------------------------+
| RRDY_DELETED     | R_RDYs from Y deleted                                          |
+------------------+----------------------------------------------------------------+
| RRDY_UNMATCHED   | R_RDYs from Y that found ledger XY empty and none owed         |
+------------------+----------------------------------------------------------------+
| BBSCS_MISMATCHES | BB_SCs from X that found a nonzero frame interval count        |
+------------------+----------------------------------------------------------------+
| BBSCR_MISMATCHES | BB_SCr from Y that found a nonzero R_RDY interval count        |
+------------------+----------------------------------------------------------------+

11 Resets
=========

11.1 Each reset alone
---------------------

Every reset input is active low and asynchronous. core_rst_n, hresetn and the receive resets are
asserted at once and released through a synchronizer in their domain. tx_rst_n enters each transmit
clock generator through a synchronizer on tx_ref that asserts and releases it at tx_ref edges, so it
must be held low for at least two tx_ref periods while tx_ref runs. The effect of each reset asserted
alone is listed below.

+-------------+-------------------------------+----------------------------------+-----------------------+
| Reset       | Clears                        | Ports while asserted             | Afterwards            |
+=============+===============================+==================================+=======================+
| core_rst_n  | all clk_core state (registers,| both receive ports drop beats,   | ports reopen at a     |
|             | counts, ledgers, statistics,  | both transmit ports send IDLE    | frame boundary, drops |
|             | exchange entries), all four   | with valid 1 (a frame in         | and withholds refused |
|             | FIFOs as units                | progress is cut), AHB accesses   | until the next BB_SCs |
|             |                               | to 0x000-0xBFF answered ERROR    | / BB_SCr              |
+-------------+-------------------------------+----------------------------------+-----------------------+
| hresetn     | AHB slave and both halves of  | AHB transfers answered ERROR and | registers keep their  |
|             | the mailbox                   | not executed, traffic unaffected | values                |
+-------------+-------------------------------+----------------------------------+-----------------------+
| rx_rst_a_n  | receive domain A and receive  | port A drops beats, a frame from | port A reopens at a   |
|             | FIFO A as one unit            | A in progress is closed at port  | frame boundary, drops |
|             |                               | B with EOFa                      | and withholds refused |
|             |                               |                                  | as in section 8.4     |
+-------------+-------------------------------+----------------------------------+-----------------------+
| rx_rst_b_n  | the same for port B           | the same for port B              | the same for port B   |
+-------------+-------------------------------+----------------------------------+-----------------------+
| tx_rst_n    | both transmit domains, both   | a_tx_valid and b_tx_valid low,   | both generators at    |
|             | transmit FIFOs as units, both | both receive ports closed,       | 64GFC, CTRL.RATE 0,   |
|             | clock generators              | forwarded clocks at the tx_ref   | receive ports reopen  |
|             |                               | rate                             | at a frame boundary,  |
|             |                               |                                  | refusal as above      |
+-------------+-------------------------------+----------------------------------+-----------------------+

A core reset never changes the line rate. A receive, transmit or AHB reset leaves the clk_core
registers, counts, ledgers and statistics as they were, apart from the SEEN and TAINT flags (section
8.4). tx_rst_n must be asserted at power-up, because only the transmit reset initializes the rate
handshake of the clock generators.

When tx_rst_n falls at 32GFC, each forwarded clock ends its last 32GFC phase whole and is then held low
for 2 tx_ref periods (2.35 ns) if tx_rst_n fell while the clock was high, or 3 tx_ref periods (3.53
ns) if it fell while the clock was low. The clock then runs at the tx_ref rate. No high or low phase
is shorter than 588 ps, wherever tx_rst_n falls against tx_ref.

A receive reset empties its receive FIFO, beats already stored included. If the core has read part of
a frame, the lane closes that frame with one beat that holds EOFa (0xBC95F5F5) in word 0 and IDLE in
word 1. The words read before the cut are sent as the frame's action gives them, but no word of the cut
frame is taken as its CRC word, so no CRC difference is applied. The cut frame counts once in
CRC_ERRORS. A frame that was being dropped stays IDLE through the closing beat. A core or transmit
reset empties a transmit FIFO, and a frame cut there ends on the line without an EOF. The next ordered
set sent closes it at the far port.

A frame cut within its first four beats updates its exchange entry only if its H4 word was read before
the cut, and then with its own OX_ID, SEQ_ID and SEQ_CNT as section 9 gives. H3 always precedes H4, so
a forwarded frame updates its entry exactly when H4 reaches the far port ahead of the EOFa. A frame cut
earlier changes no exchange entry and counts no sequence error.

11.2 Reopening at a frame boundary
----------------------------------

A receive port is closed while its own domain, clk_core or the transmit domains are in reset, and
while the write sides are stopped under HOLD (section 12.1). It closes at a frame boundary. The frame
being written is finished through its EOF, and writing stops before the next beat that begins outside a
frame. If that closing beat carries the next frame's SOF in word 1, the word is written as IDLE and the
rest of that frame is not forwarded.

A beat begins outside a frame when its word 0 does not lie inside a frame. A closed port reopens at its
first valid beat that begins outside a frame after the release, or the clear of HOLD, has crossed into
its domain. After the port's own reset the line state is unknown until the first ordered set, so the
beats up to and including the one that carries it are dropped, and so is a frame that starts in that
beat. These beats are not counted. After any clear of the receive FIFO, and after a beat lost to a full
FIFO, the write side likewise drops beats until one begins outside a frame.

11.3 First access after a reset
-------------------------------

While hresetn is asserted and for two hclk edges after it rises, the slave is in reset, and a transfer
gets the two-cycle ERROR response and is not executed. An access to 0x000-0xBFF whose request reaches
clk_core while the core is in reset is answered ERROR and is not executed. A write whose strobe meets
core reset at the edge where the units sample it is answered ERROR and has no effect. A read that meets
core reset at any edge from its issue to its return is answered ERROR. An access in the first cycles
after core_rst_n is released is therefore either answered ERROR or executed, depending on when the
release crosses, but never both.

A transfer in progress when hresetn is asserted is executed at most once, whatever the width of the
pulse. The mailbox drops its request as soon as hresetn is asserted, and its clk_core half takes no
request that it has not first seen low since its own reset. This holds with test_mode at 0. In test
mode the reset synchronizers pass hresetn straight through, and a pulse that meets no hclk edge can
repeat the access in flight.

11.4 Release of the transmit reset
----------------------------------

Both transmit ports leave reset a fixed number of tx_ref cycles after tx_rst_n rises, whatever the rate
before the reset. a_tx_valid and b_tx_valid rise on the 11th rising edge of tx_ref, where edge 1 is the
first rising edge that samples tx_rst_n high, and they are 0 at every edge before it. The forwarded
clocks run at the tx_ref rate throughout. The count is made up of the stages listed below, which each
clock generator releases in turn.

+-----------------------------------------------+--------------+-------+
| Stage                                         | Clock        | Edges |
+===============================================+==============+=======+
| reset synchronizer on tx_ref                  | tx_ref       | 2     |
+-----------------------------------------------+--------------+-------+
| divided side of the mux, two delay stages     | tx_ref       | 4     |
+-----------------------------------------------+--------------+-------+
| mux control                                   | tx_ref       | 2     |
+-----------------------------------------------+--------------+-------+
| reset synchronizer on the transmit clock      | tx_clk_a/_b  | 2     |
+-----------------------------------------------+--------------+-------+
| valid register of the transmit FIFO           | tx_clk_a/_b  | 1     |
+-----------------------------------------------+--------------+-------+

The transmit clocks equal tx_ref from the reset on, so every stage counts in tx_ref edges. A release
of tx_rst_n within the setup and hold window of a tx_ref edge may be sampled one edge later, so in
silicon the count from the release itself is 11 or 12.

12 Rate change and hold
=======================

12.1 HOLD
---------

While CTRL.HOLD is set, ordered sets outside frames keep flowing and a frame that starts is discarded
(section 8.7). HOLD is sampled once per beat as the beat is read from the receive FIFO, and a frame is
discarded when its SOF beat is read under HOLD. The receive write sides stop once HOLD is set, no frame
is open in either lane and no R_RDY is still due from either far port. The R_RDYs due from port Y number
the records of ledger XY and the R_RDYs owed to it (section 8.2), less the DROPPED records pushed since
the last BB_SCs from X, and the stop also waits for the recovery pops of section 8.2. STATUS.STOPPED
reads 1 at most 4 clk_core cycles after the pop or take that leaves no R_RDY due, once HOLD is set and
no frame is open. Once stopped, the write sides stay stopped until HOLD is cleared. STATUS.IDLE reads 1
when the write sides have stopped and both lanes' FIFOs and pipelines are empty. The transmit ports then
send IDLE. Ordered sets that arrive after the write sides stop are not forwarded.

The far port sends no R_RDY for a dropped frame, but answers the next BB_SCs with one recovery R_RDY for
each frame missing from its interval. A dropped frame's record is therefore due once a BB_SCs has closed
its interval, and so is the R_RDY owed for a frame lost before the engine (section 8.2). The stop waits
for the recovery R_RDYs, which are forwarded. Drops and frames lost in the open interval are recovered
only after the next BB_SCs, so the ports would cross the rate change short of that credit. Software
therefore disables every drop rule and waits until DROPS_AB and DROPS_BA read 0 before it stops frame
traffic. Both ledgers are then empty when the write sides stop. Frames lost before the engine in the
open interval show in no register, so the ports can still cross the rate change short of their credit,
which they regain at port X's next BB_SCs after HOLD is cleared.

12.2 Software sequence
----------------------

A rate change takes the steps below, with no reset.

1. Disable every drop rule and wait until DROPS_AB and DROPS_BA read 0.
2. Stop frame traffic at both ports.
3. Set CTRL.HOLD.
4. Wait for STATUS.IDLE to read 1.
5. Write CTRL.RATE with the new rate, keeping HOLD set.
6. Wait until STATUS.RATE_BUSY reads 0 and STATUS.RATE equals CTRL.RATE.
7. Change the PCS receive clocks to the new rate.
8. Clear CTRL.HOLD. The receive ports reopen at a frame boundary.
9. Restart frame traffic at the ports and enable the rules again.

A write to CTRL that changes RATE starts a switch of both clock generators by a four-phase request and
acknowledge, with the requested rate held until the acknowledge. The divider keeps running, and no
transmit clock shows a high or low phase shorter than 588 ps while it switches. Frame and R_RDY
counts, ledgers, credits and statistics are not changed by a rate change. A RATE written while a switch
is in flight is requested after that handshake completes. With the handshake at rest, both generators
complete the switch, and STATUS.RATE_BUSY reads 0, at most 9 clk_core cycles plus 16 tx_ref cycles
after the cycle in which the CTRL write is performed. In silicon each of the four crossings may sample
its input one edge late, so the bound is 11 clk_core cycles plus 18 tx_ref cycles.

Between the last high phase of the old clock and the first of the new one, each transmit clock is held
low for the time listed below. Towards 32GFC the mux closes input 0 at a tx_ref edge and opens input 1
at a later rising edge of the divider, so the gap depends on the divider's phase. Towards 64GFC input 1
closes in step with the divider, so the gap is fixed.

+-----------------+---------------------+-------------------+
| Switch          | Low, tx_ref periods | Low (ns)          |
+=================+=====================+===================+
| 64GFC to 32GFC  | 6.5 or 7.5          | 7.65 or 8.82      |
+-----------------+---------------------+-------------------+
| 32GFC to 64GFC  | 3                   | 3.53              |
+-----------------+---------------------+-------------------+

A core reset sets CTRL.RATE to the rate last sent to the generators, and a switch already in flight
completes. A transmit reset withdraws any request and sets CTRL.RATE to 0, so neither reset requests a
switch. After a transmit reset each generator stays at 64GFC until it sees the request low, and a RATE
written before then is ignored. STATUS.RATE_BUSY reads 1 until then. A RATE written while it does may
be ignored, and CTRL.RATE then reads 0.

13 AHB-Lite slave
=================

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 (NONSEQ or SEQ).
Every transfer is handled as a single one, and IDLE and BUSY transfers get a zero-wait OKAY. Only word
transfers are supported. The responses are listed below.

+-------------------------------------------------+--------------------------------------------------+
| Transfer                                        | Response                                         |
+=================================================+==================================================+
| word access (hsize 3'b010, haddr[1:0] = 0) to   | OKAY after wait states, executed once            |
| 0x000-0xBFF                                     |                                                  |
+-------------------------------------------------+--------------------------------------------------+
| word access to 0xC00-0xFFF (reserved)           | OKAY without wait states, reads 0, writes        |
|                                                 | ignored, also while clk_core is in reset         |
+-------------------------------------------------+--------------------------------------------------+
| any other hsize, or haddr[1:0] not 0            | ERROR, not executed                              |
+-------------------------------------------------+--------------------------------------------------+
| word access to 0x000-0xBFF that meets a core    | ERROR, not executed                              |
| reset (section 11.3)                            |                                                  |
+-------------------------------------------------+--------------------------------------------------+
| any transfer while the slave is in reset        | ERROR, not executed                              |
| (section 11.3)                                  |                                                  |
+-------------------------------------------------+--------------------------------------------------+

An ERROR uses the usual two-cycle response. Word accesses to 0x000-0xBFF cross into clk_core and back by
a four-phase handshake, so ``ahb_hreadyout`` is low for a variable number of cycles. At the planned
clocks a write takes about 7.5 hclk cycles and a read about 9, address phase included, when the
handshake is at rest as the access starts. A testbench must accept any number. An access is complete in
clk_core before its data phase ends, so accesses take effect in bus order. ``ahb_hrdata`` is valid in
the last cycle of an OKAY read.

Unused addresses within 0x000-0xBFF, the rules from RULES upward and unused lane offsets read 0, ignore
writes and answer OKAY. Writes to read-only registers are ignored and answered OKAY.

14 Registers
============

14.1 Map
--------

Addresses are 12-bit byte addresses, and every register is one 32-bit word. The map is listed below.

+-------------+---------------------------------------------------------------+
| Range       | Contents                                                      |
+=============+===============================================================+
| 0x000-0x0FF | control and status                                            |
+-------------+---------------------------------------------------------------+
| 0x100-0x1FF | credit engine                                                 |
+-------------+---------------------------------------------------------------+
| 0x200-0x3FF | statistics                                                    |
+-------------+---------------------------------------------------------------+
| 0x400-0x7FF | lane AB rules, CORRUPT_MASK and exchange access               |
+-------------+---------------------------------------------------------------+
| 0x800-0xBFF | lane BA, the same offsets                                     |
+-------------+---------------------------------------------------------------+
| 0xC00-0xFFF | reserved, reads 0, writes ignored                             |
+-------------+---------------------------------------------------------------+

14.2 Control and status
-----------------------

The control and status registers are listed below. W1C bits are cleared by writing 1, and a bit that is
set in the same cycle as its clear stays set.

+---------+--------+--------+--------------------------------------------------------------+
| Address | Name   | Access | Bits                                                         |
+=========+========+========+==============================================================+
| 0x000   | ID     | RO     | [31:16] 0x4A4D, [15:8] revision (0x01 in release 1.0, 0x02   |
|         |        |        | in releases 1.1 to 1.3, 0x03 in releases 1.4 and 1.4.1, 0x20 |
|         |        |        | in release 2.0), [7:0] RULES (0x0C)                          |
+---------+--------+--------+--------------------------------------------------------------+
| 0x004   | CTRL   | RW     | [0] HOLD, [1] RATE (0 64GFC, 1 32GFC), [2] STAT_CLEAR        |
|         |        |        | (write 1 to clear every statistics counter, reads 0)         |
+---------+--------+--------+--------------------------------------------------------------+
| 0x008   | STATUS | RO     | [0] IDLE, [1] RATE (1 when RATE_BUSY is 0 and CTRL.RATE is   |
|         |        |        | 1), [2] RATE_BUSY (0 only when both generators have          |
|         |        |        | completed their handshakes, are out of transmit reset and    |
|         |        |        | run at CTRL.RATE), [3] ERROR (any ERROR bit set),            |
|         |        |        | [4] STOPPED (receive write sides stopped under HOLD)         |
+---------+--------+--------+--------------------------------------------------------------+
| 0x00C   | ERROR  | W1C    | [0] LEDGER_FULL_AB, [1] LEDGER_FULL_BA, [2] TX_OVERFLOW_A,   |
|         |        |        | [3] TX_OVERFLOW_B, [4] BBSCS_MISMATCH_AB,                    |
|         |        |        | [5] BBSCR_MISMATCH_AB, [6] BBSCS_MISMATCH_BA,                |
|         |        |        | [7] BBSCR_MISMATCH_BA                                        |
+---------+--------+--------+--------------------------------------------------------------+

CTRL.HOLD resets to 0, and CTRL.RATE to the rate last sent to the clock generators (section 12.2). A
write to CTRL sets HOLD and RATE as well as STAT_CLEAR, so software writes their current values with
it. Unlisted bits read 0.

TX_OVERFLOW_A and TX_OVERFLOW_B report beats lost in the transmit FIFO of port A and port B. Every beat
that arrives while the FIFO is full, other than a fill beat, is dropped and sets the bit, so an overflow
after software has cleared the bit is reported again. Fill beats deleted for rate matching (section 5)
never set it.

A beat that a full transmit FIFO drops can leave a frame without its end. The write side therefore drops
every following beat until one begins outside a frame, so the port never sends a frame that has lost a
beat in its middle: the frame ends where the FIFO dropped it and the next one starts whole. The next
ordered set sent then closes the cut frame at the far port. When that is the next frame's SOF, the far
port loses that frame as well. Beats dropped in this cut while the FIFO has room do not set TX_OVERFLOW,
and a beat of the cut that arrives while the FIFO is full sets it.

Release 1.0 differs from release 1.1 in the ID revision and in when TX_OVERFLOW is set, as listed
below. Software tells the two apart by ID[15:8].

+---------------------------+-----------------------------------+-----------------------------------+
| Item                      | Release 1.0                       | Release 1.1                       |
+===========================+===================================+===================================+
| ID[15:8] revision         | 0x01                              | 0x02                              |
+---------------------------+-----------------------------------+-----------------------------------+
| TX_OVERFLOW set by        | the first beat that a full        | every beat that arrives while the |
|                           | transmit FIFO drops after a core  | transmit FIFO is full and is      |
|                           | reset                             | dropped                           |
+---------------------------+-----------------------------------+-----------------------------------+
| Overflow after a clear    | not reported until the next core  | reported again                    |
|                           | reset                             |                                   |
+---------------------------+-----------------------------------+-----------------------------------+

In release 1.0 the overflow flag inside the transmit FIFO stays set until a core reset, and TX_OVERFLOW
takes only its first rising edge. In both releases beats dropped in the cut while the FIFO has room and
deleted fill beats never set the bit.

14.3 Credit engine
------------------

The credit engine registers are listed below. BB_SC_N and the credits reset to 0, so every drop and
withhold is refused until software sets them. The other addresses of 0x100-0x1FF read 0.

+---------+-----------------+--------+-------------------------------------------------------+
| Address | Name            | Access | Bits                                                  |
+=========+=================+========+=======================================================+
| 0x100   | BB_SC_N         | RW     | [3:0] N, 0 to 15, any write clears SEEN, TAINT and    |
|         |                 |        | the interval counts of both directions                |
+---------+-----------------+--------+-------------------------------------------------------+
| 0x104   | BB_CREDIT_A     | RW     | [15:0] port A's login BB_Credit toward port B         |
+---------+-----------------+--------+-------------------------------------------------------+
| 0x108   | BB_CREDIT_B     | RW     | [15:0] port B's login BB_Credit toward port A         |
+---------+-----------------+--------+-------------------------------------------------------+
| 0x10C   | SEEN            | RO     | [0] SEEN_SCS_AB, [1] SEEN_SCR_AB, [2] SEEN_SCS_BA,    |
|         |                 |        | [3] SEEN_SCR_BA, [4] TAINT_AB, [5] TAINT_BA           |
+---------+-----------------+--------+-------------------------------------------------------+
| 0x110   | FRAME_COUNT_AB  | RO     | [14:0] frame interval count, modulo 2^N               |
+---------+-----------------+--------+-------------------------------------------------------+
| 0x114   | RRDY_COUNT_AB   | RO     | [14:0] R_RDY interval count, modulo 2^N               |
+---------+-----------------+--------+-------------------------------------------------------+
| 0x118   | DROPS_AB        | RO     | [14:0] drops in the open frame interval               |
+---------+-----------------+--------+-------------------------------------------------------+
| 0x11C   | DELETIONS_AB    | RO     | [14:0] deletions in the open R_RDY interval           |
+---------+-----------------+--------+-------------------------------------------------------+
| 0x120   | WITHHOLDS_AB    | RO     | [12:0] WITHHOLD records not yet popped                |
+---------+-----------------+--------+-------------------------------------------------------+
| 0x124   | LEDGER_AB       | RO     | [12:0] records in ledger AB plus the R_RDYs owed to   |
|         |                 |        | direction AB (section 8.2), 0 to 8191                 |
+---------+-----------------+--------+-------------------------------------------------------+
| 0x130   | FRAME_COUNT_BA  | RO     | as 0x110 for direction BA                             |
| to      | to LEDGER_BA    |        |                                                       |
| 0x144   |                 |        |                                                       |
+---------+-----------------+--------+-------------------------------------------------------+

14.4 Statistics
---------------

The statistics counters of section 10 sit at the addresses below. Each block is in the order of
section 10.

+-------------+--------------------------------------------------------------------+
| Addresses   | Counters                                                           |
+=============+====================================================================+
| 0x200-0x21C | lane AB FRAMES, DROPPED, CORRUPTED, WITHHELD, CRC_ERRORS,          |
|             | STRAY_WORDS, SEQ_ERRORS, HOLD_DISCARDS                             |
+-------------+--------------------------------------------------------------------+
| 0x220-0x23C | lane BA, the same                                                  |
+-------------+--------------------------------------------------------------------+
| 0x240-0x250 | direction AB REFUSALS, RRDY_DELETED, RRDY_UNMATCHED,               |
|             | BBSCS_MISMATCHES, BBSCR_MISMATCHES                                 |
+-------------+--------------------------------------------------------------------+
| 0x260-0x270 | direction BA, the same                                             |
+-------------+--------------------------------------------------------------------+

14.5 Lane registers
-------------------

Each lane has the registers below at its base (0x400 for lane AB, 0x800 for lane BA). The rules of
section 6.2 occupy offsets 0x000 to 0x20 x RULES - 1.

+--------+--------------+--------+------------------------------------------------------+
| Offset | Name         | Access | Bits                                                 |
+========+==============+========+======================================================+
| +0x200 | CORRUPT_MASK | RW     | [31:0] XORed into the first payload word, reset 0    |
+--------+--------------+--------+------------------------------------------------------+
| +0x204 | TRIG_MUTE    | RW     | [0] MUTE: 1 silences every trigger line of the lane  |
|        |              |        | (section 6.3), reset 0 by the core reset; [31:1]     |
|        |              |        | read 0. Release 1.4; reads 0 and ignores writes in   |
|        |              |        | releases 1.0 to 1.3                                  |
+--------+--------------+--------+------------------------------------------------------+
| +0x210 | XT_INDEX     | RW     | [8:0] exchange entry to capture, reset 0,            |
|        |              |        | [31] BUSY (read only, capture in progress); [9:0]    |
|        |              |        | in release 2.0                                       |
+--------+--------------+--------+------------------------------------------------------+
| +0x214 | XT_DATA_LO   | RO     | [31:0] bits [31:0] of the captured entry             |
+--------+--------------+--------+------------------------------------------------------+
| +0x218 | XT_DATA_HI   | RO     | [31:0] bits [63:32] of the captured entry            |
+--------+--------------+--------+------------------------------------------------------+

TRIG_MUTE is in clk_core and is cleared by the core reset alone: a receive, transmit or AHB reset
leaves it as it is. It loads only on a write to it, in test mode as in function (section 16).

Release 1.4 differs from release 1.3 only as listed below. Software that never writes TRIG_MUTE sees
release 1.3's behaviour apart from ID[15:8].

+---------------------------+-----------------------------------+-----------------------------------+
| Item                      | Releases 1.1 to 1.3               | Release 1.4                       |
+===========================+===================================+===================================+
| ID[15:8] revision         | 0x02                              | 0x03                              |
+---------------------------+-----------------------------------+-----------------------------------+
| lane offset +0x204        | unused: reads 0, writes ignored   | TRIG_MUTE, bit 0 read/write       |
+---------------------------+-----------------------------------+-----------------------------------+
| trigger lines of a lane   | pulse for every matching rule     | as before while MUTE is 0, none   |
|                           | with TRIG_EN at 1                 | while MUTE is 1                   |
+---------------------------+-----------------------------------+-----------------------------------+

Release 1.4 is a change in the metal and via layers of release 1.3's spare-cell base (Aardwolf-JAM
plan, section 17); its ports, pins, clocks and timing figures are release 1.3's. Release 1.4.1 has
release 1.4's function and ID on a new layout of that base.

Release 2.0, the 1,024-exchange derivative (Aardwolf-JAM plan, section 18), differs from release
1.4.1 only as listed below. Software tells them apart by ID[15:8]. A capture in release 2.0 takes the
entry of XT_INDEX[9:0]; an exchange whose OX_ID has bit 9 at 1 is captured at an index 512 higher
than in release 1.4.1.

+---------------------------+-----------------------------------+-----------------------------------+
| Item                      | Release 1.4.1                     | Release 2.0                       |
+===========================+===================================+===================================+
| exchanges per lane        | 512, indexed by OX_ID[8:0]        | 1,024, indexed by OX_ID[9:0]      |
+---------------------------+-----------------------------------+-----------------------------------+
| XT_INDEX width            | [8:0]                             | [9:0]                             |
+---------------------------+-----------------------------------+-----------------------------------+
| TAG width and bits        | 7 bits, OX_ID[15:9] in entry      | 6 bits, OX_ID[15:10] in entry     |
|                           | bits [62:56]                      | bits [61:56]; bit 62 reads 0      |
+---------------------------+-----------------------------------+-----------------------------------+
| sweep after a core reset  | 256 words in each macro at once,  | unchanged: 256 words in each      |
|                           | at least 256 clk_core cycles      | macro at once, at least 256       |
|                           |                                   | clk_core cycles                   |
+---------------------------+-----------------------------------+-----------------------------------+
| ID[15:8] revision         | 0x03                              | 0x20                              |
+---------------------------+-----------------------------------+-----------------------------------+

15 Concurrent events
====================

Where two requests meet on one register or resource in one clk_core cycle, the outcome is as listed
below. Events of one beat take effect in word order, word 0 first.

+----------------------------------------+------------------------------------------------------------+
| Requests                               | Outcome                                                    |
+========================================+============================================================+
| STAT_CLEAR write and a counter         | the clear wins, the counter reads 0 and the increment is   |
| increment                              | lost                                                       |
+----------------------------------------+------------------------------------------------------------+
| AHB read of a counter and an increment | the read returns the value before the increment            |
+----------------------------------------+------------------------------------------------------------+
| W1C write to ERROR and a new error     | the bit stays set                                          |
+----------------------------------------+------------------------------------------------------------+
| two R_RDYs in one beat                 | they pop in word order, and the deletion check for word 1  |
|                                        | counts a deletion made for word 0                          |
+----------------------------------------+------------------------------------------------------------+
| SOF from X and R_RDY from Y in one     | the pop sees ledger XY before the push, so with an empty   |
| cycle                                  | ledger and none owed the R_RDY is unmatched                |
+----------------------------------------+------------------------------------------------------------+
| BB_SCs from X and R_RDY from Y in the  | the R_RDY sees only the R_RDYs owed before that BB_SCs     |
| same or the next cycle                 |                                                            |
+----------------------------------------+------------------------------------------------------------+
| ledger push and pop in one cycle       | both take effect, the pop takes the oldest record present  |
|                                        | before the push                                            |
+----------------------------------------+------------------------------------------------------------+
| BB_SCr and R_RDY in one beat           | word order, an R_RDY in word 0 belongs to the interval     |
|                                        | that the BB_SCr in word 1 closes, and an R_RDY in word 1   |
|                                        | opens the next interval                                    |
+----------------------------------------+------------------------------------------------------------+
| BB_SCs and SOF in one beat             | the BB_SCs is in word 0 and closes the interval, and the   |
|                                        | frame is the first of the next                             |
+----------------------------------------+------------------------------------------------------------+
| LR or LRR and other engine events of   | the LR or LRR wins, requests are refused and counted, no   |
| its beat, in either word, and of its   | record is pushed or popped, R_RDYs pass uncounted and no   |
| cycle                                  | mismatch is counted                                        |
+----------------------------------------+------------------------------------------------------------+
| write to BB_SC_N and a BB_SCs, BB_SCr, | the write wins, SEEN, TAINT and the interval counts are 0  |
| frame, R_RDY or port reset in one      | after that cycle                                           |
| cycle                                  |                                                            |
+----------------------------------------+------------------------------------------------------------+
| port reset and a loss granted in one   | the loss is open, so TAINT is set                          |
| cycle                                  |                                                            |
+----------------------------------------+------------------------------------------------------------+
| AHB rule write and a frame's compare   | a frame uses the rule values present in the cycle of its   |
|                                        | compare, CTRL whole, and a write in that cycle may or may  |
|                                        | not be seen                                                |
+----------------------------------------+------------------------------------------------------------+
| CORRUPT_MASK write and a frame in      | order free, the frame's payload and CRC edits use the old  |
| flight                                 | mask or the new one, never one of each                     |
+----------------------------------------+------------------------------------------------------------+
| XT_INDEX capture and a frame's update  | order free, the capture holds the entry before or after    |
| of the same entry                      | the update                                                 |
+----------------------------------------+------------------------------------------------------------+
| CTRL.HOLD set as a frame starts        | order free, the frame is forwarded whole or discarded      |
|                                        | whole                                                      |
+----------------------------------------+------------------------------------------------------------+
| rate request and tx_rst_n              | the reset wins, both generators run at 64GFC and           |
|                                        | CTRL.RATE reads 0                                          |
+----------------------------------------+------------------------------------------------------------+
| CTRL.RATE write during a transmit      | the write is ignored, CTRL.RATE reads 0                    |
| reset                                  |                                                            |
+----------------------------------------+------------------------------------------------------------+
| CTRL.RATE write while a switch is in   | the switch completes, then the new value is requested      |
| flight                                 |                                                            |
+----------------------------------------+------------------------------------------------------------+
| TRIG_MUTE write and a trigger pulse's  | the pulse takes MUTE as it was before the write (section   |
| load in one cycle                      | 6.3)                                                       |
+----------------------------------------+------------------------------------------------------------+

16 Test mode
============

The test inputs are listed below. In function both test_mode and scan_en are held at 0.

+----------------+----------------------------------------------------------------------------+
| Input          | Effect at 1                                                                |
+================+============================================================================+
| test_mode      | every reset synchronizer passes its reset input straight through, both     |
|                | transmit clock muxes select tx_ref, every clock gate is open               |
+----------------+----------------------------------------------------------------------------+
| scan_en        | every clock gate is open, and in the netlist every scan flop takes its     |
|                | scan input, so the chains shift                                            |
+----------------+----------------------------------------------------------------------------+
| scan_in[15:0]  | chain inputs, used only in the netlist with scan_en at 1                   |
+----------------+----------------------------------------------------------------------------+
| scan_out[15:0] | chain outputs, 0 in the RTL and 0 in the netlist while scan_en is 0        |
+----------------+----------------------------------------------------------------------------+

With test_mode at 1 each clock domain is in reset exactly while its reset input is low, with no
release delay. A transfer on the first hclk edge after hresetn rises is executed, and a_tx_valid and
b_tx_valid rise on the first rising edge of tx_ref after tx_rst_n rises. Both forwarded clocks run at
the tx_ref rate whatever CTRL.RATE holds, while the rate handshake and STATUS.RATE work as in function.

An open clock gate makes the register bank behind it load on every clock edge. The FIFO stages, the
ledger words and the credit engine registers keep their load conditions in their data, so frames and
ordered sets are forwarded as in function. The other banks change as listed below while test_mode is
at 1.

+-------------------------+------------------------------------------------------------------+
| Registers               | Content                                                          |
+=========================+==================================================================+
| statistics counters     | advance by one in every clk_core cycle outside core reset        |
+-------------------------+------------------------------------------------------------------+
| rule registers          | the data word of the last register write, so after a write of 0  |
|                         | every rule is disabled                                           |
+-------------------------+------------------------------------------------------------------+
| register reads          | current values at 0x000-0x0FF and 0x200-0x3FF, others undefined  |
+-------------------------+------------------------------------------------------------------+

scan_en at 1 is for shifting the chains alone. The netlist then holds no function, so none is
specified for the RTL either.

16.1 Macro clock gates
----------------------

Release 1.3 gates the clock of every macro; releases 1.0 to 1.2 clock the macros on every edge. In
release 1.3 each macro clock pin takes a rising edge only in a cycle of its clock in which the macro
is accessed, as listed below, or while a test input is at 1.

+----------------------------------+-------------+----------------------------------------------+
| Macro clock pin                  | Clock       | Rising edge passed in a cycle with           |
+==================================+=============+==============================================+
| exchange tracker SRAM (4)        | clk_core    | a read or a write of that SRAM (chip enable) |
+----------------------------------+-------------+----------------------------------------------+
| ledger SRAM (2)                  | clk_core    | a read or a write of that SRAM (chip enable) |
+----------------------------------+-------------+----------------------------------------------+
| receive FIFO register file,      | rx_clk_a,   | a write                                      |
| write side (4)                   | rx_clk_b    |                                              |
+----------------------------------+-------------+----------------------------------------------+
| receive FIFO register file,      | clk_core    | a read                                       |
| read side (4)                    |             |                                              |
+----------------------------------+-------------+----------------------------------------------+
| transmit FIFO register file,     | clk_core    | a write                                      |
| write side (4)                   |             |                                              |
+----------------------------------+-------------+----------------------------------------------+
| transmit FIFO register file,     | tx_clk_a,   | a read                                       |
| read side (4)                    | tx_clk_b    |                                              |
+----------------------------------+-------------+----------------------------------------------+

With test_mode or scan_en at 1 every macro clock gate is open, in shift as in test mode, and the
macros take every edge of their clocks, as in releases 1.0 to 1.2. Their enables still decide which
cycles read or write. With test_mode at 1 and scan_en at 0 the enables come from the design, so the
memory content follows its accesses as in function; in shift they come from flops that are shifting,
so the macros may be written at any address, and their content is undefined after shift. Because
test_mode holds every gate open, a scan capture does not exercise the gates' enables; the functional
tests do. The gates change no port, register or cycle at the ports: release 1.3 reads ID revision
0x02, as releases 1.1 and 1.2 do.

Release 1.3 also gives five register banks of each exchange tracker a clock gate of their own (the
frame, base, count, write and capture banks), which open in a cycle in which the bank loads. Like the
FIFO stages and the ledger words, these banks keep their load conditions in their data, so an open
gate changes no content.

17 Scan
=======

17.1 Modes
----------

The block has full scan. Every register is a scan flop except the reset synchronizers and the control
flops of the two transmit clock muxes, which ``test_mode`` bypasses, and, from releases 1.4.2 and 2.0.1,
the AHB slave's request flop, which hresetn clears at once. The clock generators' rate
registers are scan flops; ``test_mode`` holds both transmit clocks to tx_ref whatever they hold. The scan flops form 16 chains,
each from scan_in[i] to scan_out[i]. The pins ``test_mode`` and ``scan_en`` select the mode as listed
below.

+------------+-----------+---------+------------------------------------------+
| Mode       | test_mode | scan_en | scan_out[15:0]                           |
+============+===========+=========+==========================================+
| fc64, fc32 | 0         | 0       | 0                                        |
+------------+-----------+---------+------------------------------------------+
| capture    | 1         | 0       | 0                                        |
+------------+-----------+---------+------------------------------------------+
| shift      | 1         | 1       | the last flop of each chain              |
+------------+-----------+---------+------------------------------------------+

Each scan output is its chain's last flop ANDed with ``scan_en``. It reads 0 whenever ``scan_en`` is 0,
from power-up and through every reset, whatever the last flop holds, and it carries no core data in the
functional modes. The top may leave the scan outputs open or share their pads without a gate of its
own.

In ``shift`` the tester drives every clock port (clk_core, hclk, rx_clk_a, rx_clk_b, tx_ref) at 250 MHz
in phase and holds every reset released, and ``test_mode`` passes tx_ref through both transmit clock
muxes. A chain takes scan_in[i] at each rising edge and scan_out[i] changes after it, so the tester
strobes scan_out[i] before the next rising edge. The constraints leave 1,000 ps of the 4,000 ps period
outside the block for scan_in and for scan_out, against clk_core. Because of the gate, the first bit of
an unload appears only when ``scan_en`` has returned to 1 after a capture, and it must be strobed then.

A bit taken at scan_in[i] appears at scan_out[i] after as many rising edges as the chain has flops.
The scan flops have an inverting output only, so the bit comes out inverted when that number is odd.
Lockup latches and the output gate neither invert nor add a cycle. A lockup latch stands wherever a
chain passes from one clock domain to the next, and is transparent while the launching clock is low.

17.2 Chains
-----------

The chains of the release layout (run 12), on which the scan flush and the four-state check were
run, are listed below. The domains of chains 14 and 15 are given in order from
scan_in, each with its number of flops. The stitch cuts the chains by placement, so another layout
keeps the number and length of the chains but may move the domain boundaries. The chain table that
the stitch writes with each layout (``scan_chains.txt``) is the reference for test patterns.

+-------------+----------------------------------------+-------+---------+----------+------------------+
| scan_out[i] | Clock domains from scan_in             | Flops | Lockups | Inverted | Functional modes |
+=============+========================================+=======+=========+==========+==================+
| 0 to 6      | clk_core                               | 890   | 0       | no       | 0                |
+-------------+----------------------------------------+-------+---------+----------+------------------+
| 7 to 13     | clk_core                               | 889   | 0       | yes      | 0                |
+-------------+----------------------------------------+-------+---------+----------+------------------+
| 14          | tx_clk_b (105), rx_clk_b (604),        | 889   | 3       | yes      | 0                |
|             | hclk (82), clk_core (98)               |       |         |          |                  |
+-------------+----------------------------------------+-------+---------+----------+------------------+
| 15          | tx_ref (18), tx_clk_a (186),           | 889   | 3       | yes      | 0                |
|             | rx_clk_a (604), tx_clk_b (81)          |       |         |          |                  |
+-------------+----------------------------------------+-------+---------+----------+------------------+

The chains hold 14,231 flops and 6 lockup latches. tx_clk_a and tx_clk_b are the transmit clocks behind
each port's clock mux, which carry tx_ref in ``shift``.
