# ============================================================
# check_floorplan.tcl  Layout against the floorplan and scan plan
# ============================================================

set failures 0

proc verdict {ok item detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

# A check that cannot run fails too
proc checked {body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict 0 check "could not run: $message"
    }
}

checked {
    set platform_dir $::env(PLATFORM_DIR)
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(ASAP7_USE_VT) {
        read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
    }
    foreach master [expr {[info exists ::env(MACRO_MASTERS)] ? $::env(MACRO_MASTERS) : "fakeregfile_32x46 fakeram_256x64 fakeram7_256x32"}] {
        read_lef $platform_dir/lef/$master.lef
    }
    read_def $::env(CHECK_DEF)
}
if {$failures} {
    exit 1
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc layer_number {name} {
    expr {[regexp {^M(\d+)$} $name -> number] ? $number : 99}
}

# Shapes of a net's routed wire
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set found {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set step [odb::dbWirePathShape]
        while {[$paths getNextShape $step]} {
            lappend found [odb::dbWirePathShape_shape_get $step]
            set step [odb::dbWirePathShape]
        }
    }
    return $found
}

proc overlaps {box lx ly ux uy} {
    expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}
}

# ============================================================
# Outline
# ============================================================
# The frozen die is W x H less the lower-left notch of W/3 x H/2, or of
# NOTCH_WIDTH x NOTCH_HEIGHT where a derivative sets them
checked {
    set die    [$block getDieArea]
    set width  [$die dx]
    set height [$die dy]
    set notch_x [expr {[info exists ::env(NOTCH_WIDTH)] ? round($::env(NOTCH_WIDTH) * $dbu) : $width / 3}]
    set notch_y [expr {[info exists ::env(NOTCH_HEIGHT)] ? round($::env(NOTCH_HEIGHT) * $dbu) : $height / 2}]
    set expected [list $notch_x 0  $width 0  $width $height  0 $height  0 $notch_y  $notch_x $notch_y]
    set points [[$block getDieAreaPolygon] getPoints]
    set corners {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend corners [list [$point getX] [$point getY]]
    }
    set missing 0
    foreach {x y} $expected {
        set near 0
        foreach corner [lsort -unique $corners] {
            if {abs([lindex $corner 0] - $x) <= 1 && abs([lindex $corner 1] - $y) <= 1} {
                set near 1
            }
        }
        if {!$near} {
            incr missing
        }
    }
    # Frozen at RTL freeze
    set frozen [expr {abs($width - round($::env(DIE_WIDTH) * $dbu)) <= 1
                      && abs($height - round($::env(DIE_HEIGHT) * $dbu)) <= 1}]
    verdict [expr {$frozen && $missing == 0 && [llength [lsort -unique $corners]] == 6}] outline \
        "die [um $width] x [um $height] um (frozen $::env(DIE_WIDTH) x $::env(DIE_HEIGHT)),\
         notch [um $notch_x] x [um $notch_y] um"
}

# ============================================================
# Notch keep-out
# ============================================================
checked {
    set in_notch {}
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] 0 0 $notch_x $notch_y]} {
            lappend in_notch "row [$row getName]"
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [overlaps [$inst getBBox] 0 0 $notch_x $notch_y]} {
            lappend in_notch "instance [$inst getName]"
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps $box 0 0 $notch_x $notch_y]} {
                    lappend in_notch "grid [$net getName] [[$box getTechLayer] getName]"
                    break
                }
            }
        }
        foreach shape [wire_shapes $net] {
            if {[overlaps $shape 0 0 $notch_x $notch_y]} {
                lappend in_notch "wire [$net getName]"
                break
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[overlaps $box 0 0 $notch_x $notch_y]} {
                    lappend in_notch "pin [$bterm getName]"
                }
            }
        }
    }
    verdict [expr {[llength $in_notch] == 0}] notch \
        "[llength $in_notch] objects inside the notch [lrange $in_notch 0 4]"
}

# ============================================================
# Utilization
# ============================================================
# Synthesized cells and macros over the L-shaped core, as sized at RTL freeze
checked {
    set core [$block getCoreArea]
    set margin_x [$core xMin]
    set margin_y [$core yMin]
    set core_area [expr {(double($width - 2 * $margin_x) * ($height - 2 * $margin_y) \
                          - double($notch_x) * $notch_y) / ($dbu * $dbu)}]

    set master_area {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            dict set master_area [$master getName] \
                [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        }
    }
    # A layout whose cells are another's, as a metal-only change on its
    # base, gives that base's synthesis as its netlist at RTL freeze
    set freeze_netlist [expr {[info exists ::env(FREEZE_NETLIST)] && $::env(FREEZE_NETLIST) ne "" ? \
                              $::env(FREEZE_NETLIST) : $::env(SYNTH_NETLIST_FILES)}]
    set channel [open $freeze_netlist]
    set netlist [read $channel]
    close $channel
    set synthesized 0.0
    foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+\S+\s*\($} $netlist] {
        if {[dict exists $master_area $master]} {
            set synthesized [expr {$synthesized + [dict get $master_area $master]}]
        }
    }
    set rtl_utilization [expr {100.0 * $synthesized / $core_area}]
    verdict [expr {abs($rtl_utilization - $::env(CORE_UTILIZATION)) <= 1.0}] utilization \
        [format "%.1f%% of the L core (%.0f um2) at RTL freeze, target %s%%" \
            $rtl_utilization $core_area $::env(CORE_UTILIZATION)]

    set placed 0.0
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [[$inst getMaster] getType] ni {CORE_SPACER}} {
            set placed [expr {$placed + [dict get $master_area [[$inst getMaster] getName]]}]
        }
    }
    puts [format "INFO utilization: %.1f%% with scan, taps and repair, as placed" \
        [expr {100.0 * $placed / $core_area}]]
}

# ============================================================
# Pin sides and order
# ============================================================
proc bits {base} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend found [list -1 $name]
        } elseif {[string first "$base\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> index]} {
            lappend found [list $index $name]
        }
    }
    lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

proc group {bases clock} {
    set names [concat {*}[lmap base $bases {bits $base}]]
    linsert $names [expr {[llength $names] / 2}] $clock
}

proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {[llength $boxes] != 1} {
        error "port $name has [llength $boxes] pin shapes"
    }
    return [lindex $boxes 0]
}

# Edge of the L that a pin touches
proc side {box} {
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $::width || [$box yMax] > $::height} {
        return outside
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # Pins on the notch edges stand just inside them, because the router
    # takes the notch as an obstruction that a touching pin would short.
    set reach [expr {round(0.2 * $::dbu)}]
    if {[$box xMin] <= $::notch_x + $reach && [$box xMax] >= $::notch_x && $y <= $::notch_y} { return notch_vertical }
    if {[$box yMin] <= $::notch_y + $reach && [$box yMax] >= $::notch_y && $x <= $::notch_x} { return notch_horizontal }
    if {[$box yMax] >= $::height} { return top }
    if {[$box xMax] >= $::width} { return east }
    if {[$box yMin] <= 0} { return south }
    if {[$box xMin] <= 0} { return west }
    return inside
}

checked {
    set port_a [concat [group {a_rx_data a_rx_ctrl a_rx_valid} rx_clk_a] [group {a_tx_data a_tx_ctrl a_tx_valid} a_tx_clk]]
    set port_b [concat [group {b_rx_data b_rx_ctrl b_rx_valid} rx_clk_b] [group {b_tx_data b_tx_ctrl b_tx_valid} b_tx_clk]]
    set wrong {}
    set layers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [pin_box $name]
        dict lappend layers [[$box getTechLayer] getName] $name
        if {$name in $port_a} {
            set expected notch_vertical
        } elseif {$name in $port_b} {
            set expected notch_horizontal
        } elseif {$name eq "tx_ref"} {
            set expected [side $box]
            set corner_distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $notch_x) \
                                       + abs(([$box yMin] + [$box yMax]) / 2 - $notch_y)}]
            if {$expected ni {notch_vertical notch_horizontal} || $corner_distance > 5 * $dbu} {
                lappend wrong "tx_ref [um $corner_distance] um from the inner corner"
            }
            continue
        } else {
            set expected top
        }
        if {[side $box] ne $expected} {
            lappend wrong "$name on [side $box], not $expected"
        }
    }
    verdict [expr {[llength $wrong] == 0}] pin-side "[llength $wrong] pins misplaced [lrange $wrong 0 4]"

    # PCS order from the outer end of each notch edge toward the inner corner,
    # slot by slot against the table of the plan
    set reference_file [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER)
                              : [file join [file dirname [file normalize [info script]]] .. constraints pin_order.csv]}]
    set reference {}
    if {[catch {
        set channel [open $reference_file]
        foreach line [lrange [lsearch -all -inline -not [split [string trim [read $channel]] \n] #*] 1 end] {
            lassign [split $line ,] port slot name
            dict lappend reference $port $name
        }
        close $channel
    } message]} {
        verdict 0 pin-order "no reference order: $message"
    }
    foreach {port names axis} [list a $port_a y b $port_b x] {
        set expected [expr {[dict exists $reference $port] ? [dict get $reference $port] : {}}]
        set placed [lsort -integer -index 0 [lmap name $names {
            set box [pin_box $name]
            list [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}] $name
        }]]
        set order [lmap entry $placed {lindex $entry 1}]
        set first ""
        for {set slot 0} {$slot < max([llength $order], [llength $expected])} {incr slot} {
            if {[lindex $order $slot] ne [lindex $expected $slot]} {
                set first "slot [expr {$slot + 1}] holds [lindex $order $slot], the plan [lindex $expected $slot]"
                break
            }
        }
        set distinct [expr {[llength [lsort -unique -index 0 $placed]] == [llength $placed]}]
        verdict [expr {$first eq "" && $distinct && [llength $expected] > 0}] pin-order \
            "port_$port, [llength $order] pins against [llength $expected] slots of [file tail $reference_file] $first"
    }

    set high {}
    dict for {layer names} $layers {
        if {[layer_number $layer] > 7} {
            lappend high "$layer: [lrange $names 0 2]"
        }
    }
    verdict [expr {[llength $high] == 0}] pin-layer "signal pins on [lsort [dict keys $layers]] [join $high {, }]"
}

# ============================================================
# Macros
# ============================================================
# Upright only, pin edge (the master's west edge) toward free core rows
proc covered_by_macro {inst lx ly ux uy} {
    foreach other [$::block getInsts] {
        if {$other ne $inst && [[$other getMaster] isBlock] && [overlaps [$other getBBox] $lx $ly $ux $uy]} {
            return 1
        }
    }
    return 0
}

proc inside_core {lx ly ux uy} {
    set core [$::block getCoreArea]
    set core_notch_x [expr {$::notch_x + [$core xMin]}]
    set core_notch_y [expr {$::notch_y + [$core yMin]}]
    expr {$lx >= [$core xMin] && $ux <= [$core xMax] && $ly >= [$core yMin] && $uy <= [$core yMax]
          && !($lx < $core_notch_x && $ly < $core_notch_y)}
}

checked {
    set depth [expr {5 * $dbu}]
    set bad_orientation {}
    set blocked {}
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr count
        set orientation [$inst getOrient]
        set box [$inst getBBox]
        if {$orientation ni {R0 MY MX R180} || ![$inst isFixed]} {
            lappend bad_orientation "[$inst getName] $orientation [$inst getPlacementStatus]"
            continue
        }
        if {$orientation in {R0 MX}} {
            set probe [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
        } else {
            set probe [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
        }
        if {![inside_core {*}$probe] || [covered_by_macro $inst {*}$probe]} {
            lappend blocked "[$inst getName] $orientation"
        }
    }
    verdict [expr {$count == 14 && [llength $bad_orientation] == 0}] macro-orientation \
        "$count macros, [llength $bad_orientation] not fixed upright [lrange $bad_orientation 0 3]"
    verdict [expr {[llength $blocked] == 0}] macro-pins \
        "[llength $blocked] macros with the pin edge against an edge or a macro [lrange $blocked 0 3]"
}

# ============================================================
# Routing layers
# ============================================================
# Signals on M1 to M7, supply pins on the M8 and M9 straps
checked {
    foreach supply {VDD VSS} {
        set bterm [$block findBTerm $supply]
        set pin_layers [lsort -unique [lmap box [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]] {
            [$box getTechLayer] getName
        }]]
        verdict [expr {$pin_layers eq {M8 M9}}] supply-pins "$supply pins on $pin_layers"
    }

    set high {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach shape [wire_shapes $net] {
            if {![$shape isVia] && [layer_number [[$shape getTechLayer] getName]] > 7} {
                lappend high [$net getName]
                break
            }
        }
    }
    verdict [expr {[llength $high] == 0}] signal-layers "[llength $high] signal nets above M7 [lrange $high 0 4]"

    set settings {}
    set beyond   {}
    foreach script [glob $::env(FLOW_DIR)/*.tcl] {
        set channel [open $script]
        foreach line [split [read $channel] \n] {
            foreach {match option range} [regexp -all -inline {(-signal|-clock)\s+(\S+)} $line] {
                if {[string match *set_routing_layers* $line]} {
                    lappend settings "[file tail $script] $range"
                    regexp {M(\d+)$} $range -> top
                    if {$top > 7} {
                        lappend beyond "[file tail $script] $range"
                    }
                }
            }
        }
        close $channel
    }
    verdict [expr {[llength $settings] > 0 && [llength $beyond] == 0}] layer-settings "set_routing_layers $settings"
}

# ============================================================
# Scan
# ============================================================
proc path_of {inst} {
    string map {\\ "" . /} [$inst getName]
}

# Driver of a net through buffers and inverters, as {port_or_pin inversions}
proc source_of {net} {
    set inversions 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        } elseif {[regexp {^DLL} $master]} {
            # lockup latch between chain segments of two clock domains
            set net [[$inst findITerm D] getNet]
            continue
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return [list $driver $inversions]
        }
        set net [[$inst findITerm A] getNet]
    }
}

checked {
    set unscanned $::env(SCAN_UNSCANNED)
    set hits [dict create]
    set wrong {}
    set scan_flops {}
    set spare_flops {}
    set used_spare_flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFF|SDF)} $master]} {
            continue
        }
        # Spare flops stand off the chains until a change uses them; a used
        # one (its output on a net) joins a chain like any scan flop
        # (Aardwolf-JAM plan, sections 17.3 and 17.10)
        if {[string match spare_* [$inst getName]]} {
            if {[[$inst findITerm QN] getNet] eq "NULL"} {
                lappend spare_flops $inst
                continue
            }
            lappend used_spare_flops $inst
            lappend scan_flops $inst
            continue
        }
        set path [path_of $inst]
        set keep 0
        foreach pattern $unscanned {
            if {[string match $pattern $path]} {
                dict incr hits $pattern
                set keep 1
            }
        }
        if {$keep && [string match SDF* $master]} {
            lappend wrong "$path is scanned"
        } elseif {!$keep && ![string match SDF* $master]} {
            lappend wrong "$path is a $master"
        } elseif {!$keep} {
            lappend scan_flops $inst
        }
    }
    foreach pattern $unscanned {
        if {![dict exists $hits $pattern]} {
            lappend wrong "no flop under $pattern"
        }
    }
    verdict [expr {[llength $wrong] == 0}] scan-swap \
        "[llength $scan_flops] scan flops, [tcl::mathop::+ 0 {*}[dict values $hits]] unscanned, [lrange $wrong 0 4]"

    set enables 0
    foreach inst $scan_flops {
        lassign [source_of [[$inst findITerm SE] getNet]] source inversions
        if {$source ne "scan_en" || $inversions % 2} {
            incr enables
        }
    }
    verdict [expr {$enables == 0}] scan-enable "$enables scan flops not enabled from scan_en"

    # Spare flops that no change uses keep scan enable and scan input on
    # their cluster's tie-low nets; used ones are checked as scan flops
    # with the rest (scan enable above, chains below)
    if {[llength $spare_flops]} {
        set untied {}
        foreach inst $spare_flops {
            foreach pin {SE SI} {
                set net [[$inst findITerm $pin] getNet]
                if {$net eq "NULL" || ![string match spare_*_lo_* [$net getName]]} {
                    lappend untied "[$inst getName]/$pin"
                }
            }
        }
        verdict [expr {[llength $untied] == 0}] spare-flops \
            "[llength $spare_flops] unused spare flops off the chains, [llength $untied] scan pins not tied low [lrange $untied 0 4],\
            [llength $used_spare_flops] used spare flops checked as scan flops"
    }

    # Scan inputs from scan_in or another chain element
    set looped 0
    set from_port 0
    set next {}
    set first [dict create]
    foreach inst $scan_flops {
        set source [lindex [source_of [[$inst findITerm SI] getNet]] 0]
        if {$source eq [$inst findITerm QN]} {
            incr looped
        } elseif {[string match scan_in* $source]} {
            incr from_port
            dict set first $source [$inst getName]
        } elseif {$source ne ""} {
            dict set next [[$source getInst] getName] [$inst getName]
        }
    }
    if {$::env(SCAN_STITCH_TCL) eq ""} {
        verdict [expr {$looped == [llength $scan_flops]}] scan-chains \
            "not stitched yet, [expr {[llength $scan_flops] - $looped}] scan inputs wired otherwise"
    } else {
        set lengths {}
        foreach port [bits scan_in] {
            set length 0
            set current [expr {[dict exists $first $port] ? [dict get $first $port] : ""}]
            while {$current ne ""} {
                incr length
                set current [expr {[dict exists $next $current] ? [dict get $next $current] : ""}]
            }
            lappend lengths $length
        }
        set total [tcl::mathop::+ 0 {*}$lengths]
        set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
        verdict [expr {$looped == 0 && $from_port == 16 && $total == [llength $scan_flops] && $spread >= 0 && $spread <= 1}] \
            scan-chains "[llength $lengths] chains of $lengths flops, [llength $scan_flops] scan flops"
    }
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
