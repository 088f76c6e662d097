# ============================================================
# eco_change.tcl  Functional ECO on the released routed database
# ============================================================

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_design $::env(ECO_BASE)/6_final.odb $::env(ECO_SDC)
set block [ord::get_db_block]
set db    [ord::get_db]
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(ECO_PATCH)

# Cells and nets of the release
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}

# ============================================================
# Fillers out
# ============================================================
# Each is put back afterwards where no new cell stands, under its own name.
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
                             [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
}
puts "eco change: [llength $fillers] fillers taken out"

global_route -start_incremental

# ============================================================
# New cells and nets
# ============================================================
set new_nets {}
foreach name $eco_nets {
    dict set new_nets $name [odb::dbNet_create $block $name]
}
set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name origin
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco change: no master $master_name"
    }
    dict set new_cells $name [odb::dbInst_create $block $master $name]
}

proc net_of {reference} {
    lassign $reference kind name pin
    switch $kind {
        new {
            return [dict get $::new_nets $name]
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco change: no port $name" }
            return [$bterm getNet]
        }
        pin {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} { error "eco change: no instance $name" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco change: $name/$pin is not connected" }
            return $net
        }
    }
    error "eco change: unknown reference $reference"
}

foreach connection $eco_connections {
    lassign $connection name pin reference
    set iterm [[dict get $new_cells $name] findITerm $pin]
    $iterm connect [net_of $reference]
}

# Register inputs, or the first buffer in front of one, move to the new logic
set old_nets {}
foreach rewire $eco_rewires {
    lassign $rewire name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco change: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [net_of $reference]
}

# ============================================================
# Dead logic
# ============================================================
# Cells whose output nobody reads any longer go, back through their cone.
set removed {}
set queue $old_nets
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set readers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr readers
        }
    }
    if {$readers || $driver eq ""} {
        continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [regexp {^(ICG|TIE)} [$master getName]]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "eco change: [dict size $new_cells] cells added, [llength $removed] removed"
foreach line $removed {
    puts "eco change: removed $line"
}

# ============================================================
# Placement of the new cells
# ============================================================
# Each new cell starts at the middle of the cells it connects to, then
# legalizes with every other cell locked.
set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
    dict for {name inst} $new_cells {
        if {[dict exists $placed $name]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                set neighbour_name [$neighbour getName]
                if {[dict exists $new_cells $neighbour_name] && ![dict exists $placed $neighbour_name]} {
                    continue
                }
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed $name 1
        }
    }
}
if {[dict size $placed] != [dict size $new_cells]} {
    error "eco change: [expr {[dict size $new_cells] - [dict size $placed]}] new cells have no placed neighbour"
}

set statuses {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}
check_placement -verbose

# ============================================================
# Fillers back
# ============================================================
set taken {}
dict for {name inst} $new_cells {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
foreach filler $fillers {
    lassign $filler name master_name x y orient status
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set overlap 0
    foreach box $taken {
        lassign $box left bottom right top
        if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
            set overlap 1
            break
        }
    }
    if {$overlap} {
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
set filler_masters {}
foreach vt $::env(ASAP7_USE_VT) {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_masters ${name}_ASAP7_75t_[string map {VT ""} $vt]
    }
}
filler_placement -prefix ECO1_FILLER_ $filler_masters
global_connect
check_placement -verbose
puts "eco change: [expr {[llength $fillers] - $restored}] fillers gave way to new cells"

# ============================================================
# Routing of the nets that changed
# ============================================================
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
dict for {name inst} $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco change: [dict size $touched] nets touched, $destroyed wires taken off"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_change_congestion.rpt

set drc_report $::env(REPORTS_DIR)/eco_change_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set channel [open $drc_report]
puts "eco change: [regexp -all {violation type} [read $channel]] router violations"
close $channel

# Written ahead of extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/5_eco.odb
write_def $::env(RESULTS_DIR)/5_eco.def

# ============================================================
# Timing after the change
# ============================================================
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
foreach corner {ss ff} {
    foreach delay {max min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        puts [format "eco change: %s %s worst slack %.1f ps" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
    }
}
