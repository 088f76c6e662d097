# ============================================================
# clock.tcl  Clock trees, then setup and hold repair
# ============================================================

source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires on M5
# The platform prices clock wire at 51 ohm/um, M5 has 19, so the tree
# would otherwise be built for a wire that is never drawn.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock pins off the nets
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers that they exchange data with. They are hung on the
# register tree below instead. Where a macro's clock pin is driven by a
# clock gate of its own (a macro clock gate), the gate's clock pin is taken
# off instead, and the gate takes the place of the macro's buffer below.
set macro_clock_pins {}
set macro_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                set clock_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
                set transmit [expr {[llength [lsearch -all $clocks tx_clk_*]] > 0}]
                set gate [net_driver $net]
                if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
                    set gate_clock [$gate findITerm CLK]
                    lappend macro_clock_pins [list $gate_clock [$gate_clock getNet] $transmit $iterm]
                    $gate_clock disconnect
                } else {
                    lappend macro_clock_pins [list $iterm $net $transmit $iterm]
                    $iterm disconnect
                }
            }
        }
    }
}
puts "clock: [llength $macro_clock_pins] macro clock pins taken off their nets"

# Tree
# Low-Vt buffers keep the insertion delay under 350 ps from the top edge.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 50

# Divider clock pins
# The tree builder may hang a divider several levels down the tx_ref tree,
# among the generator's registers, although every 32GFC transmit clock
# passes it. Each divider is clocked from the tree's root buffer instead.
set reference_net [[$block findBTerm tx_ref] getNet]
set trunks {}
foreach iterm [$reference_net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
        lappend trunks [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {[llength $trunks] != 1} {
    error "clock: tx_ref has [llength $trunks] root buffers"
}
set trunk [lindex $trunks 0]

set divider_outputs {}
foreach clock_name {tx_div_a tx_div_b} {
    set source  [get_property [get_clocks $clock_name] sources]
    set divider [$block findInst [get_full_name [get_property $source instance]]]
    set clock_iterm [$divider findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $trunk
    lappend divider_outputs [[$divider findITerm [get_property $source lib_pin_name]] getNet]
}

# Divider outputs
# A divided clock reaches its mux gate and the registers beside it through
# one inverter, which the tree builder puts two buffers below the divider,
# about 55 ps of every 32GFC transmit clock path. Cells that drive clock
# pins go back onto the divider output. The buffers keep the divider's data
# loads, one of them 50 um away, which would slow the divider down.
proc drives_clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} {
                return 1
            }
        }
    }
    return 0
}

set moved 0
foreach root $divider_outputs {
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match clkbuf_* [$inst getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {$net ne $root && [drives_clock_pin $inst]} {
                $iterm disconnect
                $iterm connect $root
                incr moved
            }
        }
    }
}

# Tree buffers left without loads
set removed 1
set idle_buffers 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set below [[$inst findITerm Y] getNet]
        if {$below eq "NULL" || ([llength [$below getITerms]] == 1 && ![llength [$below getBTerms]])} {
            odb::dbInst_destroy $inst
            if {$below ne "NULL"} {
                odb::dbNet_destroy $below
            }
            incr idle_buffers
            set removed 1
        }
    }
}
puts "clock: dividers on [$trunk getName], $moved clock cells on their outputs, $idle_buffers idle buffers removed"

# Lockup latches, where a layout asks for it: each on its launching flop's
# clock net
if {[info exists ::env(LOCKUP_CLOCK_TCL)] && $::env(LOCKUP_CLOCK_TCL) ne ""} {
    source $::env(LOCKUP_CLOCK_TCL)
}

# Scan chains in leaf clock net order, where a layout asks for it, ahead of
# the repairs so that hold repair sees the new scan paths
if {[info exists ::env(SCAN_REORDER_TCL)] && $::env(SCAN_REORDER_TCL) ne ""} {
    source $::env(SCAN_REORDER_TCL)
}

# Leaf nets below a root net
# Walks down through buffers only, so that no leaf lies behind a clock gate
# or an inversion. Returns the nets that drive register clock pins.
proc clock_leaves {root} {
    set leaves {}
    set pending [list $root]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set drives_registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[string match BUF* [$master getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm QN] ne "NULL"} {
                set drives_registers 1
            }
        }
        if {$drives_registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Distance from a point to the nearest pin of a net, in database units
proc net_distance {net x y} {
    set nearest ""
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# SRAM clock pins on the register tree
# Each pin (25 fF, some 40 flops' worth) gets a buffer of its own beside it,
# fed from the net that feeds the nearest leaf buffer, so that it sits at
# the same depth as the registers around it. On a transmit tree that
# buffer is the strongest one, because the FIFO read side was the latest
# sink of port B's tree behind a copy of a weaker leaf buffer.
set macro_buffers 0
set macro_gates {}
set transmit_macro_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach entry $macro_clock_pins {
    lassign $entry iterm root transmit macro_iterm
    set leaves [clock_leaves $root]
    if {![llength $leaves]} {
        error "clock: [$root getName] has no register leaf for [[$iterm getInst] getName]"
    }
    set pin [$macro_iterm getBBox]
    set best ""
    foreach leaf $leaves {
        set distance [net_distance $leaf [$pin xCenter] [$pin yCenter]]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }

    # Driver of the leaf, and the net above it
    set leaf_driver ""
    foreach leaf_iterm [$best getITerms] {
        if {[$leaf_iterm getIoType] eq "OUTPUT"} {
            set leaf_driver [$leaf_iterm getInst]
        }
    }
    if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
        $iterm connect $best
        puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName] itself"
        continue
    }
    set feed [[$leaf_driver findITerm A] getNet]

    # A macro clock gate goes beside its macro's pin in a strong low-Vt cell,
    # which drives the pin as the buffer would. Its own delay into the pin
    # (about 56 ps at SS) exceeds a leaf buffer's (34 to 43 ps), and hung on
    # the feed net it clocked the macros 26 to 40 ps after their registers,
    # so it hangs one level higher, on the net that feeds the feed's driver,
    # where the tree has one below its port.
    set gate [$iterm getInst]
    if {$iterm ne $macro_iterm} {
        set gate_feed $feed
        set feed_driver [net_driver $feed]
        if {$feed_driver ne "" && [string match BUF* [[$feed_driver getMaster] getName]]
            && ![llength [[[$feed_driver findITerm A] getNet] getBTerms]]} {
            set gate_feed [[$feed_driver findITerm A] getNet]
        }
        $gate swapMaster $macro_gate_master
        # Just outside the macro's halo, on the edge nearest the pin, level
        # with the pin, so that legalization moves it little
        set macro_box [[$macro_iterm getInst] getBBox]
        set halo      [expr {round(2.2 * [$block getDbUnitsPerMicron])}]
        set width     [[$gate getMaster] getWidth]
        set height    [[$gate getMaster] getHeight]
        set sides [list \
            [list [expr {[$pin xCenter] - [$macro_box xMin]}] [expr {[$macro_box xMin] - $halo - $width}] [expr {[$pin yCenter] - $height / 2}]] \
            [list [expr {[$macro_box xMax] - [$pin xCenter]}] [expr {[$macro_box xMax] + $halo}] [expr {[$pin yCenter] - $height / 2}]] \
            [list [expr {[$pin yCenter] - [$macro_box yMin]}] [expr {[$pin xCenter] - $width / 2}] [expr {[$macro_box yMin] - $halo - $height}]] \
            [list [expr {[$macro_box yMax] - [$pin yCenter]}] [expr {[$pin xCenter] - $width / 2}] [expr {[$macro_box yMax] + $halo}]]]
        lassign [lindex [lsort -integer -index 0 $sides] 0] side_distance gate_x gate_y
        $gate setLocation $gate_x $gate_y
        $gate setPlacementStatus PLACED
        $iterm connect $gate_feed
        lappend macro_gates [list $gate $macro_iterm]
        puts [format "clock: %s/%s behind gate %s, fed from %s" [[$macro_iterm getInst] getName] \
            [[$macro_iterm getMTerm] getName] [$gate getName] [$gate_feed getName]]
        continue
    }

    set master [expr {$transmit ? $transmit_macro_master : [$leaf_driver getMaster]}]
    set name   clkbuf_macro_$macro_buffers
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    incr macro_buffers
    puts [format "clock: %s/%s behind %s, fed from %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $name [$feed getName]]
}
global_connect

# Buffers on ports that still meet logic
# The forwarded transmit clocks, on the root net of their tree, and any
# clock input whose net feeds more than the tree's root buffer get one
# buffer each beside the pin. It drives the logic side of an input and the
# port of an output.
set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
proc port_meets_logic {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![string match BUF* [$master getName]]} {
            return 1
        }
    }
    return 0
}
# Feed of an output port's buffer
# By default the port's own net, which for a forwarded clock is the root net
# of its transmit tree: the clock then leaves every level of the tree
# earlier than the port's output registers, about 75 ps at SS, which is
# within a few ps of the 80 ps that the clock's offset from those
# registers may reach (Aardwolf-JAM plan, section 17.10). With
# FORWARDED_CLOCK_TAP = first_level, a forwarded clock is taken from the
# output of the tree's first buffer on that root net instead, one level
# nearer the registers, so that the offset stands near the middle of its
# band whatever the levels below are built as.
proc forwarded_feed {net port_name} {
    if {![info exists ::env(FORWARDED_CLOCK_TAP)] || $::env(FORWARDED_CLOCK_TAP) eq ""} {
        return $net
    }
    if {$::env(FORWARDED_CLOCK_TAP) ne "first_level"} {
        error "clock: FORWARDED_CLOCK_TAP $::env(FORWARDED_CLOCK_TAP) is not first_level"
    }
    if {![dict exists $::forwarded_ports $port_name]} {
        return $net
    }
    # The tree's buffers on the root net; where the tree builder split the
    # root into several, the one above most of the port's output registers
    # (the launch registers of the other outputs named like the port) is
    # taken, and the split is reported
    set taps {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} {
            dict set taps [$inst getName] 0
        }
    }
    if {![dict size $taps]} {
        error "clock: forwarded clock $port_name has no tree buffer on [$net getName]"
    }
    set prefix [regsub {clk$} $port_name ""]
    set outputs {}
    foreach port [get_ports -quiet "${prefix}*"] {
        if {[get_full_name $port] ne $port_name} {
            lappend outputs $port
        }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set clock_net [$iterm getNet]
        for {set level 0} {$level < 16 && $clock_net ne "NULL"} {incr level} {
            set driver [net_driver $clock_net]
            if {$driver eq ""} {
                break
            }
            if {[dict exists $taps [$driver getName]]} {
                dict incr taps [$driver getName]
                break
            }
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                break
            }
            set clock_net [$input getNet]
        }
    }
    set tap [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $taps]] 0]
    if {[dict get $taps $tap] == 0} {
        error "clock: no output register of $port_name lies below a tree buffer on [$net getName]"
    }
    set tap_net [[[[ord::get_db_block] findInst $tap] findITerm Y] getNet]
    puts "clock: $port_name forwarded from [$tap_net getName], the output of $tap\
        (output registers below each first tree buffer: $taps)"
    return $tap_net
}
# Output ports that carry a clock of the constraints (the forwarded clocks)
set forwarded_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
            dict set forwarded_ports [get_full_name $source] [get_property $clock name]
        }
    }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![llength [$net getITerms]]} {
        continue
    }
    if {![port_meets_logic $bterm]} {
        continue
    }
    set name   [$bterm getName]
    set clean  [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$clean]
    set side   [odb::dbNet_create $block port_buffer_${clean}_net]
    $side setSigType [$net getSigType]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $side
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $side
    } else {
        $bterm disconnect
        $bterm connect $side
        [$buffer findITerm A] connect [forwarded_feed $net $name]
        [$buffer findITerm Y] connect $side
    }
    set pin [$bterm getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    puts "clock: $name behind [$buffer getName]"
    incr port_buffers
}
puts "clock: $port_buffers port buffers added after the tree"
global_connect
detailed_placement

# Macro clock gates held where legalization put them
# With MACRO_GATES_FIRM set (release 2.0, plan section 18.4), the repair
# below may not move a macro clock gate along its enable's late path: in
# release 2.0's first layout it took port B's transmit FIFO gate 17.9 um
# from its pin. The gates may still be resized. Earlier releases keep
# their flow as it was.
if {[info exists ::env(MACRO_GATES_FIRM)] && $::env(MACRO_GATES_FIRM) ne ""} {
    foreach entry $macro_gates {
        [lindex $entry 0] setPlacementStatus FIRM
    }
    puts "clock: [llength $macro_gates] macro clock gates held in place for the repair"
}

# Constraints again, now on the built tree
# The port budgets count from the mean arrival at the registers, which the
# constraints read from the tree once clock_tree_built is set.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_clock_latency -digits 1
report_clock_skew -digits 1

# Setup and hold repair of the flow's mode, both corners
# Hold is repaired to 15 ps over the limit, for the 4 to 6 ps that a block
# loses once timed flat in the exerciser top and the few that extraction
# takes off the estimate. The macros' own hold of about 50 ps comes from
# their Liberty view. The other modes follow, each in a session of its own.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15

detailed_placement
check_placement -verbose
if {[info exists ::env(MACRO_GATES_FIRM)] && $::env(MACRO_GATES_FIRM) ne ""} {
    foreach entry $macro_gates {
        [lindex $entry 0] setPlacementStatus PLACED
    }
}
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Each macro clock gate stays beside its macro's pin once legalized
set gate_limit 10.0
set farthest 0.0
foreach entry $macro_gates {
    lassign $entry gate macro_iterm
    set pin [$macro_iterm getBBox]
    set box [$gate getBBox]
    set distance [expr {(abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])) \
                        / double([$block getDbUnitsPerMicron])}]
    set farthest [expr {max($farthest, $distance)}]
    puts [format "clock: gate %s %.1f um from %s/%s" [$gate getName] $distance \
        [[$macro_iterm getInst] getName] [[$macro_iterm getMTerm] getName]]
    if {$distance > $gate_limit} {
        error "clock: gate [$gate getName] lies $distance um from its macro pin, over $gate_limit um"
    }
}
if {[llength $macro_gates]} {
    puts [format "clock: %d macro clock gates, the farthest %.1f um from its pin" [llength $macro_gates] $farthest]
}

write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_def $::env(RESULTS_DIR)/4_1_cts.def
