# ============================================================
# fix/fc32.sdc  Aardwolf-JAM releases 1.4.2 and 2.0.1 constraints, 32GFC mode
# ============================================================

set jam_mode         fc32

# Periods, ps; the grade's clk_core is 1.25 GHz, every other figure as
# in the 1.125 GHz constraints
set core_period      800
set hclk_period      2000
set rx_period        2352.94
set ref_period       1176.47

# Port budgets, ps
set rx_input_max     840
set tx_output_max    840
set ahb_delay_max    1000
set trig_output_max  480
# Scan ports: a quarter of the core period, rounded up
set scan_delay_max   200

# The clocks, ports and crossings of both grades
source [file join [file dirname [info script]] .. aardwolf_jam.sdc]

# The transmit reset's arrival at the clock generators
source [file join [file dirname [info script]] tx_reset.sdc]
