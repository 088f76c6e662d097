.. ============================================================
.. runs.rst  Table of runs
.. ============================================================

============
Runs
============

Each run that decided something is listed below with its record. Slack figures are at the slow
corner in ps; hold at the fast corner. A dash means the stage was not reached or the figure was not
measured in that run.

+-----+-------------------------------+-----------+-----------+----------+------+----------+-----+-------------+
| Run | Stage reached                 | WNS (ps)  | TNS (ns)  | Hold (ps)| Ovfl | DRC      | RULES| Area (um2) |
+=====+===============================+===========+===========+==========+======+==========+=====+=============+
| 01  | synthesis (RULES 8)           | -98.2     | -         | -        | -    | -        | 8   | 11,311.7    |
+-----+-------------------------------+-----------+-----------+----------+------+----------+-----+-------------+
| 01  | synthesis (RULES 12)          | -71.2     | -         | -        | -    | -        | 12  | 12,093.7    |
+-----+-------------------------------+-----------+-----------+----------+------+----------+-----+-------------+
