.. ============================================================
.. 08_same_edge_races.rst  Same-edge races on the transmit clocks
.. ============================================================

===============================================
Run 08: same-edge races on the transmit clocks
===============================================

Each transmit clock generator divides tx_ref by two in a flop (``tx_div``) and passes either clock
through the glitch-free mux to the port's transmit domain. In the hardware every register of that
path is timed against tx_ref, with hold checked, so a register clocked by a later copy of tx_ref
(through the divider, a clock gate or the mux) still takes the value from before the common edge.
An RTL simulator agrees only where the capture clock is a zero-delay gate function of the launching
clock, because gate and latch updates run before the nonblocking updates of the edge. A clock that is
itself a register output (``tx_div``) changes with those updates, so blocks on it read the new
values of the same edge. This record lists every pair that synthesis of the frozen RTL warned about,
judges each one, and gives the RTL change for the one that was shown real.

1 Warnings
==========

Synthesis of the frozen RTL (``build/synth``) reports 19 same-edge races on tx_ref and notes three
more of the same kind. Their places are listed below, with line numbers of the frozen RTL.

+----------------------------------+------------------------------------------------------------+
| Place                            | What synthesis reports                                     |
+==================================+============================================================+
| jam_txclk.sv:31                  | tx_div clocks logic that reads registers of the same edge, |
|                                  | and simulation gives that logic their new values           |
+----------------------------------+------------------------------------------------------------+
| jam_clk_mux.sv:18                | enable1 takes data that a change of tx_ref changes no      |
|                                  | later                                                      |
+----------------------------------+------------------------------------------------------------+
| jam_sync.sv:14, 15               | the same for stage1 and stage2                             |
+----------------------------------+------------------------------------------------------------+
| jam_icg.sv:12                    | the same for the clock gate cell                           |
+----------------------------------+------------------------------------------------------------+
| jam_rf_32x46.sv:16               | the same for the macro's read clock pin                    |
+----------------------------------+------------------------------------------------------------+
| jam_tx_fifo.sv:50 to 235         | the same for rd_request, rd_clear, rd_head_gray, rd_tail,  |
|                                  | rd_enough, rd_head, rd_next, rd_pending, rd_pending_addr,  |
|                                  | stage_beat, stage_match, line_open, out_valid and three    |
|                                  | more                                                       |
+----------------------------------+------------------------------------------------------------+

The two warnings on ``jam_reset_sync.sv:12, 13`` concern test_mode, not tx_ref, and are left out.

2 Method
========

The transmit path was run in three ways by the directed bench ``tests/races/races_tb.sv`` (``make
races`` and ``make races-bad``, rules in ``tools/races.mk``):

- the RTL, with the kit's models of the instantiated cells;
- the synthesized netlist with the kit's cell models, every cell in zero time;
- the synthesized netlist with 1 ps from clock to output on every flop and zero on the two divider
  flops. This run orders each same-edge pair as a layout that meets hold does, and stands for the
  hardware.

The bench carries frames on both ports, changes the rate nine times through the registers, each
change moved by 0.37 ns against the last so that the request meets the divider in both phases, and
asserts tx_rst_n alone at 32GFC in traffic. Every access takes a fixed time, so the three runs get the
same stimulus. Both transmit ports (clock, valid, control and data) are sampled 0.4 ns after every
tx_ref edge, 62,121 samples a run. Every edge of the bench lies on a 1 ps grid and edges of unrelated
clocks stay at least 2 ps apart, so the 1 ps delay moves no sample of a clock crossing.

3 Pairs
=======

Every pair behind the warnings is listed below, for both generators (``u_txclk_a``, ``u_txclk_b``)
and both lanes (``u_lane_ab``, ``u_lane_ba``). A pair agrees when RTL simulation and the hardware take
the same value at the common edge.

+----+------------------------------------+-----------+-------------------------------------+-----------+-----------+
| #  | Launch                             | Clock     | Capture                             | Clock     | Verdict   |
+====+====================================+===========+=====================================+===========+===========+
| 1  | u_txclk_*.u_mux.enable0            | tx_ref    | u_txclk_*.u_mux.u_sync_enable0      | tx_div    | disagree, |
|    |                                    |           | .stage1                             |           | fixed     |
+----+------------------------------------+-----------+-------------------------------------+-----------+-----------+
| 2  | u_txclk_*.rate (mux select)        | tx_ref    | u_txclk_*.u_mux.u_sync_select       | tx_div    | disagree, |
|    |                                    |           | .stage1                             |           | fixed     |
+----+------------------------------------+-----------+-------------------------------------+-----------+-----------+
| 3  | u_txclk_*.u_reset_div.stage2       | tx_ref    | u_txclk_*.u_mux.enable1 (its reset) | tx_div    | disagree, |
|    | (rst1)                             |           |                                     |           | fixed     |
+----+------------------------------------+-----------+-------------------------------------+-----------+-----------+
| 4  | u_txclk_*.u_mux.u_sync_enable0     | tx_div    | u_sync_enable0.stage2, then         | tx_div    | agree     |
|    | .stage1, u_sync_select.stage1      |           | u_sync_select.stage2, enable1       |           |           |
+----+------------------------------------+-----------+-------------------------------------+-----------+-----------+
| 5  | u_txclk_*.u_mux.enable1            | tx_div    | u_txclk_*.u_mux.u_sync_enable1      | tx_ref    | agree     |
|    |                                    |           | .stage1                             |           |           |
+----+------------------------------------+-----------+-------------------------------------+-----------+-----------+
| 6  | u_txclk_*.u_mux.enable0            | tx_ref    | u_txclk_*.u_mux.u_gate0 latch       | tx_ref    | agree     |
+----+------------------------------------+-----------+-------------------------------------+-----------+-----------+
| 7  | u_txclk_*.u_mux.enable1, and       | tx_div,   | u_txclk_*.u_mux.u_gate1 latch       | tx_div    | agree     |
|    | u_reset_div.stage2 (rst1)          | tx_ref    |                                     |           |           |
+----+------------------------------------+-----------+-------------------------------------+-----------+-----------+
| 8  | u_lane_*.u_tx_fifo.rd_pending      | tx_clk    | u_lane_*.u_tx_fifo.u_icg_stage      | tx_clk    | agree     |
|    |                                    |           | latch                               |           |           |
+----+------------------------------------+-----------+-------------------------------------+-----------+-----------+
| 9  | u_lane_*.u_tx_fifo read side       | tx_clk    | the same registers, and             | tx_clk    | agree     |
|    | registers, u_sync_rd_ctl.stage1,   |           | u_sync_rd_ctl.stage2,               |           |           |
|    | u_sync_tail.stage1,                |           | u_sync_tail.stage2,                 |           |           |
|    | u_txclk_*.u_reset_out.stage1       |           | u_reset_out.stage2                  |           |           |
+----+------------------------------------+-----------+-------------------------------------+-----------+-----------+
| 10 | u_lane_*.u_tx_fifo.rd_issue,       | tx_clk    | u_ram_lo, u_ram_hi (u_macro read    | tx_clk    | agree     |
|    | rd_issue_addr                      |           | clock)                              |           |           |
+----+------------------------------------+-----------+-------------------------------------+-----------+-----------+
| 11 | u_ram_lo, u_ram_hi read data       | tx_clk    | u_lane_*.u_tx_fifo.stage_beat       | tx_clk    | agree     |
|    |                                    |           |                                     | gated     |           |
+----+------------------------------------+-----------+-------------------------------------+-----------+-----------+
| 12 | u_txclk_*.u_reset_mux.stage2       | tx_ref    | u_txclk_*.u_reset_out.stage1        | tx_clk    | agree     |
|    | (mux_rst)                          |           | (clear and release)                 |           |           |
+----+------------------------------------+-----------+-------------------------------------+-----------+-----------+

The reasons are as follows.

- Pairs 1 and 2 are the race behind the divider warning. In the hardware the tx_div flops take the
  mux enable and the select from before the common edge. In RTL simulation they run after the
  nonblocking update that raises tx_div and take the new values. A change of the rate or of enable0 at
  a rising edge of tx_div therefore reaches the divided side one tx_div cycle (two tx_ref cycles)
  earlier in simulation, and the mux output at the port switches that much earlier. The RTL and the
  zero-delay netlist agree with each other in all 62,121 samples, so a gate-level simulation
  cannot show it. The run in hardware order differs from both at 6 of the 9 rate changes (18 samples),
  three in each direction. The first, at a change to 64GFC (tx_ref cycle 5257), is shown below.

  ::

      cycle  phase  a_tx_clk     RTL   hardware order
      5257   high                0     1
      5257   low                 0     1
      5259   high                1     0
      5260   high                1     0

- Pair 3 is the same race on the synchronous reset of enable1. div_rst is released while the select is
  0 and its synchronizer has been flushed, so enable1 stays 0 with the old or the new reset value, and
  the pair cannot change a port. It is removed with pairs 1 and 2.
- Pair 4 and the tx_clk pairs 8 to 10 are clocked by one net on both sides. In both RTL and hardware
  every capture at an edge sees the values from before it.
- Pair 5 is captured on tx_ref, which is earlier than tx_div in simulation (tx_div is its register's
  update) and in the hardware (divider delay), so both take the old value.
- Pair 6 and the clock gates behind pairs 8 and 11 close their latch while the clock is high. The
  latch closes in simulation before the nonblocking updates of the edge, and the gating check times it
  in the hardware.
- Pair 7 is the gate of the divided branch. Its enable came from tx_div itself (same net). rst1
  changes at a rising edge of tx_div only at its release, when the enable is already 0, and asserts
  asynchronously. After the fix the enable comes from a tx_ref register that changes only at falling
  edges of tx_div, while the latch opens, and the latch ends up open with the new enable in either
  order. Synthesis still warns of this pair, from the clock gate and from the divider.
- Pair 11 is captured by a clock derived from tx_clk through a clock gate. The gate output rises in
  simulation before the macro model's nonblocking read update, and the hardware path is timed with
  hold, so both take the old read data.
- Pair 12 is a reset release. mux_rst is released while the mux still holds the tx_ref branch (enable0
  held at 1 by the same reset, enable1 at 0), so tx_clk is a zero-delay gate function of tx_ref and
  the release is seen at the next edge in both. The removal check times it in the hardware. In 32GFC
  mux_rst only asserts, asynchronously.

4 Fix
=====

The divided side of the mux (both two-stage delays and enable1) is now clocked by tx_ref and loaded
only in the tx_ref cycle before a rising edge of tx_div, from a twin of the divider flop
(``div_low``) that is plain data. These registers take the values that the tx_div flops took in the
hardware, and simulation now sees the same. The gate of the divided branch takes enable1 one tx_ref
cycle later (``enable1_gate``), at the falling edge of tx_div, so its enable never changes at the edge
that closes its latch. The gate still opens at the same rising edge of tx_div as before. enable1
clears at the next tx_ref edge of a transmit reset instead of at the next edge of tx_div, which no port
can see because the gate is blocked by rst1 and the tx_ref side stays in reset longer.

The registers of the divided side before and after the change are listed below.

+---------------------------+------------------------------+---------------------------------------+
| Before                    | After                        | Clock and load                        |
+===========================+==============================+=======================================+
| u_sync_enable0.stage1, 2  | enable0_delay[0], [1]        | tx_ref, when div_low                  |
+---------------------------+------------------------------+---------------------------------------+
| u_sync_select.stage1, 2   | select_delay[0], [1]         | tx_ref, when div_low                  |
+---------------------------+------------------------------+---------------------------------------+
| enable1                   | enable1                      | tx_ref, when div_low; rst1 clears     |
+---------------------------+------------------------------+---------------------------------------+
| (none)                    | enable1_gate                 | tx_ref, every cycle; rst1 clears      |
+---------------------------+------------------------------+---------------------------------------+
| (none)                    | u_txclk_*.div_low            | tx_ref, toggles, ref_rst sets it      |
+---------------------------+------------------------------+---------------------------------------+

The change is in ``rtl/jam_clk_mux.sv`` (new input ``clk1_low``) and ``rtl/jam_txclk.sv``
(``div_low``, which drives it). The divider flop keeps its name, so the constraints that find it are
unchanged. Each generator gains two flops, and tx_div now clocks only the gate of the divided branch.

5 Results
=========

The outcomes of the three runs before and after the change are listed below. The frozen RTL's
behaviour is represented by the previous mux kept as a bad case (``tests/cases/jam_clk_mux_divided.sv``), built with
the new generator, whose extra input it leaves unused.

+----------------------------------------------+-----------------------+--------------------------+
| Comparison, 62,121 samples                   | Before                | After                    |
+==============================================+=======================+==========================+
| RTL against zero-delay netlist               | equal                 | equal                    |
+----------------------------------------------+-----------------------+--------------------------+
| RTL against netlist in hardware order        | 18 samples differ     | equal                    |
+----------------------------------------------+-----------------------+--------------------------+
| netlist in hardware order, before and after  | equal                 |                          |
+----------------------------------------------+-----------------------+--------------------------+

The last line shows that the ports of the hardware behave as before, for this stimulus. On the
changed RTL the sign-off groups design and bench passed (14 and 19 items, ``build/h_races/so_1``),
with the bench's shortest muxed transmit clock phase at 588 ps and throughput at 100%.

The synthesis figures of the changed RTL (``build/h_races_synth``) are listed below against the
frozen netlist.

+----------------------------------+------------------+------------------+
| Figure                           | Frozen           | Changed          |
+==================================+==================+==================+
| same-edge races on tx_ref,       | 19 and 3         | 19 and 1         |
| shown and noted                  |                  |                  |
+----------------------------------+------------------+------------------+
| registers on tx_ref (endpoints)  | 70               | 84               |
+----------------------------------+------------------+------------------+
| registers on tx_div_a, tx_div_b  | 5, 5             | 0, 0             |
+----------------------------------+------------------+------------------+
| cell area, um2                   | 11,269.1         | 11,266.9         |
+----------------------------------+------------------+------------------+

The warnings on ``jam_clk_mux.sv`` and the stage1 warning on ``jam_sync.sv`` are gone, and two of
the noted ones now show (out_data and out_ctrl of the transmit FIFO, pair 9). The divider warning and
the clock gate warning remain for pair 7, and the tx_clk warnings for pairs 8 to 11, all judged
above. The synthesized netlist of the changed RTL was proved equal to it.

6 Not checked
=============

A layout of the changed RTL was routed in ``build/h_races/layout`` (0 router violations), and the
sign-off group rtl passed on it (``build/h_races/so_2``), with four credit engine points
resting on random cycles. The group equiv was not run, because it compares with the shared
synthesized netlist, which must first be rebuilt from the changed RTL. The bench covers rate changes
with traffic in both directions and a transmit reset at 32GFC. Other resets alone and scan shift were
not run in the new bench. The netlists before and after are compared by simulation only, since the
registers of the divided side changed clock and a register-by-register proof between them does not
apply.
