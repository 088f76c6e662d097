.. ============================================================
.. runs.rst  Table of layout and synthesis runs
.. ============================================================

====
Runs
====

Each run that decided something is listed below, with its record in this folder. Setup slack (WNS) is
at the slow corner, hold at the worse of the slow and fast corners, both in ps over all modes. Overflow
is that of global route, and DRC counts the router's violations after detailed routing. A dash means
the stage was not reached or the figure was not measured.

+-----+-------------------------------+---------+---------+-----------+----------+------+---------+
| Run | Stage reached                 | RULES   | WNS     | TNS (ns)  | Hold     | Ovfl | DRC     |
+=====+===============================+=========+=========+===========+==========+======+=========+
| 01  | synthesis                     | 8       | -98.2   | -         | -        | -    | -       |
+-----+-------------------------------+---------+---------+-----------+----------+------+---------+
| 01  | synthesis                     | 12      | -71.2   | -         | -        | -    | -       |
+-----+-------------------------------+---------+---------+-----------+----------+------+---------+
| 02  | placement, trial global route | 8       | +10.1   | 0         | -        | 0    | -       |
+-----+-------------------------------+---------+---------+-----------+----------+------+---------+
| 03  | route, final, GDS             | 12      | +82.1   | 0         | -132.2   | 0    | 1,165   |
+-----+-------------------------------+---------+---------+-----------+----------+------+---------+
| 04  | route, ECO, final, GDS        | 12      | +93.9   | 0         | +13.4    | 0    | 0       |
+-----+-------------------------------+---------+---------+-----------+----------+------+---------+
| 06  | whole sign-off, clean checkout| 12      | +95.4   | 0         | +13.3    | 0    | 0       |
+-----+-------------------------------+---------+---------+-----------+----------+------+---------+

The cell area of each run is listed below, in um2 of standard cells and macros.

+-----+-----------------------+--------------------------------+
| Run | Area (um2)            | Source                         |
+=====+=======================+================================+
| 01  | 11,311.7 and 12,093.7 | synthesis at RULES 8 and 12    |
+-----+-----------------------+--------------------------------+
| 02  | 12,819 as placed      | 58.7% of the 21,840 um2 L core |
+-----+-----------------------+--------------------------------+
| 03  | -                     | not recorded                   |
+-----+-----------------------+--------------------------------+
| 04  | 11,266.5 synthesized  | synthesis report of the run    |
+-----+-----------------------+--------------------------------+
| 06  | 11,269.1 synthesized  | synthesis report of the run    |
+-----+-----------------------+--------------------------------+
