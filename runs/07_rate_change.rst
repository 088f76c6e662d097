.. ============================================================
.. 07_rate_change.rst  Rate-change simulation on RTL and netlist
.. ============================================================

======================================
Run 07: rate change in traffic
======================================

The statement of work counts the design complete only when the rate-change simulation passes. That
simulation is the testbench's rate run (``+test=rate``). Both ports send frames with drop, corrupt and
withhold rules at BB_SC_N = 3 and a login BB_Credit of 32. The run follows the software sequence of the
interface specification, section 12.2, from 64GFC to 32GFC and back, then switches to 32GFC once more
and applies a lone core reset there and a lone transmit reset, which returns both generators to
64GFC. Every step ends with traffic stopped and every credit back at both ports.

1 Record lines
==============

The testbench prints one RATE line per port and change. Its fields are listed below.

+------------------+-----------------------------------------------------------------------------+
| Field            | Content                                                                     |
+==================+=============================================================================+
| min_high_ps,     | shortest high and low phase of that port's forwarded clock (a_tx_clk,       |
| min_low_ps       | b_tx_clk) from the CTRL.RATE write until STATUS.RATE shows the switch, or   |
|                  | from the assertion of a reset until 200 ns after its release                |
+------------------+-----------------------------------------------------------------------------+
| gap_ps           | longest low phase in the same window, the gap between the two clocks        |
+------------------+-----------------------------------------------------------------------------+
| frames, rrdy,    | frames, R_RDYs, BB_SCs and BB_SCr on the port's line, as sent/received by   |
| bbscs, bbscr     | the port, in the traffic phase before the change and in the one after it    |
+------------------+-----------------------------------------------------------------------------+
| credit           | the port's credit at the end of the phase after the change, against its     |
|                  | login BB_Credit                                                             |
+------------------+-----------------------------------------------------------------------------+
| registers        | the 38 statistics, engine counter and engine state registers, read before   |
|                  | the change and again after it (same), or read as 0 after the core reset     |
|                  | (cleared)                                                                   |
+------------------+-----------------------------------------------------------------------------+
| result           | pass when both phases are at least 588 ps, the testbench found no error in  |
|                  | either phase, the credit is back and the registers read as stated           |
+------------------+-----------------------------------------------------------------------------+

The testbench also fails the run on a phase under 588 ps at any time, on a switch gap other than
those of the interface specification, section 12.2, and on a stray, lost or changed frame. A frame
received short of those sent was dropped by a rule and restored by the far port's BB_SCs recovery.

``scripts/rate_record.py`` reads the rate run's log of the bench group and every start of the
final netlist in the gate-level group, and writes the table of section 2. It exits with 1 on a
missing log or line, an unparsed line, a phase under 588 ps, a RATE result other than pass, or a
log without BENCH PASS. Its bad case, ``tests/cases/rate_record_bad``, fails with seven problems.

The table is regenerated with the commands below, the layout being the one to sign off.

::

    signoff run signoff/aardwolf_jam.toml --only bench --out build/rate_rtl
    signoff run signoff/aardwolf_jam.toml --only gatesim -D layout=build/aardwolf_jam/6_final \
        --out build/rate_netlist
    python3 scripts/rate_record.py --rtl build/rate_rtl --netlist build/rate_netlist

2 Results
=========

The table below was written by ``make rate-record`` in the release run (run 12, ``make signoff`` on a
clean checkout of commit f417ea1), from the rate run of its bench group (RTL rows) and of its gate-level
group on the release layout's final netlist, which ran from four starts (netlist rows). Each cell of
Frames, R_RDY, BB_SCs and BB_SCr reads sent/received by the port before the change, then the same after
it. The script found 40 rows in 5 logs and passed.

+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
| Port | Change                  | Source        | High ps | Low ps | Gap ps | Frames           | R_RDY            | BB_SCs       | BB_SCr       | Credit | Registers | Result |
+======+=========================+===============+=========+========+========+==================+==================+==============+==============+========+===========+========+
| A    | 64GFC to 32GFC          | RTL           | 588.0   | 588.0  | 7647.0 | 120/116, 120/116 | 120/114, 120/114 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist ones  | 588.0   | 588.0  | 7647.0 | 120/116, 120/116 | 120/114, 120/114 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed1 | 588.0   | 588.0  | 7647.0 | 120/116, 120/116 | 120/114, 120/114 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed2 | 588.0   | 588.0  | 7647.0 | 120/110, 120/114 | 120/118, 120/113 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed3 | 588.0   | 588.0  | 8824.0 | 120/116, 120/109 | 120/115, 120/116 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
| B    | 64GFC to 32GFC          | RTL           | 588.0   | 588.0  | 7647.0 | 120/114, 120/107 | 120/115, 120/115 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist ones  | 588.0   | 588.0  | 7647.0 | 120/114, 120/107 | 120/115, 120/115 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed1 | 588.0   | 588.0  | 7647.0 | 120/114, 120/107 | 120/115, 120/115 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed2 | 588.0   | 588.0  | 7647.0 | 120/114, 120/109 | 120/118, 120/115 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed3 | 588.0   | 588.0  | 8824.0 | 120/113, 120/110 | 120/114, 120/113 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
| A    | 32GFC to 64GFC          | RTL           | 588.0   | 588.0  | 3530.0 | 120/116, 120/112 | 120/114, 120/114 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist ones  | 588.0   | 588.0  | 3530.0 | 120/116, 120/112 | 120/114, 120/114 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed1 | 588.0   | 588.0  | 3530.0 | 120/116, 120/112 | 120/114, 120/114 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed2 | 588.0   | 588.0  | 3530.0 | 120/114, 120/115 | 120/113, 120/115 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed3 | 588.0   | 588.0  | 3529.0 | 120/109, 120/112 | 120/116, 120/111 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
| B    | 32GFC to 64GFC          | RTL           | 588.0   | 588.0  | 3530.0 | 120/107, 120/110 | 120/115, 120/115 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist ones  | 588.0   | 588.0  | 3530.0 | 120/107, 120/110 | 120/115, 120/115 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed1 | 588.0   | 588.0  | 3530.0 | 120/107, 120/110 | 120/115, 120/115 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed2 | 588.0   | 588.0  | 3530.0 | 120/109, 120/115 | 120/115, 120/116 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed3 | 588.0   | 588.0  | 3529.0 | 120/110, 120/109 | 120/113, 120/113 | 15/15, 15/15 | 15/15, 15/15 | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
| A    | core reset at 32GFC     | RTL           | 1176.0  | 1176.0 | 1177.0 | 64/63, 64/61     | 64/62, 64/62     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | cleared   | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist ones  | 1176.0  | 1176.0 | 1177.0 | 64/63, 64/61     | 64/62, 64/62     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | cleared   | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed1 | 1176.0  | 1176.0 | 1177.0 | 64/63, 64/61     | 64/62, 64/62     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | cleared   | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed2 | 1176.0  | 1176.0 | 1177.0 | 64/60, 64/60     | 64/62, 64/60     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | cleared   | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed3 | 1176.0  | 1176.0 | 1177.0 | 64/62, 64/61     | 64/61, 64/62     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | cleared   | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
| B    | core reset at 32GFC     | RTL           | 1176.0  | 1176.0 | 1177.0 | 64/57, 64/61     | 64/62, 64/62     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | cleared   | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist ones  | 1176.0  | 1176.0 | 1177.0 | 64/57, 64/61     | 64/62, 64/62     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | cleared   | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed1 | 1176.0  | 1176.0 | 1177.0 | 64/57, 64/61     | 64/62, 64/62     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | cleared   | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed2 | 1176.0  | 1176.0 | 1177.0 | 64/61, 64/61     | 64/60, 64/62     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | cleared   | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed3 | 1176.0  | 1176.0 | 1177.0 | 64/61, 64/59     | 64/62, 64/63     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | cleared   | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
| A    | transmit reset at 32GFC | RTL           | 588.0   | 588.0  | 1177.0 | 64/61, 64/61     | 64/62, 64/64     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist ones  | 588.0   | 588.0  | 1177.0 | 64/61, 64/61     | 64/62, 64/64     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed1 | 588.0   | 588.0  | 1177.0 | 64/61, 64/61     | 64/62, 64/64     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed2 | 588.0   | 588.0  | 2353.0 | 64/60, 64/64     | 64/60, 64/64     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed3 | 588.0   | 588.0  | 1176.0 | 64/61, 64/62     | 64/62, 64/63     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
| B    | transmit reset at 32GFC | RTL           | 588.0   | 588.0  | 1177.0 | 64/61, 64/64     | 64/62, 64/59     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist ones  | 588.0   | 588.0  | 1177.0 | 64/61, 64/64     | 64/62, 64/59     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed1 | 588.0   | 588.0  | 1177.0 | 64/61, 64/64     | 64/62, 64/59     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed2 | 588.0   | 588.0  | 2353.0 | 64/61, 64/64     | 64/62, 64/64     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+
|      |                         | netlist seed3 | 588.0   | 588.0  | 1176.0 | 64/59, 64/54     | 64/63, 64/61     | 8/8, 8/8     | 8/8, 8/8     | 32/32  | same      | pass   |
+------+-------------------------+---------------+---------+--------+--------+------------------+------------------+--------------+--------------+--------+-----------+--------+

Before the clock mux fix of run 08, the gate-level rate and fc32 runs on the layout of commit 090f93d
kept the 588 ps floor but failed the switch-gap check, with a gap of 5.5 tx_ref periods toward 32GFC
where the specification gives 6.5 or 7.5. That was the same-edge race of run 08.

3 Notes
=======

The simulator's resolution is 1 ps, so tx_ref's half period of 588.235 ps falls on 588 and 589 ps,
and a phase of 588.0 is tx_ref's own. The gate-level runs use the cells' functions without delays, so
the phases above are those of the logic. The widths after the mux cells are held by the timing checks
of the sign-off (clock pulse width and skew in both rate modes), not here.

The PCS change of receive clock is modelled as an instant change of the rx_clk_a and rx_clk_b periods
while the write sides are stopped under HOLD. The lone core reset is applied with traffic stopped, so
the frames it could cut are covered by the reset_core run, not here.
