# ============================================================
# strobe_room.sdc  Layout-only room on the mailbox write strobe
# ============================================================
# Read by the derivative's layout stages after the mode's constraints
# (LAYOUT_PATH_SDC), never by sign-off, the views or the reports.
#
# Reason: release 1.4.1's change hung the +0x204 write decode on the
# mailbox write strobe and took 104.8 ps from its worst path, which became
# the release's tightest (Aardwolf-JAM plan, section 18.4). A later change of
# the same kind hangs another decode there. The paths that start at the
# strobe's register are therefore repaired against a clock period 50 ps
# shorter than clk_core's, with its latencies and uncertainty as they
# are, so that the layout leaves them 50 ps more slack than the rest. The
# bound only tightens the check: sign-off times the same paths against
# the full period.
set strobe_room_ps 50.0
set strobe [get_cells {u_ahb.u_mailbox.mb_wr$*}]
if {[llength $strobe] != 1} {
    error "strobe_room: [llength $strobe] cells match the mailbox write strobe's register"
}
set core_clock_period [get_property [get_clocks clk_core] period]
set_max_delay [expr {$core_clock_period - $strobe_room_ps}] -from $strobe
