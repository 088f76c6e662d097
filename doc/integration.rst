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
monitored link. Each copy has an L-shaped outline, 164.268 x 164.16 um, whose lower-left notch, W/3 wide
and H/2 tall (54.756 x 82.08 um), takes that link's PCS/FEC macro, so that the macro can sit beside its
SerDes. The block is specified in the Aardwolf-JAM plan and its ports and registers in the Aardwolf-JAM
interface specification. The figures below come from the release layout named in the README.

2 Placement of the copies
=========================

Each copy may be placed R0, MY, MX or R180. A turn by 90 degrees is not allowed, because the block's
macro pins are on M4 and its layer directions would then cross the top's. Mirrored copies must stay on
the top's track grid, so their origins are placed on multiples of the M1 to M3 pitch (0.108 um) in x and
of the row height (0.54 um) in y.

The notch of each copy faces the SerDes of its link, and that link's PCS/FEC macro is placed in it. The
notch holds no rows, cells, wires, grid or obstruction of the block, so the PCS/FEC macro and its own
routing may use it on every layer. Port A's pins run along the notch's vertical edge and port B's along
its horizontal edge, so the PCS/FEC macro's port A and port B pins face them directly. The four copies
share clk_core, hclk, the AHB fabric and the test pins along their top edges.

3 Views
=======

``make views`` writes the hand-off views from the final database into ``build/aardwolf_jam/views/``,
and ``make signoff`` builds them too. They are listed below.

+-------------------------------+-----------------------------------------------------------------------+
| File                          | Contents                                                              |
+===============================+=======================================================================+
| aardwolf_jam.gds              | merged layout of the block; the 14 SRAM macros are empty cells        |
+-------------------------------+-----------------------------------------------------------------------+
| aardwolf_jam.lef              | abstract: bounding box 164.268 x 164.16 um, 432 signal pins on M4     |
|                               | and M5, VDD and VSS as pins on their M8 and M9 straps, obstructions   |
|                               | over the L on every occupied layer and none in the notch              |
+-------------------------------+-----------------------------------------------------------------------+
| aardwolf_jam.v                | gate-level netlist without fill, decap and tap cells                  |
+-------------------------------+-----------------------------------------------------------------------+
| aardwolf_jam_physical.v       | gate-level netlist with every cell and the supply connections         |
+-------------------------------+-----------------------------------------------------------------------+
| aardwolf_jam_MODE_CORNER.lib  | timing model for each mode (``fc64``, ``fc32``, ``shift``) at SS      |
|                               | (0.63 V, 100 C) and FF                                                |
+-------------------------------+-----------------------------------------------------------------------+
| aardwolf_jam_MODE.sdc         | constraints of each mode as the models were written                   |
+-------------------------------+-----------------------------------------------------------------------+
| aardwolf_jam.spef             | extracted parasitics                                                  |
+-------------------------------+-----------------------------------------------------------------------+
| aardwolf_jam_pins.csv         | pin order: slot, pin, side, layer and pin centre in um                |
+-------------------------------+-----------------------------------------------------------------------+

The SRAM macros (fakeram_256x64, fakeram7_256x32, fakeregfile_32x46) are abstracts without layout in
the ASAP7 platform. They are empty cells in the block's GDS, and the top must merge their layout from
its own memory views.

The LEF's size is the bounding box, because LEF has no L-shaped outline. The notch carries no pin and
no obstruction on any layer.

Each model was written in a session of its own, with one corner loaded, from constraints without a
driving cell. The functional models hold ``scan_en`` and ``test_mode`` at 0 and the shift models at 1.
Every arc carries the 5% derates, and the clock tree latencies in the models are nominal. The models
were checked against the block's own timing within 2 ps on every arc at SS and FF in fc64 and fc32, the
transmit arcs against the block's timing without common-path pessimism removal (``make check-views``,
run 10, section 6). The shift models were not compared.

The transmit data ports and the forwarded clocks share the tree from tx_ref. The block removes the
derate on that common path and a model cannot, so the models read up to 16.4 ps (fc64) and 28.1 ps
(fc32) less slack at SS at the transmit ports than the block. At 32GFC the forwarded clocks leave the
divider register. Their fc32 arcs are rising_edge arcs from tx_ref, timed on the block, and the
transmit data arcs also start at tx_ref, on every edge, while the block launches only on the divided
clock's own edges. A top that declares a_tx_clk and b_tx_clk as tx_ref divided by 2 must therefore move
the setup launch back by one tx_ref period, as below, and the same for b_tx_clk.

::

    set_multicycle_path -setup 2 -start -from [get_clocks tx_ref] -to [get_clocks a_tx_clk]
    set_multicycle_path -hold  1 -start -from [get_clocks tx_ref] -to [get_clocks a_tx_clk]

The release 1.0 views as first handed off had no fc32 arc to the forwarded clocks. The views built
now, of either release, have them.

The ASAP7 extraction rules hold one corner, so the one SPEF serves the slow, typical and fast corners.

4 Pins
======

4.1 Sides
---------

The pins of each copy are placed by side as listed below.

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

4.2 Order
---------

Each port group runs from the outer end of its notch edge toward the inner corner in the order of the
Aardwolf-JAM plan, section 10.4: 34 receive data pins, the receive clock, 30 receive data pins, the two
control pins and valid, then the transmit group in the same pattern with the forwarded clock at slot
103. The order is written from each final DEF to ``aardwolf_jam_pins.csv``, and the floorplan check
holds both port groups to the plan's table (``constraints/pin_order.csv``, generated from the plan by
``make pin-order``). The PCS/FEC macro's pins must follow the same order.

5 Power
=======

Static IR drop is at most 3% per rail from the bumps to any cell, and the drops of the two levels add.
The budget is split as listed below.

+----------------------+-------+---------------------------------------------------+
| Level                | Share | Measured                                          |
+======================+=======+===================================================+
| aardwolf_jam grid    | 1.5%  | from the block's M9 pins to every cell and macro  |
+----------------------+-------+---------------------------------------------------+
| exerciser top grid   | 1.5%  | from the bumps to the block's M9 pins             |
+----------------------+-------+---------------------------------------------------+

The block's supply pins are M8 and M9 straps at a 5.4 um pitch, 60 per supply. The top's grid must join
every one of them, since the block's figure assumes that every strap is fed. The block measured
0.87% (VDD) and 0.94% (VSS) in the release run, with the macros' Liberty power added to the specification's macro
figures (3.0 mW per fakeram_256x64, 2.0 mW per fakeram7_256x32 and 1.5 mW per fakeregfile_32x46, 28 mW
per copy), so it holds with margin for the specification's figures alone.

6 Clocks and constraints
========================

6.1 Clocks
----------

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
In function ``test_mode`` and ``scan_en`` are held at 0. The four clock groups (clk_core, hclk, each
receive clock, and tx_ref with its generated clocks) are asynchronous to one another, and the block
times its own crossings.

The block generates ``a_tx_clk`` and ``b_tx_clk`` from tx_ref through each port's divider and mux. The
PCS captures the transmit data on the forwarded clock. The top constraints must declare these outputs
as generated clocks of the block's tx_ref (divided by one in fc64 and shift, by two in fc32) and time
the PCS capture against them. In fc32 the top also sets the multicycle of section 3 from tx_ref to each
forwarded clock, where it times the block from its models.

6.2 Latencies
-------------

Every clock tree of the block starts at its clock pin, and its insertion delay is inside the block's
timing models. A top that balances its own trees against a copy, for the trigger outputs or the AHB
for example, uses the latencies below as the copy's sink latency for each clock. They are the earliest
and latest arrivals of the rising edge at the registers and macro clock pins, with the 5% derates,
counted from the edge at the block's pin, on the release layout with its extracted parasitics
(``make check-clocks``, and for the transmit clocks ``make tx-clock-report`` with one corner a
session).

+--------------+---------------+------------------+------------------+
| Clock        | Modes         | SS (ps)          | FF (ps)          |
+==============+===============+==================+==================+
| clk_core     | every mode    | 228.9 to 256.5   | 126.2 to 149.8   |
+--------------+---------------+------------------+------------------+
| hclk         | every mode    | 110.2 to 114.1   | 64.7 to 67.6     |
+--------------+---------------+------------------+------------------+
| rx_clk_a     | every mode    | 94.1 to 98.2     | 53.6 to 56.2     |
+--------------+---------------+------------------+------------------+
| rx_clk_b     | every mode    | 95.8 to 101.8    | 54.6 to 59.1     |
+--------------+---------------+------------------+------------------+
| tx_ref       | every mode    | 206.9 to 208.3   | 119.9 to 121.0   |
+--------------+---------------+------------------+------------------+
| tx_clk_a     | fc64, shift   | 200.1 to 219.1   | 111.3 to 124.8   |
+--------------+---------------+------------------+------------------+
| tx_clk_a     | fc32          | 279.2 to 298.2   | 147.7 to 161.2   |
+--------------+---------------+------------------+------------------+
| tx_clk_b     | fc64, shift   | 198.2 to 224.7   | 112.7 to 129.9   |
+--------------+---------------+------------------+------------------+
| tx_clk_b     | fc32          | 272.8 to 299.3   | 148.4 to 165.6   |
+--------------+---------------+------------------+------------------+
| a_tx_clk     | fc64, shift   | 143.2            | 78.8             |
+--------------+---------------+------------------+------------------+
| a_tx_clk     | fc32          | 222.4            | 115.2            |
+--------------+---------------+------------------+------------------+
| b_tx_clk     | fc64, shift   | 144.1            | 77.7             |
+--------------+---------------+------------------+------------------+
| b_tx_clk     | fc32          | 218.7            | 113.4            |
+--------------+---------------+------------------+------------------+

The forwarded clock is taken from the mux output ahead of the register tree, so it leaves its pin
before the port's output registers are clocked. The transmit data follows the forwarded clock by that
offset plus the registers' clock-to-output and the wire to the pin. The offsets, 34 to 66 ps
ahead of the registers, are listed in the transmit clock report of the release run
(``runs/13_transmit_clock_report.rst``).

6.3 Interface budgets
---------------------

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

7 Resets and test
=================

7.1 Resets
----------

Each reset input (core_rst_n, hresetn, rx_rst_a_n, rx_rst_b_n, tx_rst_n) may be asserted alone and in
any order, asynchronously. The block synchronizes each release in its own domain, so the top needs no
sequencing. The effect of each reset alone is specified in the Aardwolf-JAM interface specification,
section 11. The transmit ports leave reset on the 11th rising edge of tx_ref after tx_rst_n rises, and
a rate change is made by the software sequence of section 12.2, never by a reset.

7.2 Test mode and scan
----------------------

For shift the tester raises ``test_mode`` first, holds every reset input released, drives every clock
port at 250 MHz in phase, and then raises ``scan_en``. ``test_mode`` bypasses the reset synchronizers,
passes tx_ref through both transmit clock muxes and opens every clock gate. For capture ``scan_en``
falls for one clock while ``test_mode`` stays at 1. On leaving test, ``scan_en`` falls first, then
``test_mode``, and every reset input is asserted and released, because the state after shift is
undefined in function.

Each copy has 16 balanced chains of 889 or 890 flops, from scan_in[i] to scan_out[i] on the top edge.
Each scan output is its chain's last flop ANDed with ``scan_en``, so it reads 0 in the functional modes
and may be left open or shared. The four copies' chains may be joined end to end at the top or taken to
separate tester channels. The chain table written with each layout (``scan_chains.txt``) gives each
chain's length, clock domains, lockup latches and inversion, and the Aardwolf-JAM interface
specification, section 17, describes the shift timing.

8 Estimates
===========

The figures listed below rest on models that are not sign-off quality, and are estimates.

- Timing of every path that starts or ends at an SRAM macro, because the platform's macro Liberty views
  are typical only. Those paths carry a 10% derate.
- Power, and with it the IR drop, because the macro power comes from the same typical views and is
  added to the specification's macro figures.
- Parasitics at the fast and typical corners, because the kit's extraction rules hold one corner.

9 Taking release 1.1
====================

Release 1.1 differs from release 1.0 in function only in ERROR.TX_OVERFLOW_A and _B, which every
dropped beat sets, and in the ID revision, 0x02 (Aardwolf-JAM interface specification, section 14.2).
Software tells the two apart by ID[15:8]. The change was made as an ECO on the release 1.0 routed
database. No cell of 1.0 moved or changed size, so the clock trees, the pins, the outline and the scan
chains are those of 1.0. ``make views`` in the ECO's folder (``make eco-views``) writes the 1.1 views
into ``build/aardwolf_jam_eco1/views/``, beside those of 1.0.

The views of release 1.1 and what the top does with each are listed below.

+-------------------------------+-----------------------------------+-----------------------------------+
| View                          | Against release 1.0               | Top                               |
+===============================+===================================+===================================+
| aardwolf_jam.lef,             | equal (``make eco-views-compare``)| keeps the floorplan, pin          |
| aardwolf_jam_pins.csv         |                                   | placement and routing to the pins |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam.gds              | 11 cells added, 4 removed, wires  | replaces the GDS, then runs its   |
|                               | of the changed nets               | DRC and LVS again                 |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam.v,               | changed cells and nets            | replaces both netlists            |
| aardwolf_jam_physical.v       |                                   |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam.spef             | changed nets                      | replaces it for flat timing       |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam_MODE_CORNER.lib  | written again from the 1.1 block, | replaces the models and times the |
|                               | whose boundary slack is within    | top again, with the fc32          |
|                               | 0.2 ps of 1.0's, with the fc32    | multicycle of section 3           |
|                               | forwarded clock arcs of section 3 |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam_MODE.sdc         | equal                             | nothing                           |
+-------------------------------+-----------------------------------+-----------------------------------+

The change touches only clk_core registers inside the block. The block's boundary slack, timed by
``make check-views`` on both layouts, moved by 0.12 ps at most (b_tx setup, from a rerouted neighbour
net), and the clock latencies of section 6.2 and the power and IR drop figures are those of release
1.0 (run 15).

10 Taking release 1.2
=====================

Release 1.2 is the 1.25 GHz grade of release 1.1: the same function and registers (ID revision 0x02),
with clk_core at 800 ps in fc64 and fc32 and every other clock, port budget and limit unchanged. It is
a new layout in release 1.0's outline, pins and pin order, so the top keeps its floorplan, pin
placement and routing to the pins. ``make grade-views`` (or ``make signoff``) writes its views into
``build/aardwolf_jam_1250/views/``, beside those of the releases. The top changes the items below to
take it.

+-------------------------------+-----------------------------------+-----------------------------------+
| Item                          | Against release 1.1               | Top                               |
+===============================+===================================+===================================+
| clk_core period               | 800 ps in fc64 and fc32 (888.89)  | sets 800 ps, setup uncertainty    |
|                               |                                   | 24 ps; the scan port budget in    |
|                               |                                   | fc64 and fc32 is 200 ps           |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam.lef,             | equal (``make grade-views-        | nothing                           |
| aardwolf_jam_pins.csv         | compare``)                        |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam.gds, both        | new layout: every cell, clock     | replaces them, then runs its DRC, |
| netlists, aardwolf_jam.spef   | tree and wire                     | LVS and flat timing again         |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam_MODE_CORNER.lib  | written from the grade's block,   | replaces the models, with the     |
|                               | clk_core arcs at 800 ps, fc32     | fc32 multicycle of section 3      |
|                               | forwarded clock arcs as section 3 |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam_MODE.sdc         | clk_core period, uncertainty and  | replaces them                     |
|                               | scan port budget                  |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| Clock latencies               | table below                       | balances its trees to them        |
+-------------------------------+-----------------------------------+-----------------------------------+
| Power and IR drop             | 121.0 mW in the 64GFC workload    | takes the grade's figures into    |
|                               | (111.3 mW); IR drop 0.94% VDD,    | its grid budget; the block keeps  |
|                               | 1.01% VSS (0.87%, 0.94%)          | within its 1.5% share             |
+-------------------------------+-----------------------------------+-----------------------------------+

The grade's clock latencies are listed below, measured as those of section 6.2, on the grade's layout
with its extracted parasitics (``make grade-check-clocks`` and ``make grade-tx-clock-report``, run 18).

+--------------+---------------+------------------+------------------+
| Clock        | Modes         | SS (ps)          | FF (ps)          |
+==============+===============+==================+==================+
| clk_core     | every mode    | 237.2 to 261.1   | 133.6 to 152.5   |
+--------------+---------------+------------------+------------------+
| hclk         | every mode    | 112.9 to 116.3   | 67.2 to 69.6     |
+--------------+---------------+------------------+------------------+
| rx_clk_a     | every mode    | 94.5 to 100.1    | 54.3 to 58.2     |
+--------------+---------------+------------------+------------------+
| rx_clk_b     | every mode    | 101.9 to 108.8   | 57.9 to 63.1     |
+--------------+---------------+------------------+------------------+
| tx_ref       | every mode    | 197.7 to 199.2   | 112.9 to 114.0   |
+--------------+---------------+------------------+------------------+
| tx_clk_a     | fc64, shift   | 192.5 to 208.2   | 108.1 to 117.9   |
+--------------+---------------+------------------+------------------+
| tx_clk_a     | fc32          | 269.6 to 285.3   | 144.3 to 154.2   |
+--------------+---------------+------------------+------------------+
| tx_clk_b     | fc64, shift   | 188.8 to 213.5   | 106.1 to 126.0   |
+--------------+---------------+------------------+------------------+
| tx_clk_b     | fc32          | 282.2 to 306.9   | 152.4 to 172.3   |
+--------------+---------------+------------------+------------------+
| a_tx_clk     | fc64, shift   | 138.1            | 75.8             |
+--------------+---------------+------------------+------------------+
| a_tx_clk     | fc32          | 215.3            | 112.1            |
+--------------+---------------+------------------+------------------+
| b_tx_clk     | fc64, shift   | 127.3            | 67.8             |
+--------------+---------------+------------------+------------------+
| b_tx_clk     | fc32          | 220.7            | 114.2            |
+--------------+---------------+------------------+------------------+

The scan chains keep their ports, count and lengths (16 chains of 889 and 890 flops), but their order
inside the block is the grade's own, so the top takes the grade's ``scan_chains.txt`` for its test
patterns. Reset, test and scan sequencing (section 7) do not change. The macro power of the
specification scales with the core clock (3.34 mW per fakeram_256x64, 2.23 mW per fakeram7_256x32
and 1.67 mW per fakeregfile_32x46), and the power and IR figures rest on the macros' typical-only
views, as in section 8.

11 Taking release 1.3
=====================

Release 1.3 is the low-power revision of the 1.25 GHz grade: the same function and registers (ID
revision 0x02), clk_core at 800 ps in fc64 and fc32, and every other clock, port budget and limit of
release 1.2. A clock gate stands at each of the 22 macro clock pins and at five register banks of
each exchange tracker (interface specification, section 16.1). It is a new layout in release 1.0's
outline, pins and pin order, so the top keeps its floorplan, pin placement and routing to the pins.
``make lp-views`` (or ``make signoff``) writes its views into ``build/aardwolf_jam_lp/views/``, beside
those of the releases. The top changes the items below to take it in place of release 1.2.

+-------------------------------+-----------------------------------+-----------------------------------+
| Item                          | Against release 1.2               | Top                               |
+===============================+===================================+===================================+
| aardwolf_jam.lef,             | equal (``make lp-views-compare``) | nothing                           |
| aardwolf_jam_pins.csv         |                                   |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam.gds, both        | new layout: every cell, clock     | replaces them, then runs its DRC, |
| netlists, aardwolf_jam.spef   | tree and wire                     | LVS and flat timing again         |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam_MODE_CORNER.lib  | written from the revision's block | replaces the models, with the     |
|                               | at 800 ps; clock latencies below  | fc32 multicycle of section 3      |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam_MODE.sdc         | unchanged against release 1.2     | nothing                           |
+-------------------------------+-----------------------------------+-----------------------------------+
| Clock latencies               | table below; within 15 ps of      | balances its trees to them        |
|                               | release 1.2's: rx_clk_a up to     |                                   |
|                               | 14 ps later, the transmit trees   |                                   |
|                               | up to 9 ps later                  |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| Power                         | 92.8 mW in the 64GFC workload at  | lowers the block's share of its   |
|                               | 0.8 ns (120.98 mW): macros 71.5,  | power budget and grid by 28.2 mW  |
|                               | sequential 12.9, clock 6.2,       | in that workload                  |
|                               | combinational 2.3, leakage 1.8    |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| IR drop                       | 0.81% VDD, 0.91% VSS (0.94%,      | the block keeps within its 1.5%   |
|                               | 1.01%)                            | share                             |
+-------------------------------+-----------------------------------+-----------------------------------+
| Scan                          | same ports, count and lengths;    | takes the revision's              |
|                               | chain order inside the block is   | ``scan_chains.txt`` for its test  |
|                               | the revision's own (reordered by  | patterns; the macros' content is  |
|                               | leaf clock net)                   | undefined after shift             |
+-------------------------------+-----------------------------------+-----------------------------------+

The power falls most where the macros idle: an exchange tracker or ledger SRAM now takes power in a
cycle only when accessed. A workload with more exchange lookups, ledger traffic or receive FIFO
reads than the 64GFC workload takes more, and would reach release 1.2's macro figure only if every
macro were accessed in every cycle.

The revision's clock latencies are listed below, measured as those of section 6.2, on the revision's
layout with its extracted parasitics (``make lp-check-clocks`` and ``make lp-tx-clock-report``, run
20). The clk_core figures include the 14 macro clock pins behind their gates, and every macro clock
pin lies within -8.5 to +20.0 ps of its domain's register mean at SS.

+--------------+---------------+------------------+------------------+
| Clock        | Modes         | SS (ps)          | FF (ps)          |
+==============+===============+==================+==================+
| clk_core     | every mode    | 232.8 to 260.6   | 128.7 to 144.6   |
+--------------+---------------+------------------+------------------+
| hclk         | every mode    | 108.5 to 111.2   | 64.0 to 66.2     |
+--------------+---------------+------------------+------------------+
| rx_clk_a     | every mode    | 106.8 to 114.1   | 56.8 to 66.2     |
+--------------+---------------+------------------+------------------+
| rx_clk_b     | every mode    | 100.9 to 104.8   | 56.1 to 61.4     |
+--------------+---------------+------------------+------------------+
| tx_ref       | every mode    | 198.5 to 200.4   | 114.8 to 117.1   |
+--------------+---------------+------------------+------------------+
| tx_clk_a     | fc64, shift   | 195.6 to 215.3   | 107.9 to 120.3   |
+--------------+---------------+------------------+------------------+
| tx_clk_a     | fc32          | 271.3 to 291.2   | 143.5 to 155.9   |
+--------------+---------------+------------------+------------------+
| tx_clk_b     | fc64, shift   | 191.2 to 217.2   | 105.1 to 123.5   |
+--------------+---------------+------------------+------------------+
| tx_clk_b     | fc32          | 289.7 to 315.8   | 153.3 to 171.8   |
+--------------+---------------+------------------+------------------+
| a_tx_clk     | fc64, shift   | 136.8            | 75.4             |
+--------------+---------------+------------------+------------------+
| a_tx_clk     | fc32          | 212.6            | 111.0            |
+--------------+---------------+------------------+------------------+
| b_tx_clk     | fc64, shift   | 126.8            | 68.4             |
+--------------+---------------+------------------+------------------+
| b_tx_clk     | fc32          | 225.3            | 116.7            |
+--------------+---------------+------------------+------------------+

What did not move: the outline, pins and pin order, the constraints (the revision uses release
1.2's), the reset, test and scan sequencing of section 7, and the macro power of the specification.
The power and IR figures rest on the macros' typical-only views, as in section 8.

12 Taking release 1.4
=====================

Release 1.4 adds a trigger mute bit to each lane and reads ID revision 0x03 (interface specification,
sections 6.3, 14.2, 14.5 and 15). It is a change in the metal and via layers of the spare-cell base,
a new layout of release 1.3 that carries 936 spare cells (Aardwolf-JAM plan, section 17); no cell of
the base was added, removed, moved or resized. A top that took release 1.3 takes release 1.4 with
the changes below. ``make eco2-views`` (or ``make signoff``) writes its views into
``build/aardwolf_jam_eco2/views/``, and the base's into ``build/aardwolf_jam_spares/views/``.

+-------------------------------+-----------------------------------+-----------------------------------+
| Item                          | Against release 1.3               | Top                               |
+===============================+===================================+===================================+
| Register map                  | lane offset +0x204 of each lane   | its software may write TRIG_MUTE; |
|                               | (0x604, 0xA04) is TRIG_MUTE, bit  | software that never writes it     |
|                               | 0 read/write; it read 0 before    | sees release 1.3's behaviour but  |
|                               |                                   | for ID                            |
+-------------------------------+-----------------------------------+-----------------------------------+
| ID                            | 0x4A4D030C (0x4A4D020C)           | software tells the releases apart |
|                               |                                   | by ID[15:8]                       |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam.lef,             | equal to release 1.0's            | nothing                           |
| aardwolf_jam_pins.csv         | (``make eco2-views-compare``)     |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam.gds              | the base's with M2 to M7 and V1   | replaces it; on a mask set of the |
|                               | to V6 changed (mask change        | base, orders those masks only     |
|                               | report); M1, M8, M9, V7, V8 and   | (but see below for M7 and V6)     |
|                               | every front-end layer unchanged   |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| Netlists, aardwolf_jam.spef   | the base's with 40 spare cells    | replaces them, then runs its DRC, |
|                               | rewired; 106 nets gained or lost  | LVS and flat timing again         |
|                               | pins                              |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam_MODE_CORNER.lib  | written from the change's block   | replaces the models, with the     |
|                               | (``make eco2-check-views``)       | fc32 multicycle of section 3      |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam_MODE.sdc         | unchanged against release 1.3     | nothing                           |
+-------------------------------+-----------------------------------+-----------------------------------+
| Clock latencies               | the base's trees, with six spare  | balances its trees to them        |
|                               | flops on clk_core leaf nets;      |                                   |
|                               | table below                       |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| Power, IR drop                | 92.88 mW in the 64GFC workload at | keeps release 1.3's budget        |
|                               | 0.8 ns (92.79 mW); IR drop as     |                                   |
|                               | release 1.3's                     |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| Scan                          | same ports, chains and order as   | takes the base's                  |
|                               | the base; the six spare flops in  | ``scan_chains.txt``; holds        |
|                               | use are on no chain               | core_rst_n low for a capture to   |
|                               |                                   | clear them before using capture   |
|                               |                                   | results of the trigger lines      |
+-------------------------------+-----------------------------------+-----------------------------------+

Masks: the change was meant to leave M7 to M9 and their vias as the base's. It does not: 18 of its
changed nets take new M7 wires and V6 vias (plan, section 17.7), so a mask set of the base needs new
M7 and V6 masks as well as M2 to M6 and V1 to V5, 12 in all. M8, M9, V7 and V8 are unchanged.

The clock latencies of release 1.4 are listed below, measured as those of section 6.2, on the
change's layout with its extracted parasitics (``make eco2-check-clocks`` and ``make
eco2-tx-clock-report``, run 23). The base's are the same but for the six spare flops.

+--------------+---------------+------------------+------------------+
| Clock        | Modes         | SS (ps)          | FF (ps)          |
+==============+===============+==================+==================+
| clk_core     | every mode    | 245.6 to 275.0   | 141.2 to 158.1   |
+--------------+---------------+------------------+------------------+
| hclk         | every mode    | 106.1 to 108.4   | 62.2 to 64.3     |
+--------------+---------------+------------------+------------------+
| rx_clk_a     | every mode    | 97.5 to 102.5    | 55.4 to 59.2     |
+--------------+---------------+------------------+------------------+
| rx_clk_b     | every mode    | 99.9 to 106.6    | 56.4 to 60.2     |
+--------------+---------------+------------------+------------------+
| tx_ref       | every mode    | 198.6 to 201.6   | 115.5 to 117.3   |
+--------------+---------------+------------------+------------------+
| tx_clk_a     | fc64, shift   | 192.8 to 209.5   | 110.3 to 117.6   |
+--------------+---------------+------------------+------------------+
| tx_clk_a     | fc32          | 269.9 to 286.6   | 146.2 to 153.5   |
+--------------+---------------+------------------+------------------+
| tx_clk_b     | fc64, shift   | 191.6 to 210.7   | 105.9 to 119.1   |
+--------------+---------------+------------------+------------------+
| tx_clk_b     | fc32          | 284.3 to 303.5   | 151.9 to 165.2   |
+--------------+---------------+------------------+------------------+
| a_tx_clk     | fc64, shift   | 142.6            | 78.4             |
+--------------+---------------+------------------+------------------+
| a_tx_clk     | fc32          | 219.7            | 114.3            |
+--------------+---------------+------------------+------------------+
| b_tx_clk     | fc64, shift   | 129.1            | 69.2             |
+--------------+---------------+------------------+------------------+
| b_tx_clk     | fc32          | 221.9            | 115.3            |
+--------------+---------------+------------------+------------------+

b_tx_clk leaves 81.3 ps ahead of port B's output registers' clocks at SS, 1.3 ps more than the
transmit clock report allows (release 1.3: 74.2 ps); the port's output timing against the budgets of
section 3 passes.

What did not move: the outline, pins and pin order, the constraints, the reset, test and scan
sequencing of section 7, and the macro power of the specification. The power and IR figures rest on
the macros' typical-only views, as in section 8.

13 Taking release 1.4.1
=======================

Release 1.4.1 has release 1.4's function and ID (0x4A4D030C): the trigger mute of section 12 is the
same change, made again on the second revision of the spare-cell base (Aardwolf-JAM plan, section
17.10), which is release 1.3's synthesis laid out anew with 1,148 spare cells. It replaces release 1.4
whole: its layout, netlists, parasitics and timing models differ from release 1.4's, and a top takes
all of its views together. Software cannot tell releases 1.4 and 1.4.1 apart; a top tells them apart
by the views' folder and the commit of the release run (README). ``make eco2-views`` (or ``make
signoff``) writes its views into ``build/aardwolf_jam_eco2/views/``, the base's into
``build/aardwolf_jam_spares/views/``.

+-------------------------------+-----------------------------------+-----------------------------------+
| Item                          | Against release 1.4               | Top                               |
+===============================+===================================+===================================+
| Register map, ID              | unchanged (section 12)            | nothing                           |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam.lef,             | equal to release 1.0's            | nothing                           |
| aardwolf_jam_pins.csv         | (``make eco2-views-compare``)     |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam.gds              | a new base: every layer differs   | replaces release 1.4's and orders |
|                               | from release 1.4's. Against its   | a full mask set; a later metal    |
|                               | own base, only M2 to M6 and V1 to | change of this base orders M2 to  |
|                               | V5 changed (mask change report);  | M6 and V1 to V5 alone             |
|                               | M1, V6 to M9 and every front-end  |                                   |
|                               | layer are the base's              |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| Netlists, aardwolf_jam.spef   | new; 33 spare cells rewired on    | replaces them, then runs its DRC, |
|                               | the base, 100 nets changed        | LVS and flat timing again         |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam_MODE_CORNER.lib  | new; the transmit arcs' forwarded | replaces the models; the transmit |
|                               | clock is about 49 to 60 ps later  | arcs of the model are up to 40 ps |
|                               | at SS and 28 to 33 ps at FF than  | more pessimistic than the block   |
|                               | release 1.4's                     | at 32GFC and SS (common-path      |
|                               |                                   | derate, plan section 17.10)       |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam_MODE.sdc         | unchanged                         | nothing                           |
+-------------------------------+-----------------------------------+-----------------------------------+
| Transmit outputs              | offset of each forwarded clock    | keeps the PCS capture budgets of  |
|                               | from its output registers -13.2   | section 3; the block's transmit   |
|                               | to -6.9 ps (release 1.4: down to  | outputs keep 54 ps of hold at FF  |
|                               | -81.3 ps); hold at FF 54.3 ps (A) | against the forwarded clock       |
|                               | and 55.2 ps (B), from 76.5 and    | (release 1.4: 76 ps)              |
|                               | 86.4                              |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| Power, IR drop                | 92.8 mW in the 64GFC workload at  | keeps release 1.3's budget        |
|                               | 0.8 ns; IR drop 0.81% VDD, 0.91%  |                                   |
|                               | VSS                               |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| Scan                          | same ports and chain count; the   | takes release 1.4.1's             |
|                               | six spare flops in use are on     | ``scan_chains.txt`` (the change's |
|                               | chains 8 to 13, which hold 890    | own); no core_rst_n capture is    |
|                               | flops each (the other chains 889  | needed to clear them any more     |
|                               | or 890)                           |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+

The clock latencies of release 1.4.1's base, measured as those of section 6.2 on its layout with its
extracted parasitics (``make spares-check-clocks``, run 25); the change adds six spare flops to
clk_core leaf nets and moves no tree, which takes clk_core to 233.3 to 267.8 ps at SS and leaves the
FF range and every other clock as listed (``make eco2-check-clocks``, run 27).

+--------------+---------------+------------------+------------------+
| Clock        | Modes         | SS (ps)          | FF (ps)          |
+==============+===============+==================+==================+
| clk_core     | every mode    | 233.2 to 265.8   | 130.8 to 153.6   |
+--------------+---------------+------------------+------------------+
| hclk         | every mode    | 108.4 to 110.5   | 63.9 to 65.5     |
+--------------+---------------+------------------+------------------+
| rx_clk_a     | every mode    | 99.4 to 103.7    | 54.9 to 61.6     |
+--------------+---------------+------------------+------------------+
| rx_clk_b     | every mode    | 101.4 to 107.5   | 57.3 to 62.1     |
+--------------+---------------+------------------+------------------+
| tx_ref       | every mode    | 196.9 to 199.1   | 114.7 to 115.9   |
+--------------+---------------+------------------+------------------+
| tx_clk_a     | fc64, shift   | 194.0 to 215.4   | 106.9 to 120.3   |
+--------------+---------------+------------------+------------------+
| tx_clk_a     | fc32          | 275.1 to 296.6   | 145.1 to 158.5   |
+--------------+---------------+------------------+------------------+
| tx_clk_b     | fc64, shift   | 191.1 to 219.4   | 104.8 to 124.0   |
+--------------+---------------+------------------+------------------+
| tx_clk_b     | fc32          | 280.3 to 308.6   | 149.3 to 168.6   |
+--------------+---------------+------------------+------------------+
| a_tx_clk     | fc64, shift   | 191.6            | 106.5            |
+--------------+---------------+------------------+------------------+
| a_tx_clk     | fc32          | 272.7            | 144.7            |
+--------------+---------------+------------------+------------------+
| b_tx_clk     | fc64, shift   | 188.6            | 102.5            |
+--------------+---------------+------------------+------------------+
| b_tx_clk     | fc32          | 277.9            | 147.1            |
+--------------+---------------+------------------+------------------+

What did not move: the outline, pins and pin order, the constraints, the register map and ID, the
reset, test and scan sequencing of section 7 (but for the chain table above), and the macro power of
the specification. The power and IR figures rest on the macros' typical-only views, as in section 8.

14 Taking release 2.0
=====================

Release 2.0 (level ``aardwolf_jam_xl``) is the 1,024-exchange derivative: release 1.4.1's function
with each lane's exchange tracker in two fakeram_256x128 (Aardwolf-JAM plan, section 18). It is a
block of its own, with a larger outline, and takes the place of releases 1.0 to 1.4.1 in an exerciser
top that wants more open exchanges per link. ``make xl-views`` (or ``make signoff``) writes its views
into ``build/aardwolf_jam_xl/views/``. What the top changes:

+-------------------------------+-----------------------------------+-----------------------------------+
| Item                          | Against release 1.4.1             | Top                               |
+===============================+===================================+===================================+
| Outline                       | 177.876 x 185.76 um (33,042 um2   | a larger site; the PCS/FEC macro  |
|                               | of bounding box) against 164.268  | keeps its place in the notch,     |
|                               | x 164.16 um; the notch is release | which is unchanged at the block's |
|                               | 1.0's, 54.756 x 82.08 um, at the  | lower-left corner; the block      |
|                               | lower-left corner                 | grows to the east and the north   |
+-------------------------------+-----------------------------------+-----------------------------------+
| Port A and port B bundles,    | same pins, order, layers and      | nothing: the PCS/FEC connection   |
| tx_ref                        | offsets from the notch corner     | is unchanged                      |
|                               | (``make xl-bundles-compare``)     |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| Top-edge pins (AHB-Lite,      | same pins, order and layer (M5),  | the top's wires to them move:     |
| clk_core, resets, test pins,  | spread over the longer edge at    | clk_core from x = 82.128 to       |
| triggers)                     | y = 185.718 um                    | 88.944 um, trig_ab[15] from       |
|                               |                                   | 162.288 to 175.872 um             |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam.lef,             | new abstract (outline, pins,      | replaces release 1.4.1's          |
| aardwolf_jam_pins.csv         | obstructions over the L)          |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam.gds, netlists,   | new layout                        | replaces them, then runs its DRC, |
| aardwolf_jam.spef             |                                   | LVS and flat timing again         |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam_MODE_CORNER.lib  | new models, same modes and        | replaces the models; the transmit |
|                               | corners, same arcs; each          | arcs are up to 40 ps more         |
|                               | forwarded clock leaves 14.2 to    | pessimistic than the block at     |
|                               | 26.9 ps ahead of its port's       | 32GFC and SS, as release 1.4.1's  |
|                               | output registers (release 1.4.1:  | (section 13)                      |
|                               | 6.9 to 13.2 ps)                   |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam_MODE.sdc         | unchanged                         | nothing                           |
+-------------------------------+-----------------------------------+-----------------------------------+
| Register map, ID              | ID 0x4A4D200C; XT_INDEX [9:0];    | software keys on ID[15:8] = 0x20: |
|                               | captured entries hold TAG         | OX_ID = {TAG[5:0], XT_INDEX[9:0]} |
|                               | OX_ID[15:10] in [61:56], [62]     | (interface specification,         |
|                               | reads 0 (interface specification, | section 14.5)                     |
|                               | section 14.5)                     |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| Power, IR drop                | 106.4 mW in the 64GFC workload at | a larger supply budget for the    |
|                               | 0.8 ns against 92.8 mW (the       | block: the specification allows   |
|                               | tracker macros' specified power   | 118.3 mW; the block takes 0.81%   |
|                               | is twice a 256x64's); IR drop     | (VDD) and 0.90% (VSS) of its 1.5% |
|                               | 0.81% VDD, 0.90% VSS              | share                             |
+-------------------------------+-----------------------------------+-----------------------------------+
| Scan                          | same ports, 16 chains             | takes release 2.0's               |
|                               |                                   | ``scan_chains.txt``               |
+-------------------------------+-----------------------------------+-----------------------------------+

The figures are those of the derivative's layout (run 30); the release run (run 31) gives them for
the release.

15 Taking releases 1.4.2 and 2.0.1
==================================

Release 1.4.2 (level ``aardwolf_jam_fix``) takes release 1.4.1's place and release 2.0.1 (level
``aardwolf_jam_xlfix``) release 2.0's: the same functions with the seven faults of the Aardwolf-JAM
plan, section 19, mended. Each keeps the outline, pins and pin order of the release it replaces, and
``make signoff-fix`` writes their views into ``build/aardwolf_jam_fix/views/`` and
``build/aardwolf_jam_xlfix/views/``. What the top changes:

+-------------------------------+-----------------------------------+-----------------------------------+
| Item                          | Against release 1.4.1 or 2.0      | Top                               |
+===============================+===================================+===================================+
| Outline, pins, pin order,     | unchanged (release 1.4.2's        | nothing                           |
| aardwolf_jam_pins.csv         | abstract equals release 1.0's,    |                                   |
|                               | release 2.0.1's bundles release   |                                   |
|                               | 2.0's)                            |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam.gds, netlists,   | new layout                        | replaces them, then runs its DRC, |
| aardwolf_jam.spef, Liberty    |                                   | LVS and flat timing again         |
+-------------------------------+-----------------------------------+-----------------------------------+
| aardwolf_jam_MODE.sdc         | tx_rst_n has an arrival against   | the top's own constraints may     |
|                               | tx_ref in fc64 and fc32 beside    | keep treating tx_rst_n as an      |
|                               | its bound and hold cut            | asynchronous input                |
+-------------------------------+-----------------------------------+-----------------------------------+
| tx_rst_n                      | taken in at tx_ref edges: must be | the reset generator holds         |
|                               | held low for at least two tx_ref  | tx_rst_n low for two tx_ref       |
|                               | periods while tx_ref runs         | periods or more                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| Forwarded clocks at a         | at 32GFC the last phase ends      | nothing; the PCS sees no phase    |
| transmit reset                | whole, then low for 2 or 3 tx_ref | under 588 ps                      |
|                               | periods, then tx_ref              |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| Register map, ID              | the same addresses and IDs as     | software cannot tell a mended     |
|                               | releases 1.4.1 (0x4A4D030C) and   | block by its ID; the rate change  |
|                               | 2.0 (0x4A4D200C); LEDGER_XY now   | sequence needs no change          |
|                               | reads records plus R_RDYs owed    |                                   |
|                               | for frames lost before the core,  |                                   |
|                               | 0 to 8191                         |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| Scan                          | same ports, 16 chains; the AHB    | takes the level's                 |
|                               | slave's request flop is off the   | ``scan_chains.txt``               |
|                               | chains                            |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| Forwarded clocks against the  | release 1.4.2: 14.2 ps ahead to   | the top's timing of the transmit  |
| ports' output registers, SS   | 0.8 ps after; release 2.0.1: port | outputs at the PCS reads the      |
|                               | A 25.0 to 39.5 ps ahead, port B   | offsets from the level's timing   |
|                               | 59.7 to 66.0 ps ahead (release    | views                             |
|                               | 2.0: 14.2 to 26.9 ps)             |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+
| Power, IR drop                | 92.5 mW (release 1.4.2) and 106.8 | nothing: within the budgets of    |
|                               | mW (release 2.0.1) in the 64GFC   | releases 1.4.1 and 2.0            |
|                               | workload at 0.8 ns; IR drop 0.91% |                                   |
|                               | and 0.90%, the worse rail         |                                   |
+-------------------------------+-----------------------------------+-----------------------------------+

The figures are those of run 36 (``make signoff-fix`` on a clean checkout of commit a2d7683). Neither
level is signed off: each misses the mutant bar (Aardwolf-JAM datasheet, section Releases 1.4.2 and
2.0.1).
