# ============================================================
# tx_clock_report.tcl  Transmit clock insertion, skew and pin offsets
# ============================================================

# Limits, ps
set insertion_limit 420.0
set skew_limit      80.0
set offset_limit    80.0

proc fail {message} {
    puts "FAIL tx clock report: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

# Grid table in reStructuredText
proc grid_table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule  "+[join [lmap width $widths {string repeat - [expr {$width + 2}]}] +]+"
    set ruled "+[join [lmap width $widths {string repeat = [expr {$width + 2}]}] +]+"
    set line  [lmap cell $header width $widths {format " %-*s " $width $cell}]
    set text  [list $rule "|[join $line |]|" $ruled]
    foreach row $rows {
        set line [lmap cell $row width $widths {format " %-*s " $width $cell}]
        lappend text "|[join $line |]|" $rule
    }
    join $text \n
}

# ============================================================
# Table of all modes and corners
# ============================================================
# The last call gets the parts that the sessions wrote and joins them into
# one table file. A missing or short part fails the report and leaves no
# table behind.
if {[info exists ::env(REPORT_PARTS)] && $::env(REPORT_PARTS) ne ""} {
    file delete [setting REPORT_FILE]
    set clock_rows  {}
    set offset_rows {}
    set sources     {}
    set misses      0
    foreach part $::env(REPORT_PARTS) {
        if {![file readable $part]} {
            fail "part $part is missing"
        }
        set channel [open $part]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        set complete 0
        set mode ""
        foreach line $lines {
            set fields [lrange $line 1 end]
            if {$mode eq "" && [lindex $line 0] ne "source"} {
                fail "part $part has rows before its source"
            }
            switch -- [lindex $line 0] {
                source {
                    lassign $fields database parasitics mode corner
                    dict set sources [list $database $parasitics] 1
                }
                clock {
                    lassign $fields name sinks minimum maximum skew result
                    lappend clock_rows [list $name $mode [string toupper $corner] $sinks $minimum $maximum $skew \
                        [format %.0f $insertion_limit] [format %.0f $skew_limit] $result]
                }
                offset {
                    lassign $fields port forwarded registers earliest latest result
                    lappend offset_rows [list $port $mode [string toupper $corner] $forwarded $registers \
                        $earliest $latest [format %.0f $offset_limit] $result]
                }
                complete {
                    set complete 1
                }
                default {
                    fail "unparsed line in $part: $line"
                }
            }
        }
        if {!$complete} {
            fail "part $part ends before its last section"
        }
    }
    foreach row [concat $clock_rows $offset_rows] {
        if {[lindex $row end] ne "pass"} {
            incr misses
        }
    }
    if {[dict size $sources] != 1} {
        fail "the parts come from [dict size $sources] databases"
    }
    lassign [lindex [dict keys $sources] 0] database parasitics

    set report [open [setting REPORT_FILE] w]
    puts $report ".. Written by scripts/tx_clock_report.tcl from $database\n"
    puts $report "The transmit clocks were timed on ``$database`` with the extracted parasitics of\
        ``$parasitics``, in one session for each mode and corner. Times are the late arrivals of the rising\
        edge at each sink, derates included, counted from the tx_ref edge that causes it.\n"
    puts $report "The insertion delay at the earliest and latest sink of each clock is listed below in ps. The\
        sinks of tx_clk_a and tx_clk_b are the registers and macro clock pins behind each port's divider and\
        mux. Those of tx_div_a and tx_div_b are the registers on the divider outputs and the clock pin of the\
        mux gate that each feeds, and a forwarded clock has its output port as its only sink.\n"
    puts $report [grid_table {Clock Mode Corner Sinks "Earliest (ps)" "Latest (ps)" "Skew (ps)" \
        "Insertion limit" "Skew limit" Result} $clock_rows]
    puts $report "\nThe offset of each forwarded clock pin from the clock pins of its port's output registers (the\
        launch registers of the port's data, control and valid outputs) is listed below in ps. It is the\
        forwarded clock's arrival less each register's arrival, so a negative offset means the clock leaves\
        the pin ahead of the registers' clock. The forwarded clock is a sink of the same tree, so its offset\
        is held to the skew limit.\n"
    puts $report [grid_table {Port Mode Corner "Forwarded clock (ps)" Registers "Least offset (ps)" \
        "Greatest offset (ps)" Limit Result} $offset_rows]
    if {$misses} {
        puts $report "\n$misses rows miss a limit."
    } else {
        puts $report "\nEvery row is within its limit."
    }
    close $report

    if {$misses} {
        fail "$misses rows miss a limit, see $::env(REPORT_FILE)"
    }
    puts "PASS tx clock report: [llength $clock_rows] clock rows and [llength $offset_rows] offset rows\
        within their limits"
    exit 0
}

# ============================================================
# One mode at one corner
# ============================================================
# A session loads one corner only. With both corners loaded, a divided
# clock takes the slow corner's latency up to its divider at the fast
# corner too.
set mode       [setting REPORT_MODE]
set corner     [setting REPORT_CORNER]
set database   [setting REPORT_DB]
set parasitics [setting REPORT_SPEF]
set sdc_file   [setting REPORT_SDC]
set part_file  [setting REPORT_PART]
foreach file [list $database $parasitics $sdc_file] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
}
set corner_tag [dict get {ss SS ff FF} $corner]

# Libraries of the one corner
set platform_dir [setting PLATFORM_DIR]
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
set macro_masters [expr {[info exists ::env(MACRO_MASTERS)] ? $::env(MACRO_MASTERS) : "fakeregfile_32x46 fakeram_256x64 fakeram7_256x32"}]
set_thread_count [setting NUM_CORES]

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt [setting ASAP7_USE_VT] {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}
define_corners $corner
foreach vt $::env(ASAP7_USE_VT) {
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

# Design, constraints on the built tree, parasitics
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
read_spef $parasitics

set transmit_clocks {tx_clk_a tx_clk_b tx_div_a tx_div_b}
set forwarded_clocks {a_tx_clk b_tx_clk}
foreach name [concat $transmit_clocks $forwarded_clocks] {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        fail "mode $mode has no clock $name"
    }
    if {![get_property $clock is_propagated]} {
        fail "$name is not propagated"
    }
}

# Drivers without extracted parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        dict set unannotated $pin 1
    }
}

# Latency of a clock at a pin
# The rising arrival at the pin, late, less the time of the clock edge that
# causes it. Behind the divider's inverting output that is the falling
# edge of the divided clock.
proc latency {clock_name pin} {
    set clock  [get_clocks $clock_name]
    set period [get_property $clock period]
    set scale  [expr {$period / [$clock period]}]
    lassign [$clock waveform] rise_time fall_time
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set found {}
    foreach line [split [string trim $text] \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge early late]} {
            fail "unparsed arrival at [get_full_name $pin]: $line"
        }
        if {$name ne $clock_name || $late eq "---"} {
            continue
        }
        set edge_time [expr {($edge eq "^" ? $rise_time : $fall_time) * $scale}]
        lappend found [expr {$late - $edge_time}]
    }
    if {[llength $found] != 1} {
        fail "[get_full_name $pin] has [llength $found] rising arrivals of $clock_name"
    }
    set value [lindex $found 0]
    if {$value < 0 || $value >= $period} {
        fail "[get_full_name $pin] has a latency of $value ps on $clock_name, outside one period"
    }
    return $value
}

# Every sink's clock net must carry extracted parasitics
proc check_annotated {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[dict exists $::unannotated [get_full_name $driver]]} {
            fail "the clock net of [get_full_name $pin] has no extracted parasitics"
        }
    }
}

set part [open $part_file w]
puts $part [list source $database $parasitics $mode $corner]
set misses {}

# ============================================================
# Transmit and divided clocks
# ============================================================
set register_arrivals {}
foreach clock_name $transmit_clocks {
    set sinks [all_registers -clock [get_clocks $clock_name] -clock_pins -edge_triggered]

    # Divided clock
    # It also passes the mux in fc32, so the port's own transmit clock sinks
    # are taken off its list. The clock pin of the mux gate that it feeds
    # counts as a sink, since no register need stand on the divided clock.
    if {[regexp {^tx_div_([ab])$} $clock_name -> side]} {
        set behind_mux [lmap pin [all_registers -clock [get_clocks tx_clk_$side] -clock_pins -edge_triggered] {
            get_full_name $pin
        }]
        set sinks [lmap pin $sinks {
            if {[get_full_name $pin] in $behind_mux} continue
            set pin
        }]
        set gate_pins [get_pins -quiet u_txclk_$side.u_mux.u_gate1*/CLK]
        if {[llength $gate_pins] != 1} {
            fail "u_txclk_$side has [llength $gate_pins] mux gates on the divided clock"
        }
        lappend sinks {*}$gate_pins
    }
    if {![llength $sinks]} {
        fail "$clock_name has no register sinks"
    }
    set arrivals {}
    foreach pin $sinks {
        check_annotated $pin
        set value [latency $clock_name $pin]
        lappend arrivals [list $value $pin]
        dict set register_arrivals $clock_name [get_full_name $pin] $value
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest first_pin
    lassign [lindex $arrivals end] latest last_pin
    set skew [expr {$latest - $earliest}]

    set result pass
    if {$latest > $insertion_limit} {
        set result "FAIL insertion"
    }
    if {$skew > $skew_limit} {
        set result [expr {$result eq "pass" ? "FAIL skew" : "$result and skew"}]
    }
    puts $part [list clock $clock_name [llength $sinks] [format %.1f $earliest] [format %.1f $latest] \
        [format %.1f $skew] $result]
    puts [format "%-9s %-5s %-3s %4d sinks  earliest %6.1f  latest %6.1f  skew %5.1f  %s" \
        $clock_name $mode $corner [llength $sinks] $earliest $latest $skew $result]
    if {$result ne "pass"} {
        lappend misses "$clock_name $result"
    }

    # Clock path of the latest sink, stage by stage
    puts "latest sink of $clock_name: [get_full_name $last_pin]"
    report_checks -from $last_pin -path_delay max -format full_clock_expanded -unconstrained \
        -fields {capacitance slew fanout} -digits 1 -group_path_count 1
}

# ============================================================
# Forwarded clocks and their output registers
# ============================================================
foreach side {a b} {
    set clock_name ${side}_tx_clk
    set port [get_ports $clock_name]
    check_annotated $port
    set forwarded [latency $clock_name $port]
    set result pass
    if {$forwarded > $insertion_limit} {
        set result "FAIL insertion"
    }
    puts $part [list clock $clock_name 1 [format %.1f $forwarded] [format %.1f $forwarded] 0.0 $result]
    puts [format "%-9s %-5s %-3s    1 sink   arrival %6.1f  %s" $clock_name $mode $corner $forwarded $result]
    if {$result ne "pass"} {
        lappend misses "$clock_name $result"
    }

    # Launch registers of the port's outputs, on the port's transmit clock
    set outputs [get_ports "${side}_tx_data* ${side}_tx_ctrl* ${side}_tx_valid"]
    set launch_pins [get_fanin -to $outputs -startpoints_only]
    set offsets {}
    foreach pin $launch_pins {
        set name [get_full_name $pin]
        if {![dict exists $register_arrivals tx_clk_$side $name]} {
            fail "the $side port output register clock pin $name is no sink of tx_clk_$side"
        }
        lappend offsets [expr {$forwarded - [dict get $register_arrivals tx_clk_$side $name]}]
    }
    if {[llength $offsets] != [llength $outputs]} {
        fail "port $side has [llength $launch_pins] output registers for [llength $outputs] outputs"
    }
    set offsets [lsort -real $offsets]
    set least    [lindex $offsets 0]
    set greatest [lindex $offsets end]
    set result pass
    if {max(abs($least), abs($greatest)) > $offset_limit} {
        set result "FAIL offset"
        lappend misses "$clock_name offset"
    }
    puts $part [list offset $side [format %.1f $forwarded] [llength $offsets] [format %.1f $least] \
        [format %.1f $greatest] $result]
    puts [format "%-9s %-5s %-3s %4d registers  offset %6.1f to %6.1f  %s" \
        $clock_name $mode $corner [llength $offsets] $least $greatest $result]
}

puts $part complete
close $part

if {[llength $misses]} {
    fail "mode $mode, corner $corner: [join $misses {, }]"
}
puts "PASS tx clock report, mode $mode, corner $corner"
