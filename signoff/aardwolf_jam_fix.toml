# ============================================================
# aardwolf_jam_fix.toml  Sign-off of release 1.4.2, release 1.4.1 mended
# ============================================================

include = "signoff/aardwolf_jam_spares.limits.toml"
design  = "fix/design_fix.json"

# Its own layout with the spare-cell base's settings, made by make fix-gds
[vars]
layout = "build/aardwolf_jam_fix/6_final"

[files]
synth = "build/fix/synth/aardwolf_jam.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ============================================================
# Modes
# ============================================================

[[mode]]
name = "fc64"
sdc  = ["constraints/fix/fc64.sdc"]

[[mode]]
name = "fc32"
sdc  = ["constraints/fix/fc32.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fix/shift.sdc"]

# ============================================================
# Macros
# ============================================================

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# ============================================================
# Crossings
# ============================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_*.u_rx_fifo.wr_ptr_gray", "u_lane_*.u_rx_fifo.rd_head_gray",
          "u_lane_*.u_tx_fifo.wr_ptr_gray", "u_lane_*.u_tx_fifo.rd_head_gray"]
reason = "FIFO pointers in Gray code, one bit changing per write or read, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_*.u_rx_fifo.wr_request", "u_lane_*.u_rx_fifo.rd_request",
          "u_lane_*.u_rx_fifo.u_sync_wr_ctl.stage2[1]", "u_lane_*.u_rx_fifo.u_sync_rd_ctl.stage2[1]",
          "u_lane_*.u_tx_fifo.wr_request", "u_lane_*.u_tx_fifo.rd_request",
          "u_lane_*.u_tx_fifo.u_sync_wr_ctl.stage2[1]", "u_lane_*.u_tx_fifo.u_sync_rd_ctl.stage2[1]"]
reason = "reset handshake of each two-clock FIFO: request and seen levels, which clear both sides as one unit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request", "u_ahb.u_mailbox.acknowledge"]
reason = "AHB mailbox request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.request_addr", "u_ahb.request_write", "u_ahb.request_wdata",
          "u_ahb.u_mailbox.response_error", "u_ahb.u_mailbox.response_rdata"]
reason = "mailbox address, data, direction and response, held stable from request to acknowledge and taken on the synchronized handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_txclk_*.request", "u_txclk_*.acknowledge", "u_txclk_*.down", "u_txclk_*.half_rate"]
reason = "rate request and acknowledge between clk_core and each transmit clock generator, and its reset and rate status levels"

[[crossing]]
scheme = "qualified"
from   = ["u_txclk_*.request_rate"]
reason = "requested rate, held stable while the request is up and taken on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_*.u_rx_front.open_frame", "u_regs.rx_stop"]
reason = "frame-open status of each receive port into clk_core, and the write stop of CTRL.HOLD into each receive domain, both levels"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_core.stage2", "u_rst_rx_*.stage2", "u_txclk_*.u_reset_out.stage2", "u_sync_port_rst.stage2[2]"]
reason = "reset status flags, which close the ports of the other domains while a domain is in reset"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "hresetn", "rx_rst_a_n", "rx_rst_b_n", "tx_rst_n"]
modes  = ["fc64", "fc32"]
reason = "asynchronous reset inputs; core_rst_n, hresetn and the receive resets are asserted at once and released through two-flop reset synchronizers in each domain, and tx_rst_n enters each transmit clock generator through a two-flop synchronizer on tx_ref that asserts and releases it at tx_ref edges"

# ============================================================
# Scan
# ============================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next, transparent while the launching clock is low"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "every transfer is taken as single, so HTRANS[1] alone tells NONSEQ from IDLE; BUSY arises only inside bursts, which the slave treats as idle"

# ============================================================
# Power
# ============================================================

[power]
workload = "test=workload"

# ============================================================
# Frozen layout
# ============================================================

# A drop-in for release 1.4.1: the outline, the pins and their order stay
# those of release 1.0's final database. Placement and clock trees are its
# own, so they are not kept.
[frozen]
start  = "build/aardwolf_jam/6_final.def"
keep   = ["outline", "pins", "pin_order"]
reason = "release 1.4.2 takes release 1.4.1's place in the exerciser top without a floorplan change"
