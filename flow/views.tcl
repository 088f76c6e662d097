# ============================================================
# views.tcl  Abstract, timing model and constraints for the top
# ============================================================

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
set corner       $::env(VIEW_CORNER)
set mode         $::env(VIEW_MODE)
set view         $::env(RESULTS_DIR)/views/$::env(DESIGN_NAME)

set_thread_count $::env(NUM_CORES)
file mkdir [file dirname $view]

# One corner per session
# With both corners loaded, the fast model takes the slow clock-to-output
# and hides hold misses at the exerciser top.
set tag [dict get {ss SS ff FF} $corner]
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach master {fakeregfile_32x46 fakeram_256x64 fakeram7_256x32} {
    read_lef $lef_dir/$master.lef
    read_liberty $lib_dir/$master.lib
}

read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

# Ports driven ideally
# The constraints' driving cell would be counted into every arc of the
# model, about 25 ps, and the top then reads hold too well.
set_drive 0 [all_inputs]

write_timing_model -library_name $::env(DESIGN_NAME)_${mode}_$corner \
    ${view}_${mode}_$corner.lib

# Abstract and constraints, once
if {$mode eq "fc64" && $corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers ${view}.lef
}
write_sdc ${view}_${mode}.sdc
