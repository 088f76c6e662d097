.. ============================================================
.. 28_xl_bench.rst  Release 2.0 testbench and tracker mutants
.. ============================================================

=====================================================================
Run 28: release 2.0 testbench, the 1,024-exchange tracker
=====================================================================

Release 2.0 doubles each lane's exchange tracker to 1,024 exchanges (Aardwolf-JAM plan, section 18).
Its testbench is release 1.4.1's bench with one more patch, ``xl/xl_tb.patch``, applied last to the
copy that ``make xl-sources`` builds. The new tests were written from the plan, section 18, and the
interface specification, sections 5, 6.3, 9, 11, 14.2, 14.5 and 15, before the RTL change was read.
This record gives what was run, in the simulator at the design description's clocks
(``+period_ns=0.8``, seed 1).

1 What the patch changes and adds
=================================

Changed expectations, and nothing else of the existing bench:

- ID[15:8] reads 0x20 (every ID check of the bench, the reset-value table and the trigger mute
  run's read-back take it from the bench's revision constant).
- The reference model (``tb/jam_ref_pkg.sv``) takes the exchange count as the parameter
  ``XT_EXCHANGES``: 512 is the meaning of releases 1.0 to 1.4.1, and the patch sets 1,024. The index
  is OX_ID modulo the count and TAG the OX_ID bits above the index, from entry bit 56 up, so at
  1,024 TAG is OX_ID[15:10] in bits [61:56] and bit 62 is 0. XT_INDEX's read/write bits and the
  read-back of every capture follow the count.
- Port B's traffic has OX_ID[9] at 1, so at 1,024 exchanges its entries are 768 up. Every run that
  checks exchanges therefore also captures entries 768 to 799 of both lanes, besides 0 to 31 and
  256 to 287, so that lane BA's traffic is still checked entry by entry.

Added tests, each chained behind an existing run (the design description keeps its 12 runs;
``xl_counts``, written from the interface specification, sections 8 and 9, was added after the
other two, for the last mutant of section 4):

+---------------------------------+------------------------------------------------------------------+
| Run                             | Added test and checks                                            |
+=================================+==================================================================+
| ``+test=recovery                | ``xl_pairs``, on a quiet bench after a power-on reset, two rules |
| +then=xl_pairs``                | a lane (one corrupts one SEQ_ID, one pulses trigger line 0 for   |
|                                 | every frame, so that each pulse marks its frame's SOF read,      |
|                                 | interface specification section 6.3):                            |
|                                 |                                                                  |
|                                 | - ID revision 0x20; XT_INDEX written with six patterns reads     |
|                                 |   [9:0] back and 0 in [30:10]; a write of all ones reads         |
|                                 |   0x000003FF;                                                    |
|                                 | - eight pairs of OX_IDs that differ only in bit 9, each pair     |
|                                 |   with one SEQ_ID and consecutive SEQ_CNTs: two entries, both    |
|                                 |   captured, the upper one through XT_INDEX bit 9; entry bit 62   |
|                                 |   reads 0; SEQ_ERRORS as the model;                              |
|                                 | - frames on one entry whose OX_IDs differ in one TAG bit each    |
|                                 |   (bits 10 to 15): each starts the entry afresh;                 |
|                                 | - word spacing: frames A (lower entry), B (upper entry of the    |
|                                 |   same word), C (lower entry again), 0 to 12 IDLE words apart,   |
|                                 |   after both entries were set up apart; C carries a wrong        |
|                                 |   SEQ_CNT in every other trial. 26 trials at 0.8 ns and 8 with   |
|                                 |   clk_core at 1.15 ns (see below). Each trial captures both      |
|                                 |   entries of both lanes and checks SEQ_ERRORS; the trigger       |
|                                 |   pulses give the SOF spacing in clk_core cycles, and every      |
|                                 |   spacing from 4 to 12 must occur;                               |
|                                 | - capture sweep: 40 trials a lane, the XT_INDEX write moved by   |
|                                 |   0.8 ns a trial against a frame on the other entry of the       |
|                                 |   captured word; the capture of the partner must return it       |
|                                 |   unchanged, the capture of the frame's own entry (every third   |
|                                 |   trial) the entry before or after the update (section 15);      |
|                                 |   the writes must span from before the SOF read to after the     |
|                                 |   pulse                                                          |
+---------------------------------+------------------------------------------------------------------+
| ``+test=hold +then=xl_sweep``   | ``xl_sweep``: the upper entry of all 512 words of each lane      |
|                                 | written; frames in flight as core_rst_n falls; from the ports'   |
|                                 | reopening on, 64 frames a lane on lower entries, 22 of them on   |
|                                 | words ahead of the sweep (which the sweep overtakes within the   |
|                                 | stream) and the others on words behind it. After the sweep every |
|                                 | upper entry from before the reset reads 0, its word's frame or   |
|                                 | not; each lower entry reads 0 or as its frame wrote it, and both |
|                                 | outcomes must occur; then both halves of 16 words are written    |
|                                 | and captured, with SEQ_ERRORS as the model                       |
+---------------------------------+------------------------------------------------------------------+
| ``+test=reset_rx                | ``xl_counts``: on a quiet bench after a power-on reset, the      |
| +then=xl_counts``               | frames go through the port models with the credit engine on      |
|                                 | (BB_SC_N 4, BB_Credit 32) and two rules a lane, one corrupting   |
|                                 | one SEQ_ID and one dropping another. In each lane and in each    |
|                                 | quarter of OX_ID[9:8] (00, 01, 10, 11) one exchange takes        |
|                                 | corrupted frames and one dropped frames; one interval of other   |
|                                 | frames first sets SEEN_SCS, and each step is whole intervals of  |
|                                 | 16 minimal frames (one payload word when corrupted), drops and   |
|                                 | corruptions alternating. The entries are captured through        |
|                                 | XT_INDEX after 1, 2, 4, ... 128 frames an exchange, so that bits |
|                                 | 0 to 7 of CORRUPTS and of DROPS each read 1 and 0:               |
|                                 |                                                                  |
|                                 | - every capture against the reference model, whose drop is       |
|                                 |   granted or refused as the credit engine decides (a refused     |
|                                 |   drop counts nothing); TAG (OX_ID[15:10], complementary between |
|                                 |   the two kinds of exchange and between the lanes) and bit 62    |
|                                 |   checked on their own as well;                                  |
|                                 | - the model's own DROPS and CORRUPTS must reach each step's      |
|                                 |   count (no drop refused), and 64 at the least at the end, so    |
|                                 |   the test cannot pass on refused drops;                         |
|                                 | - at the end the statistics and the credit engine's registers as |
|                                 |   the model                                                      |
+---------------------------------+------------------------------------------------------------------+

The closest SOF reads that the ports give at the specified clocks are 5 clk_core cycles apart (four
beats at 64GFC are 5.9 clk_core cycles), so the word spacing test runs eight of its trials with
clk_core at 1.15 ns, where four beats are 4.1 cycles and the receive FIFO reads SOF beats four
cycles apart, the least the plan allows (section 18.3). The spacings seen (cycles: pairs of frames,
both lanes) were 4: 4, 5: 12, 6: 15, 7: 19, 8: 10, 9: 7, 10: 7, 11: 10, 12: 15, 13: 10, 14: 12,
15: 11, 16: 2, 17: 2. The capture sweep's XT_INDEX writes ran from 32.1 ns before the SOF read to
17.5 ns after the pulse. In the sweep test, of the 44 frames ahead of the sweep (both lanes), 31 kept
their entry and 13 were cleared by it.

2 Release 1.4.1's RTL
=====================

Before the RTL patch existed, the new tests ran against release 1.4.1's RTL (the bench with the
patch, release 1.4.1's sources). ``+test=xl_pairs`` ends in BENCH FAIL with 616 errors: the ID reads
0x03, XT_INDEX reads 0x1FF after a write of 0x3FF and 0 after 0x200, and every bit 9 pair is one
entry. As a check of the bench itself, the same tests with the model's count set to 512 and the ID
at 0x03 (scratch copy only) fail on release 1.4.1 only in the ID, in XT_INDEX bit 9 and in captures
of entries that are one entry at 512; ``xl_sweep`` passes there.

3 Runs of the design description
================================

Every plusargs line of ``xl/design_xl.json``, with ``xl_counts`` behind ``reset_rx``, with release
2.0's sources (``xl/xl_rtl.patch`` as it stood for this run), one simulation thread, at most four at
once, all BENCH PASS without a bench error. Seconds (1) are wall-clock seconds of the simulator run,
elaboration included, four runs at once; seconds (2) are the wall-clock seconds that the other
simulator's binary reports for the same line (see below). ``+test=reset_rx`` alone took 2.7 s and
1.0 s.

+------------------------------------------+------------+---------+---------+
| Run                                      | Result     | Seconds | Seconds |
|                                          |            | (1)     | (2)     |
+==========================================+============+=========+=========+
| ``+test=workload``                       | BENCH PASS |     3.5 |     1.0 |
+------------------------------------------+------------+---------+---------+
| ``+test=fc32``                           | BENCH PASS |     4.1 |     0.8 |
+------------------------------------------+------------+---------+---------+
| ``+test=recovery +then=xl_pairs``        | BENCH PASS |     7.4 |     3.0 |
+------------------------------------------+------------+---------+---------+
| ``+test=ledger``                         | BENCH PASS |     3.6 |     1.0 |
+------------------------------------------+------------+---------+---------+
| ``+test=reset_core +then=overflow_eco``  | BENCH PASS |     2.9 |     1.1 |
+------------------------------------------+------------+---------+---------+
| ``+test=reset_ahb +then=trig_mute``      | BENCH PASS |     8.2 |     3.4 |
+------------------------------------------+------------+---------+---------+
| ``+test=reset_rx +then=xl_counts``       | BENCH PASS |     4.9 |     1.7 |
+------------------------------------------+------------+---------+---------+
| ``+test=reset_tx +then=overflow_w1c``    | BENCH PASS |     4.1 |     1.9 |
+------------------------------------------+------------+---------+---------+
| ``+test=rate``                           | BENCH PASS |     3.5 |     1.3 |
+------------------------------------------+------------+---------+---------+
| ``+test=regs +then=test_mode``           | BENCH PASS |     4.5 |     2.0 |
+------------------------------------------+------------+---------+---------+
| ``+test=random +seed=6``                 | BENCH PASS |     3.7 |     1.1 |
+------------------------------------------+------------+---------+---------+
| ``+test=hold +then=xl_sweep``            | BENCH PASS |     5.0 |     2.4 |
+------------------------------------------+------------+---------+---------+

The bench is kept clean for the other simulator of sign-off: its lint check (default warnings)
reports no error, and in the bench's new code only the kinds of warning that the existing bench
already has (delays computed at run time, width notes). Built as a binary from the
same sources, the three longest runs took 6.0 s (recovery with xl_pairs), 5.3 s (hold with
xl_sweep) and 7.7 s (reset_ahb with trig_mute), within the design description's 40 s. In that
build, which had 40 capture-sweep trials, xl_pairs failed one coverage check of the capture sweep:
its XT_INDEX writes ended 7.5 ns after the frame's pulse against the 10 ns then asked (17.5 ns in
this simulator), the capture checks themselves passing. The sweep now has 52 trials (writes from
32.1 ns before the SOF read to 30.3 ns after the pulse here) and asks 8 ns, beyond the write-back
(plan, section 18.3: 7 or 8 cycles after the read).
With ``xl_counts`` added, the bench (52 capture-sweep trials) was linted again in the other
simulator with its default warnings: no error, and no warning in the new test's code (275 warnings,
as many as the bench without it). It was then built as a binary (timing on, warnings not fatal, the
kit's three cells that the RTL instantiates given as behavioural stand-ins written for this build,
not the sign-off's cell models) and ran all twelve lines, each BENCH PASS; seconds (2) of the table.
The recovery run with xl_pairs passed there, its capture sweep's coverage check included.

4 Mutants of the tracker
========================

``make xl-mutants`` (``tools/xl.mk``, ``tools/xl_mutants.sh``), with the final bench: each
``tests/cases/xl_*.patch`` applied to a copy of ``build/xl/src`` after every patch, every run of the
design description, four simulations at once. ``tools/eco2_mutants.sh`` could not be used as it
is: it takes the macro models from ``rtl/models``, which lacks release 2.0's fakeram_256x128.

+----------------------------+-----------------------------------------------+------------------------------------+
| Mutant                     | Change                                        | Runs failed                        |
+============================+===============================================+====================================+
| ``xl_partner_zero``        | partner written back as 0                     | recovery+xl_pairs, hold+xl_sweep   |
+----------------------------+-----------------------------------------------+------------------------------------+
| ``xl_merge_same_entry``    | word merge missing, only same-entry merge     | recovery+xl_pairs, hold+xl_sweep   |
+----------------------------+-----------------------------------------------+------------------------------------+
| ``xl_merge_entry_only``    | merge of the entry, partner from the read     | recovery+xl_pairs, hold+xl_sweep   |
+----------------------------+-----------------------------------------------+------------------------------------+
| ``xl_entry_bit8``          | entry select from OX_ID[8]                    | recovery+xl_pairs,                 |
|                            |                                               | reset_rx+xl_counts, hold+xl_sweep  |
+----------------------------+-----------------------------------------------+------------------------------------+
| ``xl_entry_bit10``         | entry select from OX_ID[10]                   | 9 of 12                            |
+----------------------------+-----------------------------------------------+------------------------------------+
| ``xl_tag_seven_bits``      | TAG OX_ID[15:9], bit 62 written               | 9 of 12                            |
+----------------------------+-----------------------------------------------+------------------------------------+
| ``xl_tag_compare_narrow``  | TAG compare of OX_ID[15:11] only              | recovery+xl_pairs                  |
+----------------------------+-----------------------------------------------+------------------------------------+
| ``xl_capture_half``        | capture picks the other half                  | 9 of 12                            |
+----------------------------+-----------------------------------------------+------------------------------------+
| ``xl_unswept_partner``     | unswept partner kept, not zeroed              | hold+xl_sweep                      |
+----------------------------+-----------------------------------------------+------------------------------------+
| ``xl_index_write_bit9``    | XT_INDEX bit 9 dropped on write               | 10 of 12                           |
+----------------------------+-----------------------------------------------+------------------------------------+
| ``xl_index_read_bit9``     | XT_INDEX bit 9 dropped on read                | 10 of 12                           |
+----------------------------+-----------------------------------------------+------------------------------------+
| ``xl_id_revision``         | ID left at 0x03                               | 12 of 12                           |
+----------------------------+-----------------------------------------------+------------------------------------+
| lane BA ``u_ram_lo`` write | write data bit 5 of lane BA's tracker macro   | reset_rx+xl_counts only            |
| data bit 5 at 0 (scratch)  | u_lane_ba.u_xtrack.u_ram_lo stuck at 0 at its |                                    |
|                            | wd_in pin                                     |                                    |
+----------------------------+-----------------------------------------------+------------------------------------+

The unmutated sources pass all 12 runs (``XL MUTANTS PASS``). ``make xl-mutants-bad``: the
comment-only mutant ``noop_xl_bad`` passes all 12 runs, is reported SURVIVED, and the check fails as
it must (``xl-mutants-bad: failed as it must``). The word merge mutant also trips the RTL's own
assertion of the merge (``jam_xtrack.sv`` line 509, release 2.0's patch); the bench's captures fail
it as well (27 bench errors in the recovery run's log). The narrowed TAG compare survived a first
mutant run, whose TAG test changed one bit from frame to frame in a way that never left two
consecutive frames one bit apart; the test now alternates one OX_ID with that OX_ID with one TAG bit
changed, and the mutant fails.

The table is of the bench with ``xl_counts``, run as ``tools/xl_mutants.sh`` runs it but on a copy
of ``build/xl/src`` with the new bench and a copy of the design description that names it, with the
12 runs above (the unmutated copy passes all 12). With ``reset_rx`` alone, ``xl_entry_bit10`` failed
8 runs and the two XT_INDEX mutants 9; ``xl_counts`` catches those three as well. Every mutant is
still caught.

``xl_counts`` was added for the last row, a mutant that the sign-off's mutant check left alive:
bit 5 of the 128-bit word is bit 5 of CORRUPTS of the lower entry (OX_ID[9] = 0) of a word of
``u_ram_lo`` (OX_ID[8] = 0). Lane BA's traffic mostly has OX_ID[9] = 1, and no run took a lower
entry's CORRUPTS or DROPS to 32 or more in lane BA. It was made on a scratch copy only (the write
data of lane BA's ``u_ram_lo`` instance with bit 5 forced to 0, lane AB and ``u_ram_hi`` as they are)
and is not among the project's mutants. It passes the other 11 runs and fails ``reset_rx`` with
``xl_counts``: CORRUPTS of lane BA's exchange 96 (OX_ID 0x5460, quarter 00) is captured as 0 after
32 frames, model 0x20, and then 0 against 0x40 and 0x80 after 64 and 128 frames (3 bench errors).
Built for the other simulator, the mutant fails that run with the same three errors and passes
``reset_rx`` alone.

As a bad case of the test's own count check, a scratch copy without the first interval (so that
SEEN_SCS is not yet set for the first step's drops) fails ``xl_counts`` alone with 64 errors: the
reference model refuses the first drop of each exchange (refusals AB 4 and BA 4 in all), the
captures still agree with it, and the check that the model reaches each step's count fails in every
lane and quarter from the first step on (DROPS 0 after 1 frame, 15 after 16).

5 The trigger mute cycle
========================

Two mutants of the trigger mute survive every bench since release 1.4: the mute taken one
clk_core cycle early (the pulse register takes the value being written in the write's own cycle, for
writes of 1 and of 0 alike) or one cycle late (a pulse needs MUTE at 0 in cycle P - 2, for both).
Both were made again on release 2.0's sources (scratch patches, not among the project's mutants) and
run with the trigger mute run. Both pass it (BENCH PASS): the sweep of the trigger mute run puts
W + 1 - step at 18 (early) and 20 (late) for writes of 1 and of 0 on both lanes, where the design
gives 19, and the transfer at 11 to 28 in all three.

No port can tell them from the design, and the interface specification leaves the cycle free as seen
from the pins:

- Section 6.3 places the pulse's mute against cycle W, the cycle in which the write is performed in
  clk_core: a pulse high in cycle P is driven if and only if MUTE held 0 in cycle P - 1, and MUTE
  takes a write of cycle W from W + 1. Both mutants move the silencing boundary by one cycle for every
  write, so each of them is the design with W one cycle earlier or later.
- Section 6.3 then places W for the pins only within the write's AHB transfer: pulses that rise
  before its address phase take the old value, pulses that rise after its data phase take the new
  one, and between them the split is the only rule. Section 13 gives the transfer a variable number
  of wait states, which a testbench must accept, so the transfer does not fix W to a cycle; at the
  planned clocks it spans about 19 clk_core cycles, and the trigger mute run's sweep puts W + 1 -
  step at one value by the pulses and in an 18-cycle range by the transfer (11 to 28), where a shift
  of one cycle stays.
- Section 15 fixes only the order within cycle W (a pulse whose load meets the write takes the old
  value). The bench checks it as far as the pins can: a write of 1 and a write of 0 issued alike must
  take effect in the same cycle, which catches release 1.4's mutants that move one direction alone
  (``eco2_mute_write_early``, ``eco2_unmute_late``). A shift of both directions keeps it.
- No other pin event is tied to W or to the pulse's cycle by a stated number of cycles: the pulse is
  8 cycles after the SOF beat's read from the receive FIFO (section 6.3), itself a cycle inside the
  core (section 5); the receive FIFO read, the AHB crossing and the response are given as "at times
  one cycle longer" or as a variable number of wait states (sections 5 and 13). In test mode the
  reset synchronizers pass their inputs straight through (section 16), but MUTE reaches no pin
  through a reset, since a core reset clears both MUTE and the pulse register and the frame pipeline.

So the two survivors stand as run 11's do: no test at the specified clocks and pins can tell them
from the design. A test that could would need the specification to state the cycle of a register
write against a pin event, for instance a fixed number of clk_core cycles from the write's address
phase, which it does not; the bench adds no check of that cycle.

6 What was not run or stays open
================================

- The run table and the mutant check are of ``xl/xl_rtl.patch`` as it stood for this run; a change to
  it needs both again.
- In the sweep test, which words the sweep passes before or after their frames depends on the sweep's
  speed, which the interface specification bounds only from below (section 9). The test accepts 0
  or the frame's entry for each lower entry and asks only that both occur; with release 2.0's RTL 32
  of 44 frames ahead of the sweep kept their entry and 12 were cleared. A design with a much slower
  or faster sweep could meet only one outcome and fail that coverage check without an error of
  function.
- The 4-cycle spacing comes from eight trials at a 1.15 ns clk_core; at the specified 0.8 ns the
  ports give 5 cycles at the least. The other runs are at 0.8 ns.
- The two trigger mute survivors stand (section 5); no check of the mute cycle was added.
- The other simulator ran all twelve runs with the final bench (section 3), built with behavioural
  stand-ins of the three kit cells that the RTL instantiates, not with the sign-off's own build. Of
  the mutants, only the lane BA ``u_ram_lo`` bit 5 mutant was run there, and only on ``reset_rx``
  with and without ``xl_counts`` (section 4); the others were run in the simulator of the run table
  only.
- ``xl_counts`` takes the counts to 128: bits 8 to 15 of CORRUPTS and DROPS and the hold at 0xFFFF
  are not reached by any run. The steps check each count only at powers of two.
- The lane BA ``u_ram_lo`` bit 5 mutant is a scratch mutant; it is not in ``tests/cases`` and the
  project's mutant check does not run it.
- While the mutant check ran for the first time, a second start of it overlapped the first's bad-case
  run for about 20 s, so up to eight simulations ran at once then; the results given are of the
  later, single runs.
