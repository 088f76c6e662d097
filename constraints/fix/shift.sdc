# ============================================================
# fix/shift.sdc  Aardwolf-JAM releases 1.4.2 and 2.0.1 constraints, scan shift mode
# ============================================================

set jam_mode         shift

# Periods, ps; the tester drives every clock port. Shift is the same in
# both grades: this file differs from the 1.125 GHz one by its folder
set core_period      4000
set hclk_period      4000
set rx_period        4000
set ref_period       4000

# Port budgets, ps
set rx_input_max     1000
set tx_output_max    1000
set ahb_delay_max    1000
set trig_output_max  1000
set scan_delay_max   1000

# The clocks, ports and crossings of both grades
source [file join [file dirname [info script]] .. aardwolf_jam.sdc]
