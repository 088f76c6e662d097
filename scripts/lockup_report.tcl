# ============================================================
# lockup_report.tcl  Lockup latches against their launching flops
# ============================================================

proc fail {message} {
    puts "FAIL lockup report: $message"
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
# Inputs
# ============================================================
set corner      [setting LOCKUP_CORNER]
set database    [setting LOCKUP_DB]
set sdc_file    [setting LOCKUP_SDC]
set chains_file [setting LOCKUP_CHAINS]
set rst_file    [setting LOCKUP_FILE]
set text_file   [file rootname $rst_file].txt
set parasitics  [expr {[info exists ::env(LOCKUP_SPEF)] ? $::env(LOCKUP_SPEF) : ""}]
file delete $rst_file $text_file
if {$corner ni {ss ff}} {
    fail "no corner $corner"
}
foreach file [concat $database $sdc_file $chains_file $parasitics] {
    check_file $file
}
set corner_tag [string toupper $corner]

# ============================================================
# Scan chains
# ============================================================
# The stitching list names every lockup latch after the flop that
# launches into it, and the first latch of a chain heads its second domain.
set chain_lockups {}
set stitched_launch {}
set chain ""
set previous_flop ""
set channel [open $chains_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        dict set chain_lockups $chain {}
        set previous_flop ""
    } elseif {[regexp {^  flop \d+ (\S+) \S+$} $line -> flop]} {
        set previous_flop [string map {/ .} $flop]
    } elseif {[regexp {^  lockup (\S+) \S+ \S+$} $line -> latch]} {
        if {$chain eq "" || $previous_flop eq ""} {
            fail "$chains_file lists $latch ahead of any flop"
        }
        dict lappend chain_lockups $chain $latch
        dict set stitched_launch $latch $previous_flop
    } elseif {$line ne "" && ![string match #* $line]} {
        fail "unparsed line in $chains_file: $line"
    }
}
close $channel
if {![dict exists $chain_lockups 15] || ![llength [dict get $chain_lockups 15]]} {
    fail "$chains_file has no lockup latch on chain 15"
}
set chain_head [lindex [dict get $chain_lockups 15] 0]

# ============================================================
# Design
# ============================================================
# A session loads one corner only. With both corners loaded, a divided
# clock takes the slow corner's latency up to its divider at the fast
# corner too.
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

# Constraints on the built tree, then parasitics
# A stage before extraction is timed on its global routes.
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {![info exists ::jam_mode] || $::jam_mode ne "shift"} {
    fail "$sdc_file does not constrain the shift mode"
}
set unannotated {}
if {$parasitics ne ""} {
    read_spef $parasitics
    set wires "the extracted parasitics of ``$parasitics``"
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    foreach line [split $annotation \n] {
        if {[regexp {^\s+(\S+)$} $line -> pin]} {
            dict set unannotated $pin 1
        }
    }
} else {
    if {[catch {estimate_parasitics -global_routing} message]} {
        fail "$database has no global routes to estimate parasitics from: $message"
    }
    set wires "parasitics estimated from its global routes"
}

# ============================================================
# Netlist queries
# ============================================================
proc cell_pin {cell port} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $port} {
            return $pin
        }
    }
    fail "[get_full_name $cell] has no pin $port"
}

proc clock_net {cell} {
    set pin [cell_pin $cell CLK]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        fail "the clock pin of [get_full_name $cell] is unconnected"
    }
    check_annotated $pin
    get_full_name $net
}

# A net on a checked path must carry extracted parasitics where they were read
proc check_annotated {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[dict exists $::unannotated [get_full_name $driver]]} {
            fail "the net at [get_full_name $pin] has no extracted parasitics"
        }
    }
}

# Manhattan distance between two placed cells, um
proc distance {first second} {
    lassign [[sta::sta_to_db_inst $first] getLocation] x1 y1
    lassign [[sta::sta_to_db_inst $second] getLocation] x2 y2
    expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Latest rising arrival at a clock pin, less the time of its clock's rising
# edge. Exactly one clock must reach the pin.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set found {}
    foreach line [split [string trim $text] \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge early late]} {
            fail "unparsed arrival at [get_full_name $pin]: $line"
        }
        if {$edge ne "^" || $late eq "---"} {
            continue
        }
        set clock  [get_clocks $name]
        set scale  [expr {[get_property $clock period] / [$clock period]}]
        set rise   [expr {[lindex [$clock waveform] 0] * $scale}]
        lappend found [list $name [expr {$late - $rise}]]
    }
    if {[llength $found] != 1} {
        fail "[get_full_name $pin] has [llength $found] rising clock arrivals"
    }
    lindex $found 0
}

# Launching flop: from the latch's D back through buffers and inverters,
# each of which counts
proc launching_flop {latch} {
    set pin [cell_pin $latch D]
    set between {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            fail "[get_full_name $pin] is unconnected"
        }
        check_annotated $pin
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            fail "net [get_full_name $net] ahead of [get_full_name $latch] has [llength $drivers] cell drivers"
        }
        set driver [lindex $drivers 0]
        set cell [get_cells -of_objects $driver]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_sequential]} {
            return [list $cell $driver $between]
        }
        if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
            fail "[get_full_name $cell] ([get_property $cell ref_name]) ahead of [get_full_name $latch]\
                is no buffer, inverter or flop"
        }
        lappend between $cell
        set pin [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $pin] != 1} {
            fail "[get_full_name $cell] ahead of [get_full_name $latch] has [llength $pin] inputs"
        }
    }
    fail "no flop within 64 cells ahead of [get_full_name $latch]"
}

# ============================================================
# Path report parser
# ============================================================
# Every line of the report must be understood, and a latch's setup check
# must carry its time borrowing section.
set number {-?[0-9]+\.[0-9]+}
set value_items {
    {clock \S+ \((rise|fall) edge\)} {clock source latency} {clock network delay \((propagated|ideal)\)}
    {clock uncertainty} {clock reconvergence pessimism} {time borrowed from endpoint}
    {time given to startpoint} {library (setup|hold) time} {data (arrival|required) time}
    {[\^v] \S+ \(\S+\)}
}
set borrow_items {
    {\S+ nominal pulse width} {\S+ pulse width} {clock latency difference} {library setup time}
    {CRPR difference} {max time borrow} {user max time borrow} {actual time borrow}
    {open edge uncertainty} {open edge CRPR} {time given to startpoint}
}

proc parse_check {latch kind text} {
    set result {}
    set section path
    foreach line [split $text \n] {
        set item ""
        if {$line eq "" || [regexp {^-+$} $line] || [regexp {^\s+Delay\s+Time\s+Description$} $line]} {
            continue
        }
        if {[regexp {^(Startpoint|Endpoint|Path Group|Path Type): (.*)$} $line -> key content]} {
            dict set result $key $content
            continue
        }
        if {[regexp {^\s+\(.*\)$} $line]} {
            continue
        }
        if {$line eq "Time Borrowing Information"} {
            set section borrow
            continue
        }
        if {$section eq "path" && [regexp "^\\s*($::number)\\s+slack \\((MET|VIOLATED)\\)$" $line -> slack]} {
            dict set result slack $slack
            continue
        }
        if {$section eq "path"} {
            foreach pattern $::value_items {
                if {[regexp "^\\s*(?:$::number\\s+)?($::number)\\s*($pattern)$" $line -> total item]} {
                    break
                }
            }
            if {$item ne ""} {
                if {$item eq "time borrowed from endpoint"} {
                    regexp "^\\s*($::number)" $line -> borrowed
                    dict set result borrowed $borrowed
                }
                continue
            }
        } else {
            foreach pattern $::borrow_items {
                if {[regexp "^($pattern)\\s+($::number)$" $line -> item value]} {
                    break
                }
            }
            if {$item ne ""} {
                if {$item eq "actual time borrow"} {
                    if {[dict exists $result borrow]} {
                        fail "the $kind check of $latch reports two borrows"
                    }
                    dict set result borrow $value
                }
                continue
            }
        }
        fail "unparsed line in the $kind check of $latch: $line"
    }
    foreach key [concat Startpoint Endpoint slack [expr {$kind eq "setup" ? "borrow borrowed" : ""}]] {
        if {![dict exists $result $key]} {
            fail "the $kind check of $latch has no $key"
        }
    }
    if {![string match "$latch *" [dict get $result Endpoint]]} {
        fail "the $kind check of $latch ends at [dict get $result Endpoint]"
    }
    if {$kind eq "setup" && abs([dict get $result borrow] - [dict get $result borrowed]) > 0.001} {
        fail "the setup check of $latch borrows [dict get $result borrowed] ps in its path and\
            [dict get $result borrow] ps in its borrowing section"
    }
    return $result
}

# ============================================================
# Lockup latches
# ============================================================
set latches [lsort [lmap cell [get_cells -quiet scan_lockup_*] {get_full_name $cell}]]
if {![llength $latches]} {
    fail "$database has no lockup latch"
}
set stitched [lsort [dict keys $stitched_launch]]
if {$latches ne $stitched} {
    fail "$database has the lockup latches {$latches}, $chains_file lists {$stitched}"
}

# Worst shift slack of the whole design, also to have the timing updated
# before any report is read back
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set text [open $text_file w]
puts $text "Lockup latch checks in shift at $corner_tag on $database"
set rows {}
set wiring_rows {}
set between_lines {}
set misses 0
foreach latch $latches {
    set cell [get_cells $latch]
    lassign [launching_flop $cell] launch launch_pin between
    set launch_name [get_full_name $launch]
    if {$launch_name ne [dict get $stitched_launch $latch]} {
        fail "$latch is launched by $launch_name in $database and by [dict get $stitched_launch $latch]\
            in $chains_file"
    }
    set launch_net [clock_net $launch]
    set latch_net  [clock_net $cell]
    lassign [clock_arrival [cell_pin $launch CLK]] launch_clock launch_arrival
    lassign [clock_arrival [cell_pin $cell CLK]] latch_clock latch_arrival

    # Setup and hold at D
    set d_pin [cell_pin $cell D]
    with_output_to_variable setup_text \
        [list report_checks -to $d_pin -path_delay max -format full_clock_expanded -digits 3]
    with_output_to_variable hold_text \
        [list report_checks -to $d_pin -path_delay min -format full_clock_expanded -digits 3]
    puts $text "\n$latch setup\n$setup_text\n$latch hold\n$hold_text"
    set setup [parse_check $latch setup $setup_text]
    set hold  [parse_check $latch hold $hold_text]
    set startpoint [lindex [dict get $setup Startpoint] 0]
    if {$startpoint ni [list $launch_name [get_full_name $launch_pin]]} {
        fail "the setup check of $latch starts at $startpoint, not at its launching flop $launch_name"
    }
    set setup_slack [dict get $setup slack]
    set hold_slack  [dict get $hold slack]
    set borrow      [dict get $setup borrow]

    # Result
    set reasons {}
    if {$borrow != 0} {
        lappend reasons [format "borrows %.1f ps" $borrow]
    }
    # Hold buffers are the fault. A slew buffer that electrical repair put on
    # a launching flop's functional net only delays the data, which is safe.
    set hold_cells [lsearch -all -inline -glob [lmap stage $between {get_full_name $stage}] hold*]
    if {[llength $hold_cells]} {
        lappend reasons "[llength $hold_cells] hold [expr {[llength $hold_cells] == 1 ? "buffer" : "buffers"}] after $launch_name"
    }
    if {$latch_net ne $launch_net} {
        lappend reasons "clock net $latch_net, not $launch_net"
    }
    if {$setup_slack < 0} {
        lappend reasons [format "setup slack %.1f ps" $setup_slack]
    }
    if {$hold_slack < 0} {
        lappend reasons [format "hold slack %.1f ps" $hold_slack]
    }
    set result [expr {[llength $reasons] ? "FAIL" : "pass"}]
    if {[llength $reasons]} {
        incr misses
        puts "FAIL lockup $latch $corner: [join $reasons {, }]"
    }
    puts [format "lockup %-16s %s  launch %s on %s  buffers %d  clock %6.1f to %6.1f ps  setup %7.1f\
        borrow %6.1f  hold %6.1f ps  %s" $latch $corner $launch_name $launch_net [llength $between] \
        $launch_arrival $latch_arrival $setup_slack $borrow $hold_slack $result]
    if {[llength $between]} {
        lappend between_lines "From $launch_name to $latch: [join [lmap stage [lreverse $between] {
            format "%s (%s)" [get_full_name $stage] [get_property $stage ref_name]
        }] {, }]."
    }
    lappend wiring_rows [list $latch [get_property $cell ref_name] $launch_name \
        [format %.1f [distance $launch $cell]] [llength $between] $launch_net $latch_net]
    set clocks [lsort -unique [list $launch_clock $latch_clock]]
    lappend rows [list $latch [join $clocks {, }] [format %.1f $launch_arrival] [format %.1f $latch_arrival] \
        [format %.1f [expr {$latch_arrival - $launch_arrival}]] [format %.1f $setup_slack] \
        [format %.1f $borrow] [format %.1f $hold_slack] $result]
    if {$latch eq $chain_head} {
        set head_line "The head of chain 15's second domain is $latch, launched by $launch_name."
    }
}
close $text

# ============================================================
# Transmit dividers
# ============================================================
set divider_rows {}
foreach side {a b} {
    set dividers [get_cells -quiet u_txclk_$side.tx_div*]
    if {[llength $dividers] != 1} {
        fail "u_txclk_$side has [llength $dividers] divider flops"
    }
    set divider [lindex $dividers 0]
    lassign [clock_arrival [cell_pin $divider CLK]] clock arrival
    puts [format "divider %-30s %s  on %s  clock %s %6.1f ps" [get_full_name $divider] $corner \
        [clock_net $divider] $clock $arrival]
    lappend divider_rows [list [get_full_name $divider] [clock_net $divider] $clock [format %.1f $arrival]]
}
puts $head_line

# ============================================================
# Report
# ============================================================
set report [open $rst_file w]
puts $report ".. Written by scripts/lockup_report.tcl from $database\n"
puts $report "The lockup latches of ``$database`` were timed in shift (``$sdc_file``) at $corner_tag with\
    $wires. Each latch must hold the old scan value until the flop ahead of it has clocked, so it must not\
    borrow, no hold buffer may stand between its launching flop and its D pin, both must hang on the same\
    clock net, and its setup and hold checks must be met. $head_line\n"
puts $report "The launching flop of each latch, its distance from the latch between cell origins, and the\
    buffers or inverters between them are listed below.\n"
puts $report [grid_table {Latch Cell "Launching flop" "Distance (um)" Buffers "Launch clock net" \
    "Latch clock net"} $wiring_rows]
if {[llength $between_lines]} {
    puts $report "\nThe cells between a latch and its launching flop are these:\n"
    puts $report [join [lmap line $between_lines {string cat "- " $line}] \n]
}
puts $report "\nThe timing of each latch is listed below in ps. Arrivals are the latest rising edges at the clock\
    pins, counted from the clock's own edge, and the lag is the latch's arrival less the launching flop's.\n"
puts $report [grid_table {Latch Clocks "Launch arrival" "Latch arrival" Lag "Setup slack" Borrow "Hold slack" \
    Result} $rows]
puts $report "\nThe transmit dividers are clocked as listed below, in ps.\n"
puts $report [grid_table {Divider "Clock net" Clock Arrival} $divider_rows]
if {$misses} {
    puts $report "\n$misses of [llength $latches] latches fail."
} else {
    puts $report "\nEvery latch passes."
}
close $report

if {$misses} {
    fail "corner $corner: $misses of [llength $latches] lockup latches fail, see $rst_file"
}
puts "PASS lockup report, corner $corner: [llength $latches] lockup latches without borrowing or hold buffers,\
    each on its launching flop's clock net"
