# ============================================================
# place.tcl  Timing-driven placement, repair and legalization
# ============================================================

source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/2_floorplan.odb

set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
write_db $::env(RESULTS_DIR)/3_1_place_gp.odb

# Scan chains are stitched by location here, once placed
if {$::env(SCAN_STITCH_TCL) ne ""} {
    source $::env(SCAN_STITCH_TCL)
}

# Spare cells for later metal-only changes, where a layout asks for them:
# after the stitch, so that they are on no chain
if {[info exists ::env(SPARE_CELLS_TCL)] && $::env(SPARE_CELLS_TCL) ne ""} {
    source $::env(SPARE_CELLS_TCL)
}

set block [ord::get_db_block]

# Transmit clock generators
# Each generator (divider, clock mux and the reset synchronizers on tx_ref)
# stands beside the tx_ref pin at the inner corner, between the two transmit
# bundles, port A's below the corner and port B's above it. Global placement
# draws it toward the rate request logic in mid-die, which put up to 100 um
# of wire, a slew buffer and deeper trees into the 32GFC clock path.
set reference_pin [[lindex [[$block findBTerm tx_ref] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set anchor_x [expr {[$reference_pin xMax] + round(3.0 * $dbu)}]
foreach {side offset} {a -3.0 b 3.0} {
    set anchor_y [expr {[$reference_pin yMin] + round($offset * $dbu)}]
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match u_txclk_$side.* $name]} {
            $inst setLocation $anchor_x $anchor_y
            incr moved
        }
    }
    if {[$block findInst u_txclk_$side.u_mux.u_merge] eq "NULL" || $moved < 4} {
        error "place: u_txclk_$side has no clock mux to place"
    }
    puts "place: $moved cells of u_txclk_$side beside tx_ref"
}

# Divider flops
# The divider's clock-to-output lies on every 32GFC transmit clock path.
# The x1 scan flop took about 100 ps at SS, the strongest low-Vt one 65
# ps. The repair steps leave scan flops as they are. Synthesis names the
# divider's toggle gate and the inverter to the divided phase outside
# u_txclk_*, so they stay where global placement put them. One such
# inverter stood 45 um from both the divider and the mux gate that it
# alone drives, 90 ps of the 32GFC transmit clock. The gates on the
# divider's output and data input are moved to the divider.
set divider_master [[ord::get_db] findMaster SDFHx4_ASAP7_75t_L]
foreach clock_name {tx_div_a tx_div_b} {
    set source  [get_property [get_clocks $clock_name] sources]
    set divider [get_property $source instance]
    set inst [$block findInst [get_full_name $divider]]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]] || ![$inst swapMaster $divider_master]} {
        error "place: the $clock_name divider [get_full_name $divider] takes no [$divider_master getName]"
    }
    lassign [$inst getLocation] divider_x divider_y
    set glue 0
    foreach pin_name [list D [get_property $source lib_pin_name]] {
        foreach iterm [[[$inst findITerm $pin_name] getNet] getITerms] {
            set cell [$iterm getInst]
            if {$cell ne $inst && ![[$cell getMaster] isSequential]} {
                $cell setLocation $divider_x $divider_y
                incr glue
            }
        }
    }
    puts "place: [$inst getName] is now [$divider_master getName], $glue gates beside it"
}

# Port buffers
# Every port that switches meets a buffer of its own, the mode pins too.
# Clock ports are left to the clock tree stage, which also buffers each
# forwarded clock port from the root of its tree: the buffer put there now
# would become a sink of the tree and forward the clock after the whole
# insertion delay.
estimate_parasitics -placement
free_mode_pins
buffer_ports -inputs -outputs
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {![get_property $source is_port] || [get_property $source direction] ne "output"} {
            continue
        }
        set bterm  [$block findBTerm [get_full_name $source]]
        set driver ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set root [[$driver findITerm A] getNet]
        set port_net [$bterm getNet]
        $bterm disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $port_net
        $bterm connect $root
        puts "place: [get_full_name $source] back on [$root getName]"
    }
}

# Electrical repair
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
hold_mode_pins [file rootname [file tail $::env(SDC_FILE)]]
global_connect

# Legalization
detailed_placement
optimize_mirroring

# Legal cells, joined supplies, every endpoint timed
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "place: [$inst getName] has no supply on [[$iterm getMTerm] getName]"
        }
    }
}
set setup_report $::env(REPORTS_DIR)/3_place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set channel [open $setup_report]
set findings [read $channel]
close $channel

# Forwarded clock ports carry a generated clock and are no endpoints of their own
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set gaps {}
foreach line [split $findings \n] {
    set name [string trim $line]
    # Spare cells' pins are tied and unclocked by design
    if {[string match " *" $line] && $name ne "" && $name ni $clock_ports && ![string match spare_* $name]} {
        lappend gaps $name
    }
}
if {[llength $gaps]} {
    error "place: [llength $gaps] pins unclocked or unconstrained, such as [lrange $gaps 0 2], see $setup_report"
}

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
