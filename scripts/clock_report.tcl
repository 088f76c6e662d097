# ============================================================
# clock_report.tcl  Skew and insertion delay per clock and mode
# ============================================================

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
set mode $::env(REPORT_MODE)
load_design $::env(REPORT_DB) $::env(REPORT_SDC)

# Parasitics
# Extracted ones for a routed design, else estimates from the placement
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}

# Macro clock pins that the layout must count as sinks, and how many of
# them a macro clock gate drives
foreach setting {REPORT_MACRO_SINKS REPORT_GATED_MACRO_SINKS} {
    if {![info exists ::env($setting)] || ![string is integer -strict $::env($setting)]} {
        error "clock report: $setting is not set to a count"
    }
}

# Targets, ps
# Transmit clocks pass the divider or the glitch-free mux behind tx_ref.
set skew_limit      80.0
set insertion_limit 350.0
set transmit_limit  420.0
set transmit_clocks {tx_clk_a tx_clk_b tx_div_a tx_div_b}
set reference_period [get_property [get_clocks tx_ref] period]

# Clock arrivals
# Latest arrival of the active (rising) edge at each register and macro
# clock pin, and at forwarded clock ports, by clock and corner.
set corners {ss ff}
set arrivals {}
proc note_arrivals {pin name} {
    foreach corner $::corners {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        foreach line [split $text \n] {
            if {[regexp {^\((\S+) [v^]\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
                dict lappend ::arrivals [list $clock $corner] [list $late $name]
            }
        }
    }
}

# Dividers drive a clock of their own and are no sinks of the tree
set dividers {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {![get_property $source is_port]} {
            lappend dividers [get_full_name [get_property $source instance]]
        }
    }
}

set sink_pins [all_registers -edge_triggered -clock_pins]
if {![llength $sink_pins]} {
    error "clock report: no register clock pins in $::env(REPORT_DB)"
}
set sink_names {}
foreach pin $sink_pins {
    dict set sink_names [get_full_name $pin] 1
    if {[get_full_name [get_property $pin instance]] ni $dividers} {
        note_arrivals $pin [get_full_name $pin]
    }
}

# Macro clock pins count as sinks of their clock, also those behind a macro
# clock gate, whose arrival includes the gate. The timer's register list
# holds some of them; the others are added here, so that each counts once.
set macro_sinks 0
set gated_macro_sinks 0
set macro_pin_names {}
foreach db_inst [[ord::get_db_block] getInsts] {
    if {![[$db_inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$db_inst getName]]] {
        if {[get_property $pin direction] ne "input" || ![llength [get_property $pin clocks]]} {
            continue
        }
        set net [get_nets -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        # Only a pin that a clock reaches as a clock is kept, above. It sits
        # behind a gate where an ICG cell drives its net, directly or through
        # buffers.
        set gated 0
        set walk $net
        for {set depth 0} {$depth < 8} {incr depth} {
            set drivers [get_pins -quiet -of_objects $walk -filter "direction == output"]
            if {[llength $drivers] != 1} {
                break
            }
            set cell [get_property [get_property $drivers instance] ref_name]
            if {[string match ICG* $cell]} {
                set gated 1
                break
            }
            if {![string match BUF* $cell]} {
                break
            }
            set walk [get_nets -of_objects [get_pins -of_objects [get_property $drivers instance] -filter "direction == input"]]
        }
        if {![dict exists $sink_names [get_full_name $pin]]} {
            note_arrivals $pin [get_full_name $pin]
        }
        incr macro_sinks
        incr gated_macro_sinks $gated
        dict set macro_pin_names [get_full_name $pin] 1
    }
}

# Forwarded clocks count as sinks of their transmit clock
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
            note_arrivals $source [get_full_name $source]
        }
    }
}

# Arrivals of an ideal clock mean nothing here
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "clock report: [get_name $clock] is not propagated"
    }
}

# Table
set report [open $::env(REPORT_FILE) w]
puts $report "Clock tree, mode $mode, [file tail $::env(REPORT_DB)]"
puts $report "Sinks: register clock pins, forwarded clock ports and $macro_sinks macro clock pins, $gated_macro_sinks of them behind a macro clock gate"

# Macro clock pins against the layout's counts: every pin is a sink, and
# those behind gates are as many as the layout has gates
set failures 0
foreach {name expected found} [list "macro clock pins" $::env(REPORT_MACRO_SINKS) $macro_sinks \
                                    "macro clock pins behind a gate" $::env(REPORT_GATED_MACRO_SINKS) $gated_macro_sinks] {
    if {$found != $expected} {
        puts $report "FAIL $name: $found found, $expected expected"
        puts "FAIL $name: $found found, $expected expected"
        incr failures
    }
}
set header [format "%-10s %6s %-6s %10s %10s %8s %8s %8s %8s  %s" \
    clock sinks corner offset_ps max_ps min_ps skew_ps max_lim skew_lim result]
puts $report $header
puts $header

foreach clock [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]] {
    set limit [expr {$clock in $transmit_clocks ? $transmit_limit : $insertion_limit}]
    foreach corner $corners {
        if {![dict exists $arrivals [list $clock $corner]]} {
            continue
        }
        set sinks  [lsort -real -index 0 [dict get $arrivals [list $clock $corner]]]

        # Edge offset of a divided clock
        # The divider's output is its flop's QN, so the timer takes the
        # divided clock's rise from a later tx_ref edge. Whole tx_ref periods
        # are taken off its arrivals, which leaves the delay of the tree.
        set offset 0.0
        if {[get_property [get_clocks $clock] is_generated]} {
            set offset [expr {floor([lindex $sinks 0 0] / $reference_period) * $reference_period}]
        }
        set first  [lindex $sinks 0]
        set last   [lindex $sinks end]
        set insert [expr {[lindex $last 0] - $offset}]
        set skew   [expr {[lindex $last 0] - [lindex $first 0]}]
        set result pass
        if {$insert > $limit} {
            set result "FAIL insertion"
        }
        if {$skew > $skew_limit} {
            set result [expr {$result eq "pass" ? "FAIL skew" : "$result, skew"}]
        }
        set line [format "%-10s %6d %-6s %10.1f %10.1f %8.1f %8.1f %8.0f %8.0f  %s" \
            $clock [llength $sinks] $corner $offset $insert [expr {[lindex $first 0] - $offset}] $skew \
            $limit $skew_limit $result]
        puts $report $line
        puts $line
        if {$result ne "pass"} {
            puts $report "    latest   [lindex $last 1]"
            puts $report "    earliest [lindex $first 1]"
            incr failures
        }
    }
}

# Macro clock pins against their registers: each pin's arrival less the mean
# arrival of the other sinks of its clock, for the reader; not judged here
puts $report ""
puts $report [format "%-10s %-6s %6s %12s %12s %12s" clock corner macros register_mean min_offset max_offset]
foreach key [lsort [dict keys $arrivals]] {
    lassign $key clock corner
    set registers {}
    set offsets {}
    foreach sink [dict get $arrivals $key] {
        if {![dict exists $macro_pin_names [lindex $sink 1]]} {
            lappend registers [lindex $sink 0]
        }
    }
    if {![llength $registers]} {
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
    foreach sink [dict get $arrivals $key] {
        if {[dict exists $macro_pin_names [lindex $sink 1]]} {
            lappend offsets [expr {[lindex $sink 0] - $mean}]
        }
    }
    if {[llength $offsets]} {
        puts $report [format "%-10s %-6s %6d %12.1f %12.1f %12.1f" $clock $corner [llength $offsets] $mean \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}
close $report

if {$failures} {
    puts "FAIL clock report, mode $mode: $failures clock and corner rows or sink counts miss a target"
    exit 1
}
puts "PASS clock report, mode $mode"
