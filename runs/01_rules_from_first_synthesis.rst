.. ============================================================
.. 01_rules_from_first_synthesis.rst  First cell count and RULES
.. ============================================================

==============================================
Run 01: first synthesis and the rule count
==============================================

The first synthesis of the whole design was run at the slow corner (SS, 0.63 V, 100 C) against the
fc64 constraints, on the RTL of commit f9886ed (design.json's file list, with jam_credit.sv and
jam_ledger.sv as they stood in the working tree). The plan sets ``RULES``, within 4 to 12, to the
value whose synthesized netlist comes nearest 50,000 instances, macros included.

The two synthesized points are listed below (instances include the 14 macros).

+-------+-----------+------------+-------------+---------------+--------------------+
| RULES | Instances | Flip-flops | Clock gates | Area (um2)    | Worst clk_core (ps)|
+=======+===========+============+=============+===============+====================+
| 8     | 45,313    | 12,775     | 160         | 11,311.7      | -98.2              |
+-------+-----------+------------+-------------+---------------+--------------------+
| 12    | 49,747    | 14,383     | 216         | 12,093.7      | -71.2              |
+-------+-----------+------------+-------------+---------------+--------------------+

Each rule adds about 1,110 instances over both lanes, so no value in range comes nearer 50,000 than
12, which is the largest accepted. ``RULES`` is set to 12 at the top.

The same runs showed paths that miss their clocks before any wire delay: the receive CRC loop
(-112 ps on rx_clk), the transmit FIFO write pointer (-98 ps on clk_core), the receive FIFO read
decision (-35 ps) and a path from the raw transmit reset through the test-mode reset bypass
(-128 ps on the transmit clock). The first three are being pipelined in the RTL. The last is a
constraint matter: test_mode is held at 0 by case analysis in the functional modes.
