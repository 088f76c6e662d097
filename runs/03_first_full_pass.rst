.. ============================================================
.. 03_first_full_pass.rst  First clock tree, route and sign-off timing
.. ============================================================

==========================================
Run 03: first routed layout
==========================================

A netlist of 44,035 instances (``RULES`` 12, after the CRC and FIFO pipelining) was taken from
placement through clock tree synthesis, global and detailed routing, the final database and the GDS,
without scan stitching. The sign-off command then ran its slack, electrical and clocks checks on it.

Setup was met in every mode and corner (+82 ps at SS in fc64 and fc32). The clock check passed, with
the figures below from the project's clock report on the extracted layout at SS.

+---------------------------+----------------+-------------+
| Clock                     | Insertion (ps) | Skew (ps)   |
+===========================+================+=============+
| clk_core                  | 254.0          | 32.9        |
+---------------------------+----------------+-------------+
| rx_clk_a / rx_clk_b       | 108.2 / 106.1  | 8.6 / 9.2   |
+---------------------------+----------------+-------------+
| tx_clk_a / tx_clk_b, fc64 | 230.0 / 231.2  | 29.3 / 32.8 |
+---------------------------+----------------+-------------+
| tx_clk_a / tx_clk_b, fc32 | 392.4 / 395.0  | 29.3 / 32.8 |
+---------------------------+----------------+-------------+

The run failed elsewhere. The sign-off report gave:

::

    removal/fc32/SS: -0.042944 ns, u_txclk_a.u_reset_mux.stage2 to u_txclk_a.u_reset_out.stage2/RESETN
    removal/shift/SS: -0.13215 ns, hresetn to u_ahb.u_reset_mailbox.stage2/RESETN
    hold/shift/SS: -0.077814 ns, u_ahb.request_wdata[18] to u_ahb.u_mailbox.mb_wdata[18]/D; 65 of 29429
    slew/fc64/SS: 21 pins over; worst 0.4029 ns (at most 0.32)
    port_buffers: 54 ports meet logic with no buffer or pad between

The router left 1,165 violations, all on port nets at the notch-edge bundles, where pins sat off track
and touched the notch edge. Hold had been repaired in fc64 only. The fixes that followed were pins on
tracks and clear of the notch, hold and removal repair in each mode in its own session, the resets held
released by case analysis in shift (the tester holds them during shift), port buffers, slew repair and
scan stitching (run 04).
