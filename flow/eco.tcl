# ============================================================
# eco.tcl  Routed repair of one mode, incremental routing
# ============================================================

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
load_design $::env(RESULTS_DIR)/$::env(ECO_IN).odb $::env(ECO_SDC)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Extracted timing, ss and ff
proc extract {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

proc report_mode {label} {
    foreach corner {ss ff} {
        set line "eco $::mode $label $corner:"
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
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    puts "eco $::mode $label electrical: [regexp -all {VIOLATED} $limits] pins over a limit"
}

extract
report_mode before

# Cells and nets before the edits
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Edits
# The fillers come out so that new and larger cells find room, and the
# extracted parasitics stay in force for the repair. The flow's own mode
# takes setup to 90 ps, which the scan and port buffers cost on the way,
# or to the margin that a layout sets (ECO_SETUP_MARGIN_PS). Elsewhere only
# ends that miss are repaired, hold to 10 ps, the extracted value being
# close to sign-off's, so that few nets are routed again.
set setup_margin 90
if {[info exists ::env(ECO_SETUP_MARGIN_PS)] && $::env(ECO_SETUP_MARGIN_PS) ne ""} {
    set setup_margin $::env(ECO_SETUP_MARGIN_PS)
}
remove_fillers
global_route -start_incremental

free_mode_pins
repair_design -slew_margin 10 -cap_margin 5
hold_mode_pins $mode
if {$mode eq [file rootname [file tail $::env(SDC_FILE)]]} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    # Power recovery, where a layout asks for it: the slack above the margin
    # goes to smaller cells and higher threshold voltages, on that share of
    # the paths with slack (ECO_RECOVER_POWER_PCT)
    if {[info exists ::env(ECO_RECOVER_POWER_PCT)] && $::env(ECO_RECOVER_POWER_PCT) ne ""} {
        repair_timing -recover_power $::env(ECO_RECOVER_POWER_PCT) -setup_margin $setup_margin
    }
}
repair_timing -hold -hold_margin 10 -hold_missed_only
detailed_placement
check_placement -verbose

# Wires of every net whose pins were added, removed, moved or resized
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
# and of every net that the router left a marker on
set markers $::env(REPORTS_DIR)/$::env(ECO_IN)_drc.rpt
if {[file exists $markers]} {
    set channel [open $markers]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched $name $net
        }
    }
    close $channel
}

set destroyed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco $mode: [dict size $touched] nets touched, $destroyed wires taken off"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUT)_congestion.rpt

# Fill and detailed route of the touched nets
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${name}_ASAP7_75t_[string map {VT ""} $vt]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

set drc_report $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set channel [open $drc_report]
puts "eco $mode: [regexp -all {violation type} [read $channel]] router violations"
close $channel

# Written ahead of extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_def $::env(RESULTS_DIR)/$::env(ECO_OUT).def

extract
report_mode after
