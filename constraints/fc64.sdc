# ============================================================
# fc64.sdc  Aardwolf-JAM constraints, 64GFC mode
# ============================================================

set jam_mode         fc64

# Periods, ps
set core_period      888.89
set hclk_period      2000
set rx_period        1176.47
set ref_period       1176.47

# Port budgets, ps
set rx_input_max     420
set tx_output_max    420
set ahb_delay_max    1000
set trig_output_max  480
# Scan ports: a quarter of the core period, rounded up
set scan_delay_max   222.23

source [file join [file dirname [info script]] aardwolf_jam.sdc]
