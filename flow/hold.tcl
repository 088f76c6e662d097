# ============================================================
# hold.tcl  Hold and removal repair in one mode
# ============================================================

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
set mode  $::env(HOLD_MODE)
set wires $::env(HOLD_WIRES)
load_design $::env(RESULTS_DIR)/$::env(HOLD_IN).odb $::env(HOLD_SDC)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Hold margin, ps
# Extraction takes a few ps off the estimate, and a block loses 4 to 6 ps
# once timed flat in the exerciser top.
set hold_margin 15

# Worst slack and failing ends of each corner
proc report_mode {label} {
    foreach corner {ss ff} {
        set line "hold $::mode $label $corner:"
        foreach delay {max min} {
            set worst ""
            foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
                              -endpoint_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            set failing [llength [find_timing_paths -path_delay $delay -corner $corner \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
            append line [format " %s %.1f ps (%d failing)" [expr {$delay eq "max" ? "setup" : "hold"}] $worst $failing]
        }
        puts $line
    }
}

# Parasitics of the step
# After the tree, estimates from the placement. After global routing, the
# routes are made again here and kept up to date through the repair.
if {$wires eq "global"} {
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route
    estimate_parasitics -global_routing
    global_route -start_incremental
} else {
    estimate_parasitics -placement
}
report_mode before

# Repair
# Each mode is loaded on its own, so the repair sees only its own checks.
# Removal checks on reset pins are repaired with hold. The functional mode
# that the flow is built in also takes back the setup that hold cost.
repair_design -slew_margin 10 -cap_margin 10
if {$mode eq [file rootname [file tail $::env(SDC_FILE)]]} {
    repair_timing -setup -setup_margin 0 -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

if {$wires eq "global"} {
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(HOLD_OUT)_congestion.rpt
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
report_mode after
foreach corner {ss ff} {
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
        > $::env(REPORTS_DIR)/$::env(HOLD_OUT)_hold_$corner.rpt
}

write_db $::env(RESULTS_DIR)/$::env(HOLD_OUT).odb
write_def $::env(RESULTS_DIR)/$::env(HOLD_OUT).def
