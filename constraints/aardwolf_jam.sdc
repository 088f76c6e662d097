# ============================================================
# aardwolf_jam.sdc  Clocks, interfaces and crossings by mode
# ============================================================

# Transmit periods follow the mux setting
if {$jam_mode eq "fc32"} {
    set tx_period  [expr {2 * $ref_period}]
} else {
    set tx_period  $ref_period
}
if {$jam_mode eq "shift"} {
    set div_period $ref_period
} else {
    set div_period [expr {2 * $ref_period}]
}

# ============================================================
# Clocks
# ============================================================

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk     -period $hclk_period [get_ports hclk]
create_clock -name rx_clk_a -period $rx_period   [get_ports rx_clk_a]
create_clock -name rx_clk_b -period $rx_period   [get_ports rx_clk_b]
create_clock -name tx_ref   -period $ref_period  [get_ports tx_ref]

# Transmit clock generators, one per port
foreach side {a b} {
    set generator u_txclk_$side
    set divider   [get_pins -of_objects [get_cells $generator.tx_div*] -filter "direction == output"]
    set merge     $generator.u_mux.u_merge

    if {$jam_mode eq "shift"} {
        # Divider flop output, shift: its registers are held to the tester period, tighter than
        # their true half rate, because no shift clock may be slower than the tester's. The flop
        # output is the complement of the divided clock, so the clock is inverted here.
        create_generated_clock -name tx_div_$side -source [get_ports tx_ref] -divide_by 1 -invert $divider
    } else {
        # Divider flop output
        create_generated_clock -name tx_div_$side -source [get_ports tx_ref] -divide_by 2 $divider
    }

    if {$jam_mode eq "fc32"} {
        # 32GFC: the tx_ref branch of the merge gate is idle. The rate bit is a register, so the
        # setting is stated here, and only the divided branch passes the mux.
        set_case_analysis 0 [get_pins $merge/A]
        # Mux output behind the divided branch; its latency is traced through the divider flop
        # and the gate, since the gate enables have no arc to the clock
        create_generated_clock -name tx_clk_$side -source [get_ports tx_ref] -master_clock tx_ref \
            -divide_by 2 [get_pins $merge/Y]
    } else {
        # 64GFC and shift: the divided branch of the merge gate is idle (test_mode also closes it).
        # The rate bit is a register, so the setting is stated here.
        set_case_analysis 0 [get_pins $merge/B]
        # Mux output behind the tx_ref branch
        create_generated_clock -name tx_clk_$side -source [get_ports tx_ref] -master_clock tx_ref \
            -divide_by 1 -combinational [get_pins $merge/Y]
    }

    # Forwarded clock at the port, which the PCS captures the transmit data with
    create_generated_clock -name ${side}_tx_clk -source [get_pins $merge/Y] -master_clock tx_clk_$side \
        -divide_by 1 -combinational [get_ports ${side}_tx_clk]
}

# Uncertainty: setup 3% of each period, rounded up to 0.1 ps; hold 8 ps
set periods [dict create \
    clk_core $core_period  hclk     $hclk_period \
    rx_clk_a $rx_period    rx_clk_b $rx_period \
    tx_ref   $ref_period \
    tx_div_a $div_period   tx_div_b $div_period \
    tx_clk_a $tx_period    tx_clk_b $tx_period \
    a_tx_clk $tx_period    b_tx_clk $tx_period]
dict for {clock period} $periods {
    set_clock_uncertainty -setup [expr {ceil(0.3 * $period - 1e-6) / 10.0}] [get_clocks $clock]
}
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================
# Mode pins
# ============================================================

if {$jam_mode eq "shift"} {
    # Shift: scan enable and test mode are held on by the tester
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional modes: test mode is held off
    set_case_analysis 0 [get_ports test_mode]
    if {![info exists ::env(JAM_SCAN_EN_FREE)]} {
        # and so is scan enable. The layout flow sets JAM_SCAN_EN_FREE so that shift
        # paths are timed and repaired at the functional clocks too.
        set_case_analysis 0 [get_ports scan_en]
    }
}

# ============================================================
# Derates
# ============================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ============================================================
# Drivers and loads
# ============================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* trig_*}]

# ============================================================
# Interfaces
# ============================================================

source /opt/signoff/sdc.tcl

# Port receive, launched by the PCS on the recovered clock
foreach side {a b} {
    set ports [get_ports ${side}_rx_*]
    set clock [at_mean_arrival rx_clk_$side]
    set_input_delay {*}$clock -max $rx_input_max $ports
    set_input_delay {*}$clock -min 0             $ports
}

# Port transmit, captured by the PCS on the forwarded clock, whose port is the reference
foreach side {a b} {
    set ports [get_ports "${side}_tx_data* ${side}_tx_ctrl* ${side}_tx_valid"]
    set_output_delay -clock ${side}_tx_clk -max $tx_output_max $ports
    set_output_delay -clock ${side}_tx_clk -min 0              $ports
}

# AHB-Lite
set ports [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set clock [at_mean_arrival hclk]
set_input_delay {*}$clock -max $ahb_delay_max $ports
set_input_delay {*}$clock -min 0              $ports
set ports [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$clock -max $ahb_delay_max $ports
set_output_delay {*}$clock -min 0              $ports

# Triggers
set ports [get_ports trig_*]
set clock [at_mean_arrival clk_core]
set_output_delay {*}$clock -max $trig_output_max $ports
set_output_delay {*}$clock -min 0                $ports

# Scan ports, against the core clock, which holds most of the chains
set ports [get_ports scan_in*]
set_input_delay {*}$clock -max $scan_delay_max $ports
set_input_delay {*}$clock -min 0               $ports

# Scan enable and test mode, against the core clock. Under case analysis the delays
# do nothing; where the layout stages leave scan enable free they time its tree and
# the shift paths, which then get hold repair.
set ports [get_ports {scan_en test_mode}]
set_input_delay {*}$clock -max $scan_delay_max $ports
set_input_delay {*}$clock -min 0               $ports
set ports [get_ports scan_out*]
set_output_delay {*}$clock -max $scan_delay_max $ports
set_output_delay {*}$clock -min 0               $ports

# ============================================================
# Resets
# ============================================================

set resets [dict create \
    core_rst_n clk_core  hresetn    hclk \
    rx_rst_a_n rx_clk_a  rx_rst_b_n rx_clk_b \
    tx_rst_n   tx_ref]

if {$jam_mode eq "shift"} {
    # Shift: the tester drives each reset in step with its domain
    dict for {reset domain} $resets {
        set clock [at_mean_arrival $domain]
        set_input_delay {*}$clock -max 1000 [get_ports $reset]
        set_input_delay {*}$clock -min 0    [get_ports $reset]
    }
    # and holds every reset released for the whole shift, so each reset input is constant
    # here. Test mode passes the inputs straight to their domains, and their release is
    # timed in fc64 and fc32 through the reset synchronizers.
    set_case_analysis 1 [get_ports [dict keys $resets]]
} else {
    set ports [get_ports [dict keys $resets]]
    # Functional modes: every reset is asynchronous and enters through its synchronizers, so
    # its path gets a bound of one core period
    set_max_delay $core_period -ignore_clock_latency -from $ports
    # and no hold or removal check
    set_false_path -hold -from $ports
}

# ============================================================
# Crossings
# ============================================================

# Clock pairs that synchronized crossings join, source first
set crossings {
    rx_clk_a clk_core    clk_core rx_clk_a
    rx_clk_b clk_core    clk_core rx_clk_b
    tx_clk_a clk_core    clk_core tx_clk_a
    tx_clk_b clk_core    clk_core tx_clk_b
    tx_ref   clk_core    clk_core tx_ref
    hclk     clk_core    clk_core hclk
}

# Scan lockup latches, functional modes only. Each passes a chain from one clock domain to
# a scan input of the next, which the scan flop takes only while scan enable is on. The
# latches exist once the chains are stitched.
if {$jam_mode ne "shift"} {
    set lockups [get_cells -quiet scan_lockup_*]
    if {[llength $lockups]} {
        # Shift-only crossing between asynchronous clocks: bounded by the core period
        set_max_delay $core_period -ignore_clock_latency -from $lockups
        # and no hold check, which shift mode times with the clocks in step
        set_false_path -hold -from $lockups
    }
}

# Functional modes only. In shift the tester drives every clock in step, so all paths are timed.
if {$jam_mode ne "shift"} {
    foreach {from to} $crossings {
        set bound [expr {min([dict get $periods $from], [dict get $periods $to])}]
        # Synchronized crossing (Gray pointers, reset handshakes, AHB mailbox, rate request):
        # the data path between the asynchronous clocks is bounded by the shorter period
        set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        # and has no hold check
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}
