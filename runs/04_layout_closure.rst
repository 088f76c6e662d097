.. ============================================================
.. 04_layout_closure.rst  Pins, scan, hold per mode and ECO
.. ============================================================

====================================
Run 04: closure of the routed layout
====================================

Run 03 left 1,165 router violations at the notch-edge pins, hold and removal misses in fc32 and
shift, 21 slew misses and 54 unbuffered ports. This run took a netlist of 44,114 instances
(synthesized at 17:59 from the RTL of that time, frozen for the run) through the flow of commit 8c0e0c3,
with scan stitching on, and the sign-off command then judged slack, electrical, clocks and routing on
the result.

Causes and fixes were as follows. The die is a polygon, so the router puts an obstruction on every
layer along the notch, and a pin that touches it is a short. Pins are now snapped to their tracks and
stand 0.096 um inside the notch edges, and the two ledger macros, which abutted, are a row apart.
Hold had been repaired in fc64 alone. It is now repaired in fc32, shift and fc64 in turn, each in a
session of its own, after the tree and after global route, and setup repair keeps the hold buffers.
In shift the five reset inputs are held released by case analysis, because the tester holds them so
during shift. The slew misses were on the constant test_mode net, which electrical repair skips under
case analysis, so that repair now runs with the mode pins free. Placement had pulled each transmit
clock generator to mid-die, 100 um from its ports, which pushed fc32 transmit insertion to 445 ps.
The generators are now placed beside tx_ref at the inner corner. A scripted ECO on the routed database
repairs setup to a 90 ps target on extracted parasitics (283 nets rerouted).

The sign-off figures before and after are listed below (run 03, then this run).

+------------------------------+-----------+-----------+
| Item                         | Run 03    | Run 04    |
+==============================+===========+===========+
| setup, fc64 and fc32 SS (ps) | +82.1     | +93.9     |
+------------------------------+-----------+-----------+
| hold, worst mode and corner  | -132.2    | +13.4     |
+------------------------------+-----------+-----------+
| slew misses                  | 21        | 0         |
+------------------------------+-----------+-----------+
| unbuffered ports             | 54        | 0         |
+------------------------------+-----------+-----------+
| router violations            | 1,165     | 0         |
+------------------------------+-----------+-----------+
| clk_core skew (ps)           | 32.9      | 21.5      |
+------------------------------+-----------+-----------+
| fc32 transmit insertion (ps) | 395.0     | 389.9     |
+------------------------------+-----------+-----------+

The sign-off report's summary lines were:

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        66 of 66 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       63 of 63 items passed

The run did not judge the other sign-off groups, and its netlist predates four RTL changes (rule
register reset, the 20-beat transmit start, the staged engine statistics and the reset synchronizer's
library-cell bypass). The release run rebuilds from the RTL and judges every group.
