.. ============================================================
.. 06_release_signoff.rst  Whole sign-off run from a clean checkout
.. ============================================================

==============================================
Run 06: sign-off from a clean checkout
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 090f93d. It synthesized the
frozen RTL, rebuilt the layout from floorplan to GDS with the scripted ECO, ran the whole sign-off
command and then the project's own checks. The bench, gate-level, coverage and mutant checks were run
again on the same layout at commit d6137a5, after bench fixes, and the crossings check at d778aa0,
after its scan-output entry was narrowed. The checks' summary lines of the whole run were:

::

    PASS  placement    4 of 4      PASS  slack        66 of 66    PASS  ir           2 of 2
    PASS  size         2 of 2      PASS  corners      14 of 14    PASS  power        7 of 7
    PASS  grid         7 of 7      PASS  electrical   19 of 19    PASS  drc          3 of 3
    PASS  structure    7 of 7      PASS  clocks       63 of 63    PASS  lvs          7 of 7
    PASS  design       14 of 14    PASS  sdc          33 of 33    PASS  routing      6 of 6
    PASS  equiv        6 of 6      PASS  constrained  26 of 26    PASS  macros       15 of 15
    PASS  rtl          7 of 7      PASS  exceptions   3 of 3      PASS  goals        1 of 1
    PASS  bench        19 of 19    PASS  coverage     3 of 3
    FAIL  gatesim      22 of 24    FAIL  mutants      1 of 2      FAIL  crossings    11 of 14

The three failures had these causes and outcomes in the reruns:

::

    gatesim   test=reset_tx from seed 2: the bench ended its loss window at a fixed time, while a
              port reopens only at the first beat that begins outside a frame (bench fixed)
              -> PASS  gatesim      24 of 24 items passed
    mutants   24 of 30 caught (bar 26); checks on the transmit FIFO's realignment added
              -> OPEN  mutants      1 of 2 items passed: 25 of 30 caught (signoff/pending)
    crossings the scan output of the chain that ends in a transmit domain had no entry (entry added)
              -> PASS  crossings    14 of 14 items passed

The main figures were setup +95.4 ps and hold +13.3 ps over every mode and corner, IR drop 0.87%
(VDD) and 0.94% (VSS), 111.0 mW in the workload (macro power from typical-only views, an estimate),
no router violation, and 44,178 synthesized instances. They are in ``runs/signoff.csv``.

The project's own checks passed (floorplan, clock report in all three modes, SLVT share 2.1%, scan
flush of all 16 chains, four-state check of the RTL), and each of their bad cases failed as it must,
except one. The four-state check of the routed netlist found scan_out[3] and scan_out[5] unknown
after every reset, because those chains end in data registers without reset. The item is listed in
``signoff/pending``.
