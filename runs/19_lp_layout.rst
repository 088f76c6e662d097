.. ============================================================
.. 19_lp_layout.rst  Release 1.3 layout builds, one measure at a time
.. ============================================================

=========================================================
Run 19: release 1.3 layout builds, one measure at a time
=========================================================

Release 1.3 is the low-power revision of the 1.25 GHz grade (Aardwolf-JAM plan, section 16). Four
builds were made with ``make lp-gds THREADS=8``, each from the revision's synthesis at 800 ps in
release 1.0's outline, each adding one measure of the plan's section 16.3 to the one before, and each
judged by the sign-off command's power check of the 64GFC workload at 0.8 ns (``signoff run
signoff/aardwolf_jam_lp.toml --only power``, with the build's final database given by ``-D layout=``).
Builds 1 and 4 also had a whole sign-off run; build 4's, with ``--record``, wrote the revision's rows
of ``runs/signoff.csv``. The release run that rebuilt build 4 from a clean checkout is run 20.
Flow figures are the stage logs' ``timing``, ``hold`` and ``eco`` lines at SS unless marked; hold
buffers are the sum of the stages' hold repair lines, all of which stand in the final database.

1 Builds
========

+-------+--------------------------------------------------------------------+----------------------+
| Build | Change against the build before                                    | Sources              |
+=======+====================================================================+======================+
| 1     | clock gate at each of the 22 macro clock pins, hung on the leaf    | RTL patch, first     |
|       | feed net in place of the macro's buffer; routed setup repair to    | form (macro gates)   |
|       | 10 ps in place of 90 ps                                            |                      |
+-------+--------------------------------------------------------------------+----------------------+
| 2     | clock gates at five register banks of each exchange tracker        | RTL patch with bank  |
|       |                                                                    | gates                |
+-------+--------------------------------------------------------------------+----------------------+
| 3     | scan chains reordered by leaf clock net after the tree; power      | as build 2           |
|       | recovery after the routed setup repair                             |                      |
+-------+--------------------------------------------------------------------+----------------------+
| 4     | macro clock gates one tree level higher and placed outside the     | as build 2, with the |
|       | macro's halo by the pin (design review, cases L1 and L2)           | bank gate assertions |
+-------+--------------------------------------------------------------------+----------------------+

Release 1.2's figures (run 18) stand beside them below.

+-----------------------------------+-------------+-----------+-----------+-----------+-----------+
| Figure                            | Release 1.2 | Build 1   | Build 2   | Build 3   | Build 4   |
+===================================+=============+===========+===========+===========+===========+
| Synthesis cells, macros included  | 44,248      | 44,076    | 44,048    | 44,048    | 44,048    |
+-----------------------------------+-------------+-----------+-----------+-----------+-----------+
| Clock gates in synthesis          | 216         | 238       | 248       | 248       | 248       |
+-----------------------------------+-------------+-----------+-----------+-----------+-----------+
| Synthesis clk_core slack, ideal   | -71.8 ps    | -40.0 ps  | -56.5 ps  | -56.5 ps  | -56.5 ps  |
+-----------------------------------+-------------+-----------+-----------+-----------+-----------+
| Placed clk_core slack, SS, fc64   | +29.8 ps    | +22.5 ps  | +21.3 ps  | +21.3 ps  | +21.3 ps  |
| (gate -20 ps)                     |             |           |           |           |           |
+-----------------------------------+-------------+-----------+-----------+-----------+-----------+
| Routed setup, flow, SS            | +84.8 ps    | +10.1 ps  | +12.4 ps  | +13.3 ps  | +11.8 ps  |
+-----------------------------------+-------------+-----------+-----------+-----------+-----------+
| Hold buffers                      | 3,718       | 4,466     | 4,620     | 3,401     | 2,441     |
+-----------------------------------+-------------+-----------+-----------+-----------+-----------+
| SLVT share of the final cells     | 4.2%        | not kept  | 2.9%      | 1.9%      | 2.6%      |
+-----------------------------------+-------------+-----------+-----------+-----------+-----------+
| Power, 64GFC workload (mW)        | 120.98      | 94.148    | 92.911    | 92.838    | 92.788    |
+-----------------------------------+-------------+-----------+-----------+-----------+-----------+
| macros                            | 98.46       | 71.463    | 71.464    | 71.464    | 71.464    |
+-----------------------------------+-------------+-----------+-----------+-----------+-----------+
| sequential cells                  | 13.76       | 13.786    | 12.881    | 12.884    | 12.882    |
+-----------------------------------+-------------+-----------+-----------+-----------+-----------+
| clock network                     | 6.42        | 6.509     | 6.127     | 6.104     | 6.169     |
+-----------------------------------+-------------+-----------+-----------+-----------+-----------+
| combinational cells               | 2.35        | 2.391     | 2.439     | 2.387     | 2.274     |
+-----------------------------------+-------------+-----------+-----------+-----------+-----------+
| leakage (in the groups above)     | 1.85        | 1.834     | 1.842     | 1.833     | 1.840     |
+-----------------------------------+-------------+-----------+-----------+-----------+-----------+

Build 1's final database was overwritten by build 2 before its SLVT share was read. The release 1.2
routed setup is the flow's figure after its 90 ps repair.

2 Each measure against its forecast
===================================

+----------------------------------------+-------------+--------------------------------------------+
| Measure (plan, section 16.3)           | Forecast    | Measured                                   |
+========================================+=============+============================================+
| 1. Macro clock gates (build 1 against  | -26.98 mW   | -26.84 mW in all; macros -27.00 mW (98.46  |
| release 1.2)                           |             | to 71.46), the rest +0.16 mW               |
+----------------------------------------+-------------+--------------------------------------------+
| 2. Accesses that need no macro cycle   | none taken  | none taken                                 |
+----------------------------------------+-------------+--------------------------------------------+
| 3. Exchange tracker bank gates (build  | at most     | -1.24 mW: sequential -0.91, clock network  |
| 2 against build 1)                     | -1.2 mW     | -0.38, combinational +0.05                 |
+----------------------------------------+-------------+--------------------------------------------+
| 4a. Routed setup margin 10 ps (build   | small       | not separated: every build repairs to 10   |
| 1)                                     |             | ps; routed setup read +10.1 ps (flow) and  |
|                                        |             | +14.7 ps at sign-off                       |
+----------------------------------------+-------------+--------------------------------------------+
| 4b. Scan chain reorder and power       | at most     | -0.07 mW; the recovery was taken back      |
| recovery (build 3 against build 2)     | -1 mW       | (section 4)                                |
+----------------------------------------+-------------+--------------------------------------------+
| 4c. Macro gates one level higher       | about 0     | -0.05 mW: combinational -0.11, clock       |
| (build 4 against build 3)              |             | network +0.07, hold buffers 3,401 to 2,441 |
+----------------------------------------+-------------+--------------------------------------------+

3 Macro clock gates
===================

Build 1 hung each gate where release 1.2's macro buffer stood, on the net that feeds the nearest
register leaf buffer, and set it at the pin's corner. The clock report of build 3, whose gates stood
so, and of build 4, with the gates one tree level higher and placed outside the halo, give the macro
clock pins' arrival against the mean of their registers at SS in fc64
(``make lp-check-clocks``, the table after the limits):

+------------+-------------------------+-------------------------+-------------------------+
| Clock      | Release 1.2 (buffers)   | Build 3 (gate on feed)  | Build 4 (one level up)  |
+============+=========================+=========================+=========================+
| clk_core   | -4.4 to +15.1 ps        | +26.0 to +40.0 ps       | -8.5 to +13.5 ps        |
+------------+-------------------------+-------------------------+-------------------------+
| rx_clk_a   | +15.4 to +15.6 ps       | +24.0 to +28.4 ps       | -4.2 to -2.9 ps         |
+------------+-------------------------+-------------------------+-------------------------+
| rx_clk_b   | +6.1 to +6.6 ps         | +34.3 to +35.0 ps       | +1.3 to +2.1 ps         |
+------------+-------------------------+-------------------------+-------------------------+
| tx_clk_a   | +11.8 to +12.1 ps       | +39.1 to +40.4 ps       | +15.1 to +16.0 ps       |
+------------+-------------------------+-------------------------+-------------------------+
| tx_clk_b   | +19.6 to +20.5 ps       | +40.3 to +45.7 ps       | +19.4 to +20.0 ps       |
+------------+-------------------------+-------------------------+-------------------------+

In build 3 the latest clk_core sink was a macro pin at 282.1 ps and the clk_core skew 49.1 ps; in
build 4 they read 260.6 ps and 27.8 ps (release 1.2: 261.1 ps and 23.8 ps). Build 4's clock stage
placed every gate within 3.5 um of its pin. The clock report counts 22 macro clock pins, all 22 behind
a gate, and its gate bad case, which puts one macro pin back on its gate's clock net, reads 21 and
fails.

4 Power recovery and the repair margin
======================================

Builds 3 and 4 ran ``repair_timing -recover_power 100`` after the routed setup repair to 10 ps. In
build 3 it resized 3,482 cells for 0.3% less area and took the worst slack to 9.7 ps, under the
margin, with 5 ends missing it; in build 4 it took the worst slack to 9.96 ps for 0.5% less area. In
both the router took the recovery back, so no cell changed. The SLVT share stayed 1.9% to 2.9%,
against 4.2% in release 1.2, from the 10 ps repair margin alone.

5 Hold buffers
==============

``make grade-hold-report`` and ``make lp-hold-report`` trace each hold buffer of the routed database
to the end it serves and class it by the worst hold path through it at FF (fc64, with scan enable at
0, and shift). Release 1.2 against build 4, fc64:

+---------------------------------+------------------------------+------------------------------+
| Class                           | Release 1.2                  | Build 4                      |
+=================================+==============================+==============================+
| scan shift                      | 1,676                        | 410                          |
+---------------------------------+------------------------------+------------------------------+
| crossing or asynchronous input  | 699                          | 741                          |
+---------------------------------+------------------------------+------------------------------+
| macro input                     | 1,124                        | 1,062                        |
+---------------------------------+------------------------------+------------------------------+
| functional                      | 219                          | 228                          |
+---------------------------------+------------------------------+------------------------------+
| total                           | 3,718                        | 2,441                        |
+---------------------------------+------------------------------+------------------------------+

By cause, against the layout stages' 15 ps repair margin: in release 1.2, 1,591 of the scan shift
buffers were skew (1,650 of the 1,676 between flops on different leaf clock nets), 39 short paths and
46 met without them. Build 3's reorder took the chains' hops between leaf nets from 8,199 to 1,832
(12,103 scan inputs moved), and build 4 has 367 scan shift buffers from skew and 26 from short paths.
The macro input buffers serve the macros' own 50 ps hold time; build 1's late gates had raised them to
1,680, and build 4 has 1,062. Of the crossing buffers, 475 have no hold check in fc64: they serve
shift, where every clock runs in phase and the clk_core tree is about 90 ps deeper than the other
trees (hclk into clk_core 264 of them in build 1). 204 are short paths from the receive data inputs,
whose minimum input delay is 0. The hold margin stayed 15 ps.

6 Build 4 sign-off
==================

``signoff run signoff/aardwolf_jam_lp.toml --record`` on build 4 (working tree of commit 8293e1c with
the clock report's macro offset table) gave SIGNOFF PASS at aardwolf_jam_lp: 29 checks passed, record
not applicable while recording, antenna, rebuilt, levels and faults not applicable. Its summary line
and figures:

::

    SIGNOFF PASS aardwolf_jam_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    power_mw=92.788 macro_power_mw=71.464 sequential_power_mw=12.882 clock_power_mw=6.169
    combinational_power_mw=2.274 leakage_power_mw=1.840 setup_slack_ns=0.0157 hold_slack_ns=0.0141
    setup_slack_shift_SS_ns=1.5652 clock_skew_ns=0.0253 port_skew_ns=0.0132 ir_drop_pct=0.907
    cell_area_um2=8981.7 placed_cells=52095 router_violations=0 drc_violations=0
    lines_percent=98.05 branches_percent=97.79 mutants_percent=93.3 control_mutants_percent=100

Release 1.2's sign-off (run 18) read setup +87.2 ps, hold +14.0 ps, clock skew 17.3 ps, port skew
6.8 ps, cell area 9,013.8 um2 and 52,741 placed cells. The revision gives up setup slack to the 10 ps
repair margin, as planned.

7 Not done
==========

- Builds 2 and 3 had only the power check, not a whole sign-off; build 1 and build 4 had one.
- No build separated the 10 ps repair margin from the other measures.
- The crossings' shift-only hold buffers and the macro inputs' were not reduced further.
