.. ============================================================
.. design_review.rst  Plan review cases, fixes and coverage
.. ============================================================

=====================================
Aardwolf-JAM design review
=====================================

1 Review
========

Each case below is one in which the plan, as first written, failed when read against the requirements.
R1 to R10 came from the first reading, C1 to C6 from a second reading of the plan after those fixes.
Every fix is now part of the Aardwolf-JAM plan and the Aardwolf-JAM interface specification.

Bench runs are named by their planned names (workload, fc32, recovery, ledger, reset_core, reset_ahb,
reset_rx, reset_tx, rate, regs). The message model and the engine model are the two Murphi models of
the credit engine, both run by ``make model``. The message model runs port A, the jammer and port B
message by message, and the engine model runs one direction of the engine and its ledger cycle by
cycle.

2 Cases
=======

The cases are listed below with their severity, the fix, the run that covers them and the commit of
that run's last pass. Bench runs, checks and sign-off items last passed in the release run of release
1.1 (run 15), for release 1.0 and, with the patched testbench, for release 1.1, and the two models in
``make model`` at the commit given.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 29 16 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Last pass
   * - R1
     - At 32GFC a beat is read only every 2.65 core cycles, so the key is complete near cycle 9. The SOF
       beat reaches the decision point first and takes the previous frame's action.
     - high
     - The receive FIFO holds an SOF beat until three more beats are stored, then reads all four on
       consecutive cycles.
     - fc32 run (minimum frames back to back, SOF in either word, every action), latency in workload
       and fc32
     - b2ffa8d
   * - R2
     - At BB_SC_N = 1 both frames of one interval are dropped. The receiving port concludes none lost and
       the sender loses two credits for good.
     - high
     - Drops and withholds are refused at 2^BB_SC_N - 1 losses per interval, at the login BB_Credit, at
       BB_SC_N = 0 and before the first BB_SCs or BB_SCr. Intervals restart at each forwarded BB_SC.
     - message model, engine model, recovery run (each refusal case)
     - b2ffa8d (models 2e6e8f4)
   * - R3
     - rx_rst_a_n alone clears the write pointer of a receive FIFO whose read pointer is 34, and the core
       reads 27 stale beats. The transmit FIFO fails the same way.
     - high
     - Each FIFO is reset as one unit, either side clearing both pointers, with no movement until both
       sides are released.
     - reset_rx, reset_tx, reset_core (no stale or repeated beat)
     - b2ffa8d
   * - R4
     - core_rst_n clears the core copy of the mailbox toggle, and the held write executes again at
       release. An access answered ERROR in reset also executes afterwards.
     - high
     - Four-phase mailbox whose core half is reset only by hresetn. During core reset it answers with an
       error flag and performs nothing.
     - reset_core, reset_ahb (no replay, ERROR in reset, access right after release)
     - b2ffa8d
   * - R5
     - The rate change held tx_rst_n, which stopped the divider, so the mux never switched. A lone
       core_rst_n reset CTRL.RATE and changed the line rate under traffic.
     - high
     - The rate bit lives in each clock generator on tx_ref, reached by request and acknowledge and
       reset only by tx_rst_n. The divider always runs and a rate change holds traffic, not resets.
     - rate run (both directions), reset_core at 32GFC, reset_tx (back to 64GFC)
     - b2ffa8d
   * - R6
     - Macro pins are M4 on the left edge and M4 is horizontal. Facing them north needs R90, which the
       placer refuses and which leaves the pins without access.
     - high
     - Macros are placed R0, MY, MX or R180 only, upright, pin edge toward the logic.
     - floorplan check (macro orientation), global route
     - b2ffa8d
   * - R7
     - The left arm is a fifth of the L but held a third of the content. Lane BA's two stacked macros need
       84 um of height, more than the arm's H/2.
     - high
     - The left arm holds port B, and lane BA's matcher and exchange macros move to the upper block.
     - floorplan check (utilization, density per region), global route
     - b2ffa8d
   * - R8
     - The block took the whole 3% IR budget, but the exerciser grid above it adds its own drop.
     - medium
     - 1.5% for the block's grid from its M9 pins, 1.5% for the exerciser top. M5 straps cross each
       macro's M4 supply strip.
     - sign-off ir at 1.5%
     - b2ffa8d
   * - R9
     - Rule registers in a register file at the top edge put 1,536 nets (2,304 at 12 rules) across 100
       to 120 um, each needing transport registers.
     - medium
     - Every unit holds its own registers on a 32-bit register bus, so only the bus crosses the L.
     - first synthesis cell count, placed timing between regions
     - b2ffa8d
   * - R10
     - 64GFC over 10 km with full frames keeps about 313 frames awaiting R_RDY. A 256-record ledger
       silently skipped actions from the 257th frame on.
     - medium
     - Sixteen records per word give 4096 per direction, with head and tail words in flops.
     - ledger run (more than 256 outstanding, a withhold among them)
     - b2ffa8d
   * - C1
     - HOLD stopped the receive write sides between frames while R_RDYs for forwarded frames were still
       owed. Those R_RDYs were lost and the senders came out of the rate change short of credit.
     - high
     - Ordered sets keep flowing under HOLD. The write sides stop only when no forwarded frame's R_RDY is
       outstanding. Frames starting under HOLD are discarded and counted, and software stops frames at
       the ports first.
     - rate run
     - b2ffa8d
   * - C2
     - A withhold passed the limit check when its frame was forwarded, but its R_RDY came back in a later
       BB_SCr interval that already held 2^BB_SC_N - 1 deletions.
     - high
     - A second check at deletion time forwards the R_RDY and counts a refusal when the interval is
       full. The models showed that this check also needs SEEN_SCR of the direction and no taint,
       because before the first BB_SCr, or after a port reset that met open losses, the engine cannot
       tell what recovery will restore.
     - recovery run, message model, engine model
     - b2ffa8d (models 2e6e8f4)
   * - C3
     - CRC regeneration gave a frame that arrived damaged and was then corrupted a fresh, valid CRC, so
       the far port accepted it.
     - high
     - No regeneration. A corrupted frame's CRC is XORed with the CRC difference of the change, so its
       CRC state is kept.
     - workload run
     - b2ffa8d
   * - C4
     - With sixteen records per word, a push that fills the tail word and a pop that empties the head
       word in one cycle need a read and a write of the single-port ledger macro together.
     - high
     - Prefetched next head word, buffered full tail word, reads first, buffered write in the next free
       cycle, bypass when head reaches tail.
     - ledger run, engine model
     - b2ffa8d (models 2e6e8f4)
   * - C5
     - Frames and R_RDYs lost during a lone receive or transmit reset were never counted, so later drops
       could take an interval past what recovery restores.
     - medium
     - Receive ports are closed during a transmit reset and reopen at a frame boundary. After any port
       reset, drops and withholds are refused until the next BB_SCs or BB_SCr. The message model showed
       that a port reset meeting an open loss can leave the ports short of credit for good. Such a
       reset sets TAINT, and drops, withholds and deletions then stay refused until a link reset or a
       BB_SC_N write.
     - reset_tx, reset_rx, message model, engine model
     - b2ffa8d (models 2e6e8f4)
   * - C6
     - After LR or LRR the ports restart their credit, but stale ledger records survived. A stale
       WITHHOLD then deleted an R_RDY that no recovery would restore.
     - high
     - LR or LRR clears both ledgers, the loss and interval counts, and the SEEN and TAINT flags. It
       wins over every other engine event of its cycle.
     - recovery run, message model, engine model
     - b2ffa8d (models 2e6e8f4)

3 Release 1.2, 1.25 GHz grade
=============================

The cases below come from a reading of the plan's section 15 (release 1.2, clk_core at 800 ps) against
the specification, the locked limits of both grades, the release 1.0 sign-off of run 15 and the grade's
synthesis and layout stages as far as they had run. Their fixes were taken into the plan's section 15,
and the last pass of each is the release run of commit 34eec93 (run 18).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 29 16 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Last pass
   * - G1
     - Section 15.5 moves only the latch's clock pin onto its launching flop's net. The latch stays
       where the stitching put it, 66 to 100 um from that flop (scan_lockup_15_2 at (35.5, 83.2) um,
       its launching flop u_lane_ab.u_rx_front.in_data[5] at (56.2, 4.3) um). In the grade's clock
       tree stage the clock reaches scan_lockup_15_2 at 137.9 ps, the latest rx_clk_a sink, where the
       same report of release 1.0 ends at 99.7 ps. rx_clk_a, rx_clk_b and hclk read 90.0, 79.0 and
       75.5 ps of skew, each with a latch as its latest sink. After routing, the D nets of
       scan_lockup_14_2 and scan_lockup_15_2 carry repair buffers (rebuffer4720, load_slew4587). The
       latch clock arrives later than the launching flop's, not with it, and the clock tree check
       counts edge-triggered registers only, so it never sees this.
     - medium
     - Each lockup latch is placed beside its launching flop and legalized before its clock pin joins
       that flop's leaf net. Section 15.5 states the rule to be met: the latch clock arrives no later
       than the launching flop's at SS and FF, and no cell stands on the D net.
     - lockup report on the grade at SS and FF (fails where a latch's clock net is not its launching
       flop's, a cell stands between them, or a latch borrows), sign-off slack in shift
     - run 18: lockup report pass at SS and FF, no borrow, shift setup +1,576.5 ps
   * - G2
     - Section 15.4 passes a placement at -40 ps, but puts the gain from placement to sign-off at
       30.3 ps, so a passed placement is forecast to end at -9.7 ps. The gate reads the worst fc64 slack
       alone. Section 15.3 forecasts about +52 ps from synthesis and section 15.2 -12.7 ps from the
       classes, and the gate follows from neither. Hold buffers are only compared with release 1.0's
       4,110, so no count fails (the grade's stages have inserted 3,892 so far).
     - medium
     - Gate at -20 ps, which the 30.3 ps gain lifts to +10 ps, in fc64 and fc32, with the class table
       of the placement. Bound hold repair to at most 4,110 hold buffers. Setup after a hold repair
       on global routes is not gated, since the global route estimate read release 1.0 about 60 ps
       below its extracted layout.
     - the grade's placed timing stage, which fails below -20 ps (PLACE_SETUP_GATE_PS), grade path
       classes at PATH_CLASS_STAGE=3_place, hold buffer count in the grade's run record
     - run 18: placement +29.8 ps against the -20 ps gate, 3,718 hold buffers
   * - G3
     - Section 15.1 keeps release 1.0's skew figures, but sign-off's clock check holds every register
       on a port path within 5% of its clock's period of the mean arrival, which for clk_core falls from
       44.4 to 40.0 ps. clk_core has 46 such registers in fc64 (trigger registers, scan chain ends).
       Section 15.3 allows a 50 ps tree target and useful skew up to the 80 ps limit, so a trigger
       register moved by 45 ps meets the plan and fails sign-off. Release 1.0 read 6.4 ps.
     - medium
     - Add the 40 ps window for clk_core port registers to section 15.1. Keep those registers out of
       useful skew, and state the 80 ps limit as the spread of the whole domain, useful offsets
       included, at SS and FF in both rate modes.
     - sign-off clocks on the grade (port_skew for clk_core at most 40 ps), clock tree check on the
       grade
     - run 18: clk_core port registers within 6.8 ps of their mean (40 ps allowed)
   * - G4
     - Section 15.2 re-times clk_core paths and the hclk and clk_core crossings only. The constraints
       bound every crossing by the shorter period of its clocks, which is clk_core's for all twelve
       clock pairs (FIFO pointers and reset handshakes of both directions, the rate handshake), and
       bound the five reset inputs and six lockup latches by the core period, so all of them lose
       88.89 ps. Scan ports lose 66.7 ps (200 ps input delay). The layout stages time scan enable, and
       its path to u_lane_ab.u_rx_front.hold_beat[19] is the grade's worst setup path (+81.3 ps,
       SLVT inverters) although sign-off never times it. The AHB row joins two paths: +451.5 ps is
       ahb_hready into u_ahb.state[1], which does not change, and +409.2 ps the mailbox response.
     - low
     - Add rows for crossings and asynchronous inputs under the 800 ps bound and for scan enable in
       the layout stages, each with its release 1.0 worst and re-timed slack (for example scan_in[15]
       into u_txclk_a.u_sync_request.stage1, +272.6 ps, about +206 ps at 800 ps). Split the AHB row.
       Count the scan enable tree in the SLVT plan.
     - sign-off timing on the grade (constrained, slack)
     - run 18: sign-off constrained and slack pass at 800 ps
   * - G5
     - Section 15 says that sections 5 to 9 stand, so their derived figures read as the grade's, but
       they are at 888.89 ps. The 16 cycles are 12.8 ns, not 14.2 ns, and the 20-cycle limit is
       16.0 ns. At 64GFC the PCS fills 850/1250 = 68.0% of core cycles, not 75.6%, at 32GFC 34.0%,
       and a 32GFC beat arrives every 2.94 core cycles, not 2.65. The SOF hold costs up to 4.33 ns
       and 7.86 ns.
     - low
     - Add the grade's derived figures to section 15 as a table marked derived, and name the bench
       runs at 0.8 ns that measure them.
     - sign-off bench on the grade (clk_core applied at 0.8 ns, goal bench_throughput_pct at least
       100), pass-through latency on the grade
     - run 18: bench at 0.8 ns, throughput 100%, latency assertion met
   * - G6
     - Section 15 never says when the grade is complete. The specification asks, for the grade's own
       layout, sign-off in all three modes, the rate-change simulation, the report of each transmit
       clock's insertion and skew in both rate modes, and the hand-off views. Release 1.0's timing
       model is at 888.89 ps and cannot stand for the grade, and the lockup report that section 15.5
       relies on is not among the project's checks.
     - medium
     - Add a section 15.6 that lists the completion: SIGNOFF PASS of the grade's configuration, the
       checks of section 13 and the lockup report on the grade's layout, the transmit clock report in
       both rate modes, and views built from the grade's layout whose pins match release 1.0's.
     - make signoff (the grade's sign-off run and its own checks with views-compare), lockup report
       added to the grade's checks
     - run 18: SIGNOFF PASS and 23 own check targets passed

4 Release 1.3, low-power revision
=================================

The cases below come from a reading of the plan's section 16 (release 1.3, gated macro clocks) against
the specification, the rest of the plan, the interface specification's sections 16 and 17, the locked
limits, the revision's RTL patch, the flow's macro clock gate step, the clock report and the gate
mutant check, by a reader who had no part in the section, with timing queries on the revision's third
build and on release 1.2's routed layout (run 19). Their fixes were taken into the plan's section 16,
the interface specification's section 16.1, the flow and the checks, and the last pass of each is the
release run of commit 3bc9934 (run 20), which rebuilt run 19's fourth build exactly.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 29 16 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Last pass
   * - L1
     - Section 16.3 said that the macros' clocks arrive with their registers', the gate as strong as
       the buffer it replaces. At SS into the pin's 25 fF the kit's ICGx4 takes about 56 ps against
       43 ps for BUFx6f and 34 ps for BUFx12f, and the gates were hung on the leaf feed net: in the
       third build the macro clock pins came 26 to 40 ps after the clk_core registers' mean (38 to
       46 ps on the transmit trees), the clock report's latest clk_core sink read 282.1 ps against
       release 1.2's 261.1 ps with 49.1 ps of skew, and the hold buffers at macro inputs rose.
     - medium-high
     - Hang each gate one tree level higher (on the net that feeds the leaf feed's driver, below the
       port) and place it beside its pin. State the gate's delay and its effect on the macro read,
       macro input and enable paths in section 16.3.
     - clock report on the revision (latest sink and skew per domain, macro pins counted), sign-off
       slack, hold buffer report
     - run 20: clk_core macro pins -8.5 to +13.5 ps from their registers' mean, latest clk_core
       sink 260.6 ps, skew 27.8 ps; hold buffers 2,441
   * - L2
     - Section 16.3 said that each gate stands beside its macro's pin. The flow put the gate at the
       pin's corner, inside the macro's halo, and legalization moved some up to 20 um, next to the
       other register file's pin.
     - medium
     - Place the gate just outside the halo, level with the pin on the macro's nearest edge, and
       stop the clock stage if a legalized gate lies more than 10 um from its pin.
     - clock stage of the revision (gate distances in its log)
     - run 20: farthest gate 3.5 um from its pin
   * - L3
     - The gates' test enable is scan_en or test_mode, so in capture every gate is forced open and no
       scan pattern exercises a gate's enable: a gate held shut on the ledger escapes scan test, and
       the interface specification said that in shift the memory content follows the accesses as in
       function, while the enables then come from shifting flops.
     - medium
     - Kept as designed: the interface specification's section 16 opens every clock gate under
       test_mode, and the revision follows it. Section 16.1 now says that a capture does not exercise
       the gates' enables, which the functional tests and the gate mutant check cover, and that the
       macro content is undefined after shift.
     - gate mutant check (held shut and missing-access mutants fail functional runs; no-override
       mutants fail the test mode assertion)
     - run 20: gate mutant check, 21 of 21 caught
   * - L4
     - The RTL patch also gates five register banks of each exchange tracker, but section 16 named
       only the macro gates, its survey showed the trackers ungated, its rows summed to 14,014 of
       14,279 flip-flops, its bound of 1.7 mW did not match the table's -1 to -2 mW, and no check
       covered the bank gates: a bank gate held open changes no output.
     - medium
     - Describe the bank gates in sections 16 and 16.3 and in the interface specification's section
       16.1, survey the revision's own synthesis with every flip-flop counted, add an assertion for
       each bank gate and seven bank gate mutants to the gate mutant check.
     - gate mutant check (bank gate mutants), sign-off power of the gated netlist
     - run 19 build 2: power 92.91 mW against 94.15 mW; run 20: gate mutants 21 of 21
   * - L5
     - The clock report counted the macro clock pins behind gates but never judged the count: a pin
       bypassing its gate, or one left without a clock, still passed, and the gate was found only as
       the pin's direct driver.
     - medium
     - Hold the counts to the layout's (22 macro clock pins in every release, 22 behind gates in the
       revision), find the gate through buffers, and add a bad case that puts one macro pin back on
       its gate's clock net.
     - clock report and its gate bad case on the revision
     - run 20: 22 of 22 behind gates; the bad case reads 21 and fails
   * - L6
     - Section 16.2 forecast measures 3 and 4 at -1.5 to -3 mW. The first build's sign-off showed
       measure 1 alone: macros 71.46 mW against 71.48 mW forecast, and nothing from measures 3 and 4,
       which that build did not hold.
     - low
     - Record each measure's figure, before and after, from its own build (run 19), beside the
       forecast.
     - sign-off power of each build
     - run 19: builds 1 to 4; run 20: 92.79 mW
   * - L7
     - Section 16.4 opened by saying that section 4.4 calls the rate registers unscanned after 4.4 had
       been corrected; measure 1 cited a section for the tracker's enable that only the RTL's comment
       holds; section 16.5 said that placement does not time the gates' enables, although the gates
       are in the netlist from synthesis.
     - low
     - Word section 16.4 as the reconciliation of the former 4.4, cite the RTL for the enable, and
       say in section 16.5 that placement times the enables with ideal clocks but not the gates'
       move beside the macros and their earlier clock.
     - reading of section 16
     - this review

5 Release 1.4, spare-cell base and metal-only change
====================================================

The cases below come from a reading of the plan's section 17 (the spare-cell base and release 1.4)
and of the interface specification's trigger mute (sections 6.3, 14.2, 14.5 and 15) against the
specification, the rest of the plan, the locked limits, the spare insertion, the RTL patch, the patch
script's spare paths and the change stage, by a reader who had no part in either section. The reader
compared the base's and the change's DEF layer by layer, measured every standard cell's distance to
the clusters, and proved the change's 40 end points against the new synthesis with test_mode held at 0
and free, with a bad case that swaps the lanes. Their fixes were taken into the plan's section 17 and
the patch; the last pass of each is the release run (run 23).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 29 16 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Last pass
   * - S1
     - The plan said that the change's nets route below M7, so V6 to M9 keep the base's shapes. The
       change layouts added M7 wires and V6 vias on 23 nets, and with the router's top layer at M6 every
       M7 wire of the base was gone (1,752 nets routed anew, 159 of them clock nets).
     - high
     - Nine attempts, each in run 22; the layout keeps the one that holds every other net dont_touch
       and lets the changed nets keep their wires, where 18 changed nets take new M7 wires and V6
       vias and no other wire moves. Section 17.7 gives them and the remedy not tried. Open: the
       frozen check's V6 and M7 items and the mask report fail on release 1.4.
     - frozen check (layers V6 to M9), mask change report
     - run 23: fails on V6 and M7 only; M8, V7, V8, M9 and the base layers unchanged
   * - S2
     - Section 17.4 costed a change at a gate and its wire, 20 to 30 ps, against the 40 ps margin. The
       ID bit path lost 51.6 ps with its OR2 spare 4.3 um away: the gate, and the decode's new load on
       the address flop that starts the path. On the base's worst path (+37.9 ps before its last
       repair) the same change would miss by about 14 ps.
     - high
     - Section 17.4 now counts the gate, its wire and the load on the path's existing drivers (about
       52 ps measured) and says which paths the margin covers. The ID path was not moved to a later
       stage.
     - sign-off slack in fc64 and fc32
     - run 23: sign-off slack of release 1.4
   * - S3
     - The patch took its signatures with test_mode held at 0, so the core reset without its test-mode
       bypass counted as the same net as the core reset: with such a net on the mute bit's clear, all
       40 end points proved equal at test_mode 0, but with test_mode at 1 and core_rst_n low MUTE would
       not clear, against interface specification sections 14.5 and 16. Sign-off's equivalence compares
       only at test_mode 0. The layouts built had picked true core reset nets.
     - medium
     - The change's patch holds only scan_en; the test-mode bypass stays in the signatures, so no net
       that differs in test mode is taken for another.
     - the patch of the release run (make eco2-patch); the reader's cone proof with test_mode free
     - run 23: patch with scan_en held alone
   * - S4
     - Section 17.3 said that a used spare flop holds its functional load of the last capture after
       shift. With its scan enable tied low it loads its functional data on every shift edge from
       shifting flops, so a pattern generator sees it unknown, and through the mute bits the 32 pulse
       registers and read data bit 0 capture unknowns: the change's faults escape scan test.
     - medium
     - Section 17.3 states the loss and how a test program clears the flops (core_rst_n low for a
       capture cycle). Stitching them into a chain was not done; it is listed for the next base
       (section 17.9).
     - scan flush (the chains as the base's), reading of section 17.3
     - run 23: scan flush of release 1.4
   * - S5
     - Section 17.6 laid the and2 shortage on the +0x204 decode. Only 8 of the 16 and2 spares are the
       decode and read select; the other 8 and a nand2 rebuild the whole bit-0 read OR of mb_rdata[0]
       and leave 5 base cells unread, where two cells would do, and the farthest spare (31.6 um) is in
       that rebuild.
     - medium-low
     - Section 17.6 corrected. The patch script still copies the read cone; trying the old net OR'ed
       with the new registers' terms first is listed for the next change (section 17.9).
     - the patch's counts (patch.json)
     - run 23: 40 spares, 16 and2
   * - S6
     - Section 17.2 said that every cell lies within one pitch (24 um) of a cluster, and section 17.8
       gave no figure for reach. 117 standard cells lie farther; the farthest, _047108_ at (53.4,
       121.0) um, is 28.2 um from cluster 21, beside the two points dropped on the middle macro column.
     - low
     - Section 17.2 gives the measured 28.2 um and the cause; the spare cell report holds the farthest
       cell to 30 um; more clusters there are listed for the next base.
     - spare cell report (reach) and its bad case
     - run 23: 28.2 um against 30 um
   * - S7
     - Section 17.6 cited a section 17.9 that did not exist, 17.4 cited worst paths by class in 17.8,
       the run records named did not exist yet, the 17.6 figures were from an earlier build, and
       section 17 gave no reason for 936 idle spares and 5 unread cells.
     - low
     - Section 17.9 written, the references and figures brought to the kept build, runs 21 and 22
       written, and section 17.2 gives the reason.
     - reading of section 17
     - this review

6 Release 1.4.1, the base's second revision
===========================================

The cases below come from a reading of the plan's section 17.10 (the base's second revision, written
before its layout) against the statement of work, plan sections 4.3, 12 and 17.1 to 17.9, the locked
limits and the implementation it describes (the clock stage's forwarded clock tap, the spare
insertion, the routing room, the change stage, the chain table and the transmit clock report), by a
reader who had no part in it. The reader parsed release 1.4's base and the revision's first placed
DEF and reports; no timing, flow or simulation was run for the review. Each fix went into the flow or
section 17.10 before the revision's kept build (run 25) and the change (run 26); the last pass of each
is the release run (run 27).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 29 16 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Last pass
   * - T1
     - The forwarded clock tap stopped the clock stage unless the root net had exactly one first tree
       buffer. In release 1.4's base port A's root drives two (above 16 and 51 of its 67 output
       registers), as did port B's in release 1.0: the stage would have stopped there.
     - high
     - The tap is the first tree buffer above most of the port's output registers, the split logged;
       tried on release 1.4's base, where it takes the buffer above 51 (run 25).
     - clock stage log, transmit clock report
     - run 27
   * - T2
     - Section 17.10 gave the transmit outputs' hold as over 150 ps, the SS figure; at FF, the hold
       corner, release 1.4's base had 76.5 ps (A) and 86.4 ps (B), from which the tap takes about
       30 ps. A top integrated with release 1.3's or 1.4's views loses that margin, and releases 1.4
       and 1.4.1 share level names and ID 0x03.
     - high
     - Section 17.10 gives the measured FF hold (54.3 and 55.2 ps) and the forwarded clocks' move at
       SS and FF; integration section 13 states the new arcs and that release 1.4.1's views replace
       1.4's. The ID is the released change's (locked patch) and stays 0x03: the two releases differ
       in layout and views only, which integration section 13 names.
     - sign-off hold at FF, views check and comparison
     - run 27
   * - T3
     - Used spare flops on a chain would fail the floorplan check (it wanted every spare flop's scan
       pins tied low and its chain walk skipped spare flops), and two on one 890-flop chain would
       break its balance of at most 1; the flush would take the base's chain table.
     - high
     - The floorplan check takes a used spare flop as a scan flop; the twin is taken on a chain of
       the least length within 30 um; the change writes its own chain table, which the stage copies,
       and the flush with the base's table must fail on exactly the rewired chains.
     - floorplan check, scan flush, scan flush with the base's table
     - run 27
   * - T4
     - Section 17.10 said "nearest scanned register of its domain", dropping section 17.3's "behind
       the same gate or none"; an unscanned reset synchronizer on the transmit mux's root net could
       be taken.
     - medium-high
     - The text restored: the register shares the spare flop's clock net in the new synthesis (the
       patch's list) and is on the base's chain table, which holds no reset synchronizer or transmit
       clock generator flop; the stage stops where none is. The new hop into the twin shares its
       leaf clock net and is timed in shift by the sign-off.
     - sign-off shift hold and setup, change stage log
     - run 27
   * - T5
     - Nothing in section 17.10 made a changed net keep its M7 wiring: 9 of release 1.4's changed nets
       have M7 wire in the base, and the router with M6 as its top layer routes such nets anew.
     - medium
     - The router's top layer stays M7 while M7 and V6 are blocked but round the changed nets' own
       shapes (80 units clear); the DEF check stops the stage on any added or lost shape on V6 and
       above. Attempts with their figures are in run 26.
     - frozen check V6 to M9, mask change report, held-wire check and its bad case
     - run 27
   * - T6
     - The routing room regions are about 11 by 10 um, not 14 by 14; two clusters stand in the 20 um
       channel between lane BA's tracker RAMs, and release 1.4's base already ended its global route
       4 tracks over the adjusted capacity on one edge.
     - medium
     - Section 17.10 gives the measured sizes; the revision's global route ended 3 tracks over on 3
       edges, all with free tracks, and sign-off setup is +42.0 ps, so the room stays as planned.
     - global route log, sign-off slack
     - run 27
   * - T7
     - "Whatever the lower levels are built as" does not hold: after the tap the offset is still the
       delay of the levels below it, and a port with registers one level deeper loses about 25 ps.
     - medium-low
     - Section 17.10 gives the margin as measured on the layout (-13.2 to -6.9 ps, 67 ps from the
       limit) and says what one more level would cost.
     - transmit clock report
     - run 27
   * - T8
     - "Three times that": four clusters hold 24 and2 and or2, two to three times 8 to 12.
     - low
     - Corrected to about twice release 1.4.1's 13.
     - reading of section 17.10
     - this review
   * - T9
     - The base's settings were changed in place, so this checkout no longer builds release 1.4's
       base.
     - low
     - Intended: release 1.4.1 replaces release 1.4 under the same level names, and release 1.4
       builds from its commit e830147, which the README names.
     - README releases table
     - this review

7 Release 2.0, the 1,024-exchange derivative
============================================

The cases below come from a reading of the plan's section 18 (written before the derivative's RTL)
against the statement of work, the design review, plan sections 5, 6, 10, 12, 16 and 17.10, the
interface specification (sections 4, 5, 8.7, 9, 11, 12.1, 14.5 and 15), release 1.0's tracker and
the low-power revision's changes to it, the floorplan scripts, the locked limits of the new level and
the fakeram_256x128 views, by a reader who had no part in it. The reader ran no simulation, synthesis
or layout; the read-modify-write was checked by reading the RTL and by a small model of the arbiter's
timing over every sequence of six frame gaps from 4 to 10 cycles (117,649), which found no frame
taking a stale word. X9 comes from the RTL's own unit test. Each fix went into section 18, the flow or
the bench before the derivative's kept layout (run 30).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 29 16 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Last pass
   * - X1
     - The die estimate used the specification's 14,300 um2 of cells and macros, while section 18.5's
       own forecast is about 14,840 um2: at 53% that is about 33,280 um2 of bounding box, 0.7% under
       the 33,500 um2 goal, not 3.7%; 185.6 um is off the row grid.
     - high
     - Section 18.4 states the margin and the height on whole rows (185.76 um). The first synthesis
       (7,592 um2 of cells, 7,137 um2 of macros) set 177.876 x 185.76 um, 33,042 um2, 53.0% of the L
       core, 1.4% under the goal (run 29).
     - floorplan check, die_area_um2 goal
     - run 31
   * - X2
     - Lane BA's matcher lost its place: the 84 um pair leaves strips of about 720 um2 of rows above
       and below it, against about 2,000 um2 in release 1.4.1, and the lane's nets cross a 53 x 84 um
       macro wall.
     - high
     - Section 18.4 gives the regions anew: lane BA's logic spreads into the left arm (a third
       larger) and the channel; the placer decides, and the run record gives the placed result and
       the worst paths by class against release 1.4.1's.
     - placement and routed timing by class, global route overflow
     - run 31
   * - X3
     - The floorplan script centred port B's register files in the taller left arm, 10.8 um north of
       release 1.0's place, against section 18.5's forecast of unchanged forwarded clock offsets.
     - medium
     - The column keeps release 1.0's place, centred in a notch height above the notch, where a level
       sets the notch (flow/macros.tcl).
     - transmit clock report, transmit output hold at FF
     - run 31
   * - X4
     - The room on the mailbox write strobe had no stated mechanism; a per-path bound in the layout
       could make the placement judge and the flow's figures read the class 50 ps worse than it is,
       or be waived.
     - medium
     - Section 18.4 names it: a maximum delay of the period less 50 ps from the strobe's register,
       read by the layout stages alone (constraints/xl/strobe_room.sdc); the judge at placement, the
       final reports and sign-off time the full period, and a register name that matches nothing
       stops the stage.
     - layout logs, worst paths by class
     - run 31
   * - X5
     - Software-visible changes were not in the interface specification, which still said 512
       exchanges, OX_ID[8:0] and XT_INDEX[8:0]; software of release 1.x rebuilds OX_ID 0x1234 as
       0x0834 from TAG and index.
     - medium
     - The interface specification gives release 2.0's differences (sections 9, 14.2 and 14.5):
       1,024 exchanges, TAG OX_ID[15:10] in [61:56] with [62] reading 0, XT_INDEX[9:0], ID 0x20.
     - bench reference model at 1,024 entries, xl_pairs (TAG, bit 62, XT_INDEX bit 9)
     - run 31
   * - X6
     - No bench case or mutant was planned for the word merge, and section 18.3 put the merge window
       at eight cycles, where the first frame has already written.
     - medium
     - Section 18.3 gives the window as four to seven. The bench runs word pairs at every spacing the
       ports allow (5 to 12 at 0.8 ns, down to 4 at 1.15 ns) in both entry orders, captures swept over
       a frame's pipeline and the sweep under traffic; tracker mutants (partner written as zero, merge
       missing, merge on the entry) are each caught (run 28).
     - bench runs xl_pairs and xl_sweep, xl-mutants and its bad case
     - run 31
   * - X7
     - Every top-edge pin moves and the block's current rises about 16%; the notch is 44% of the
       height against about half.
     - low
     - Integration section 14 lists the top-edge pin positions, power and models that change; the
       views check and the bundle comparison cover the pins; section 18.4 says why the notch stays.
     - views check, bundle comparison and its bad case, IR drop at sign-off
     - run 31
   * - X8
     - The 84 um channels hold about twice as many spare clusters, each keeping 40% of M3 to M6 over
       it, where release 1.4.1 already had 3 gcell edges over capacity.
     - low
     - Kept as planned, judged at global route: the derivative's global route and detailed route end
       without overflow or violation (run 30).
     - global route log, router check
     - run 31
   * - X9
     - The new simulation assertions (frames at least four cycles apart, one frame in flight) fire
       when a frame shorter than nine words is followed at once by another: its SOF and the next one
       give two frame reads one cycle apart.
     - low
     - Left as they are: the interface specification (section 4) leaves frames shorter than nine
       words unspecified, their exchange update undefined, and the bench does not send them. A user's
       simulation that sends such frames sees the assertions fire; no state is corrupted, since both
       reads carry the second frame's OX_ID (the reader's finding).
     - open item in the README
     - this review
