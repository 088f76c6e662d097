# ============================================================
# hold_buffers.tcl  Hold buffers of a routed layout by class and cause
# ============================================================
# Every instance named hold* (inserted by hold repair in the layout stages)
# is traced forward through buffers to the pins it finally feeds and back
# through buffers to its driver, and the worst hold path through it at the
# fast corner is read. The buffer then takes a class from the ends of that
# path and a cause from its clock arrivals and its delay without the hold
# buffers. A buffer that cannot be classified fails the report, after the
# report has been written with what could be classified.

proc fail {message} {
    puts "FAIL hold buffers: $message"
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
# Inputs
# ============================================================
set database    [setting HOLD_REPORT_DB]
set sdc_file    [setting HOLD_REPORT_SDC]
set spef_file   [setting HOLD_REPORT_SPEF]
set mode        [setting HOLD_REPORT_MODE]
set report_file [setting HOLD_REPORT_FILE]
set list_file   [file rootname $report_file]_buffers.txt
foreach file [list $database $sdc_file $spef_file] {
    check_file $file
}
file delete $report_file $list_file

# Corner of the hold paths
set corner ff

# Number of paths listed in the table of the most buffered paths
set top_count 20

# Hold margin, ps, that the layout stages repair to (flow/hold.tcl)
set repair_margin 15

# Cells that the traces pass through: the hold buffers themselves and any
# other buffer or hold (delay) cell of the library
proc is_buffer {cell} {
    expr {[string match hold* [get_full_name $cell]] || [string match BUF* [get_property $cell ref_name]] \
              || [string match HB* [get_property $cell ref_name]]}
}

proc is_macro {cell} {
    set master [get_property $cell ref_name]
    expr {[string match fakeram* $master] || [string match fakeregfile* $master]}
}

# ============================================================
# Design
# ============================================================
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_design $database $sdc_file
if {![info exists ::jam_mode] || $::jam_mode ne $mode} {
    fail "$sdc_file does not constrain the mode $mode"
}
read_spef $spef_file

# Hold buffers, by the database and by the timer
set db_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr db_count
    }
}
set hold_cells [lsort -dictionary [lmap cell [get_cells -quiet hold*] {get_full_name $cell}]]
if {$db_count == 0} {
    fail "$database has no hold buffer"
}
if {[llength $hold_cells] != $db_count} {
    fail "$database holds $db_count instances named hold*, the timer finds [llength $hold_cells]"
}

# ============================================================
# Netlist traces
# ============================================================
# Problems of a buffer are collected, and the buffer stays unclassified.
set problems {}
proc problem {cell message} {
    dict lappend ::problems $cell $message
}

# Output pin of a buffer, its only one
proc output_pin {cell} {
    set pins [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $pins] != 1} {
        return ""
    }
    return [lindex $pins 0]
}

proc input_pin {cell} {
    set pins [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $pins] != 1} {
        return ""
    }
    return [lindex $pins 0]
}

# Net at an instance pin, or "" where the pin is unconnected (the timer
# would stand a placeholder in for the missing net)
proc pin_net {pin} {
    if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
        return ""
    }
    get_nets -of_objects $pin
}

# Loads of a net: instance input pins and output ports
proc net_loads {net} {
    concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]
}

# Drivers of a net: instance output pins and input ports
proc net_drivers {net} {
    concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
        [get_ports -quiet -of_objects $net -filter "direction == input"]
}

# Forward trace: the pins that a buffer finally feeds, through any chain or
# tree of buffers. Returns the end pins, or reports why there are none.
proc forward_ends {hold} {
    set ends {}
    set queue [list [get_cells $hold]]
    set seen [dict create $hold 1]
    while {[llength $queue]} {
        set cell  [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set name  [get_full_name $cell]
        set out   [output_pin $cell]
        if {$out eq ""} {
            problem $hold "has no end pin: $name has no single output"
            return {}
        }
        set net [pin_net $out]
        if {$net eq ""} {
            problem $hold "has no end pin: the output of $name is unconnected"
            return {}
        }
        set loads [net_loads $net]
        if {![llength $loads]} {
            problem $hold "has no end pin: $name drives net [get_full_name $net], which feeds nothing"
            return {}
        }
        foreach load $loads {
            if {[get_property $load is_port]} {
                lappend ends $load
                continue
            }
            set next [get_property $load instance]
            if {[is_buffer $next]} {
                if {![dict exists $seen [get_full_name $next]]} {
                    dict set seen [get_full_name $next] 1
                    lappend queue $next
                }
            } else {
                lappend ends $load
            }
        }
    }
    return $ends
}

# Backward trace: the pin or port that drives a buffer, through buffers
proc backward_driver {hold} {
    set cell [get_cells $hold]
    for {set depth 0} {$depth < 256} {incr depth} {
        set name [get_full_name $cell]
        set in [input_pin $cell]
        if {$in eq ""} {
            problem $hold "has no driver: $name has no single input"
            return ""
        }
        set net [pin_net $in]
        if {$net eq ""} {
            problem $hold "has no driver: the input of $name is unconnected"
            return ""
        }
        set drivers [net_drivers $net]
        if {[llength $drivers] != 1} {
            problem $hold "has no driver: net [get_full_name $net] at the input of $name has\
                [llength $drivers] drivers"
            return ""
        }
        set driver [lindex $drivers 0]
        if {[get_property $driver is_port]} {
            return $driver
        }
        set cell [get_property $driver instance]
        if {![is_buffer $cell]} {
            return $driver
        }
    }
    problem $hold "has no driver: more than 256 buffers ahead of it"
    return ""
}

# ============================================================
# Hold path report parser
# ============================================================
# The worst hold path through a buffer, in the timer's full report with
# the clock paths expanded. Every line must be understood.
set number {-?[0-9]+\.[0-9]+}

# Parse one path; returns a dict or an error message starting with "unparsed"
proc parse_path {lines} {
    set N $::number
    set path [dict create]
    set section header
    set points {}
    set capture_points {}
    set items {}
    foreach line $lines {
        if {$line eq "" || [regexp {^-+$} $line] || [regexp {^\s+Delay\s+Time\s+Description$} $line]} {
            continue
        }
        switch $section {
            header {
                if {[regexp {^Startpoint: (\S+)(?: \((.*)\))?$} $line -> name kind]} {
                    dict set path start $name
                    dict set path start_kind $kind
                    set last Startpoint
                    continue
                }
                if {[regexp {^Endpoint: (\S+)(?: \((.*)\))?$} $line -> name kind]} {
                    dict set path end $name
                    dict set path end_kind $kind
                    set last Endpoint
                    continue
                }
                if {[regexp {^\s+\((.*)\)$} $line -> kind]} {
                    if {$last eq "Startpoint"} {
                        dict set path start_kind $kind
                    } else {
                        dict set path end_kind $kind
                    }
                    continue
                }
                if {[regexp {^Path Group: (\S+)$} $line -> group]} {
                    dict set path group $group
                    continue
                }
                if {[regexp {^Path Type: (\S+)$} $line -> type]} {
                    if {$type ne "min"} {
                        return "unparsed path type $type"
                    }
                    continue
                }
                if {[regexp {^Corner: (\S+)$} $line -> path_corner]} {
                    if {$path_corner ne $::corner} {
                        return "unparsed corner $path_corner"
                    }
                    set section launch
                    continue
                }
            }
            launch - capture {
                if {[regexp "^\\s*($N)\\s+($N)\\s+clock (\\S+) \\((rise|fall) edge\\)$" $line -> delay time clock]} {
                    dict set path ${section}_clock $clock
                    dict set path ${section}_edge $time
                    continue
                }
                if {[regexp "^\\s*($N)\\s+($N)\\s+clock source latency$" $line -> delay time]} {
                    lappend [expr {$section eq "launch" ? "points" : "capture_points"}] [list latency "" $delay $time]
                    continue
                }
                if {[regexp "^\\s*($N)\\s+($N)\\s+\[\\^v\]\\s+(\\S+)\\s+\\((\\S+)\\)$" $line -> delay time pin cell]} {
                    lappend [expr {$section eq "launch" ? "points" : "capture_points"}] [list pin $pin $delay $time $cell]
                    continue
                }
                if {$section eq "launch" && [regexp "^\\s*($N)\\s+($N)\\s+\[\\^v\]\\s+input external delay$" $line -> delay time]} {
                    lappend points [list external "" $delay $time]
                    continue
                }
                if {$section eq "launch" && [regexp "^\\s*($N)\\s+data arrival time$" $line -> time]} {
                    dict set path arrival $time
                    set section capture
                    continue
                }
                if {$section eq "capture" && [regexp "^\\s*($N)\\s+($N)\\s+(clock uncertainty|clock reconvergence pessimism|library hold time|library removal time|output external delay)$" $line -> delay time item]} {
                    lappend items [list $item $delay $time]
                    continue
                }
                if {$section eq "capture" && [regexp "^\\s*($N)\\s+data required time$" $line -> time]} {
                    dict set path required $time
                    set section summary
                    continue
                }
            }
            summary {
                if {[regexp "^\\s*($N)\\s+(data required time|data arrival time)$" $line]} {
                    continue
                }
                if {[regexp "^\\s*($N)\\s+slack \\((MET|VIOLATED)\\)$" $line -> slack]} {
                    dict set path slack $slack
                    set section done
                    continue
                }
            }
        }
        return "unparsed line: [string trim $line]"
    }
    foreach key {start end launch_clock launch_edge capture_clock capture_edge arrival required slack} {
        if {![dict exists $path $key]} {
            return "unparsed path: no $key"
        }
    }
    dict set path points $points
    dict set path capture_points $capture_points
    dict set path items $items
    return $path
}

# Split the launch side into the clock part and the data part, and derive
# the figures of the path. The launch time is the clock arrival at the
# launching register's clock pin; for an input port it is the arrival at
# the pin that the input delay refers to, for a clock source pin (a divided
# clock) the edge with its source latency.
proc path_figures {path} {
    set start      [dict get $path start]
    set start_kind [dict get $path start_kind]
    set points     [dict get $path points]
    set launch_pin ""
    set data_index -1
    set index 0
    if {[string match "input port*" $start_kind]} {
        set kind port
        foreach point $points {
            if {[lindex $point 0] eq "external"} {
                set data_index $index
                break
            }
            incr index
        }
    } elseif {[string match "clock source*" $start_kind]} {
        set kind source
        foreach point $points {
            if {[lindex $point 0] eq "pin" && [lindex $point 1] eq $start} {
                set data_index $index
                break
            }
            incr index
        }
    } else {
        set kind register
        foreach point $points {
            if {[lindex $point 0] eq "pin" && [string first "$start/" [lindex $point 1]] == 0} {
                set launch_pin [lindex $point 1]
                set data_index [expr {$index + 1}]
                break
            }
            incr index
        }
    }
    if {$data_index < 1 || $data_index >= [llength $points]} {
        return "unparsed launch: the clock part of the path from $start is not found"
    }
    set launch_time [lindex $points [expr {$data_index - 1}] 3]

    # Hold buffers on the data part: each one's stage, its input wire and
    # its own delay, is taken out of the data delay
    set hold_delay 0.0
    set holds {}
    foreach point [lrange $points $data_index end] {
        lassign $point type pin delay time
        if {$type eq "pin" && [string match hold*/* $pin]} {
            set cell [file dirname $pin]
            if {$cell ni $holds} {
                lappend holds $cell
            }
            set hold_delay [expr {$hold_delay + $delay}]
        }
    }

    # Capture side: the last pin of the clock path, then the check's terms
    set capture_pin ""
    set capture_time ""
    foreach point [dict get $path capture_points] {
        lassign $point type pin delay time
        set capture_time $time
        if {$type eq "pin"} {
            set capture_pin $pin
        }
    }
    if {$capture_time eq ""} {
        return "unparsed capture: no clock arrival at the endpoint"
    }
    set pessimism 0.0
    set hold_time 0.0
    set term_sum 0.0
    foreach item [dict get $path items] {
        lassign $item name delay time
        set term_sum [expr {$term_sum + $delay}]
        if {$name eq "clock reconvergence pessimism"} {
            set pessimism $delay
        } elseif {$name in {"library hold time" "library removal time"}} {
            # An asynchronous reset's removal check is its hold check
            set hold_time $delay
        }
    }
    set required [dict get $path required]
    set arrival  [dict get $path arrival]
    if {abs($capture_time + $term_sum - $required) > 0.01} {
        return "unparsed capture: its terms do not add up to the required time $required"
    }

    # Figures, ps
    # skew: capture clock latency less launch clock latency, less the common
    #       path pessimism that the timer removes
    # hold: the requirement at equal clocks, uncertainty and hold time (and
    #       an output's external delay)
    # data: launch clock pin to endpoint, and the same without hold buffers
    set launch_latency  [expr {$launch_time - [dict get $path launch_edge]}]
    set capture_latency [expr {$capture_time - [dict get $path capture_edge]}]
    set edge_offset [expr {[dict get $path capture_edge] - [dict get $path launch_edge]}]
    set skew [expr {$capture_latency - $launch_latency + $pessimism}]
    set hold [expr {$term_sum - $pessimism}]
    set data [expr {$arrival - $launch_time}]
    set data_unbuffered [expr {$data - $hold_delay}]
    set slack [dict get $path slack]
    if {abs($data - $hold - $edge_offset - $skew - $slack) > 0.01} {
        return "unparsed path: its figures do not give its slack $slack"
    }
    dict create kind $kind launch_pin $launch_pin capture_pin $capture_pin \
        launch_latency $launch_latency capture_latency $capture_latency \
        skew $skew hold $hold hold_time $hold_time edge_offset $edge_offset data $data \
        data_unbuffered $data_unbuffered holds $holds slack $slack \
        slack_equal [expr {$data_unbuffered - $hold - $edge_offset}] \
        slack_unbuffered [expr {$data_unbuffered - $hold - $edge_offset - $skew}]
}

# Worst hold path through a pin: the parsed path with its figures, or an
# empty dict where the pin has no hold check, or a message
proc worst_hold_path {pin} {
    if {![llength [find_timing_paths -through $pin -path_delay min -corner $::corner \
                       -group_path_count 1 -endpoint_path_count 1]]} {
        return [dict create]
    }
    with_output_to_variable text [list report_checks -through $pin -path_delay min -corner $::corner \
        -format full_clock_expanded -digits 3]
    set text [string trim $text]
    set blocks {}
    foreach line [split $text \n] {
        if {[string match "Startpoint: *" $line]} {
            lappend blocks {}
        }
        if {![llength $blocks]} {
            return "unparsed line ahead of the path: [string trim $line]"
        }
        lset blocks end [concat [lindex $blocks end] [list $line]]
    }
    set worst ""
    foreach block $blocks {
        set path [parse_path $block]
        if {[string match unparsed* $path]} {
            return $path
        }
        set figures [path_figures $path]
        if {[string match unparsed* $figures]} {
            return $figures
        }
        set path [dict merge $path $figures]
        if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Net at a clock pin
proc clock_net {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return ""
    }
    set net [pin_net $pin]
    expr {$net eq "" ? "" : [get_full_name $net]}
}

# Register clock pin of an instance
proc register_clock_pin {cell} {
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            return [get_full_name $pin]
        }
    }
    return ""
}

# ============================================================
# Classes and causes
# ============================================================
set class_names {"scan shift" "crossing or asynchronous input" "macro input" functional}
set cause_names {"short path" skew "macro hold" "met unbuffered" "no hold check"}

# Class from the ends of the path
# Arguments: endpoint pin name, endpoint is a port, startpoint is a port
# or the driver is one, launch and capture clocks
proc path_class {end end_is_port start_is_port launch_clock capture_clock} {
    if {!$end_is_port} {
        set pin  [get_pins $end]
        set cell [get_property $pin instance]
        set name [get_full_name $cell]
        set port [get_property $pin lib_pin_name]
        set master [get_property $cell ref_name]
        if {([string match SDF* $master] && $port eq "SI") || [string match scan_lockup_* $name]} {
            return "scan shift"
        }
    }
    if {$start_is_port || $launch_clock ne $capture_clock} {
        return "crossing or asynchronous input"
    }
    # First stage of a synchronizer: every synchronizer (u_sync*, and the
    # reset synchronizers) names its first stage stage1
    if {!$end_is_port && $port eq "D" && [string match *.stage1* $name]} {
        return "crossing or asynchronous input"
    }
    if {!$end_is_port && [is_macro $cell]} {
        return "macro input"
    }
    return functional
}

# Cause of a path's buffers, its hold slack held against a margin (ps):
# short path where it would miss with equal clocks, skew where it misses only
# with the clocks as built, met unbuffered where it meets without its buffers
proc hold_cause {path margin} {
    if {[dict get $path slack_equal] < $margin} {
        return "short path"
    }
    if {[dict get $path slack_unbuffered] < $margin} {
        return skew
    }
    return "met unbuffered"
}

# ============================================================
# Each hold buffer
# ============================================================
# The first search updates the timing, whose messages stay out of the
# path reports that are read below
find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1

set records {}
set feeds_logic 0
set multi_end 0

# Class and cause of one hold buffer, into records; problems where it
# cannot be classified
proc classify {hold} {
    set ends [forward_ends $hold]
    set driver [backward_driver $hold]
    if {![llength $ends] || $driver eq ""} {
        return
    }
    if {[llength $ends] > 1} {
        incr ::multi_end
    }
    set driver_is_port [get_property $driver is_port]
    set end_names {}
    set all_endpoints 1
    foreach end $ends {
        lappend end_names [get_full_name $end]
        if {![get_property $end is_port]} {
            set cell [get_property $end instance]
            if {![get_property [get_lib_cells -of_objects $cell] is_sequential] && ![is_macro $cell]} {
                set all_endpoints 0
            }
        }
    }
    if {!$all_endpoints} {
        incr ::feeds_logic
    }

    set out [output_pin [get_cells $hold]]
    set path [worst_hold_path $out]
    if {[string match unparsed* $path]} {
        problem $hold "has $path"
        return
    }
    if {![dict size $path]} {
        # No hold check through it in this mode: the setup path still gives
        # its ends and clocks
        set setup_paths [find_timing_paths -through $out -path_delay max -corner $::corner \
                             -group_path_count 1 -endpoint_path_count 1]
        if {![llength $setup_paths]} {
            # A buffer on the scan enable tree alone: the sign-off modes hold
            # scan_en constant and only the layout stages time it, so it has
            # no check here
            set scan_enable_ends 1
            foreach end $ends {
                if {[get_property $end is_port] || [get_property $end lib_pin_name] ne "SE"
                    || ![string match SDF* [get_property [get_property $end instance] ref_name]]} {
                    set scan_enable_ends 0
                }
            }
            if {$scan_enable_ends} {
                dict set ::records $hold [dict create class "scan shift" cause "no hold check" start scan_en \
                    end [lindex $end_names 0] launch_clock "" capture_clock "" leaf "scan enable, timed in the layout alone" \
                    margin_cause "no hold check"]
                return
            }
            # A buffer whose input the mode's case analysis holds constant,
            # such as a reset in shift, where every reset input is held: no
            # path through it is timed in this mode
            set value [sta::pin_sim_logic_value [input_pin [get_cells $hold]]]
            if {$value in {0 1}} {
                dict set ::records $hold [dict create class "crossing or asynchronous input" cause "no hold check" \
                    start [get_full_name $driver] end [lindex $end_names 0] launch_clock "" capture_clock "" \
                    leaf "held at $value in this mode" margin_cause "no hold check"]
                return
            }
            problem $hold "has no timed path through it, neither hold nor setup"
            return
        }
        set setup_path [lindex $setup_paths 0]
        set end   [get_property $setup_path endpoint]
        set start [get_property $setup_path startpoint]
        set launch_clock  [get_property $setup_path startpoint_clock]
        set capture_clock [get_property $setup_path endpoint_clock]
        set launch_clock  [expr {$launch_clock eq "" ? "" : [get_name $launch_clock]}]
        set capture_clock [expr {$capture_clock eq "" ? "" : [get_name $capture_clock]}]
        set end_name [get_full_name $end]
        set class [path_class $end_name [get_property $end is_port] \
                       [expr {[get_property $start is_port] || $driver_is_port}] $launch_clock $capture_clock]
        set start_name [get_full_name $start]
        if {![get_property $start is_port] && [get_property $start direction] ne "output"} {
            # A register start is named by its instance, as in the hold paths
            set start_name [get_full_name [get_property $start instance]]
        }
        dict set ::records $hold [dict create class $class cause "no hold check" start $start_name \
            end $end_name launch_clock $launch_clock capture_clock $capture_clock leaf "not timed for hold" \
            margin_cause "no hold check"]
        return
    }

    # The path must run from the buffer's driver side to one of its ends,
    # unless the buffer feeds logic that the path continues through
    set end_name [dict get $path end]
    set end_is_port [expr {[string match "output port*" [dict get $path end_kind]]}]
    if {!$end_is_port} {
        # A register endpoint is named by its instance; its data pin is the
        # last pin of the launch side
        set end_name [lindex [lindex [dict get $path points] end] 1]
    }
    if {$all_endpoints && $end_name ni $end_names} {
        problem $hold "has its worst hold path ending at $end_name, none of its end pins ([join $end_names {, }])"
        return
    }
    if {$hold ni [dict get $path holds]} {
        problem $hold "is not on its own worst hold path, which ends at $end_name"
        return
    }
    set start_is_port [expr {[dict get $path kind] eq "port" || $driver_is_port}]
    set class [path_class $end_name $end_is_port $start_is_port \
                   [dict get $path launch_clock] [dict get $path capture_clock]]

    # Cause, against the check itself and against the repair margin
    if {$class eq "macro input"} {
        set cause "macro hold"
        set margin_cause "macro hold"
    } else {
        set cause [hold_cause $path 0.0]
        set margin_cause [hold_cause $path $::repair_margin]
    }

    # Leaf clock nets of a scan shift path
    set leaf ""
    if {$class eq "scan shift"} {
        set capture_net [clock_net [dict get $path capture_pin]]
        switch [dict get $path kind] {
            port     { set leaf "from a scan input port" }
            source   { set launch_net [clock_net [register_clock_pin \
                           [get_property [get_pins [dict get $path start]] instance]]] }
            register { set launch_net [clock_net [dict get $path launch_pin]] }
        }
        if {$leaf eq ""} {
            if {$launch_net eq "" || $capture_net eq ""} {
                problem $hold "has a scan shift path whose clock nets are not found"
                return
            }
            set leaf [expr {$launch_net eq $capture_net ? "same leaf clock net" : "different leaf clock nets"}]
        }
    }
    dict set ::records $hold [dict merge $path [dict create class $class cause $cause margin_cause $margin_cause \
        end $end_name leaf $leaf]]
}

foreach hold $hold_cells {
    if {[catch {classify $hold} message]} {
        problem $hold "could not be classified: [lindex [split $message \n] 0]"
    }
}

# ============================================================
# Tables
# ============================================================
set counts {}
foreach class $class_names {
    foreach cause $cause_names {
        dict set counts $class $cause 0
    }
}
set class_totals {}
set margin_counts {}
set macro_skews {}
set untimed_pairs {}
set leaf_counts {}
set macro_counts {}
set paths {}
set unit_counts {}
dict for {hold record} $records {
    set class [dict get $record class]
    set cause [dict get $record cause]
    dict set counts $class $cause [expr {[dict get $counts $class $cause] + 1}]
    dict incr class_totals $class
    if {$class eq "scan shift"} {
        dict incr leaf_counts "[dict get $record leaf]|$cause"
    }
    dict incr margin_counts "$class|[dict get $record margin_cause]"
    # Macro inputs split as the other classes would be
    if {$cause eq "macro hold"} {
        set split [expr {[dict get $record slack_equal] < 0 ? "short path" \
                       : ([dict get $record slack_unbuffered] < 0 ? "skew" : "met unbuffered")}]
        set master [get_property [get_property [get_pins [dict get $record end]] instance] ref_name]
        dict incr macro_counts "$master|$split"
        dict lappend macro_skews $master [dict get $record skew]
    }
    if {$cause eq "no hold check"} {
        dict incr untimed_pairs "[dict get $record launch_clock] to [dict get $record capture_clock], [dict get $record class]"
    }
    # Unit of the capture side: up to two levels of hierarchy above the
    # capturing cell, without bit indices; a port stands for itself
    set levels [split [regsub -all {\[[0-9]+\]} [lindex [split [dict get $record end] /] 0] ""] .]
    set unit [expr {[llength $levels] > 1 ? [join [lrange $levels 0 [expr {min(1, [llength $levels] - 2)}]] .] \
                        : "top level or port"}]
    dict incr unit_counts $unit
    # Paths, by start and end
    set key [list [dict get $record start] [dict get $record end]]
    if {$cause ne "no hold check" && ![dict exists $paths $key]} {
        dict set paths $key $record
    }
}
set classified [dict size $records]

# Fixed-column table: columns padded to their widest cell, numbers right
proc text_table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set lines {}
    foreach row [concat [list $header] $rows] {
        set cells {}
        foreach cell $row width $widths {
            if {[string is double -strict $cell] || $cell eq "-"} {
                lappend cells [format "%*s" $width $cell]
            } else {
                lappend cells [format "%-*s" $width $cell]
            }
        }
        lappend lines [string trimright [join $cells "  "]]
        if {[llength $lines] == 1} {
            lappend lines [string repeat - [string length [join [lmap width $widths {string repeat - $width}] "  "]]]
        }
    }
    join $lines \n
}

set report [open $report_file w]
puts $report "Hold buffers by class and cause, mode $mode, corner [string toupper $corner]"
puts $report "Database:    $database"
puts $report "Constraints: $sdc_file"
puts $report "Parasitics:  $spef_file"
puts $report "Hold buffers (instances named hold*): $db_count; classified: $classified;\
    unclassified: [dict size $problems]"
puts $report ""
puts $report "Each buffer is traced forward through buffers (hold*, BUF*, HB*) to the pins it feeds and back to\
    its driver, and takes the class and cause of the worst hold path through it at the fast corner."
puts $report "Classes, first match: scan shift (ends at a scan flop's SI or a lockup latch), crossing or\
    asynchronous input (starts at an input port, ends at a synchronizer's first stage D, or launch and capture\
    clocks differ), macro input (ends at a macro pin), functional (the rest)."
puts $report "Causes: skew_ps is the capture clock latency less the launch clock latency less the common path\
    pessimism removed; hold_ps is the uncertainty and the library hold time; data_ps is the delay from the\
    launch clock pin to the endpoint without the hold buffers' stages (each buffer's input wire and own delay)."
puts $report "  short path     - misses hold even with equal clocks: data_ps < hold_ps"
puts $report "  skew           - meets hold with equal clocks, misses with the clocks as built: data_ps - hold_ps < skew_ps"
puts $report "  met unbuffered - meets hold here without its buffers: the buffers serve the repair margin,\
    the slow corner or another mode"
puts $report "  macro hold     - ends at a macro pin, against the macro's own hold time (split below as the\
    other causes)"
puts $report "  no hold check  - the constraints of this mode remove the hold check of its path; class from its setup path"
puts $report ""

set rows {}
set totals [lrepeat [llength $cause_names] 0]
foreach class $class_names {
    set row [list $class]
    set index 0
    foreach cause $cause_names {
        set value [dict get $counts $class $cause]
        lappend row $value
        lset totals $index [expr {[lindex $totals $index] + $value}]
        incr index
    }
    lappend row [expr {[dict exists $class_totals $class] ? [dict get $class_totals $class] : 0}]
    lappend rows $row
}
lappend rows [concat total $totals $classified]
set class_table [text_table [concat class $cause_names total] $rows]
puts $report "Buffers by class and cause"
puts $report $class_table
puts $report ""

# The same, each path held to the margin that the layout stages repair
# hold to, as the repair saw it
set rows {}
set margin_totals [lrepeat [llength $cause_names] 0]
foreach class $class_names {
    set row [list $class]
    set index 0
    foreach cause $cause_names {
        set value [expr {[dict exists $margin_counts "$class|$cause"] ? [dict get $margin_counts "$class|$cause"] : 0}]
        lappend row $value
        lset margin_totals $index [expr {[lindex $margin_totals $index] + $value}]
        incr index
    }
    lappend row [expr {[dict exists $class_totals $class] ? [dict get $class_totals $class] : 0}]
    lappend rows $row
}
lappend rows [concat total $margin_totals $classified]
puts $report "Buffers by class and cause, each path held to the layout stages' repair margin of $repair_margin ps\
    (hold_ps + $repair_margin in place of hold_ps)"
puts $report [text_table [concat class $cause_names total] $rows]
puts $report ""

set rows {}
set leaves {"same leaf clock net" "different leaf clock nets" "from a scan input port"}
foreach key [dict keys $leaf_counts] {
    set leaf [lindex [split $key |] 0]
    if {$leaf ni $leaves} {
        lappend leaves $leaf
    }
}
foreach leaf $leaves {
    set row [list $leaf]
    set sum 0
    foreach cause $cause_names {
        set value [expr {[dict exists $leaf_counts "$leaf|$cause"] ? [dict get $leaf_counts "$leaf|$cause"] : 0}]
        lappend row $value
        incr sum $value
    }
    lappend rows [concat $row $sum]
}
puts $report "Scan shift buffers by the leaf clock nets of launch and capture flops"
puts $report [text_table [concat [list "launch and capture"] $cause_names total] $rows]
puts $report ""

set rows {}
foreach master [lsort -unique [lmap key [dict keys $macro_counts] {lindex [split $key |] 0}]] {
    set row [list $master]
    set sum 0
    foreach split {"short path" skew "met unbuffered"} {
        set value [expr {[dict exists $macro_counts "$master|$split"] ? [dict get $macro_counts "$master|$split"] : 0}]
        lappend row $value
        incr sum $value
    }
    set skews [dict get $macro_skews $master]
    lappend rows [concat $row $sum [format %.1f [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]]]
}
puts $report "Macro input buffers by macro and by what the cause would be without the macro rule (mean_skew_ps:\
    mean skew of their paths)"
puts $report [text_table {macro "short path" skew "met unbuffered" total mean_skew_ps} $rows]
puts $report ""

if {[dict size $untimed_pairs]} {
    set rows {}
    foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $untimed_pairs] {
        lappend rows [list $pair $count]
    }
    puts $report "Buffers without a hold check in this mode, by the launch and capture clocks and class of their\
        setup path"
    puts $report [text_table {"clocks, class" buffers} $rows]
    puts $report ""
}

set rows {}
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $unit_counts] {
    lappend rows [list $unit $count]
}
puts $report "Buffers by unit of the capture side"
puts $report [text_table {unit buffers} $rows]
puts $report ""

# Most buffered paths
set ranked {}
dict for {key record} $paths {
    lappend ranked [list [llength [dict get $record holds]] [dict get $record slack_unbuffered] $key]
}
set ranked [lsort -real -index 1 $ranked]
set ranked [lsort -integer -decreasing -index 0 $ranked]
set rows {}
foreach item [lrange $ranked 0 [expr {$top_count - 1}]] {
    set record [dict get $paths [lindex $item 2]]
    lappend rows [list [dict get $record start] [dict get $record end] [llength [dict get $record holds]] \
        [format %.1f [dict get $record skew]] [format %.1f [dict get $record data_unbuffered]] \
        [format %.1f [dict get $record hold]] [format %.1f [dict get $record slack]] \
        [dict get $record launch_clock] [dict get $record capture_clock] [dict get $record class] [dict get $record cause]]
}
puts $report "The $top_count hold paths with the most hold buffers, of [dict size $paths] paths\
    (slack_ps: hold slack as built)"
puts $report [text_table {launch capture buffers skew_ps data_ps hold_ps slack_ps launch_clk capture_clk class cause} $rows]
puts $report ""

# Paths launched at a clock source pin (a divided clock's flop output)
set rows {}
dict for {key record} $paths {
    if {[dict get $record kind] eq "source"} {
        set source [get_property [get_pins [dict get $record start]] instance]
        set clock_pin [register_clock_pin $source]
        lappend rows [list [dict get $record start] [dict get $record end] [llength [dict get $record holds]] \
            [format %.1f [dict get $record launch_latency]] [format %.1f [dict get $record capture_latency]] $clock_pin]
    }
}
if {[llength $rows]} {
    puts $report "Paths launched at a clock source pin: the timer launches them at the generated clock's edge with\
        the source latency it reports, not at the arrival at the flop's clock pin"
    puts $report [text_table {launch capture buffers launch_lat_ps capture_lat_ps "flop clock pin"} $rows]
    puts $report ""
}

puts $report "Traces: $multi_end buffers feed more than one end pin, $feeds_logic feed logic ahead of the endpoint."
if {[dict size $problems]} {
    puts $report ""
    puts $report "Unclassified hold buffers: [dict size $problems]"
    dict for {hold messages} $problems {
        foreach message $messages {
            puts $report "  $hold $message"
        }
    }
}
close $report

# Every classified buffer with the figures of its path
set rows {}
dict for {hold record} $records {
    set figures {}
    foreach key {skew data_unbuffered hold slack} {
        lappend figures [expr {[dict exists $record $key] ? [format %.1f [dict get $record $key]] : "-"}]
    }
    lappend rows [concat [list $hold [dict get $record class] [dict get $record cause] [dict get $record margin_cause] \
        [dict get $record start] [dict get $record end]] $figures [list [dict get $record leaf]]]
}
set channel [open $list_file w]
puts $channel "Hold buffers of $database, mode $mode, corner [string toupper $corner] (causes against 0 ps and\
    against the $repair_margin ps repair margin)"
puts $channel [text_table {buffer class cause margin_cause launch capture skew_ps data_ps hold_ps slack_ps \
    "scan leaf nets"} $rows]
close $channel

# ============================================================
# Result
# ============================================================
puts $class_table
set summary {}
foreach cause $cause_names total $totals {
    lappend summary "$cause $total"
}
if {[dict size $problems]} {
    dict for {hold messages} $problems {
        foreach message $messages {
            puts "FAIL hold buffers, mode $mode: $hold $message"
        }
    }
    fail "mode $mode: [dict size $problems] of $db_count hold buffers unclassified, see $report_file"
}
if {$classified != $db_count} {
    fail "mode $mode: $classified hold buffers counted of $db_count"
}
puts "PASS hold buffers, mode $mode: $classified of $db_count hold buffers classified, [dict size $paths] hold\
    paths ([join $summary {, }]), see $report_file"
