.. ============================================================
.. 02_first_placement.rst  First placement of the full design
.. ============================================================

==============================
Run 02: first placement
==============================

The first synthesized netlist (45,313 instances with ``RULES`` at 8, 12,775 flip-flops, 14 macros) was
taken through the L-shaped floorplan, macro and pin placement, the power grid, the scan flop swap and
timing-driven global and detailed placement, on 8 threads. The die is 164.3 x 164.7 um with a notch of
54.8 x 82.4 um (W/3 x H/2), 22,546 um2 of L. Utilization was 52.8% (cells and macros) before the scan
swap and 58.7% as placed.

Placement timing at SS with ideal clocks, 5% derates, 10% on the macros and 3% uncertainty is listed
below, as the flow's per-mode report gave it.

+---------------------+---------------+-----------------+
| Clock               | fc64 WNS (ps) | fc32 WNS (ps)   |
+=====================+===============+=================+
| clk_core            | 55.9          | 55.9            |
+---------------------+---------------+-----------------+
| rx_clk_a / rx_clk_b | 14.4 / 10.1   | 1155.6 / 1151.2 |
+---------------------+---------------+-----------------+
| tx_clk_a / tx_clk_b | 303.4 / 312.8 | 1444.5 / 377.5  |
+---------------------+---------------+-----------------+
| hclk                | 499.6         | 499.6           |
+---------------------+---------------+-----------------+

A trial global route had no overflow (13.3% usage, 97% at the tightest spot). The receive clocks had
only 10 to 14 ps: about 60 endpoints per lane sat in the 64-bit CRC loop of the receive front end, and
the credit engine's one-cycle update (27 logic levels) limited clk_core. Both were pipelined in the RTL
before the next run (runs 01 and 03). The floorplan check passed on the placed design and failed on its
bad case.
