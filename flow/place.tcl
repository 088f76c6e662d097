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

# Electrical repair
estimate_parasitics -placement
repair_design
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
    if {[string match " *" $line] && $name ne "" && $name ni $clock_ports} {
        lappend gaps $name
    }
}
if {[llength $gaps]} {
    error "place: [llength $gaps] pins unclocked or unconstrained, such as [lrange $gaps 0 2], see $setup_report"
}

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
