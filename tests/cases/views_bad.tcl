# ============================================================
# views_bad.tcl  Timing model and abstract written wrongly
# ============================================================

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
set design       $::env(DESIGN_NAME)
set case_dir     $::env(CASE_DIR)

set_thread_count $::env(NUM_CORES)
file mkdir $case_dir

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach master {fakeregfile_32x46 fakeram_256x64 fakeram7_256x32} {
    read_lef $lef_dir/$master.lef
    read_liberty $lib_dir/$master.lib
}

# Fast model from the full constraints, driving cell included, and
# its delay arcs left without the derates
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(CASE_SDC)
read_spef $::env(CASE_SPEF)
write_timing_model -library_name ${design}_fc64_ff $case_dir/${design}_fc64_ff.lib

# Abstract with one receive pin moved along its edge, and its
# obstructions left over the notch as written
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set box   [lindex [[lindex [[$block findBTerm {a_rx_data[5]}] getBPins] 0] getBoxes] 0]
place_pin -pin_name {a_rx_data[5]} -layer M4 -pin_size {0.084 0.024} \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 0.864}]]
write_abstract_lef -bloat_occupied_layers $case_dir/$design.lef

file copy -force $::env(VIEW_DIR)/${design}_pins.csv $case_dir/${design}_pins.csv

# Fast fc32 model with its forwarded clock pins left without arcs, as the
# model writer leaves them
set channel [open $::env(VIEW_DIR)/${design}_fc32_ff.lib]
set lines [split [read $channel] \n]
close $channel
set result {}
set pin ""
set depth 0
set skip 0
set removed 0
foreach line $lines {
    if {[regexp {^\s*pin\("?(\w+)"?\)\s*\{} $line -> name]} {
        set pin $name
    }
    if {$pin in {a_tx_clk b_tx_clk} && [regexp {^\s*timing\(\)\s*\{} $line]} {
        set skip 1
        set depth 0
        incr removed
    }
    if {$skip} {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            set skip 0
        }
        continue
    }
    lappend result $line
}
if {$removed == 0} {
    error "views_bad: no forwarded clock arc in the fc32 model to remove"
}
set channel [open $case_dir/${design}_fc32_ff.lib w]
puts -nonewline $channel [join $result \n]
close $channel
