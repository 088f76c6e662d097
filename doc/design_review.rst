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
