.. ============================================================
.. 05_grid_and_rtl_freeze.rst  IR drop fix and RTL freeze
.. ============================================================

======================================
Run 05: power grid and RTL freeze
======================================

The first whole sign-off run on a layout rebuilt from a clean checkout (commit 8c0e0c3) passed every
layout and timing check but one: the static drop on VSS was 3.82% (26.7 mV at
u_lane_ba.u_rx_fifo.u_ram_hi, limit 1.5%). VDD read 1.38%.

::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 3.8167 % (at most 1.5), 26.7 mV at u_lane_ba.u_rx_fifo.u_ram_hi.u_macro

The current map showed the cause. The M7 to M9 straps stood at a 10.8 um pitch with VDD over port B's
column of register files and the nearest VSS stack 2 um east of it, so the column's ground current
crossed about 5 um of thin core M6 (3.3 mA a strap, about 16 mV of the 26.7). Port A's column had the
same fault at 16 mV. The straps of M7, M8 and M9 now stand at 5.4 um with an offset that puts both nets
over both columns, and each register file gets M6 straps every 1.35 um joined to M7, in place of the
core M6 above it. The notch stays free of grid, and the via cut pitches are as before.

The figures of the sign-off checks before and after are listed below (layouts from the same
netlist).

+----------------------+------------------+-----------------+
| Item                 | Before           | After           |
+======================+==================+=================+
| IR drop, VDD         | 1.38% (9.67 mV)  | 0.87% (6.12 mV) |
+----------------------+------------------+-----------------+
| IR drop, VSS         | 3.82% (26.7 mV)  | 0.94% (6.58 mV) |
+----------------------+------------------+-----------------+
| router violations    | 0                | 0               |
+----------------------+------------------+-----------------+
| setup, fc64 SS (ps)  | 94.5             | 94.7            |
+----------------------+------------------+-----------------+
| hold, fc64 FF (ps)   | 12.0             | 13.8            |
+----------------------+------------------+-----------------+

The drop includes the macros' Liberty power on top of the specification's macro figures (90.5 mW of
macro power in the workload run), and the macro views are typical only, so the figures are estimates.
Markers of the DRC rules that stock blocks also break, which sign-off does not judge, rose from 43,764
to 88,969 with the denser straps.

RTL freeze
==========

The RTL is frozen at commit 4680131, the last change to ``rtl/``. Its figures at freeze are listed
below, from the synthesis and floorplan check of the release run.

+--------------------------------------+-------------------------------------------+
| Figure                               | Value                                     |
+======================================+===========================================+
| RULES                                | 12                                        |
+--------------------------------------+-------------------------------------------+
| instances, 14 macros included        | 44,192                                    |
+--------------------------------------+-------------------------------------------+
| synthesized area                     | 11,269.1 um2 (6,940.7 cells, 4,328.4      |
|                                      | macros)                                   |
+--------------------------------------+-------------------------------------------+
| L-shaped core                        | 21,767 um2 in a 164.27 x 164.16 um die,   |
|                                      | notch 54.76 x 82.08 um                    |
+--------------------------------------+-------------------------------------------+
| utilization at freeze                | 52.8% of the L core (target 53%)          |
+--------------------------------------+-------------------------------------------+

Later RTL changes need a reason from a report, a review or a failing test, written in the commit.
