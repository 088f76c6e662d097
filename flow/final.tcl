# ============================================================
# final.tcl  Final database, netlist and extracted timing
# ============================================================

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_design $::env(RESULTS_DIR)/5_eco.odb

global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Hand-off files
# Written ahead of extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# Supply layers
# The platform gives M8 and M9 no resistance, which stops any drop
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extracted timing of the loaded mode at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {ss ff} {
    report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1 \
        > $::env(REPORTS_DIR)/6_final_hold_$corner.rpt
}
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1 \
    > $::env(REPORTS_DIR)/6_final_setup_ss.rpt
