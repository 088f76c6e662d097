.. ============================================================
.. 32_fix_mend.rst  Releases 1.4.2 and 2.0.1, the mend and its tests
.. ============================================================

=====================================================================
Run 32: the mend of releases 1.4.2 and 2.0.1 and its tests
=====================================================================

Five faults were reported against releases 1.4.1 and 2.0, each with an input that shows it: the HOLD
stop that loses the far port's recovery R_RDY, ledgers left with the records of R_RDYs lost before
the core, engine statistics that drop counts, the transmit reset's asynchronous path into the clock
generators, and the mailbox that repeats a write after a short hresetn pulse (Aardwolf-JAM plan,
section 19). This record gives the tests written for them and what they gave on the RTL before and
after the mend, in the simulator at the design description's clocks (``+period_ns=0.8``, seed 1),
with the sources of commit b1bca5a. The layouts and sign-off are run 33.

1 Tests
=======

Each bench test was written from the fault's input and from the interface specification as section
19 of the plan has it, and checks only what the ports and registers show. Each starts from fresh
models and a power-on reset, so that it runs behind an existing sign-off run; the design description
keeps its twelve runs.

+-------------------------------+------------------------------------------------------------------+
| Run                           | Test and what it checks                                          |
+===============================+==================================================================+
| ``+test=ledger                | ``fix_hold_drop``: BB_SC_N 1, credits 4, rule 0 drops R_CTL      |
| +then=fix_hold_drop``         | 0x33, port B answers each frame and BB_SCs 400 ns later. Three   |
|                               | rounds of F1, F2, BB_SCs, F3, F4 (dropped), BB_SCs, then the     |
|                               | sequence of 12.2 and more traffic both ways and another HOLD:    |
|                               | STATUS.IDLE within 10 us, port A gets every R_RDY, LEDGER_AB 0,  |
|                               | no BBSCR mismatch, every register against the model              |
+-------------------------------+------------------------------------------------------------------+
| ``+test=fc32                  | ``fix_lost_rrdy``: BB_SC_N 3, credits 8, port B returns an R_RDY |
| +then=fix_lost_rrdy``         | 60 ns after each frame, rx_rst_b_n low while its R_RDYs stream   |
|                               | (4 lost at 0.8 ns): LEDGER_AB against port A's outstanding       |
|                               | frames once the ports have recovered, two HOLDs to STATUS.IDLE,  |
|                               | no unmatched R_RDY or mismatch                                   |
+-------------------------------+------------------------------------------------------------------+
| ``+test=random +seed=6        | ``fix_stat_burst``: 60 beats of {R_RDY, R_RDY} back to back into |
| +then=fix_stat_burst``        | an empty ledger, into 120 WITHHOLD records, and into 120 records |
|                               | with the deletion check refusing all but the first, at 0.8 and   |
|                               | 0.889 ns: RRDY_UNMATCHED, RRDY_DELETED and REFUSALS rise by      |
|                               | 120, 120 and 119                                                 |
+-------------------------------+------------------------------------------------------------------+
| ``+test=rate                  | ``fix_tx_reset_phase``: at 32GFC, tx_rst_n falls at 48 offsets,  |
| +then=fix_tx_reset_phase``    | every 50 ps over one 32GFC period; every phase of a_tx_clk and   |
|                               | b_tx_clk from two periods before the change to 15 tx_ref edges   |
|                               | after the release: none under 588 ps, the change a low phase of  |
|                               | 2 or 3 tx_ref periods, valid on the 11th tx_ref edge, RATE 0     |
+-------------------------------+------------------------------------------------------------------+

Two checks stand beside the bench. The mailbox's unit bench (``tb/jam_ahb_tb.sv``) drives the AHB
slave alone, models the register block's strobes and read return, and counts every strobe: 16 trials
of the reported pulses (0.5, 1.0 and 1.5 ns from 0.2 ns after a rising hclk edge, 0.5 ns from 0.8 ns,
writes and reads, clk_core at 0.8 and 0.889 ns), a sweep of 1,840 pulses of 0.3 to 2.5 ns over one
hclk period, and 68 trials of section 11.3's ERROR window. Zero-delay simulation shows no runt from
the clock generators' reset, so ``scripts/check_clock_resets.py`` checks the cause instead: Yosys
reads the RTL with test_mode and scan_en at 0, and the script walks back from the data input of every
flop that makes a clock and from the enable of every clock gate on a forwarded clock, through
combinational cells, to any flop with an asynchronous reset or any reset port.

2 Results
=========

From ``make fix-mend-faults``, ``fix-mailbox-pulse``, ``fix-clock-resets`` and their bad cases:

+--------------------------------------+--------------------------------+------------------------------+
| Test                                 | RTL before the mend (1.4.1)    | Mended RTL                   |
+======================================+================================+==============================+
| ledger, then fix_hold_drop           | bench fail (23 errors)         | pass                         |
+--------------------------------------+--------------------------------+------------------------------+
| fc32, then fix_lost_rrdy             | bench fail (6 errors)          | pass                         |
+--------------------------------------+--------------------------------+------------------------------+
| random, then fix_stat_burst          | bench fail (21 errors)         | pass                         |
+--------------------------------------+--------------------------------+------------------------------+
| rate, then fix_tx_reset_phase        | bench fail (the change comes   | pass, phases 588 ps to       |
|                                      | one tx_ref edge earlier)       | 3.53 ns                      |
+--------------------------------------+--------------------------------+------------------------------+
| mailbox unit bench                   | 433 of 1,924 trials fail       | 0 of 1,924 fail              |
+--------------------------------------+--------------------------------+------------------------------+
| clock generators' reset check        | 4 paths (both dividers' data   | none                         |
|                                      | inputs, both gate 1 enables)   |                              |
+--------------------------------------+--------------------------------+------------------------------+

On the RTL before the mend, fix_hold_drop finds STATUS.IDLE with LEDGER_AB at 1 and port A with 3 of
its 4 R_RDYs, and BBSCR_MISMATCHES_AB at 1 in its second round; fix_lost_rrdy finds LEDGER_AB at 4 with
nothing outstanding and STATUS.IDLE never set within 10 us; fix_stat_burst finds RRDY_UNMATCHED_AB
risen by 94 for 120 R_RDYs at 0.8 ns (85 at 0.889 ns, the reported figure). The mailbox's failures
are all repeated accesses, two strobes with the same address and data. The reset check prints:

::

    VIOLATION u_txclk_a.tx_div ($dff) D <- u_txclk_a.u_reset_ref.stage2 (asynchronous ARST) via $and
    VIOLATION u_txclk_a.u_mux.u_gate1.u_cell ENA (gate to a_tx_clk) <- u_txclk_a.u_reset_div.stage2
    (asynchronous ARST) via $logic_and -> u_txclk_a.u_mux.gate1_en

and the same for port B. On the mended RTL it checks the same two clock-generating flops and four
forwarded-clock gates and passes. Each check's bad case is the RTL before the mend, and the bench
check's comment-only case (``tests/cases/noop_mend_bad.patch``) survives, as it must.

All twelve runs of both benches pass on the mended RTL, at 0.8 ns in the simulator (``make
fix-mend-faults`` and the same runs of release 2.0.1's bench), and in the sign-off's bench (run 33).

3 Not covered
=============

- 38 of the 244 other clock gates have an asynchronously asserted reset in their enable's fan-in
  (the clk_core units' ``en = rst | ...``, for example ``u_credit.u_icg_config``, the ledgers' bank
  gates, the trackers' capture gates and the mailbox's bus gate). The reset check reports them and
  does not judge them: they gate clocks inside the block, not a forwarded clock. Whether a runt on
  those clocks during a reset can harm state that the reset does not clear was not analysed.
- In test mode the reset synchronizers pass hresetn straight through, and an hresetn pulse that meets
  no hclk edge still repeats the access in flight (seen in a one-off run of the unit bench's stimulus
  with test_mode at 1; the release before the mend does the same). Test mode is not a functional
  mode, and the unit bench runs with test_mode at 0.
- A BB_SCs from X already in the receive FIFO when the stop is decided answers with recovery R_RDYs
  that arrive after the stop; they are recovered at port Y's next BB_SCr after HOLD clears, through
  the recovery pops, and counted as a BBSCR mismatch. No test produces it.
- Frames lost before the engine (a receive reset of port X) push no record, so the ledger holds fewer
  records than the frames outstanding until the far port's recovery R_RDYs, which find it short and
  pass as unmatched. The stop may then come before those R_RDYs. This was left as it is.
- The model makes the recovery pops at the BB_SCr, the engine two cycles later; the two differ only
  if an R_RDY meets a WITHHOLD record in those cycles after R_RDYs were lost. No run produces it.
- open_dropped holds at 8,191 after as many frames discarded under HOLD at N = 0 with no link reset;
  the stop then no longer waits for those frames' R_RDYs. The model does not hold it.
