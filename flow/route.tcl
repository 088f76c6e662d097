# ============================================================
# route.tcl  Global route with repair, then detailed route
# ============================================================

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
set step $::env(ROUTE_STEP)

if {$step eq "global"} {
    load_design $::env(RESULTS_DIR)/4_cts.odb
    set_wire_rc -clock -layer M5

    # Signals on M2 to M7, clocks from M4; M8 and M9 carry power only
    set_routing_layers -signal M2-M7 -clock M4-M7

    # Global route
    # A quarter of each layer is held back for the detailed router's vias
    # and pin access. The route fails on any overflow.
    set_global_routing_layer_adjustment M2-M7 0.25

    # Routing room at the spare clusters
    # Where a layout holds spare cells and SPARE_ROUTE_ROOM is set, the
    # global route keeps that further share of M3 to M6 free over each
    # cluster and SPARE_ROUTE_ROOM_UM around it, so that a later metal
    # change finds tracks below M7 where its new nets leave the spares
    # (Aardwolf-JAM plan, section 17.10).
    if {[info exists ::env(SPARE_ROUTE_ROOM)] && $::env(SPARE_ROUTE_ROOM) ne ""} {
        set room_block [ord::get_db_block]
        set room_dbu   [$room_block getDbUnitsPerMicron]
        set room_margin [expr {round($::env(SPARE_ROUTE_ROOM_UM) * $room_dbu)}]
        set room_boxes {}
        foreach inst [$room_block getInsts] {
            if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
                continue
            }
            set box [$inst getBBox]
            if {[dict exists $room_boxes $cluster]} {
                lassign [dict get $room_boxes $cluster] x0 y0 x1 y1
                dict set room_boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                                  [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
            } else {
                dict set room_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![dict size $room_boxes]} {
            error "route: SPARE_ROUTE_ROOM is set and the layout has no spare cells"
        }
        set core [$room_block getCoreArea]
        dict for {cluster box} $room_boxes {
            lassign $box x0 y0 x1 y1
            set region [list [expr {max([$core xMin], $x0 - $room_margin) / double($room_dbu)}] \
                             [expr {max([$core yMin], $y0 - $room_margin) / double($room_dbu)}] \
                             [expr {min([$core xMax], $x1 + $room_margin) / double($room_dbu)}] \
                             [expr {min([$core yMax], $y1 + $room_margin) / double($room_dbu)}]]
            foreach layer {M3 M4 M5 M6} {
                set_global_routing_region_adjustment $region -layer $layer -adjustment $::env(SPARE_ROUTE_ROOM)
            }
        }
        puts "route: [dict size $room_boxes] spare clusters keep $::env(SPARE_ROUTE_ROOM) of M3 to M6 free\
            within $::env(SPARE_ROUTE_ROOM_UM) um"
    }
    global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion.rpt
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # Repair on global routes
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0 -skip_buffer_removal
    repair_timing -hold -hold_margin 15
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion_repair.rpt
    global_connect

    # Antennas
    # The ASAP7 technology LEF carries no antenna rules, so the check is kept
    # for a kit that has them and finds nothing here.
    if {[check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antenna.rpt] > 0} {
        repair_antennas -jumper_only
        check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antenna_repaired.rpt
    }

    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    check_placement -verbose

    write_db $::env(RESULTS_DIR)/5_1_1_grt.odb
    write_def $::env(RESULTS_DIR)/5_1_1_grt.def
} elseif {$step eq "detailed"} {
    load_design $::env(RESULTS_DIR)/5_1_grt.odb
    set_routing_layers -signal M2-M7 -clock M4-M7

    # Row fill
    # Filler and decap cells go in before the wires, so that the router
    # keeps its own spacing to them. Each threshold voltage needs fill of
    # its own implant.
    set fillers {}
    foreach vt $::env(ASAP7_USE_VT) {
        foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend fillers ${name}_ASAP7_75t_[string map {VT ""} $vt]
        }
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose

    # Detailed route
    set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set channel [open $drc_report]
    puts "route: [regexp -all {violation type} [read $channel]] router violations"
    close $channel

    write_db $::env(RESULTS_DIR)/5_route.odb
    write_def $::env(RESULTS_DIR)/5_route.def
} else {
    error "route: ROUTE_STEP is global or detailed, not $step"
}
