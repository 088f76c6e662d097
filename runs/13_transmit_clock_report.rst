.. ============================================================
.. 13_transmit_clock_report.rst  Transmit clocks of the release layout
.. ============================================================

==============================================
Run 13: transmit clock report of the release
==============================================

The tables below were written by ``make tx-clock-report`` (``scripts/tx_clock_report.tcl``) in the
release run (run 12), on the layout built by ``make signoff`` from a clean checkout of commit f417ea1.
They are copied unchanged from its output, ``build/aardwolf_jam/reports/tx_clock.rst``. Every limit is
met: the worst insertion is 299.3 ps (tx_clk_b, fc32, SS) against 420 ps, the worst skew 26.5 ps
against 80 ps, and each forwarded clock leaves its pin 33.7 to 66.0 ps ahead of its port's output
registers.

.. Written by scripts/tx_clock_report.tcl from build/aardwolf_jam/6_final.odb

The transmit clocks were timed on ``build/aardwolf_jam/6_final.odb`` with the extracted parasitics of ``build/aardwolf_jam/6_final.spef``, in one session for each mode and corner. Times are the late arrivals of the rising edge at each sink, derates included, counted from the tx_ref edge that causes it.

The insertion delay at the earliest and latest sink of each clock is listed below in ps. The sinks of tx_clk_a and tx_clk_b are the registers and macro clock pins behind each port's divider and mux. Those of tx_div_a and tx_div_b are the registers on the divider outputs and the clock pin of the mux gate that each feeds, and a forwarded clock has its output port as its only sink.

+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| Clock    | Mode  | Corner | Sinks | Earliest (ps) | Latest (ps) | Skew (ps) | Insertion limit | Skew limit | Result |
+==========+=======+========+=======+===============+=============+===========+=================+============+========+
| tx_clk_a | fc64  | SS     | 190   | 200.1         | 219.1       | 19.1      | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_clk_b | fc64  | SS     | 190   | 198.2         | 224.7       | 26.5      | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_div_a | fc64  | SS     | 1     | 122.2         | 122.2       | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_div_b | fc64  | SS     | 1     | 113.4         | 113.4       | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| a_tx_clk | fc64  | SS     | 1     | 143.2         | 143.2       | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| b_tx_clk | fc64  | SS     | 1     | 144.1         | 144.1       | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_clk_a | fc64  | FF     | 190   | 111.3         | 124.8       | 13.5      | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_clk_b | fc64  | FF     | 190   | 112.7         | 129.9       | 17.2      | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_div_a | fc64  | FF     | 1     | 63.2          | 63.2        | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_div_b | fc64  | FF     | 1     | 59.2          | 59.2        | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| a_tx_clk | fc64  | FF     | 1     | 78.8          | 78.8        | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| b_tx_clk | fc64  | FF     | 1     | 77.7          | 77.7        | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_clk_a | fc32  | SS     | 190   | 279.2         | 298.2       | 19.1      | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_clk_b | fc32  | SS     | 190   | 272.8         | 299.3       | 26.5      | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_div_a | fc32  | SS     | 1     | 122.2         | 122.2       | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_div_b | fc32  | SS     | 1     | 113.4         | 113.4       | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| a_tx_clk | fc32  | SS     | 1     | 222.4         | 222.4       | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| b_tx_clk | fc32  | SS     | 1     | 218.7         | 218.7       | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_clk_a | fc32  | FF     | 190   | 147.7         | 161.2       | 13.5      | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_clk_b | fc32  | FF     | 190   | 148.4         | 165.6       | 17.2      | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_div_a | fc32  | FF     | 1     | 63.2          | 63.2        | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_div_b | fc32  | FF     | 1     | 59.2          | 59.2        | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| a_tx_clk | fc32  | FF     | 1     | 115.2         | 115.2       | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| b_tx_clk | fc32  | FF     | 1     | 113.4         | 113.4       | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_clk_a | shift | SS     | 190   | 200.1         | 219.1       | 19.1      | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_clk_b | shift | SS     | 190   | 198.2         | 224.7       | 26.5      | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_div_a | shift | SS     | 1     | 122.2         | 122.2       | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_div_b | shift | SS     | 1     | 113.4         | 113.4       | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| a_tx_clk | shift | SS     | 1     | 143.2         | 143.2       | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| b_tx_clk | shift | SS     | 1     | 144.1         | 144.1       | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_clk_a | shift | FF     | 190   | 111.3         | 124.8       | 13.5      | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_clk_b | shift | FF     | 190   | 112.7         | 129.9       | 17.2      | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_div_a | shift | FF     | 1     | 63.2          | 63.2        | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| tx_div_b | shift | FF     | 1     | 59.2          | 59.2        | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| a_tx_clk | shift | FF     | 1     | 78.8          | 78.8        | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+
| b_tx_clk | shift | FF     | 1     | 77.7          | 77.7        | 0.0       | 420             | 80         | pass   |
+----------+-------+--------+-------+---------------+-------------+-----------+-----------------+------------+--------+

The offset of each forwarded clock pin from the clock pins of its port's output registers (the launch registers of the port's data, control and valid outputs) is listed below in ps. It is the forwarded clock's arrival less each register's arrival, so a negative offset means the clock leaves the pin ahead of the registers' clock. The forwarded clock is a sink of the same tree, so its offset is held to the skew limit.

+------+-------+--------+----------------------+-----------+-------------------+----------------------+-------+--------+
| Port | Mode  | Corner | Forwarded clock (ps) | Registers | Least offset (ps) | Greatest offset (ps) | Limit | Result |
+======+=======+========+======================+===========+===================+======================+=======+========+
| a    | fc64  | SS     | 143.2                | 67        | -66.0             | -57.1                | 80    | pass   |
+------+-------+--------+----------------------+-----------+-------------------+----------------------+-------+--------+
| b    | fc64  | SS     | 144.1                | 67        | -64.8             | -54.1                | 80    | pass   |
+------+-------+--------+----------------------+-----------+-------------------+----------------------+-------+--------+
| a    | fc64  | FF     | 78.8                 | 67        | -39.7             | -33.8                | 80    | pass   |
+------+-------+--------+----------------------+-----------+-------------------+----------------------+-------+--------+
| b    | fc64  | FF     | 77.7                 | 67        | -40.8             | -35.0                | 80    | pass   |
+------+-------+--------+----------------------+-----------+-------------------+----------------------+-------+--------+
| a    | fc32  | SS     | 222.4                | 67        | -65.9             | -57.1                | 80    | pass   |
+------+-------+--------+----------------------+-----------+-------------------+----------------------+-------+--------+
| b    | fc32  | SS     | 218.7                | 67        | -64.8             | -54.1                | 80    | pass   |
+------+-------+--------+----------------------+-----------+-------------------+----------------------+-------+--------+
| a    | fc32  | FF     | 115.2                | 67        | -39.7             | -33.7                | 80    | pass   |
+------+-------+--------+----------------------+-----------+-------------------+----------------------+-------+--------+
| b    | fc32  | FF     | 113.4                | 67        | -40.8             | -35.0                | 80    | pass   |
+------+-------+--------+----------------------+-----------+-------------------+----------------------+-------+--------+
| a    | shift | SS     | 143.2                | 67        | -66.0             | -57.1                | 80    | pass   |
+------+-------+--------+----------------------+-----------+-------------------+----------------------+-------+--------+
| b    | shift | SS     | 144.1                | 67        | -64.8             | -54.1                | 80    | pass   |
+------+-------+--------+----------------------+-----------+-------------------+----------------------+-------+--------+
| a    | shift | FF     | 78.8                 | 67        | -39.7             | -33.8                | 80    | pass   |
+------+-------+--------+----------------------+-----------+-------------------+----------------------+-------+--------+
| b    | shift | FF     | 77.7                 | 67        | -40.8             | -35.0                | 80    | pass   |
+------+-------+--------+----------------------+-----------+-------------------+----------------------+-------+--------+

Every row is within its limit.
