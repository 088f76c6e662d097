# ============================================================
# timing.tcl  Setup slack per clock of one mode at SS
# ============================================================

source $::env(FLOW_DIR)/setup.tcl
set stage $::env(TIMING_STAGE)
set mode  $::env(TIMING_MODE)
load_design $::env(RESULTS_DIR)/$stage.odb $::env(TIMING_SDC)
estimate_parasitics -placement

proc capture_clock {path} {
    set clock [get_property $path endpoint_clock]
    expr {$clock eq "" ? "unclocked" : [get_name $clock]}
}

# Worst slack of each clock, over its path groups and clock gate checks
set worst {}
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1 -endpoint_path_count 1] {
    set clock [capture_clock $path]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
    }
}

# Total negative slack over failing endpoints
set total  [dict map {clock slack} $worst {expr 0.0}]
set failed [dict map {clock slack} $worst {expr 0}]
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set clock [capture_clock $path]
    dict set total $clock [expr {[dict get $total $clock] + [get_property $path slack]}]
    dict incr failed $clock
}

# Threshold voltage mix of the standard cells
set vt_count {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr vt_count $vt
        incr cells
    }
}

set report [open $::env(REPORTS_DIR)/${stage}_timing_$mode.rpt w]
puts $report "Setup at SS, mode $mode, [file tail $::env(TIMING_SDC)], stage $stage"
set mix [format "cells %d: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $cells \
    {*}[lmap vt {R L SL} {expr {[dict exists $vt_count $vt] ? 100.0 * [dict get $vt_count $vt] / $cells : 0.0}}]]
puts $report $mix
puts "timing $mode: $mix"
puts $report [format "%-12s %10s %12s %10s" clock wns_ps tns_ps failing]
foreach clock [lsort [dict keys $worst]] {
    set line [format "%-12s %10.1f %12.1f %10d" $clock [dict get $worst $clock] \
        [dict get $total $clock] [dict get $failed $clock]]
    puts $report $line
    puts "timing $mode: $line"
}
close $report

report_checks -path_delay max -corner ss -group_path_count 3 -fields {cap slew fanout} \
    -digits 1 >> $::env(REPORTS_DIR)/${stage}_timing_$mode.rpt

# Placement gate, where a layout sets one: the core clock's worst setup
# slack at SS may not fall below it
if {[info exists ::env(PLACE_SETUP_GATE_PS)] && $::env(PLACE_SETUP_GATE_PS) ne ""} {
    if {![dict exists $worst clk_core]} {
        error "timing: no clk_core path to judge against the gate"
    }
    set core_slack [dict get $worst clk_core]
    if {$core_slack < $::env(PLACE_SETUP_GATE_PS)} {
        error [format "timing %s: clk_core %.1f ps is below the gate of %s ps" $mode $core_slack $::env(PLACE_SETUP_GATE_PS)]
    }
    puts [format "timing %s: clk_core %.1f ps meets the gate of %s ps" $mode $core_slack $::env(PLACE_SETUP_GATE_PS)]
}
