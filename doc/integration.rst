.. ============================================================
.. integration.rst  Notes for the exerciser top
.. ============================================================

=====================================
Aardwolf-JAM integration notes
=====================================

1 Design
========

Aardwolf-JAM is a hardened block, ``aardwolf_jam``, that sits inline on one Fibre Channel link between
the exerciser's PCS/FEC macro and its link logic. The exerciser ASIC places four copies, one per
monitored link. Each copy has an L-shaped outline whose lower-left notch, W/3 wide and H/2 tall, takes
that link's PCS/FEC macro, so that the macro can sit beside its SerDes. The block is specified in the
Aardwolf-JAM plan and its ports and registers in the Aardwolf-JAM interface specification.

2 Views
=======

The repository's Makefile builds the hand-off views from a clean checkout. They are listed below.

+-----------------+-------------------------------------------------------------------------+
| View            | Contents                                                                |
+=================+=========================================================================+
| GDS             | full layout of the block, macros merged                                 |
+-----------------+-------------------------------------------------------------------------+
| LEF             | abstract with the L outline, pins, routing obstructions on M1 to M7     |
|                 | over the L only, and the supply pins on M8 and M9                       |
+-----------------+-------------------------------------------------------------------------+
| Liberty         | timing model of the block, one per corner (SS 0.63 V 100 C for setup,   |
|                 | SS and FF for hold)                                                     |
+-----------------+-------------------------------------------------------------------------+
| netlist         | gate-level Verilog of the block with its 14 macros                      |
+-----------------+-------------------------------------------------------------------------+
| SPEF            | extracted parasitics, one per corner                                    |
+-----------------+-------------------------------------------------------------------------+
| SDC             | one per mode: ``fc64``, ``fc32``, ``shift``                             |
+-----------------+-------------------------------------------------------------------------+

The macro Liberty views of the ASAP7 platform are typical only. Paths through the macros carry a 10%
derate, and every figure that rests on them is an estimate.

The LEF describes the outline as the L, not as its bounding box, so that the PCS/FEC macro may be
placed in the notch. The notch holds no rows, cells, wires or grid of the block.

3 Placement
===========

Each copy may be placed R0, MY, MX or R180. A turn by 90 degrees is not allowed, because the block's
M4 macro pins and its layer directions would then cross the top's. The notch faces the SerDes of its
link, and the PCS/FEC macro's pins must follow the block's pin order.

4 Pins
======

4.1 Sides
---------

The pins of each copy are placed by side as listed below. The pin order within each port group is
given in the Aardwolf-JAM plan, section 10.4.

+------------------------------------------+----------------------------------------------------+
| Pins                                     | Side                                               |
+==========================================+====================================================+
| port A receive and transmit, rx_clk_a,   | notch's vertical edge, receive group at the lower  |
| a_tx_clk                                 | end, transmit group toward the inner corner        |
+------------------------------------------+----------------------------------------------------+
| port B receive and transmit, rx_clk_b,   | notch's horizontal edge, receive group at the west |
| b_tx_clk                                 | end, transmit group toward the inner corner        |
+------------------------------------------+----------------------------------------------------+
| tx_ref                                   | inner corner of the L                              |
+------------------------------------------+----------------------------------------------------+
| ahb_*, hclk, clk_core, trig_*, resets,   | top edge                                           |
| test pins                                |                                                    |
+------------------------------------------+----------------------------------------------------+
| supply                                   | M8 and M9 straps over the L                        |
+------------------------------------------+----------------------------------------------------+

4.2 Supply
----------

Static IR drop is at most 3% per rail from the bumps to any cell, and the drops of the two levels add.
The budget is split as listed below.

+----------------------+-------+---------------------------------------------------+
| Level                | Share | Measured                                          |
+======================+=======+===================================================+
| aardwolf_jam grid    | 1.5%  | from the block's M9 pins to every cell and macro  |
+----------------------+-------+---------------------------------------------------+
| exerciser top grid   | 1.5%  | from the bumps to the block's M9 pins             |
+----------------------+-------+---------------------------------------------------+

The top's grid must join every M8 and M9 supply strap of each copy, since the block's figure assumes
that every strap is fed. The specification's macro figures (3.0 mW per fakeram_256x64, 2.0 mW per
fakeram7_256x32 and 1.5 mW per fakeregfile_32x46) give 28 mW per copy. The block's own drop was
measured with the macros' Liberty power added to those figures, 90.5 mW of macro power in the workload
run, so it holds with margin for the specification's figures. Those power figures rest on typical-only
macro views and are estimates. Each copy's supply pins are M8 and M9 straps at a 5.4 um pitch.

5 Clocks and constraints
========================

The top supplies the clocks listed below to each copy. All four copies share clk_core and hclk, and
each has its own receive clocks and tx_ref from its link's PCS.

+--------------------+----------------------------+--------------+--------------+----------------+
| Clock              | Source                     | fc64 (ps)    | fc32 (ps)    | Relation       |
+====================+============================+==============+==============+================+
| clk_core           | core PLL                   | 888.89       | 888.89       | main           |
+--------------------+----------------------------+--------------+--------------+----------------+
| rx_clk_a, rx_clk_b | PCS recovered, per port    | 1176.47      | 2352.94      | asynchronous   |
+--------------------+----------------------------+--------------+--------------+----------------+
| tx_ref             | PCS transmit PLL           | 1176.47      | 1176.47      | asynchronous   |
+--------------------+----------------------------+--------------+--------------+----------------+
| hclk               | fabric                     | 2000         | 2000         | asynchronous   |
+--------------------+----------------------------+--------------+--------------+----------------+

In ``shift`` every clock port is driven at 250 MHz (4000 ps) with ``test_mode`` and ``scan_en`` at 1.
In function ``test_mode`` is held at 0. The four clock groups (clk_core, hclk, each receive clock, and
tx_ref with its generated clocks) are asynchronous to one another, and the block times its own
crossings.

The block generates ``a_tx_clk`` and ``b_tx_clk`` from tx_ref through each port's divider and mux. The
PCS captures the transmit data on the forwarded clock. The top constraints must declare these outputs
as generated clocks of the block's tx_ref and time the PCS capture against them.

The interface budgets that the block was closed against are listed below. The top must meet the
external side of each.

+-------------------------+------------------------------------+--------------------------------------+
| Ports                   | Budget at the block's pins         | Requirement on the top               |
+=========================+====================================+======================================+
| a_rx_*, b_rx_*          | 420 ps (fc64) or 840 ps (fc32)     | PCS launch and wire within the input |
|                         | input delay on the receive clock   | delay, minimum delay 0               |
+-------------------------+------------------------------------+--------------------------------------+
| a_tx_*, b_tx_*          | 420 ps (fc64) or 840 ps (fc32)     | wire and PCS setup within the output |
|                         | output delay on the forwarded      | delay, data and forwarded clock      |
|                         | clock                              | routed as matched as the block's     |
+-------------------------+------------------------------------+--------------------------------------+
| ahb_*                   | 1.0 ns input and output delay on   | fabric paths within 1.0 ns each way  |
|                         | hclk                               |                                      |
+-------------------------+------------------------------------+--------------------------------------+
| trig_*                  | 480 ps output delay on clk_core    | wire and capture setup within 480 ps |
+-------------------------+------------------------------------+--------------------------------------+

Port drivers are taken as BUFx4_ASAP7_75t_R and port loads as 4 fF, or 10 fF on the AHB and trigger
outputs. A stronger load at the top needs the block's figures checked again.

6 Resets and test
=================

Each reset input (core_rst_n, hresetn, rx_rst_a_n, rx_rst_b_n, tx_rst_n) may be asserted alone and in
any order, asynchronously. The block synchronizes each release in its own domain, so the top needs no
sequencing. The effect of each reset alone is specified in the Aardwolf-JAM interface specification,
section 11.

The 16 scan chains of each copy are balanced and start and end at scan_in[15:0] and scan_out[15:0] on the
top edge.
