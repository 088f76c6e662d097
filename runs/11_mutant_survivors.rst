.. ============================================================
.. 11_mutant_survivors.rst  Mutant survivors answered by tests
.. ============================================================

======================================
Run 11: mutant survivors
======================================

The release run of run 06 caught 25 of 30 mutants over all modules, one short of the bar of 26. The
survivors either needed the test pins raised or met an outcome that the interface specification left
open. Each open outcome was first settled in the specification and the reference model and then tested,
and a test-mode phase was added after the regs run, with the functional runs unchanged. The design was
not changed for any mutant.

1 Survivors and answers
=======================

The survivors of run 06 and the answer to each are listed below. The numbers are those of the default
draw of the sign-off command on the RTL of that time.

+-----+-------------------------------------------+-----------------------------------------------------+
| #   | Mutant                                    | Answer                                              |
+=====+===========================================+=====================================================+
| 5   | jam_xtrack has_sof stuck at 0             | specification, section 9 and 11.1: a cut frame      |
|     |                                           | updates its exchange entry only if its H4 word was  |
|     |                                           | read; cut-frame sweep at the end of reset_rx        |
+-----+-------------------------------------------+-----------------------------------------------------+
| 10  | reset bypass, '!rst_n_in' inverted        | specification, section 16: test_mode passes each    |
|     |                                           | reset input straight through; test-mode phase       |
+-----+-------------------------------------------+-----------------------------------------------------+
| 17  | clock gate test enable stuck at 0         | specification, section 16: test_mode opens every    |
|     |                                           | clock gate, so statistics counters advance every    |
|     |                                           | cycle; test-mode phase                              |
+-----+-------------------------------------------+-----------------------------------------------------+
| 103 | transmit reset synchronizer stage 1 stuck | specification, section 11.4: the ports leave reset  |
|     | at 1 (control draw)                       | on exactly the 11th tx_ref edge; reset_tx checks it |
+-----+-------------------------------------------+-----------------------------------------------------+
| 18  | receive FIFO write enable stuck at 1      | not caught, see section 2                           |
+-----+-------------------------------------------+-----------------------------------------------------+
| 29  | ledger buffer_valid clear inverted        | not caught, see section 2                           |
+-----+-------------------------------------------+-----------------------------------------------------+

The mutants group then ran on the RTL with the transmit clock mux fix of run 08 (commit 514e3bd) and
the new testbench, output in ``build/h_verif/so_3``. Its result was:

::

    PASS  bench        19 of 19 items passed
    PASS  coverage     3 of 3 items passed
          28 of 30 caught over all modules (bar 26), 19 of 20 in control logic (bar 14)
          survivor 18 (all), survivor 29 (all), survivor 109 (control)

The mux fix changed the control draw. Its two new survivors were 94 and 109, both on the divider phase
input of the mux. The switch-gap check of the rate run (the forwarded clock's longest low phase must be
6.5 or 7.5 tx_ref periods toward 32GFC and 3 toward 64GFC, specification section 12.2) catches 94.

2 Survivors that stand
======================

Three mutants survive, and no test at the specified clocks can tell them from the design.

- 18: the write enable of a receive FIFO register file stuck at 1 writes the slot at the write pointer
  in every rx_clk cycle. That slot holds live data only when the FIFO is full, and at the specified
  clocks the receive FIFO never fills, so every extra write lands in a slot that is written again
  before it is read.
- 29: the clear of the ledger's buffer_valid inverted keeps the buffered tail word valid, so the
  ledger writes it again in every free cycle. The macro is written only from that buffer, and address
  and data load together, so the extra writes put the same data at the same address. Only the macro
  pins change.
- 109: the divider phase input of the mux stuck at 1 makes the select delay stages load in every
  tx_ref cycle, so a switch to 64GFC starts up to two tx_ref cycles earlier in absolute time. The
  forwarded clock's phases and gap stay as specified, and the start of the switch is not visible past
  the crossing from clk_core to tx_ref.

These figures are from the mutants group of the development runs. The release run's own figures are in
the run record of the release.
