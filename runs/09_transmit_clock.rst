.. ============================================================
.. 09_transmit_clock.rst  Transmit clock insertion delay in 32GFC
.. ============================================================

=========================================
Run 09: transmit clock insertion delay
=========================================

In fc32 each transmit clock passes the port's divider before its mux, and the layout of the last
sign-off build met the 420 ps insertion cap by 9.4 ps (tx_clk_b, 410.6 ps at SS). This run read each
transmit tree from tx_ref to its latest sink, stage by stage, moved the divider, its output and its
gates to the head of the tree, and measured the result with the new transmit clock report
(``make tx-clock-report``).

1 Method
========

The report times the routed database with its extracted parasitics in one session for each mode and
corner, because with both corners loaded a divided clock takes the slow corner's latency up to its
divider at the fast corner too. On the database of the clean-checkout build of commit d778aa0 it gave
the same 410.6 ps at SS as the clock report of that build. It also writes the clock path of each
clock's latest sink into its log (``logs/tx_clock_MODE_CORNER.log``), and the stage tables below are
taken from those paths. The latest sink of every transmit tree was the read clock pin of the port's
upper transmit FIFO register file.

The layouts were built in ``build/h_txclk`` as listed below. Commit 514e3bd clocks the divided side
of the mux from tx_ref, after which the divided clock drives the mux gate alone, and commit 49c41a3
moves each port clock pin one slot.

+---------+-------------------------------+------------------+-----------------------------------+
| Build   | Netlist                       | Port clock pins  | Layout scripts                    |
+=========+===============================+==================+===================================+
| before  | before 514e3bd                | before 49c41a3   | unchanged                         |
+---------+-------------------------------+------------------+-----------------------------------+
| 1       | before 514e3bd                | before 49c41a3   | fixes 1 to 4 of section 3         |
+---------+-------------------------------+------------------+-----------------------------------+
| 2       | before 514e3bd                | 49c41a3          | fixes 1 to 4                      |
+---------+-------------------------------+------------------+-----------------------------------+
| 3       | 514e3bd                       | 49c41a3          | fixes 1 to 4                      |
+---------+-------------------------------+------------------+-----------------------------------+
| 4       | 514e3bd                       | 49c41a3          | fixes 1 to 5, as they now stand   |
+---------+-------------------------------+------------------+-----------------------------------+

2 Stages
========

The delay from the tx_ref pin to the latest sink of each port at SS is split into stages below, in ps,
before the fixes and in build 4. Each stage includes the wire into it, and the last row is the wire
from the last buffer to the register file pin.

+-------------------------------------------+------------+-----------+------------+-----------+
| Stage, fc32                               | A before   | A after   | B before   | B after   |
+===========================================+============+===========+============+===========+
| tx_ref pin                                | 5.9        | 5.2       | 5.9        | 5.2       |
+-------------------------------------------+------------+-----------+------------+-----------+
| tx_ref tree buffers to the divider        | 40.8       | 22.2      | 22.8       | 22.5      |
+-------------------------------------------+------------+-----------+------------+-----------+
| divider clock to QN                       | 96.2       | 63.8      | 104.0      | 56.7      |
+-------------------------------------------+------------+-----------+------------+-----------+
| tree buffers on the divider output        | 52.5       | -         | 56.5       | -         |
+-------------------------------------------+------------+-----------+------------+-----------+
| inverter to the divided phase             | 12.6       | 30.9      | 19.4       | 28.7      |
+-------------------------------------------+------------+-----------+------------+-----------+
| mux gate (ICGx1)                          | 28.9       | 33.8      | 29.2       | 31.7      |
+-------------------------------------------+------------+-----------+------------+-----------+
| mux merge (OR2x6)                         | 28.5       | 29.3      | 31.3       | 31.0      |
+-------------------------------------------+------------+-----------+------------+-----------+
| tree below the mux, two buffers           | 73.0       | 74.4      | 79.8       | 78.5      |
+-------------------------------------------+------------+-----------+------------+-----------+
| register file clock buffer                | 45.1       | 36.2      | 49.1       | 42.1      |
+-------------------------------------------+------------+-----------+------------+-----------+
| wire to the register file pin             | 3.3        | 2.4       | 2.7        | 2.9       |
+-------------------------------------------+------------+-----------+------------+-----------+
| insertion delay                           | 386.8      | 298.2     | 400.7      | 299.3     |
+-------------------------------------------+------------+-----------+------------+-----------+

In fc64 the clock passes gate 0 of the mux straight from the tx_ref tree. Its stages at SS are listed
below in ps.

+-------------------------------------------+------------+-----------+------------+-----------+
| Stage, fc64                               | A before   | A after   | B before   | B after   |
+===========================================+============+===========+============+===========+
| tx_ref pin                                | 5.9        | 5.2       | 5.9        | 5.2       |
+-------------------------------------------+------------+-----------+------------+-----------+
| tx_ref tree buffers to the mux gate       | 50.3       | 48.4      | 40.8       | 40.9      |
+-------------------------------------------+------------+-----------+------------+-----------+
| mux gate (ICGx1)                          | 25.8       | 25.7      | 24.9       | 25.1      |
+-------------------------------------------+------------+-----------+------------+-----------+
| mux merge (OR2x6)                         | 27.0       | 27.0      | 30.4       | 30.1      |
+-------------------------------------------+------------+-----------+------------+-----------+
| tree below the mux, two buffers           | 72.8       | 74.2      | 79.7       | 78.4      |
+-------------------------------------------+------------+-----------+------------+-----------+
| register file clock buffer                | 45.1       | 36.2      | 49.2       | 42.1      |
+-------------------------------------------+------------+-----------+------------+-----------+
| wire to the register file pin             | 3.3        | 2.4       | 2.7        | 2.9       |
+-------------------------------------------+------------+-----------+------------+-----------+
| insertion delay                           | 230.2      | 219.1     | 233.6      | 224.7     |
+-------------------------------------------+------------+-----------+------------+-----------+

Before the fixes the 157 to 167 ps between the modes was the divider branch: a scan flop of the
smallest drive with about 100 ps of clock-to-output, and a root and a leaf buffer that the tree
builder gives every generated clock, here on a net that reached only the mux gate and five registers
beside the divider. The wires were short, because the generators stand at the tx_ref pin, and the
tree below the mux is no deeper in fc32 than in fc64.

Build 3 showed one more cause on the netlist of commit 514e3bd. The inverter to the divided phase
now drives the mux gate alone, and placement left it 45 um from both the divider and the gate, where
the divider's toggle gate drew it. In port B that inverter took 88.4 ps and the slow edge that it
left put 50.0 ps into the mux gate, so tx_clk_b reached 392.9 ps in fc32.

3 Fixes
=======

The fixes below are in the layout scripts. None of them touches the constraints or the RTL.

1. The divider flops are the strongest low-Vt scan flop (SDFHx4_ASAP7_75t_L in place of
   SDFHx1_ASAP7_75t_R), set in ``flow/place.tcl`` after the generators are placed. Their clock to
   output fell from 96 to 104 ps to 57 to 66 ps. They stay scan flops, as the scan plan requires.
2. After the tree, ``flow/clock.tcl`` clocks both dividers from the output of the tx_ref root buffer.
   The tree builder had hung port A's divider behind a leaf buffer, and in a trial build of these
   fixes it put the dividers two and three buffers below the root, among the generator's registers
   (79 and 100 ps to the divider with placement parasitics).
3. The cells that take the divided clock to clock pins (the inverter to the divided phase and its
   clones) are moved from below the divider output's tree buffers onto the divider output itself.
   The buffers keep the divider's data loads, among them its own toggle gate. A trial build that put
   those loads on the divider output gave it 14.5 fF to drive. Tree buffers left without a load are
   removed.
4. The register files on a transmit tree get the strongest buffer of the tree (BUFx12f) for their
   clock pin, in place of a copy of the nearest leaf buffer. Each pin is 25 fF, and these buffers
   were 45 to 49 ps. The clk_core macros keep the old rule, so that its tree is not moved.
5. Placement moves the gates on each divider's output and data input (the inverter to the divided
   phase and the toggle gate) to the divider, since their synthesized names lie outside
   ``u_txclk_*`` and the generator placement does not catch them.

The generators stay beside tx_ref, the forwarded clocks stay on the root net of their trees, and the
pins, macros and the tree builder's settings are unchanged. The divided clock now reaches the mux
gate about 90 ps earlier than the tx_ref registers. In builds 1 and 2 it also clocked the five
registers of the mux's divided side, and the flow's hold repair covered their paths into tx_ref
(enable1 to the mux's synchronizer had +56 ps of hold at FF in build 1).

4 Results
=========

The figures at SS are listed below for each build, in ps. Insertion is the latest sink and skew the
spread of late arrivals over the sinks. The offset is the forwarded clock pin's arrival less that of
the port's output registers, at the register where it is largest. The build of commit d778aa0 had
378.7 and 410.6 ps in fc32.

+------------------------------+--------------+--------------+--------------+--------------+--------------+
| Item                         | Before       | Build 1      | Build 2      | Build 3      | Build 4      |
+==============================+==============+==============+==============+==============+==============+
| tx_clk_a, tx_clk_b fc32      | 386.8, 400.7 | 289.7, 303.7 | 284.4, 299.5 | 371.1, 392.9 | 298.2, 299.3 |
+------------------------------+--------------+--------------+--------------+--------------+--------------+
| tx_clk_a, tx_clk_b fc64      | 230.2, 233.6 | 229.9, 227.8 | 214.3, 224.8 | 209.7, 209.6 | 219.1, 224.7 |
+------------------------------+--------------+--------------+--------------+--------------+--------------+
| skew tx_clk_a, tx_clk_b      | 29.6, 32.8   | 23.9, 24.1   | 13.5, 28.0   | 19.6, 22.7   | 19.1, 26.5   |
+------------------------------+--------------+--------------+--------------+--------------+--------------+
| tx_div_a, tx_div_b           | 208.5, 208.8 | 113.0, 116.5 | 119.2, 115.6 | 187.8, 192.7 | 122.2, 113.4 |
+------------------------------+--------------+--------------+--------------+--------------+--------------+
| a_tx_clk, b_tx_clk fc32      | 302.1, 311.6 | 209.2, 221.1 | 215.3, 217.4 | 302.3, 314.2 | 222.4, 218.7 |
+------------------------------+--------------+--------------+--------------+--------------+--------------+
| offset port A, port B        | -64.5, -59.3 | -67.7, -63.4 | -65.3, -56.9 | -58.2, -61.3 | -65.9, -64.8 |
+------------------------------+--------------+--------------+--------------+--------------+--------------+
| margin to 420 in fc32        | 19.3         | 116.3        | 120.5        | 27.1         | 120.7        |
+------------------------------+--------------+--------------+--------------+--------------+--------------+

The sign-off command's slack check was run on builds 1, 2 and 4, and its clocks check on builds 1 and
2 (``--only slack,clocks``, output in ``build/h_txclk/so_1``, ``so_2`` and ``new/so_3``). Setup and
hold were the same in fc64 and fc32 and are listed below in ps with those of the release run (run 06).

+-----------------------------+-------------+-------------+-------------+-------------+
| Sign-off figure             | Run 06      | Build 1     | Build 2     | Build 4     |
+=============================+=============+=============+=============+=============+
| setup, SS                   | +95.4       | +94.0       | +93.8       | +73.5       |
+-----------------------------+-------------+-------------+-------------+-------------+
| hold, FF                    | +13.3       | +12.8       | +12.7       | +12.5       |
+-----------------------------+-------------+-------------+-------------+-------------+

The worst setup paths (a ledger counter in build 1, statistics counters in builds 2 and 4) and the
worst hold paths (a receive input and scan inputs in the register file and a receive FIFO) lie outside
the transmit domains. The setup figure of build 4 is that of another netlist and placement, and no
build of that netlist without the fixes was timed to compare it with. In shift, build 4 has the latch
path of section 5 at a slack of exactly 0, which the slack check passed and which sets its setup
figure to 0. In build 1 the largest mean clock arrival that sign-off
found, 260.9 ps, was that of tx_clk_b in fc32 at SS, and its clock skew figure was 23.3 ps. The summary
lines of build 1 were:

::

    PASS  slack        66 of 66 items passed, 896 s
    PASS  clocks       63 of 63 items passed, 3101 s
    figures: period_ns=0.88889 setup_slack_ns=0.094034 hold_slack_ns=0.012826

and those of build 2:

::

    PASS  slack        66 of 66 items passed, 783 s
    PASS  clocks       63 of 63 items passed, 2757 s
    figures: period_ns=0.88889 setup_slack_ns=0.093843 hold_slack_ns=0.012692

and that of build 4:

::

    PASS  slack        66 of 66 items passed, 1468 s
    figures: period_ns=0.88889 setup_slack_ns=0 hold_slack_ns=0.012523

The report's lines of build 4 at SS in fc32 were:

::

    tx_clk_a  fc32  ss   190 sinks  earliest  279.2  latest  298.2  skew  19.1  pass
    tx_clk_b  fc32  ss   190 sinks  earliest  272.8  latest  299.3  skew  26.5  pass
    tx_div_a  fc32  ss     1 sinks  earliest  122.2  latest  122.2  skew   0.0  pass
    tx_div_b  fc32  ss     1 sinks  earliest  113.4  latest  113.4  skew   0.0  pass
    a_tx_clk  fc32  ss     1 sink   arrival  222.4  pass
    a_tx_clk  fc32  ss    67 registers  offset  -65.9 to  -57.1  pass
    b_tx_clk  fc32  ss     1 sink   arrival  218.7  pass
    b_tx_clk  fc32  ss    67 registers  offset  -64.8 to  -54.1  pass

The bad case (``make tx-clock-report-bad``) turns the 22 buffers of port B's tree into delay cells
and failed as it must on build 2, and so did a report without parasitics:

::

    FAIL tx clock report: mode fc32, corner ss: tx_clk_b FAIL insertion and skew, b_tx_clk offset
    FAIL tx clock report: build/h_txclk/tx_clock_bad.spef is missing or empty

5 Open items
============

The forwarded clocks leave the tree at its root, so each pin runs 54 to 68 ps ahead of its output
registers at SS. That is within the 80 ps skew limit by 12 ps, and the fixes did not change it.
Moving the port buffer one level down would roughly halve it at the cost of about 30 ps of forwarded
clock insertion, and it was not tried.

In builds 3 and 4 the flow's shift-mode ECO lines read ``setup 0.0 ps (1 failing)``. The path runs from
the divider's scan output through nine hold buffers into the lockup latch scan_lockup_15_0 on tx_ref,
which borrows 271 ps and meets its check with a slack of exactly 0, so the flow counts it and sign-off
reports a setup figure of 0. The divider is clocked from the root of the tx_ref tree and the latch
about 180 ps down it, which the hold buffers most likely make up for. The report of that path was not
compared with a build of the same netlist without the fixes.

The floorplan check passed on the placement of build 2. Only the slack and clocks checks of the
sign-off command were run, the clocks check not on builds 3 and 4 and no check on build 3. Routing,
electrical, DRC, LVS, equivalence and the other groups were not run, nor was any sign-off check run on
the layout before the fixes.
