.. ============================================================
.. 10_views.rst  Hand-off views checked against the routed block
.. ============================================================

=============================================
Run 10: hand-off views against the block
=============================================

``make views`` writes every hand-off view of a layout folder from its final database, and
``make check-views`` times each functional model in a one-instance top against the routed block's own
timing and reads the abstract back against the final DEF. Both ran on a layout of the working tree
after commit 1a12b05 (``build/h_views``), which held changes in progress to the transmit clock
generator and to the placement, clock and scan scripts. That layout was not signed off. Everything ran
with three threads, each model and each side of the comparison in a session of its own.

1 Views
=======

The views written into ``build/h_views/views/`` are listed below.

+------------------------------+--------------------------------------------------------------------+
| File                         | Content                                                            |
+==============================+====================================================================+
| aardwolf_jam.gds             | copy of the merged 6_final.gds; the 14 macros are empty cells      |
+------------------------------+--------------------------------------------------------------------+
| aardwolf_jam.lef             | abstract, 432 signal pins, VDD and VSS as 60 straps each on M8 and |
|                              | M9, obstructions over the L on every occupied layer                |
+------------------------------+--------------------------------------------------------------------+
| aardwolf_jam.v               | netlist without fill, decap and tap cells                          |
+------------------------------+--------------------------------------------------------------------+
| aardwolf_jam_physical.v      | netlist with every cell and the supply connections                 |
+------------------------------+--------------------------------------------------------------------+
| aardwolf_jam_MODE_CORNER.lib | six timing models, fc64, fc32 and shift at SS and FF               |
+------------------------------+--------------------------------------------------------------------+
| aardwolf_jam_MODE.sdc        | constraints of each mode as the models were written                |
+------------------------------+--------------------------------------------------------------------+
| aardwolf_jam.spef            | copy of 6_final.spef                                               |
+------------------------------+--------------------------------------------------------------------+
| aardwolf_jam_pins.csv        | slot, pin, side, layer and centre of every signal pin              |
+------------------------------+--------------------------------------------------------------------+
| README.txt                   | notes for the exerciser top                                        |
+------------------------------+--------------------------------------------------------------------+

The sign-off command times ASAP7 at SS, TT and FF, and the platform's extraction rules hold a single
corner, so one SPEF serves all three. No minimum or maximum RC extraction is available for the kit.
The models are written from the mode constraints with the ``set_driving_cell`` lines taken out, and
in the functional modes with ``scan_en`` held at 0, as sign-off holds it.

2 Faults found and fixed
========================

The first abstract obstructed the whole 164.268 x 164.16 um bounding box on each of its 20 occupied
layers, the notch included, which would keep the PCS/FEC macro out of it. The views script now cuts each
such rectangle into the two that make up the L (40 rectangles) and stops on any other obstruction
in the notch.

The first models passed every setup and hold arc at the inputs but read 6 to 19 ps too much slack at
every output. A model written with the derates set to 1.0 had the same delay tables, so the model writer
applies the 5% derates to the constraint arcs and not to the delay arcs. The block's slack with the
derates removed matched those models within 0.5 ps. The views script now scales each delay table by
the constraints' own early and late factors. OpenROAD's model writer was tried on the same layout from
its DEF. It wrote no arc at all to the transmit data ports, so it does not stand in here.

The output comparison in fc64 at SS before and after the scaling is listed below (model slack minus
block slack, ps).

+-----------------------+---------+---------+
| Arc                   | Before  | After   |
+=======================+=========+=========+
| trig setup            | +19.4   | -0.3    |
+-----------------------+---------+---------+
| trig hold             | +15.3   | -0.0    |
+-----------------------+---------+---------+
| ahb_out setup         | +14.0   | -0.5    |
+-----------------------+---------+---------+
| ahb_out hold          | +10.8   | -0.0    |
+-----------------------+---------+---------+
| a_tx setup            | +8.4    | -13.6   |
+-----------------------+---------+---------+
| a_tx hold             | +5.6    | -13.3   |
+-----------------------+---------+---------+

3 Comparison
============

Each side of the comparison uses the same boundary: port delays of zero on the port's own clock (the
forwarded clock for the transmit ports), no clock uncertainty and 4 fF on every output. The slacks
are therefore the arcs themselves, not sign-off figures, and a negative hold slack here means only that
the receive and AHB inputs need some hold time at the pin. The block is timed on the routed database
with the extracted parasitics and the constraints the models were written from. The model is timed
in a generated top (``views_top``) that holds one instance of it, with clocks at its ports and the
forwarded clocks generated from tx_ref. Each group is judged at its worst bit.

The tolerance is 2 ps either way. On the transmit arcs the model may read up to 20 ps lower and never
more than 2 ps higher, because data and forwarded clock share the tree from tx_ref, whose derate the
block removes on the common path and the model cannot. With that removal switched off, the block read
899.3 ps setup and 158.8 ps hold on port A, against the model's 899.0 and 158.7. The results are
listed below (block slack, then model minus block, ps).

+------------------+-------------------+-------------------+-------------------+-------------------+
| Arc              | fc64 SS           | fc64 FF           | fc32 SS           | fc32 FF           |
+==================+===================+===================+===================+===================+
| a_rx setup       | 1115.7, +0.0      | 1156.0, +0.0      | 2292.1, +0.0      | 2332.5, +0.0      |
+------------------+-------------------+-------------------+-------------------+-------------------+
| a_rx hold        | -14.6, +0.0       | -20.9, +0.0       | -14.6, +0.0       | -20.9, +0.0       |
+------------------+-------------------+-------------------+-------------------+-------------------+
| b_rx setup       | 1121.7, +0.0      | 1160.1, +0.0      | 2298.2, +0.0      | 2336.6, +0.0      |
+------------------+-------------------+-------------------+-------------------+-------------------+
| b_rx hold        | -24.3, +0.0       | -27.9, +0.0       | -24.3, +0.0       | -27.9, +0.0       |
+------------------+-------------------+-------------------+-------------------+-------------------+
| a_tx setup       | 912.6, -13.6      | 1047.9, -7.0      | 2089.1, -1639.7   | 2224.4, -1422.0   |
+------------------+-------------------+-------------------+-------------------+-------------------+
| a_tx hold        | 172.0, -13.3      | 87.8, -7.0        | 171.9, +411.7     | 87.8, +219.2      |
+------------------+-------------------+-------------------+-------------------+-------------------+
| b_tx setup       | 866.0, -13.8      | 1028.5, -7.0      | 2042.5, -1641.1   | 2205.0, -1422.1   |
+------------------+-------------------+-------------------+-------------------+-------------------+
| b_tx hold        | 171.7, -13.5      | 86.9, -7.0        | 171.7, +413.5     | 86.8, +219.5      |
+------------------+-------------------+-------------------+-------------------+-------------------+
| ahb_in setup     | 1586.4, -0.0      | 1818.0, -0.0      | 1586.4, -0.0      | 1818.0, -0.0      |
+------------------+-------------------+-------------------+-------------------+-------------------+
| ahb_in hold      | -22.6, +0.0       | -24.9, +0.0       | -22.6, +0.0       | -24.9, +0.0       |
+------------------+-------------------+-------------------+-------------------+-------------------+
| ahb_out setup    | 1698.0, -0.5      | 1846.4, -0.2      | 1698.0, -0.5      | 1846.4, -0.2      |
+------------------+-------------------+-------------------+-------------------+-------------------+
| ahb_out hold     | 206.1, -0.0       | 110.8, -0.0       | 206.1, -0.0       | 110.8, -0.0       |
+------------------+-------------------+-------------------+-------------------+-------------------+
| trig setup       | 475.6, -0.3       | 667.0, -0.4       | 475.6, -0.3       | 667.0, -0.4       |
+------------------+-------------------+-------------------+-------------------+-------------------+
| trig hold        | 290.5, -0.0       | 162.9, -0.1       | 290.5, -0.0       | 162.9, -0.1       |
+------------------+-------------------+-------------------+-------------------+-------------------+

In this run the fc32 transmit arcs were reported and not judged. At 32GFC the forwarded clock leaves
the divider register, and the model writer gave ``a_tx_clk`` and ``b_tx_clk`` no arc at all in the
fc32 models, while the data arcs count from tx_ref through the same divider. Section 6 adds those arcs.

The abstract read back against the final DEF gave the lines below.

::

    PASS lef-size: abstract 164.268 x 164.16 um, DEF die 164.268 x 164.160 um
    PASS lef-pins: 434 abstract pins, 434 DEF pins, 0 missing , 0 extra
    PASS lef-pin-shapes: 0 pins differ from the DEF
    PASS lef-supply: VDD: 60 straps on M8 M9, use POWER
    PASS lef-supply: VSS: 60 straps on M8 M9, use GROUND
    PASS lef-notch: 0 shapes inside the notch (54.756 x 82.080 um)
    PASS pin-order-file: 432 rows for 432 signal pins, 0 off the DEF

4 Bad case
==========

``make check-views-bad`` writes a fast fc64 model as the model writer leaves it (full constraints with
the driving cell, delay arcs without the derates) and an abstract with ``a_rx_data[5]`` moved by
0.864 um and its obstructions left over the notch. The check failed on every output group (trig setup
+10.2 ps, ahb_out hold +5.8 ps, a_tx setup +4.4 ps) and on both abstract faults. The input arcs of that
model equalled those of the good one, so the driving cell by itself left no trace in this model writer.

5 Pin order
===========

``constraints/pin_order.csv`` is generated from the table of the Aardwolf-JAM plan, section 10.4, by
``make pin-order``. The floorplan check now compares the placed pins slot by slot with it, and on this
layout it fails as below.

::

    FAIL pin-order: port_a, 136 pins against 136 slots of pin_order.csv slot 34 holds rx_clk_a, the plan a_rx_data[33]
    FAIL pin-order: port_b, 136 pins against 136 slots of pin_order.csv slot 34 holds rx_clk_b, the plan b_rx_data[33]

The pin script puts each clock after 33 pins of its group, and the plan after 34 (slot 35 for the
receive clock, 103 for the forwarded clock). The release layout has the same order. The same check
passed on a copy of the placed DEF with each clock swapped with its data[33] pin.

6 Forwarded clock arcs at 32GFC
===============================

The views script now looks in each written model for outputs that are the source of a clock and have
no timing group. For each it follows the clock back through its register to the clock input (tx_ref)
and times the port on the block in the same session, early and late, at six transitions on tx_ref
(0 to 320 ps) and nine loads (0.5 to 184.32 fF). Arrival less the clock edge and the transition at the
port go into the model as two ``rising_edge`` groups from tx_ref, the early one marked with an
``sdf_cond`` as the writer marks its own. These values come from the derated block timing, so they are
added after the delay tables are scaled. Only the fc32 models needed them. The fc64 and shift models
already hold combinational arcs to both forwarded clocks, and the script added none there.

The fc32 data arcs start at tx_ref on every edge, while the block launches the transmit data only on
the divided clock's own edges. The top in the check therefore sets a multicycle of 2 for setup and 1
for hold, both with ``-start``, from tx_ref to each forwarded clock that it divides by 2. The README of
the views gives the exerciser top the same two lines.

The check now also times the block with the common-path pessimism removal switched off. On every arc
the model must match that slack within 2 ps, and it may read lower than the block's own slack by the
common-path allowance, never more than 2 ps higher. At 32GFC the common path of data and forwarded
clock also runs through the divider register and the clock gate, and the block removes up to 28.1 ps
there at SS, against 16.4 ps in fc64. The allowance (``VIEW_COMMON_PATH``) went from 20 to 30 ps. The
``VIEW_UNMODELED`` list and its SKIP rows are gone.

The run was ``make views check-views check-views-bad views-compare views-compare-bad
LAYOUT_DIR=build/h_views2 THREADS=4``, with ``-o build/h_views2/5_eco.odb``, on a copy of the release
1.0 database. In that folder ``flow/final.tcl`` wrote 6_final again from the copied 5_eco.odb, and its
DEF, netlist and SPEF came out byte for byte the same as the release's. All 56 model arcs and the 8
abstract lines passed. The transmit arcs are listed below (block slack, block slack without the
removal, model slack, ps).

+------------------+-------------------------+-------------------------+-------------------------+-------------------------+
| Arc              | fc64 SS                 | fc64 FF                 | fc32 SS                 | fc32 FF                 |
+==================+=========================+=========================+=========================+=========================+
| a_tx setup       | 916.3, 900.2, 899.9     | 1050.0, 1041.7, 1041.5  | 2092.8, 2065.1, 2065.1  | 2226.5, 2213.3, 2213.4  |
+------------------+-------------------------+-------------------------+-------------------------+-------------------------+
| a_tx hold        | 166.9, 150.8, 150.6     | 85.2, 76.8, 76.8        | 166.8, 139.0, 138.6     | 85.2, 72.0, 71.8        |
+------------------+-------------------------+-------------------------+-------------------------+-------------------------+
| b_tx setup       | 861.7, 846.2, 845.9     | 1023.9, 1016.0, 1015.9  | 2038.2, 2011.4, 2011.3  | 2200.4, 2187.8, 2187.8  |
+------------------+-------------------------+-------------------------+-------------------------+-------------------------+
| b_tx hold        | 182.2, 166.7, 166.6     | 94.4, 86.4, 86.4        | 182.2, 155.4, 155.1     | 94.3, 81.7, 81.5        |
+------------------+-------------------------+-------------------------+-------------------------+-------------------------+

The same check was also run by hand on the release's fc32 SS model as written before this change,
against the same block figures. The fc32 SS transmit arcs before and after the added arcs are listed
below (model slack, then model minus block without the removal, ps).

+------------------+--------------------+------------------+
| Arc              | Before             | After            |
+==================+====================+==================+
| a_tx setup       | 1886.0, -179.1     | 2065.1, -0.0     |
+------------------+--------------------+------------------+
| a_tx hold        | 350.3, +211.3      | 138.6, -0.4      |
+------------------+--------------------+------------------+
| b_tx setup       | 1835.6, -175.8     | 2011.3, -0.0     |
+------------------+--------------------+------------------+
| b_tx hold        | 363.0, +207.7      | 155.1, -0.3      |
+------------------+--------------------+------------------+

The bad case now also holds the fast fc32 model with the forwarded clock groups taken out. The check
failed on it as below (lines cut after the first difference), and on the same fc64 arcs and abstract
faults as in section 4 (here trig setup +9.8 ps, ahb_out hold +6.2 ps, a_tx setup +4.2 ps).

::

    FAIL arc a_tx setup: fc32 ff: block 2226.5 ps, 2213.3 without removal, model 2118.9 ps, difference -107.6 ps
    FAIL arc a_tx hold: fc32 ff: block 85.2 ps, 72.0 without removal, model 182.2 ps, difference +97.0 ps
    FAIL arc b_tx setup: fc32 ff: block 2200.4 ps, 2187.8 without removal, model 2094.7 ps, difference -105.7 ps
    FAIL arc b_tx hold: fc32 ff: block 94.3 ps, 81.7 without removal, model 190.1 ps, difference +95.7 ps

7 Comparison with the release views
===================================

``make views-compare`` holds a layout folder's abstract and pin order file to those of a base release
(``VIEW_BASE_DIR``, by default ``build/aardwolf_jam/views``). The macro header (SIZE, CLASS, FOREIGN and
any ORIGIN, SYMMETRY or SITE), the pin names, each pin's direction, use and shapes (layer and rectangle,
to 0.1 nm, the supply straps included) and the obstructions must be equal, and so must every row of
the pin order file. The obstructions are compared too, although a change inside the block cannot move
them. They cover the L on every occupied layer, so a difference means a layer was gained or lost, which
the top's routing over the block must know of. A LEF statement outside the known set stops the
comparison as a failure.

On ``build/h_views2`` against the release views it gave the lines below.

::

    PASS lef-outline: SIZE 164.268 BY 164.16, 0 header lines differ
    PASS lef-pins: 434 pins against 434, 0 missing , 0 extra
    PASS lef-pin-shapes: 0 pins differ
    PASS lef-obstructions: 40 rectangles on 20 layers against 40 on 20, 0 differ
    PASS pin-order: 432 rows against 432, 0 differ

The same ``make views check-views views-compare`` then ran on a copy of the release 1.1 ECO layout
(``build/h_views2/eco1``, its final DEF, netlist and SPEF the same as those of
``build/aardwolf_jam_eco1`` at the time). It passed with the same five comparison lines, all 56 model
arcs and the 8 abstract lines. Its transmit arcs were within 0.1 ps of the table in section 6, and
the largest transmit differences were -28.1 ps against the block and -0.3 ps without the removal.

``make views-compare-bad`` copies the base views with ``a_rx_data[5]`` moved by 0.864 um and with
``a_rx_data[0]`` and ``a_rx_data[1]`` swapped in the pin order file, and the comparison must fail on
both. It failed as below.

::

    FAIL lef-pin-shapes: 1 pins differ {a_rx_data[5] shapes (M4 RECT 54.8520 4.8390 54.9360 4.8630 against M4 RECT 54.8520 5.7030 54.9360 5.7270)}
    FAIL pin-order: 432 rows against 432, 2 differ {'1,a_rx_data[0],notch_vertical,M4,54.894,2.019' against
        '1,a_rx_data[1],notch_vertical,M4,54.894,2.019'} {'2,a_rx_data[1],notch_vertical,M4,54.894,2.547' against
        '2,a_rx_data[0],notch_vertical,M4,54.894,2.547'}

8 Not compared
==============

The shift models, the clock tree latencies in the models (left nominal for the top's tree builder),
the pulse-width and period arcs, and the scan, test and reset ports were not compared. The added
forwarded clock tables were compared only through the transmit arcs, at the check's own point (no
transition on tx_ref, 4 fF on every output). The model writer leaves out exceptions given with
``-through`` or ``-to``, which in these constraints are the bounds between asynchronous clocks. The
netlists, the SPEF and the written SDC were not read back, the GDS is a copy of the one that the layout
merged, and the abstract has no antenna data.
