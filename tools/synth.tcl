# ============================================================
# synth.tcl  Synthesis of Aardwolf-JAM at the slow corner
# ============================================================

lassign $argv top out_dir sdc_file threads
set rtl_files [lrange $argv 4 end]
set_thread_count $threads

# ============================================================
# Libraries
# ============================================================
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# Standard cells at SS, 0.63 V, 100 C; RVT first, since it sets the units
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $cell_libs

# Macros last; their views are typical only
# (MACRO_MASTERS names a derivative's set; release 1.0's by default)
set macros [expr {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""
                  ? $::env(MACRO_MASTERS) : "fakeram_256x64 fakeram7_256x32 fakeregfile_32x46"}]
read_liberty [lmap macro $macros { string cat $lib_dir/$macro.lib }]

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library [lmap macro $macros { string cat $platform/lef/$macro.lef }]

# Cells kept out of the netlist
# The fractional drives crowd the pins, as the platform holds. DFFHQx4 and DFFLQx4 have
# no scan twin, and scan flops come only from the scan swap after the floorplan.
set dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}
# A netlist for a change built from spare cells takes only the spares'
# kinds (SYNTH_CELL_KINDS, the name up to its drive, as NAND2 or DFFHQN)
if {[info exists ::env(SYNTH_CELL_KINDS)] && $::env(SYNTH_CELL_KINDS) ne ""} {
    set kept 0
    foreach cell [get_lib_cells *_ASAP7_75t_*] {
        set name [get_name $cell]
        if {[regsub {x[0-9p]+[a-zA-Z]*_ASAP7_75t_.*$} $name ""] ni $::env(SYNTH_CELL_KINDS)} {
            lappend dont_use $name
        } else {
            incr kept
        }
    }
    puts "synth: cells kept to the kinds $::env(SYNTH_CELL_KINDS): $kept library cells"
}
set_dont_use $dont_use

# ============================================================
# Design
# ============================================================

# Registers keep their names and polarity, so the checks pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n hresetn rx_rst_a_n rx_rst_b_n tx_rst_n}

set include_args {}
if {[info exists ::env(RTL_INC)]} {
    foreach folder $::env(RTL_INC) { lappend include_args -include $folder }
}
read_rtl -top $top {*}$include_args $rtl_files
# A grade's mode files lie one folder below the shared constraints, which
# they source
read_sdc -read_dir /opt/signoff -read_dir [file dirname [file dirname [file normalize $sdc_file]]] $sdc_file

# Clock gate cells of jam_icg stay, also those held open
set clock_gates [get_cells -hierarchical -filter {ref_name == ICGx1_ASAP7_75t_R} *.u_cell]
if {![llength $clock_gates]} { error "no clock gate cell found" }
set_dont_touch $clock_gates

synthesize -effort medium -stages $out_dir/stages
write_netlist $out_dir/$top.v

# ============================================================
# Reports
# ============================================================
report_cell_usage
report_design_area
report_checks -path_count 40 -format end

# Worst path into the registers and macros of each clock
foreach clock [all_clocks] {
    set pins [all_registers -clock $clock -data_pins]
    if {[llength $pins]} {
        puts "Worst path of [get_name $clock]"
        report_checks -to $pins -path_count 1 -format full
    }
}

# Cell, area and register figures
set cells     [get_cells *]
set area      0.0
set count     [dict create]
foreach cell $cells {
    set area [expr {$area + [get_property $cell area]}]
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        dict incr count macro
    } elseif {[regexp {^(DFF|SDF|ASYNC)} $master]} {
        dict incr count flop
    } elseif {[regexp {^ICG} $master]} {
        dict incr count gate
    } elseif {[regexp {^(DHL|DLL)} $master]} {
        dict incr count latch
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { dict incr count vt_$vt }
}

set summary [open $out_dir/summary.txt w]
puts $summary "Synthesis of $top at SS, [file tail $sdc_file]"
puts $summary [format "%-28s %10d" "cells, macros included" [llength $cells]]
foreach {key label} {macro macros flop flip-flops latch latches gate "clock gates"
                     vt_R "RVT cells" vt_L "LVT cells" vt_SL "SLVT cells"} {
    puts $summary [format "%-28s %10d" $label [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]]
}
puts $summary [format "%-28s %10.1f" "cell area, um2" $area]

# Worst setup slack at the registers and macros of each clock, ideal clocks
puts $summary ""
puts $summary [format "%-12s %10s %10s %8s" clock period_ps slack_ps endpoints]
foreach clock [all_clocks] {
    set pins [all_registers -clock $clock -data_pins]
    set worst 1e30
    foreach pin $pins { set worst [expr {min($worst, [get_property $pin slack_max])}] }
    set shown [expr {$worst >= 1e29 ? "-" : [format %.1f $worst]}]
    # A generated clock reads no period here
    set period generated
    if {![get_property $clock is_generated]} { set period [format %.2f [get_property $clock period]] }
    puts $summary [format "%-12s %10s %10s %8d" [get_name $clock] $period $shown [llength $pins]]
}
set worst 1e30
foreach port [all_outputs] { set worst [expr {min($worst, [get_property $port slack_max])}] }
puts $summary [format "%-12s %10s %10s %8d" outputs - [expr {$worst >= 1e29 ? "-" : [format %.1f $worst]}] [llength [all_outputs]]]
close $summary
