# ============================================================
# shift.sdc  Aardwolf-JAM constraints, scan shift mode
# ============================================================

set jam_mode         shift

# Periods, ps; the tester drives every clock port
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

source [file join [file dirname [info script]] aardwolf_jam.sdc]
