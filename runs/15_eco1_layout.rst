.. ============================================================
.. 15_eco1_layout.rst  Release 1.1 ECO on the release 1.0 database
.. ============================================================

=================================================
Run 15: release 1.1 ECO on the release 1.0 layout
=================================================

Release 1.1 sets ERROR.TX_OVERFLOW_A and TX_OVERFLOW_B for every beat that a full transmit FIFO drops
and reads ID revision 0x02 (interface specification, section 14.2). The change was made on the
release 1.0 routed database, as the Aardwolf-JAM plan, section 14, describes. The figures below come
from ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit b2ffa8d beside the
specification folder, which rebuilt release 1.0 from its RTL, signed it off under the release bars,
and then built and signed off the ECO on that database under the same bars. The run took 1 h 44 min with THREADS = 8 on 15 cores.

1 Patch
=======

``eco/eco1_rtl.patch`` makes the transmit FIFO's overflow flag toggle with each dropped beat and sets
the ERROR bit on each change of its level, and moves the ID revision to 0x02. The patched RTL was
synthesized with the release 1.0 script. ``scripts/eco_patch.py`` compared the release 1.0 routed
netlist with it at 16,007 end points and found six changed, exactly the registers that the patch
names: the two FIFO overflow flags, ERROR.TX_OVERFLOW's two set pulses and bits 8 and 9 of the
register read stage, which carry the ID revision. Bit 8 got one AND2 with the routed design's ID
address decode, bit 9 one XNOR2, and the four overflow end points small new cones. No register was
added or removed, so the scan chains of 1.0 stand.

A first patch took the new cones of the read stage whole (34 cells for bits 8 and 9) and cost the
read path 30 ps, which made it the block's worst setup path at +43.1 ps. Looking first for one gate on
the old logic brought the patch to 11 cells, and the worst setup slack of fc64 at SS back to that of
release 1.0.

2 Layout
========

``flow/eco_change.tcl`` took the release 1.0 final database, placed the 11 new cells beside the cells
they connect to with every other cell locked, removed the four cells that the change left unread, put
back under their own names the fillers where no new cell stood (17 gave way), filled the gaps, and
routed again the nets whose pins changed. The stage took under two minutes on eight threads, and the
router left no violation.

The tables below were written by ``make eco-record`` (``scripts/eco_record.py``) from the two
sign-off reports of the release run, the patch and the layout stage's log. The logic cell count is that
of the synthesized netlist, as the sign-off counts it.

.. include:: 15_eco1_tables.rst

3 Checks
========

The verdicts of the two sign-off runs, and the ECO's frozen, goals, equivalence and lock items as its
report holds them, are below.

::

    SIGNOFF PASS aardwolf_jam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aardwolf_jam_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    frozen pass placement: 0 changes
    frozen pass clock_tree: 0 changes
    frozen pass pins: 0 changes
    frozen pass pin_order: 0 changes
    frozen pass outline: 0 changes
    frozen pass listed: 0 frozen.except names that match no change
    goals pass cells_added: 11 (at most 11)
    goals pass cells_removed: 4 (at most 4)
    goals pass cells_moved: 0 (at most 0)
    goals pass cells_resized: 0 (at most 0)
    goals pass nets_rerouted: 34 (at most 62)
    equiv pass registers: 14283 of 14283 registers' next states proved equal to the synthesised netlist
    rtl pass registers: 14272 of 14283 registers' next states proved equal to the RTL
    rtl pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
    lock pass files: 0 of 29 locked files are missing or changed


The sign-off of ``signoff/aardwolf_jam_eco1.toml`` proved the ECO netlist equal to the new synthesis
(equiv) and to the patched RTL (rtl). Eleven registers' next states against the RTL rest on the rtl
check's 64 random runs, which found no difference. It held placement, clock trees, pins, pin order and outline to
the release 1.0 database (frozen), with the four removed cells excepted by name. Every own check of
the project ran on the ECO layout through ``make signoff-scripts-eco`` with its bad case. The 1.1 views
were built into ``build/aardwolf_jam_eco1/views/``, and ``make eco-views-compare`` found the abstract
(size, pins, pin shapes, obstructions) and the pin order file equal to release 1.0's.

4 Not checked
=============

The macros' timing and power remain estimates from their typical-only views, as in release 1.0. The
bench cannot show that a W1C clear in the same clk_core cycle as a drop leaves the bit set, because no
pin shows that cycle (run 14). The ECO reran no hold or setup repair, so any path through the new cells
stands as the router left it; the sign-off slack above covers every path.
