# ============================================================
# fix/tx_reset.sdc  Transmit reset into the clock generators
# ============================================================
# Read after the functional modes' constraints.
#
# tx_rst_n enters each transmit clock generator at the data input of a
# two-flop synchronizer on tx_ref, which asserts and releases the reset at
# tx_ref edges (Aardwolf-JAM plan, section 19.4). The input stays
# asynchronous: aardwolf_jam.sdc bounds it by one core period with clock
# latency ignored and cuts its hold check, as for every reset. A data input
# is an endpoint of its own, so the port also takes its arrival from
# tx_ref, the clock of the synchronizer it feeds, as in shift mode.
set tx_reset_clock [at_mean_arrival tx_ref]
set_input_delay {*}$tx_reset_clock -max 0 [get_ports tx_rst_n]
set_input_delay {*}$tx_reset_clock -min 0 [get_ports tx_rst_n]
