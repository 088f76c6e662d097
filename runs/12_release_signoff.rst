.. ============================================================
.. 12_release_signoff.rst  Release sign-off from a clean checkout
.. ============================================================

==============================================
Run 12: release sign-off from a clean checkout
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit f417ea1, with an empty
build folder and eight threads. It synthesized the RTL, built the layout from the fixed outline to
GDS with the scripted ECO, ran the whole sign-off command and then every own check of the project. It
took 59 minutes. The sign-off command's verdict was SIGNOFF PASS, and every own check passed, each bad
case failing as it must.

1 Sign-off summary
==================

The summary lines of the sign-off command were as follows, with the lock line's folder name left
out: the lock folder was not beside the checkout, so the lock check compared nothing.

::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no [lock folder], so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4        PASS  crossings    13 of 13      PASS  exceptions   3 of 3
    PASS  size         2 of 2        PASS  lvs          7 of 7        PASS  constrained  26 of 26
    PASS  grid         7 of 7        PASS  rtl          7 of 7        PASS  clocks       63 of 63
    PASS  design       14 of 14      PASS  power        7 of 7        PASS  sdc          33 of 33
    PASS  structure    7 of 7        PASS  routing      6 of 6        PASS  drc          3 of 3
    PASS  bench        19 of 19      PASS  slack        66 of 66      PASS  ir           2 of 2
    PASS  equiv        6 of 6        PASS  corners      14 of 14      PASS  gatesim      24 of 24
    PASS  macros       15 of 15      PASS  parasitics   3 of 3        PASS  mutants      2 of 2
    PASS  electrical   19 of 19      PASS  coverage     3 of 3        PASS  goals        2 of 2
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aardwolf_jam: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock comparison needs the specification's lock folder beside the project, which a clean checkout
elsewhere does not have, so it was not applicable here. It is run by ``make ci`` in the project's
place.

2 Timing
========

The worst paths of each mode at the slow corner, and the worst hold over every corner, were as
follows.

::

    setup/fc64/SS   +73.5 ps  u_regs.g_count[5].value[2] to u_regs.g_count[5].value[31]/D
    setup/fc32/SS   +73.5 ps  the same path
    setup/shift/SS    0.0 ps  u_txclk_a.tx_div to scan_lockup_15_0/D
    hold/fc64/FF    +12.5 ps  u_lane_ba.u_rx_fifo.stage_beat[85] to u_lane_ba.u_rx_fifo.rd_head_gray[3]/SI
    hold/fc32/FF    +12.5 ps  the same path
    hold/shift/FF   +12.5 ps  the same path
    output_setup/fc64/SS  +190.7 ps  u_lane_ab.trig_q[0] to trig_ab[0]

In shift the divider's scan output reaches the lockup latch at the head of chain 15's transmit part
through nine hold buffers, and the latch borrows into its transparent phase, so its data check is met
at exactly 0 ps. The command passes it, and reports a setup slack of 0 in shift. The setup figure of
the functional modes is a statistics counter's carry chain.

3 Clocks and power
==================

The project's clock report gave the insertion and skew below at SS, in ps, in fc64. The transmit
clocks in every mode are in run 13.

::

    clock       sinks corner     max_ps   min_ps  skew_ps  max_lim skew_lim  result
    clk_core    12565 ss          256.5    228.9     27.6      350       80  pass
    hclk           84 ss          114.1    110.2      3.8      350       80  pass
    rx_clk_a      606 ss           98.2     94.1      4.0      350       80  pass
    rx_clk_b      606 ss          101.8     95.8      6.0      350       80  pass
    tx_ref         50 ss          208.3    206.9      1.4      350       80  pass
    tx_clk_a      190 ss          219.1    200.1     19.1      420       80  pass
    tx_clk_b      190 ss          224.7    198.2     26.5      420       80  pass

The static IR drop and the power in the workload run were as follows.

::

    drop/VDD   0.874 % (at most 1.5), 6.12 mV at u_lane_ab.u_tx_fifo.u_ram_hi.u_macro
    drop/VSS   0.939 % (at most 1.5), 6.58 mV at u_lane_ba.u_rx_fifo.u_ram_lo.u_macro
    total      111.3 mW on the run test=workload, mode fc64, corner TT

Both rest on the macros' typical-only Liberty power and are estimates.

4 Own checks
============

The own checks that followed all passed, and each bad case failed as it must:

::

    own checks passed: check-floorplan check-floorplan-bad check-clocks check-clocks-bad check-slvt
    check-slvt-bad scan-flush scan-flush-broken xcheck xcheck-bad xcheck-netlist races races-bad
    rate-record rate-record-bad tx-clock-report tx-clock-report-bad check-views check-views-bad

Their main lines were:

::

    check_floorplan: all passed (outline 164.268 x 164.160 um, utilization 52.8% at RTL freeze)
    PASS slvt share: cells 52730: RVT 48855, LVT 2870, SLVT 1005 (1.9%, limit 28%)
    scan flush: 16 passed, 0 failed
    XCHECK PASS (RTL and routed netlist)
    races: build/races/rtl/races.trace and build/races/timed/races.trace agree in 62121 samples
    rate_record: PASS, 40 rows from 5 logs
    PASS tx clock report: 36 clock rows and 12 offset rows within their limits

The rate-change table is in run 07 and the transmit clock tables in run 13.

5 Release bars
==============

After ``runs/signoff.csv`` from this run was committed (b39b9ea), ``signoff run
signoff/aardwolf_jam.toml --release`` ran in the same checkout on the same layout, with nothing
rebuilt. It took 27 minutes, and every check gave the figures above again. Its verdict was:

::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS aardwolf_jam: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run. No [[rebuilt]] view or [[fault]] is listed in the
configuration, so those checks had nothing to judge.
