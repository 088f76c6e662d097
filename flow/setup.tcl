# ============================================================
# setup.tcl  ASAP7 libraries, corners and wire parasitics
# ============================================================

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
set macro_masters [expr {[info exists ::env(MACRO_MASTERS)] ? $::env(MACRO_MASTERS) : "fakeregfile_32x46 fakeram_256x64 fakeram7_256x32"}]

set_thread_count $::env(NUM_CORES)

# Technology and cells
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}

# Corners
# The macros have a typical view only, so both corners read it
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt $::env(ASAP7_USE_VT) {
        foreach group {AO OA SIMPLE} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

# Cells kept out of repair
# Scan flops and clock gates come only from the netlist and the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Design load with constraints and parasitics
# The constraints carry the 5% derates and the macros' own 10%.
proc load_design {odb_file {sdc_file ""}} {
    read_db $odb_file
    read_constraints $sdc_file
}

proc read_constraints {{sdc_file ""}} {
    if {$sdc_file eq ""} {
        set sdc_file $::env(SDC_FILE)
    }
    read_sdc $sdc_file
    # Layout-only path bounds of a derivative (their file says why), read
    # by the layout stages alone: reports and checks time against the
    # sign-off constraints
    if {[info exists ::env(LAYOUT_STAGE_RUN)] && [info exists ::env(LAYOUT_PATH_SDC)] && $::env(LAYOUT_PATH_SDC) ne ""} {
        read_sdc $::env(LAYOUT_PATH_SDC)
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Mode pins
# Case analysis holds them in each mode as the constraints say, and
# buffer_ports and repair_design pass a constant net by, while sign-off
# checks its slew as well. They are freed around electrical repair.
set mode_pins {scan_en test_mode core_rst_n hresetn rx_rst_a_n rx_rst_b_n tx_rst_n}

proc free_mode_pins {} {
    unset_case_analysis [get_ports $::mode_pins]
}

proc hold_mode_pins {mode} {
    if {$mode eq "shift"} {
        set_case_analysis 1 [get_ports $::mode_pins]
    } else {
        set_case_analysis 0 [get_ports test_mode]
        if {![info exists ::env(JAM_SCAN_EN_FREE)]} {
            set_case_analysis 0 [get_ports scan_en]
        }
    }
}
