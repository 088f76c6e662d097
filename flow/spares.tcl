# ============================================================
# spares.tcl  Spare cells for later metal-only changes
# ============================================================
# Sourced by the placement stage after global placement and the scan
# stitch, where a layout asks for spare cells (SPARE_CELLS_TCL). Clusters
# of spare cells stand on a square grid over every standard cell region of
# the core, both arms of the L included (Aardwolf-JAM plan, section 17.2).
# A grid point is used where its whole cluster box lies in placement rows
# and clear of every macro and its halo; else the nearest such point within
# half a pitch is taken, and a point with none is dropped.
#
# Every cell of a cluster is named spare_<cluster>_<kind>_<n>, with its
# tie cells spare_<cluster>_tielo_<n> and spare_<cluster>_tiehi. Every
# input of a spare is tied low by the cluster's tie cells, whose nets are
# spare_<cluster>_lo_<n>; every output is open. The combinational spares,
# the clock gate, the tie cells and their nets are dont_touch, so that no
# repair step sizes, buffers or removes them. The spare flops are left free
# of dont_touch, since the tree builder stops on a dont_touch flop; their
# clock pin is tied low, so they are no clock sinks, and they are not on
# the scan chains, which were stitched before they exist. The detailed
# placement of this stage legalizes them with everything else.

set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

set spare_pitch_um [expr {[info exists ::env(SPARE_PITCH_UM)] ? $::env(SPARE_PITCH_UM) : 24.0}]
set spare_halo_um  [expr {[info exists ::env(SPARE_HALO_UM)] ? $::env(SPARE_HALO_UM) : 4.0}]
set spare_box_um   [expr {[info exists ::env(SPARE_BOX_UM)] ? $::env(SPARE_BOX_UM) : 6.0}]

# Kinds of a cluster: name, master, count. Low-Vt cells: faster than the
# regular ones on a path that a change lengthens, with far less leakage
# than the super-low ones (plan section 17.2).
set spare_kinds {
    inv    INVx2_ASAP7_75t_L   2
    buf    BUFx2_ASAP7_75t_L   1
    nand2  NAND2x1_ASAP7_75t_L 2
    nor2   NOR2x1_ASAP7_75t_L  2
    and2   AND2x2_ASAP7_75t_L  4
    or2    OR2x2_ASAP7_75t_L   2
    aoi21  AOI21x1_ASAP7_75t_L 1
    oai21  OAI21x1_ASAP7_75t_L 1
    aoi22  AOI22x1_ASAP7_75t_L 1
    oai22  OAI22x1_ASAP7_75t_L 1
    xor2   XOR2x1_ASAP7_75t_L  1
    xnor2  XNOR2x1_ASAP7_75t_L 1
    ao22   AO22x1_ASAP7_75t_L  1
    dff    SDFHx1_ASAP7_75t_L  2
    icg    ICGx1_ASAP7_75t_L   1
}
# Tie-low cells of a cluster: inputs are spread over them so that each
# drives well under its Liberty capacitance limit
set spare_tie_lows 4

foreach {kind master_name count} $spare_kinds {
    if {[$spare_db findMaster $master_name] eq "NULL"} {
        error "spares: no master $master_name"
    }
}
foreach master_name {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} {
    if {[$spare_db findMaster $master_name] eq "NULL"} {
        error "spares: no master $master_name"
    }
}

# Standard cell region: placement rows less macros and their halos
set spare_rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spare_macros {}
set spare_halo [expr {round($spare_halo_um * $spare_dbu)}]
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare_macros [list [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
                                   [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
    }
}

# Macro clock pins
# Each macro clock pin has its clock gate placed beside it after the tree,
# which must stand within 10 um of the pin (plan section 16), with the
# hold buffers of the macro's inputs nearby. A cluster keeps its box
# SPARE_PIN_KEEPOUT_UM clear of every macro clock pin, so that it does
# not take that room (plan section 17.10).
set spare_pin_keepout [expr {round([expr {[info exists ::env(SPARE_PIN_KEEPOUT_UM)] ? $::env(SPARE_PIN_KEEPOUT_UM) : 0.0}] * $spare_dbu)}]
set spare_clock_pins {}
foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
            set box [$iterm getBBox]
            lappend spare_clock_pins [list [expr {[$box xMin] - $spare_pin_keepout}] [expr {[$box yMin] - $spare_pin_keepout}] \
                                           [expr {[$box xMax] + $spare_pin_keepout}] [expr {[$box yMax] + $spare_pin_keepout}]]
        }
    }
}

# A point is usable where the cluster box around it lies in rows and clear
# of the macros: its corners and centre are tested; and, with a keep-out,
# where the box overlaps no macro clock pin's keep-out box
proc spare_in_rows {x y} {
    foreach row $::spare_rows {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}
proc spare_usable {x y} {
    set half [expr {round($::spare_box_um * $::spare_dbu / 2)}]
    if {$::spare_pin_keepout > 0} {
        foreach box $::spare_clock_pins {
            lassign $box x0 y0 x1 y1
            if {$x - $half < $x1 && $x + $half > $x0 && $y - $half < $y1 && $y + $half > $y0} { return 0 }
        }
    }
    foreach {px py} [list $x $y [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y - $half}] \
                         [expr {$x - $half}] [expr {$y + $half}] [expr {$x + $half}] [expr {$y + $half}]] {
        if {![spare_in_rows $px $py]} { return 0 }
        foreach box $::spare_macros {
            lassign $box x0 y0 x1 y1
            if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} { return 0 }
        }
    }
    return 1
}

set core [$spare_block getCoreArea]
set pitch [expr {round($spare_pitch_um * $spare_dbu)}]
set step  [expr {round(1.0 * $spare_dbu)}]
set points {}
set dropped {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        # The grid point, else the nearest usable point within half a pitch
        set found {}
        for {set radius 0} {$radius <= $pitch / 2 && $found eq ""} {incr radius $step} {
            foreach {dx dy} [list 0 0 $radius 0 -$radius 0 0 $radius 0 -$radius \
                                 $radius $radius -$radius $radius $radius -$radius -$radius -$radius] {
                if {[spare_usable [expr {$x + $dx}] [expr {$y + $dy}]]} {
                    set found [list [expr {$x + $dx}] [expr {$y + $dy}]]
                    break
                }
            }
        }
        if {$found ne ""} {
            lappend points $found
        } else {
            puts "spares: grid point ([expr {double($x) / $spare_dbu}], [expr {double($y) / $spare_dbu}]) um has no standard cell room, dropped"
            lappend dropped [list $x $y]
        }
    }
}

# Edges of a macro column
# A point dropped on a macro column (no room within half a pitch) leaves
# the cells on both sides of the column a pitch or more from a cluster.
# It is replaced by the nearest usable point on each side at its height,
# within one pitch, where that lies at least SPARE_EDGE_GAP_UM from every
# other cluster (Aardwolf-JAM plan, section 17.10). Points in the notch
# have no rows on either side and stay dropped.
set edge_gap [expr {round([expr {[info exists ::env(SPARE_EDGE_GAP_UM)] ? $::env(SPARE_EDGE_GAP_UM) : 10.0}] * $spare_dbu)}]
set edge_points {}
foreach point $dropped {
    lassign $point x y
    foreach direction {-1 1} {
        for {set distance $step} {$distance <= $pitch} {incr distance $step} {
            set px [expr {$x + $direction * $distance}]
            if {[spare_usable $px $y]} {
                set clear 1
                foreach other [concat $points $edge_points] {
                    lassign $other ox oy
                    if {abs($ox - $px) + abs($oy - $y) < $edge_gap} { set clear 0 }
                }
                if {$clear} {
                    lappend edge_points [list $px $y]
                    puts "spares: grid point ([expr {double($x) / $spare_dbu}], [expr {double($y) / $spare_dbu}]) um\
                        gives an edge cluster at ([expr {double($px) / $spare_dbu}], [expr {double($y) / $spare_dbu}]) um"
                }
                break
            }
        }
    }
}
lappend points {*}$edge_points
if {[llength $points] == 0} {
    error "spares: no cluster fits the core"
}

# Cells of each cluster, stacked at its point for the legalizer to spread
proc spare_place {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set cluster 0
set spare_count 0
set spare_tie_nets {}
foreach point $points {
    lassign $point x y
    set tag [format "spare_%02d" $cluster]
    set lows {}
    for {set n 0} {$n < $spare_tie_lows} {incr n} {
        set tie [odb::dbInst_create $spare_block [$spare_db findMaster TIELOx1_ASAP7_75t_L] ${tag}_tielo_$n]
        set net [odb::dbNet_create $spare_block ${tag}_lo_$n]
        [$tie findITerm L] connect $net
        spare_place $tie $x $y
        $tie setDoNotTouch 1
        lappend lows $net
        lappend spare_tie_nets $net
        incr spare_count
    }
    set high [odb::dbInst_create $spare_block [$spare_db findMaster TIEHIx1_ASAP7_75t_L] ${tag}_tiehi]
    spare_place $high $x $y
    $high setDoNotTouch 1
    incr spare_count
    # Inputs go round the tie-low nets, sequential cells on the last one
    set next_low 0
    foreach {kind master_name count} $spare_kinds {
        set master [$spare_db findMaster $master_name]
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $spare_block $master ${tag}_${kind}_$n]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[$master isSequential] || $kind eq "icg"} {
                    set net [lindex $lows end]
                } else {
                    set net [lindex $lows [expr {$next_low % ($spare_tie_lows - 1)}]]
                    incr next_low
                }
                [$inst findITerm [$mterm getName]] connect $net
            }
            spare_place $inst $x $y
            if {$kind ne "dff"} {
                $inst setDoNotTouch 1
            }
            incr spare_count
        }
    }
    incr cluster
}
# Tie nets are held once every input is on them
foreach net $spare_tie_nets {
    $net setDoNotTouch 1
}
global_connect
puts [format "spares: %d cells in %d clusters on a %.1f um grid" $spare_count $cluster $spare_pitch_um]
