# ============================================================
# scan_swap.tcl  Plain flops replaced by their scan twins
# ============================================================

source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/2_4_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan twins
# SDFH and SDFL have QN only, as DFFHQN and DFFLQN do, so function is kept
# and every chain inverts. A flop with no twin here stops the flow.
set twins {
    DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1  DFFLQNx2 SDFLx2  DFFLQNx3 SDFLx3
}

# Unscanned flops
# Reset synchronizers and clock mux control flops are bypassed in test mode.
set unscanned $::env(SCAN_UNSCANNED)
set unscanned_hits {}
foreach pattern $unscanned {
    dict set unscanned_hits $pattern 0
}

proc path_of {inst} {
    string map {\\ "" . /} [$inst getName]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set flops [lsearch -all -inline -regexp \
    [lmap inst [$block getInsts] {list [[$inst getMaster] getName] $inst}] {^DFF}]

set swapped 0
foreach entry $flops {
    lassign $entry master_name inst
    set path [path_of $inst]
    set hit ""
    foreach pattern $unscanned {
        if {[string match $pattern $path]} {
            dict incr unscanned_hits $pattern
            set hit $pattern
        }
    }
    if {$hit ne ""} {
        continue
    }

    regexp {^([^_]+)_(.*)$} $master_name -> kind library_tail
    if {![dict exists $twins $kind]} {
        error "scan: $path is a $master_name, which has no scan twin"
    }
    set twin [$db findMaster [dict get $twins $kind]_$library_tail]

    # New instance, same nets, same name
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}__scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan rename $name

    # Scan input closes on the flop's own output until the chains are stitched
    set output [[$scan findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}__qn]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# New flops get their supplies
global_connect

dict for {pattern count} $unscanned_hits {
    if {$count == 0} {
        error "scan: no flop under $pattern, which is to stay unscanned"
    }
}
puts "scan: $swapped flops swapped, [expr {[llength $flops] - $swapped}] left unscanned"

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
