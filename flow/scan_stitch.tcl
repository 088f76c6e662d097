# ============================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================

set ::scan_block [ord::get_db_block]
set ::scan_db    [ord::get_db]
set scan_chain_count  16
set scan_enable_fanout 24

proc scan_master {name} {
    set master [$::scan_db findMaster $name]
    if {$master eq "NULL"} {
        error "scan: no cell $name"
    }
    return $master
}

# The lockup latch is transparent while the launching clock is low
set lockup_master [scan_master DLLx1_ASAP7_75t_R]
set buffer_master [scan_master BUFx4f_ASAP7_75t_R]
set gate_master   [scan_master AND2x2_ASAP7_75t_R]

proc scan_path {inst} {
    string map {\\ "" . /} [$inst getName]
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_place {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ============================================================
# Clock domains
# ============================================================
# A flop belongs to the clock port that reaches its CK through buffers,
# inverters and clock gates. Each transmit clock mux starts a domain of its own.
proc scan_domain {net} {
    set inversions 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inversions % 2 ? "[$bterm getName]_inverted" : [$bterm getName]}]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            error "scan: clock net [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set path   [scan_path $inst]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^u_txclk_(\w+)/u_mux/} $path -> side]} {
            return tx_clk_$side
        } else {
            error "scan: clock of [$net getName] comes from $path ($master)"
        }
    }
}

# Flops that may not end a domain segment: synchronizer first stages, and
# the flops that a layout names in SCAN_SEGMENT_INSIDE
set inside_patterns {*/u_sync*/stage1*}
if {[info exists ::env(SCAN_SEGMENT_INSIDE)]} {
    lappend inside_patterns {*}$::env(SCAN_SEGMENT_INSIDE)
}

set flops {}
set domain_sizes {}
foreach inst [$scan_block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [scan_domain [[$inst findITerm CLK] getNet]]
    lassign [scan_center $inst] x y
    set inside 0
    foreach pattern $inside_patterns {
        if {[string match $pattern [scan_path $inst]]} {
            set inside 1
        }
    }
    dict lappend flops $domain [list $inst $x $y $inside]
    dict incr domain_sizes $domain
}
puts "scan: domains $domain_sizes"

# ============================================================
# Location sweep
# ============================================================
# Each domain is swept in bands from the bottom up, alternating direction.
# A band of sqrt(3 A / N) keeps the wire per flop near its minimum.
set row_height [[[lindex [$scan_block getRows] 0] getSite] getHeight]

proc scan_sweep {entries row_height} {
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set y_min [tcl::mathfunc::min {*}$ys]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $row_height) \
                    * ([tcl::mathfunc::max {*}$ys] - $y_min + $row_height)}]
    set band [expr {max($row_height, int(sqrt(3.0 * $area / [llength $entries])))}]
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set index [expr {($y - $y_min) / $band}]
        lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $entry]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lindex $item 2
    }
}

# Domain order: the core clock first, ending at the top edge beside hclk,
# then port B's domains, port A's and the transmit reference.
set domain_order {clk_core hclk rx_clk_b tx_clk_b rx_clk_a tx_clk_a tx_ref}
foreach domain [dict keys $flops] {
    if {$domain ni $domain_order} {
        lappend domain_order $domain
    }
}
set sequence {}
foreach domain $domain_order {
    if {[dict exists $flops $domain]} {
        foreach entry [scan_sweep [dict get $flops $domain] $row_height] {
            lappend sequence [linsert $entry 1 $domain]
        }
    }
}

# ============================================================
# Chains
# ============================================================
# Balanced cut of the sequence; the first chains take the extra flop
set total [llength $sequence]
set base  [expr {$total / $scan_chain_count}]
set extra [expr {$total % $scan_chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra)}]
    lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
}

proc scan_pin_center {name} {
    set bterm [$::scan_block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {point entry} {
    expr {abs([lindex $point 0] - [lindex $entry 2]) + abs([lindex $point 1] - [lindex $entry 3])}
}

# Direction that keeps the port wires short. The transmit dividers on tx_ref
# clock the idle side of each transmit mux, so their chain starts with tx_ref:
# behind a transmit domain, a divider stuck high with its gate open would stop
# that domain and so its own scan data.
set oriented {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set elements [lindex $chains $chain]
    set input  [scan_pin_center scan_in\[$chain\]]
    set output [scan_pin_center scan_out\[$chain\]]
    set forward [expr {[scan_distance $input [lindex $elements 0]] + [scan_distance $output [lindex $elements end]]}]
    set reverse [expr {[scan_distance $input [lindex $elements end]] + [scan_distance $output [lindex $elements 0]]}]
    set reverse [expr {$reverse < $forward}]
    set reference [lsearch -all -index 1 $elements tx_ref]
    if {[llength $reference]} {
        if {[lindex $reference 0] == 0 && [lindex $reference end] < [llength $elements] - 1} {
            set reverse 0
        } elseif {[lindex $reference end] == [llength $elements] - 1} {
            set reverse 1
        } else {
            error "scan: tx_ref flops lie inside chain $chain"
        }
    }
    lappend oriented [expr {$reverse ? [lreverse $elements] : $elements}]
}
set chains $oriented

# No chain or domain segment ends on a synchronizer's first stage, since its
# output may only feed the second stage. The nearest other flop of the segment
# moves to the end. A layout may keep other flops off segment ends too.
proc scan_segment_ends {elements} {
    set ends {}
    for {set index 0} {$index < [llength $elements]} {incr index} {
        set next [expr {$index + 1}]
        if {$next == [llength $elements] || [lindex $elements $index 1] ne [lindex $elements $next 1]} {
            lappend ends $index
        }
    }
    return $ends
}

set fixed {}
set moved_count 0
foreach elements $chains {
    set segment_start 0
    foreach end [scan_segment_ends $elements] {
        if {[lindex $elements $end 4]} {
            set spare -1
            for {set index [expr {$end - 1}]} {$index >= $segment_start} {incr index -1} {
                if {![lindex $elements $index 4]} {
                    set spare $index
                    break
                }
            }
            if {$spare < 0} {
                error "scan: segment ending at [scan_path [lindex $elements $end 0]] holds only flops kept inside"
            }
            set moved [lindex $elements $spare]
            set elements [linsert [lreplace $elements $spare $spare] $end $moved]
            incr moved_count
        }
        set segment_start [expr {$end + 1}]
    }
    lappend fixed $elements
}
set chains $fixed
puts "scan: $moved_count segment ends moved off a flop kept inside"

# ============================================================
# Stitching
# ============================================================
proc scan_port_net {name} {
    set bterm [$::scan_block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::scan_block $name]
        $bterm connect $net
    }
    return $net
}

set enable_net [scan_port_net scan_en]
set output_gates {}
set report_lines {}
set lockup_count 0
set wire 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set elements [lindex $chains $chain]
    set previous_net [scan_port_net scan_in\[$chain\]]
    set previous ""
    set lockups 0
    set body {}
    set position 0
    foreach element $elements {
        lassign $element inst domain x y
        if {$previous ne "" && [lindex $previous 1] ne $domain} {
            set launch [lindex $previous 0]
            set clock  [[$launch findITerm CLK] getNet]
            set name   scan_lockup_${chain}_$lockups
            set latch  [odb::dbInst_create $::scan_block $lockup_master $name]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect $clock
            set previous_net [odb::dbNet_create $::scan_block ${name}_q]
            [$latch findITerm Q] connect $previous_net
            scan_place $latch [expr {([lindex $previous 2] + $x) / 2}] [expr {([lindex $previous 3] + $y) / 2}]
            lappend body "lockup $name [lindex $previous 1] [$clock getName]"
            incr lockups
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        lappend body "flop $position [scan_path $inst] $domain"
        if {$previous ne ""} {
            set wire [expr {$wire + [scan_distance [list $x $y] $previous]}]
        }
        incr position
        set previous $element
    }

    # Scan output gated by scan enable
    # The last flop of a chain is often a data register without reset, so an
    # ungated port would be unknown after reset and carry core data across the
    # boundary. The gate holds it at 0 whenever scan_en is low.
    set port_net [scan_port_net scan_out\[$chain\]]
    set old_driver [scan_driver $port_net]
    if {$old_driver ne ""} {
        set old_inst [$old_driver getInst]
        $old_driver disconnect
        if {[regexp {^(BUF|TIE)} [[$old_inst getMaster] getName]]} {
            odb::dbInst_destroy $old_inst
        }
    }
    set gate [odb::dbInst_create $::scan_block $gate_master scan_out_gate_$chain]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $port_net
    scan_place $gate [lindex $previous 2] [lindex $previous 3]
    lappend output_gates $gate

    # Every SDFH stage inverts; latches and the output gate do not
    set domains [lsort -unique [lmap element $elements {lindex $element 1}]]
    lappend report_lines "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $elements] lockups $lockups\
        inversion [expr {[llength $elements] % 2}] domains [join $domains ,]"
    foreach line $body {
        lappend report_lines "  $line"
    }
    incr lockup_count $lockups
}

# ============================================================
# Scan enable tree
# ============================================================
# The buffers and inverter pairs that placement put on scan_en are replaced
# by a tree ordered like the chains, so every buffer serves neighbouring flops.
set sinks {}
set tree_cells {}
set pending [list $enable_net 0]
while {[llength $pending]} {
    lassign $pending net inversions
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lappend tree_cells $inst
            lappend pending [[$inst findITerm Y] getNet] [expr {$inversions + [string match *INV* $master]}]
        } elseif {$inversions % 2} {
            error "scan: [scan_path $inst] takes scan_en inverted"
        } else {
            lappend sinks $iterm
        }
    }
}
foreach inst $tree_cells {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Sinks in chain order, each output gate after its last flop, then anything
# else on scan_en
set chain_sinks {}
set in_chain {}
foreach elements $chains gate $output_gates {
    set iterms [lmap element $elements {[lindex $element 0] findITerm SE}]
    lappend iterms [$gate findITerm B]
    foreach iterm $iterms {
        lappend chain_sinks $iterm
        dict set in_chain $iterm 1
    }
}
set others {}
foreach iterm $sinks {
    if {![dict exists $in_chain $iterm]} {
        lappend others $iterm
    }
}
set level_sinks [concat $chain_sinks $others]
if {[llength $level_sinks] != [llength $sinks]} {
    error "scan: [llength $sinks] scan_en loads found, [llength $level_sinks] to connect"
}

set level 0
while {[llength $level_sinks] > $scan_enable_fanout} {
    set drivers {}
    for {set first 0} {$first < [llength $level_sinks]} {incr first $scan_enable_fanout} {
        set group [lrange $level_sinks $first [expr {$first + $scan_enable_fanout - 1}]]
        set name  scan_enable_buffer_${level}_[llength $drivers]
        set buffer [odb::dbInst_create $scan_block $buffer_master $name]
        set net [odb::dbNet_create $scan_block ${name}_y]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [scan_center [$iterm getInst]] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        scan_place $buffer [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        lappend drivers [$buffer findITerm A]
    }
    set level_sinks $drivers
    incr level
}
foreach iterm $level_sinks {
    $iterm disconnect
    $iterm connect $enable_net
}
puts "scan: scan_en drives [llength $sinks] loads through $level buffer levels, [llength $tree_cells] placement buffers removed"

global_connect

# ============================================================
# Chain description
# ============================================================
set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $channel "# chain: ports, flops, lockup latches, inversion of scan_out against scan_in, domains"
puts $channel "# flop: position from scan_in, instance, clock domain"
puts $channel "# lockup: latch ahead of the next flop, launching domain, its clock net"
puts $channel "# every scan_out is the last flop's QN gated by scan_en, so it reads 0 while scan_en is low"
foreach line $report_lines {
    puts $channel $line
}
close $channel
puts "scan: [llength $chains] chains of [lmap elements $chains {llength $elements}] flops, $lockup_count lockup latches,\
    [format %.0f [expr {double($wire) / [$scan_block getDbUnitsPerMicron]}]] um between flops"
