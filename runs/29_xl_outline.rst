.. ============================================================
.. 29_xl_outline.rst  Release 2.0: plan review, first synthesis and outline
.. ============================================================

===================================================================
Run 29: release 2.0, the plan's review, first synthesis and outline
===================================================================

Release 2.0 (level ``aardwolf_jam_xl``) is release 1.4.1's function with each lane's exchange tracker
doubled to 1,024 exchanges in two fakeram_256x128 (Aardwolf-JAM plan, section 18). Section 18 was
committed (f167b78) before the derivative's RTL; this record gives its review, the first synthesis of
the RTL and the outline that synthesis set.

1 Review of section 18
======================

A reader with no part in section 18 broke it from the statement of work, the design review and the
plan; the cases, their fixes and their covering runs are design review section 7 (X1 to X9). The
reader ran no simulation, synthesis or layout. The read-modify-write was read in the RTL and checked
with a small model of the arbiter's timing over every sequence of six frame gaps from 4 to 10 cycles
(117,649 sequences): no frame took a stale word. What changed before the layout:

- X1: the die estimate of section 18.4 used the specification's 14,300 um2 of cells and macros, where
  the section's own forecast was about 14,840; the margin under the 33,500 um2 goal is stated from
  the first synthesis (below).
- X3: the floorplan script would have centred port B's register files in the taller left arm, 10.8
  um north of release 1.0's place; they keep release 1.0's place (``flow/macros.tcl``).
- X4: the room on the mailbox write strobe is a maximum delay of clk_core's period less 50 ps from
  the strobe's register, read by the layout stages alone (``constraints/xl/strobe_room.sdc``); the
  judge at placement and the final reports time the full period.
- X5: the interface specification gives release 2.0's differences (sections 9, 14.2 and 14.5).
- X6: the merge window is four to seven cycles, not up to eight; the bench and the tracker mutants
  cover it (run 28).

2 First synthesis
=================

``make xl-synth THREADS=8`` on the derivative's patched sources (release 1.3's sources with the
patches of releases 1.1, 1.3, 1.4.1 and ``xl/xl_rtl.patch``), at the low-power revision's 800 ps with
its constraints, against the same command on release 1.4.1's sources:

+--------------------------------------+----------------------+----------------------+
| Figure                               | Release 1.4.1        | Release 2.0          |
+======================================+======================+======================+
| cells, macros included               | 44,048               | 46,493               |
+--------------------------------------+----------------------+----------------------+
| flip-flops                           | 14,285               | 14,955 (+335 a lane) |
+--------------------------------------+----------------------+----------------------+
| clock gates                          | 248                  | 248                  |
+--------------------------------------+----------------------+----------------------+
| standard cell area                   | 7,180.5 um2          | 7,592.4 um2          |
+--------------------------------------+----------------------+----------------------+
| macro area (LEF)                     | 4,328.4 um2          | 7,137.3 um2          |
+--------------------------------------+----------------------+----------------------+
| worst clk_core slack, ideal clocks   | -38.6 ps             | -35.0 ps             |
+--------------------------------------+----------------------+----------------------+

The synthesis summary's cell area (14,443.5 um2) counts the macros by their Liberty area; the
floorplan counts their LEF area, 286 um2 more. The worst clk_core paths of both are in the credit
engine, the transmit FIFO and the counters, not the tracker; placement repair closes them (run 30).

3 Outline
=========

The height is set by the east edge's stack (lane AB's tracker pair, both ledgers, the register
strip), 185.76 um on whole rows. A first floorplan took the width from the synthesis summary's area,
174.96 um, and came to 54.1% of the L core, since the summary counts the macros' Liberty area; the
width was set again from the floorplan's own count:

+------------------------------+----------------------+----------------------+
| Figure                       | First try            | Kept                 |
+==============================+======================+======================+
| die                          | 174.960 x 185.760 um | 177.876 x 185.760 um |
+------------------------------+----------------------+----------------------+
| bounding box                 | 32,501 um2           | 33,042 um2           |
+------------------------------+----------------------+----------------------+
| L core                       | 27,231.7 um2         | 27,767.1 um2         |
+------------------------------+----------------------+----------------------+
| utilization (cells, macros)  | 54.1%                | 53.0%                |
+------------------------------+----------------------+----------------------+

The kept outline is 1.4% under the specification's goal of 33,500 um2. The notch is release 1.0's,
54.756 x 82.08 um, 44% of the height. The placed layout of the first try was not taken further.
