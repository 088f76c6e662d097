# ============================================================
# path_classes.tcl  Setup slack by path class
# ============================================================

proc fail {message} {
    puts "FAIL path classes: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc check_file {file} {
    if {![file readable $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
}

# ============================================================
# Classes
# ============================================================
# One row per rule: class, endpoint pattern, startpoint pattern, capture
# clocks. Patterns are glob patterns on full pin or port names. The first
# rule that matches a path takes it, and rows with the same class join. A
# path that no rule takes counts as "other". Macro reads are classed by the
# registers that take the read data (next_word, read_low, read_high), since
# another path into such a register may be its worst.
set path_classes {
    {"Core reset release"        *                            u_rst_core.* clk_core}
    {"AHB mailbox, core side"    *                            u_ahb.*      clk_core}
    {"AHB mailbox, core side"    u_ahb.*                      *            clk_core}
    {"AHB slave"                 *                            *            hclk}
    {"Trigger outputs"           trig_*                       *            clk_core}
    {"Statistics counters"       u_regs.g_count*              *            clk_core}
    {"Credit engine"             u_credit.*                   *            clk_core}
    {"Ledger reads"              u_ledger_*.next_word*        *            clk_core}
    {"Ledgers, other"            u_ledger_*                   *            clk_core}
    {"Rule matcher"              u_lane_*.u_matcher.*         *            clk_core}
    {"Exchange tracker reads"    u_lane_*.u_xtrack.read_low*  *            clk_core}
    {"Exchange tracker reads"    u_lane_*.u_xtrack.read_high* *            clk_core}
    {"Exchange tracker, other"   u_lane_*.u_xtrack.*          *            clk_core}
    {"Transmit edit"             u_lane_*.u_tx_edit.*         *            clk_core}
    {"Receive FIFO write"        u_lane_*.u_rx_fifo.*         *            {rx_clk_a rx_clk_b}}
    {"Receive FIFO read"         u_lane_*.u_rx_fifo.*         *            clk_core}
    {"Transmit FIFO write"       u_lane_*.u_tx_fifo.*         *            clk_core}
    {"Transmit FIFO read"        u_lane_*.u_tx_fifo.*         *            {tx_clk_a tx_clk_b}}
}

# A list of the same form may stand in for these, to check another layout
if {[info exists ::env(PATH_CLASS_LIST)] && $::env(PATH_CLASS_LIST) ne ""} {
    check_file $::env(PATH_CLASS_LIST)
    source $::env(PATH_CLASS_LIST)
}
set class_names {}
foreach rule $path_classes {
    if {[llength $rule] != 4} {
        fail "class rule is not class, endpoint, startpoint, clocks: $rule"
    }
    if {[lindex $rule 0] ni $class_names} {
        lappend class_names [lindex $rule 0]
    }
}
lappend class_names other

# Slack within this margin (ps) of the limit counts as near
set near_margin 100.0

# ============================================================
# Design
# ============================================================
# The libraries come first, since their loops leave a corner variable behind
source $::env(FLOW_DIR)/setup.tcl

set database  [setting PATH_CLASS_DB]
set sdc_file  [setting PATH_CLASS_SDC]
set mode      [setting PATH_CLASS_MODE]
set corner    [setting PATH_CLASS_CORNER]
set rst_file  [setting PATH_CLASS_FILE]
set spef_file [expr {[info exists ::env(PATH_CLASS_SPEF)] ? $::env(PATH_CLASS_SPEF) : ""}]
set tree_built [expr {[info exists ::env(PATH_CLASS_TREE)] && $::env(PATH_CLASS_TREE) eq "1"}]
foreach file [concat $database $sdc_file $spef_file] {
    check_file $file
}
file delete $rst_file

if {$corner ni {ss ff}} {
    fail "no corner $corner"
}

# Clocks are ideal until the tree is built
set ::clock_tree_built $tree_built
load_design $database $sdc_file
if {$spef_file ne ""} {
    read_spef $spef_file
    set wires "extracted parasitics of [file tail $spef_file]"
} else {
    estimate_parasitics -placement
    set wires "parasitics estimated from placement"
}

foreach rule $path_classes {
    foreach clock [lindex $rule 3] {
        if {[get_clocks -quiet $clock] eq ""} {
            fail "mode $mode has no clock $clock for class [lindex $rule 0]"
        }
    }
}

# ============================================================
# Endpoints by class
# ============================================================
# The worst setup path of each endpoint and capture clock
set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $paths]} {
    fail "no setup paths in $database"
}

set rule_hits [lrepeat [llength $path_classes] 0]
set classes {}
foreach name $class_names {
    dict set classes $name {count 0 near 0 worst {} start {} end {} clocks {}}
}
set clock_worst {}
foreach path $paths {
    set end_name   [get_full_name [get_property $path endpoint]]
    set start_name [get_full_name [get_property $path startpoint]]
    set clock      [get_property $path endpoint_clock]
    set clock      [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    set slack      [get_property $path slack]

    set class other
    set index 0
    foreach rule $path_classes {
        lassign $rule name end_pattern start_pattern rule_clocks
        if {$clock in $rule_clocks && [string match $end_pattern $end_name] \
                && [string match $start_pattern $start_name]} {
            set class $name
            lset rule_hits $index [expr {[lindex $rule_hits $index] + 1}]
            break
        }
        incr index
    }

    dict with classes $class {
        incr count
        if {$slack < $near_margin} {
            incr near
        }
        if {$worst eq "" || $slack < $worst} {
            lassign [list $slack $start_name $end_name] worst start end
        }
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
    }
    if {![dict exists $clock_worst $clock] || $slack < [dict get $clock_worst $clock]} {
        dict set clock_worst $clock $slack
    }
}

# Each rule must take a path, so that a renamed unit is noticed
set unmatched {}
foreach rule $path_classes hits $rule_hits {
    if {$hits == 0} {
        lappend unmatched "[lindex $rule 0] (endpoint [lindex $rule 1], startpoint [lindex $rule 2],\
            [join [lindex $rule 3] {, }])"
    }
}

# ============================================================
# Report
# ============================================================
# Grid table in reStructuredText
proc grid_table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule  "+[join [lmap width $widths {string repeat - [expr {$width + 2}]}] +]+"
    set ruled "+[join [lmap width $widths {string repeat = [expr {$width + 2}]}] +]+"
    set text  [list $rule "|[join [lmap cell $header width $widths {format " %-*s " $width $cell}] |]|" $ruled]
    foreach row $rows {
        lappend text "|[join [lmap cell $row width $widths {format " %-*s " $width $cell}] |]|" $rule
    }
    join $text \n
}

set slack_rows {}
set path_rows  {}
foreach name $class_names {
    dict with classes $name {
        if {$count == 0} {
            continue
        }
        lappend slack_rows [list $name [join [lsort $clocks] ", "] $count [format %.1f $worst] $near]
        lappend path_rows [list $name $start $end]
        puts [format "class %-24s endpoints %6d  worst %7.1f ps  near %5d  from %s to %s" \
            $name $count $worst $near $start $end]
    }
}
dict for {clock slack} $clock_worst {
    puts [format "clock %-10s worst %7.1f ps" $clock $slack]
}

set report [open $rst_file w]
puts $report ".. Written by scripts/path_classes.tcl from [file tail $database]\n"
puts $report "Setup paths were timed in mode $mode at corner [string toupper $corner] on ``$database`` with\
    [file tail $sdc_file] and $wires, with [expr {$tree_built ? "propagated" : "ideal"}] clocks. Each\
    endpoint counts once for each clock that captures it, with its worst path. The endpoints, worst slack\
    and the endpoints within [format %.0f $near_margin] ps of their limit of each class are listed below.\n"
puts $report [grid_table [list Class "Capture clocks" Endpoints "Worst slack (ps)" \
    "Within [format %.0f $near_margin] ps"] $slack_rows]
puts $report "\nThe worst path of each class runs between the pins listed below.\n"
puts $report [grid_table {Class Startpoint Endpoint} $path_rows]
close $report

if {[llength $unmatched]} {
    foreach item $unmatched {
        puts "no path taken by class $item"
    }
    file delete $rst_file
    fail "mode $mode: [llength $unmatched] class rules take no path"
}
puts "PASS path classes: mode $mode, [llength $paths] endpoints in [llength $slack_rows] classes, $rst_file"
