# ============================================================
# check_views.tcl  Hand-off views against the routed block
# ============================================================

set failures 0

proc verdict {ok item detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

proc finish {} {
    puts [expr {$::failures ? "check_views: $::failures failed" : "check_views: all passed"}]
    exit [expr {$::failures ? 1 : 0}]
}

# A check that cannot run fails too
proc checked {body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict 0 check "could not run: $message"
        finish
    }
}

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
set design       $::env(DESIGN_NAME)
set role         $::env(CHECK_ROLE)

set_thread_count $::env(NUM_CORES)

# Boundary arcs
# Each group is timed from or to its ports, at the worst bit, for setup
# and for hold.
set arcs {
    a_rx      from {a_rx_data* a_rx_ctrl* a_rx_valid}
    b_rx      from {b_rx_data* b_rx_ctrl* b_rx_valid}
    a_tx      to   {a_tx_data* a_tx_ctrl* a_tx_valid}
    b_tx      to   {b_tx_data* b_tx_ctrl* b_tx_valid}
    ahb_in    from {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
    ahb_out   to   {ahb_hreadyout ahb_hresp ahb_hrdata*}
    trig      to   {trig_*}
}

# Port clocks of every arc, and each port's forwarded clock
set port_clocks {clk_core hclk rx_clk_a rx_clk_b tx_ref}
set forwarded   {a_tx_clk b_tx_clk}

# Same boundary in both designs
# Port delays of zero, no uncertainty and one output load, so that a
# difference in slack is the model's own.
proc boundary {} {
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold  0 [all_clocks]
    foreach {group direction patterns} $::arcs {
        set ports [get_ports $patterns]
        if {$group in {a_rx b_rx}} {
            set clock rx_clk_[string index $group 0]
        } elseif {$group in {a_tx b_tx}} {
            set clock [string index $group 0]_tx_clk
        } elseif {$group in {ahb_in ahb_out}} {
            set clock hclk
        } else {
            set clock clk_core
        }
        if {$direction eq "from"} {
            unset_input_delay $ports
            set_input_delay -clock $clock 0 $ports
        } else {
            unset_output_delay $ports
            set_output_delay -clock $clock 0 $ports
        }
    }
    set_load 4 [all_outputs]
}

# Worst setup and hold slack of every group, in ps
proc arc_slacks {} {
    set result {}
    foreach {group direction patterns} $::arcs {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -$direction [get_ports $patterns] -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
            set worst ""
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq ""} {
                error "no $check path $direction $group"
            }
            dict set result $group $check [format %.2f $worst]
        }
    }
    return $result
}

proc read_corner {corner} {
    set tag [dict get {ss SS ff FF} $corner]
    foreach vt $::env(ASAP7_USE_VT) {
        foreach group {AO OA SIMPLE} {
            read_liberty $::lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        read_liberty $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty $::lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach master [expr {[info exists ::env(MACRO_MASTERS)] ? $::env(MACRO_MASTERS) : "fakeregfile_32x46 fakeram_256x64 fakeram7_256x32"}] {
        read_liberty $::lib_dir/$master.lib
    }
}

proc read_lefs {} {
    read_lef $::lef_dir/asap7_tech_1x_201209.lef
    foreach vt $::env(ASAP7_USE_VT) {
        read_lef $::lef_dir/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
    }
    foreach master [expr {[info exists ::env(MACRO_MASTERS)] ? $::env(MACRO_MASTERS) : "fakeregfile_32x46 fakeram_256x64 fakeram7_256x32"}] {
        read_lef $::lef_dir/$master.lef
    }
}

# ============================================================
# Routed block
# ============================================================
# The block's own slack, with the constraints the models were written
# from and the extracted parasitics, one mode and corner a session
if {$role eq "block"} {
    checked {
        read_lefs
        read_corner $::env(CHECK_CORNER)
        read_db $::env(CHECK_DB)
        set ::clock_tree_built 1
        read_sdc $::env(CHECK_SDC)
        read_spef $::env(CHECK_SPEF)
        boundary
        set periods {}
        foreach clock [concat $port_clocks $forwarded] {
            dict set periods $clock [get_property [get_clocks $clock] period]
        }
        set slacks [arc_slacks]

        # Same arcs without common-path pessimism removal, which a model
        # cannot do inside itself
        set ::sta_crpr_enabled 0
        set channel [open $::env(CHECK_TABLE) w]
        puts $channel [list periods $periods slacks $slacks plain [arc_slacks]]
        close $channel
    }
    puts "block slacks written to $::env(CHECK_TABLE)"
    exit
}

# ============================================================
# Timing model in a one-instance top
# ============================================================
if {$role eq "model"} {
    set tolerance $::env(CHECK_TOLERANCE)
    checked {
        set channel [open $::env(CHECK_TABLE)]
        set reference [read $channel]
        close $channel
        set periods [dict get $reference periods]

        read_liberty $::env(CHECK_LIB)
        set cell [get_lib_cells */$design]
        if {[llength $cell] != 1} {
            error "$::env(CHECK_LIB) holds no cell $design"
        }

        # Wrapper with the block's ports
        set buses {}
        foreach pin [get_lib_pins -of_objects $cell] {
            set name [get_property $pin name]
            set direction [get_property $pin direction]
            if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
                set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index + 1) : $index + 1}]
                dict set buses $base [list $direction $width]
            } elseif {![dict exists $buses $name]} {
                dict set buses $name [list $direction 0]
            }
        }
        set wrapper $::env(CHECK_WORK)/views_top.v
        set channel [open $wrapper w]
        puts $channel "module views_top ([join [dict keys $buses] {, }]);"
        dict for {name entry} $buses {
            lassign $entry direction width
            set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
            puts $channel "  [expr {$direction eq "output" ? "output" : "input"}] $range$name;"
        }
        puts $channel "  $design u_block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
        puts $channel "endmodule"
        close $channel
        read_verilog $wrapper
        link_design views_top

        foreach clock $port_clocks {
            create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
        }

        # Divided forwarded clock
        # The model's transmit arcs start at every tx_ref edge, while the
        # block launches only on the divided clock's own edges, so the top
        # moves the setup launch back by the ratio less one, and hold with it.
        foreach clock $forwarded {
            set master tx_ref
            set ratio [expr {round([dict get $periods $clock] / [dict get $periods $master])}]
            if {$ratio == 1} {
                create_generated_clock -name $clock -source [get_ports $master] -divide_by 1 -combinational \
                    [get_ports $clock]
            } else {
                create_generated_clock -name $clock -source [get_ports $master] -divide_by $ratio \
                    [get_ports $clock]
                set_multicycle_path -setup $ratio -start -from [get_clocks $master] -to [get_clocks $clock]
                set_multicycle_path -hold [expr {$ratio - 1}] -start -from [get_clocks $master] -to [get_clocks $clock]
            }
        }
        set_propagated_clock [all_clocks]
        boundary
        set slacks [arc_slacks]
    }

    # Model against block
    # Transmit data and forwarded clock share the tree from tx_ref. The block
    # takes the derate off their common path, the model cannot, so the
    # model must match the block's slack without that removal, and may read
    # lower than the block's own slack by the common-path allowance, never
    # higher. On the other arcs both block figures are the same.
    set common_path $::env(CHECK_COMMON_PATH)
    set label "$::env(CHECK_MODE) $::env(CHECK_CORNER)"
    dict for {group checks} [dict get $reference slacks] {
        dict for {check block_slack} $checks {
            set plain_slack [dict get $reference plain $group $check]
            set model_slack [dict get $slacks $group $check]
            set difference [expr {$model_slack - $block_slack}]
            set plain_difference [expr {$model_slack - $plain_slack}]
            set detail [format "%s: block %.1f ps, %.1f without removal, model %.1f ps, difference %+.1f ps (allowed %+.1f to %+.1f), %+.1f without removal (allowed %+.1f to %+.1f)" \
                $label $block_slack $plain_slack $model_slack $difference -$common_path $tolerance \
                $plain_difference -$tolerance $tolerance]
            verdict [expr {$difference >= -$common_path && $difference <= $tolerance && abs($plain_difference) <= $tolerance}] \
                "arc $group $check" $detail
        }
    }
    finish
}

# ============================================================
# Abstract against the final DEF
# ============================================================
if {$role ne "abstract"} {
    error "check_views: unknown role $role"
}

# Abstract as written: size, pins with their shapes, obstructions
proc read_abstract {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set abstract [dict create size {} pins {} obstructions {}]
    set pin ""
    set in_obstruction 0
    set layer ""
    foreach line $lines {
        set words [regexp -all -inline {\S+} [string map {; ""} $line]]
        switch -- [lindex $words 0] {
            SIZE {
                dict set abstract size [list [lindex $words 1] [lindex $words 3]]
            }
            PIN {
                set pin [lindex $words 1]
                dict set abstract pins $pin {use SIGNAL direction "" shapes {}}
            }
            DIRECTION {
                dict set abstract pins $pin direction [lindex $words 1]
            }
            USE {
                if {$pin ne ""} {
                    dict set abstract pins $pin use [lindex $words 1]
                }
            }
            OBS {
                set in_obstruction 1
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT - POLYGON {
                set xs [lmap {x y} [lrange $words 1 end] {set x}]
                set ys [lmap {x y} [lrange $words 1 end] {set y}]
                set shape [list $layer [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
                if {$in_obstruction} {
                    dict lappend abstract obstructions $shape
                } elseif {$pin ne ""} {
                    dict set abstract pins $pin shapes [concat [dict get $abstract pins $pin shapes] [list $shape]]
                } else {
                    error "shape outside a pin or obstruction: $line"
                }
            }
            END {
                if {[lindex $words 1] eq $pin} {
                    set pin ""
                } elseif {$in_obstruction && [llength $words] == 1 && $layer ne ""} {
                    set in_obstruction 0
                }
            }
        }
    }
    return $abstract
}

proc in_notch {shape} {
    lassign $shape layer lx ly ux uy
    expr {$lx < $::notch_x_um - 1e-4 && $ly < $::notch_y_um - 1e-4}
}

checked {
    read_lefs
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set width_um  [expr {double([$die dx]) / $dbu}]
    set height_um [expr {double([$die dy]) / $dbu}]
    set notch_x_um [expr {[info exists ::env(NOTCH_WIDTH)] ? double($::env(NOTCH_WIDTH)) : double([$die dx] / 3) / $dbu}]
    set notch_y_um [expr {[info exists ::env(NOTCH_HEIGHT)] ? double($::env(NOTCH_HEIGHT)) : double([$die dy] / 2) / $dbu}]
    set abstract [read_abstract $::env(CHECK_LEF)]
}

# Outline
lassign [dict get $abstract size] lef_width lef_height
verdict [expr {$lef_width ne "" && abs($lef_width - $width_um) < 1e-3 && abs($lef_height - $height_um) < 1e-3}] lef-size \
    "abstract $lef_width x $lef_height um, DEF die [format %.3f $width_um] x [format %.3f $height_um] um"

# Pins and shapes
# Every signal pin is one shape on one layer, the same as in the DEF
set missing {}
set moved {}
set supplies {}
set def_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lappend def_pins $name
    set def_shapes [lsort [lmap box [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]] {
        format "%s %.4f %.4f %.4f %.4f" [[$box getTechLayer] getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
    }]]
    if {![dict exists $abstract pins $name]} {
        lappend missing $name
        continue
    }
    set lef_shapes [lsort [lmap shape [dict get $abstract pins $name shapes] {
        format "%s %.4f %.4f %.4f %.4f" {*}$shape
    }]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [list [llength $lef_shapes] [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]] \
            [dict get $abstract pins $name use]]
        set lef_shapes [lsort -unique $lef_shapes]
        set def_shapes [lsort -unique $def_shapes]
    }
    if {$lef_shapes ne $def_shapes} {
        lappend moved "$name ([lindex $lef_shapes 0] against [lindex $def_shapes 0])"
    }
}
set extra {}
foreach name [dict keys [dict get $abstract pins]] {
    if {$name ni $def_pins} {
        lappend extra $name
    }
}
verdict [expr {[llength $missing] == 0 && [llength $extra] == 0}] lef-pins \
    "[dict size [dict get $abstract pins]] abstract pins, [llength $def_pins] DEF pins,\
     [llength $missing] missing [lrange $missing 0 3], [llength $extra] extra [lrange $extra 0 3]"
verdict [expr {[llength $moved] == 0}] lef-pin-shapes "[llength $moved] pins differ from the DEF [lrange $moved 0 2]"

# Supply straps as pins
foreach supply {VDD VSS} {
    set entry [expr {[dict exists $supplies $supply] ? [dict get $supplies $supply] : {0 {} none}}]
    lassign $entry count layers use
    verdict [expr {$count > 0 && $layers eq {M8 M9} && $use eq [dict get {VDD POWER VSS GROUND} $supply]}] lef-supply \
        "$supply: $count straps on $layers, use $use"
}

# Obstructions over the L, none in the notch
set obstructions [dict get $abstract obstructions]
set layers [lsort -unique [lmap shape $obstructions {lindex $shape 0}]]
verdict [expr {[llength $obstructions] > 0}] lef-obstructions "[llength $obstructions] rectangles on $layers"
set notch_shapes {}
foreach shape $obstructions {
    if {[in_notch $shape]} {
        lappend notch_shapes "OBS $shape"
    }
}
dict for {name pin} [dict get $abstract pins] {
    foreach shape [dict get $pin shapes] {
        if {[in_notch $shape]} {
            lappend notch_shapes "$name $shape"
        }
    }
}
verdict [expr {[llength $notch_shapes] == 0}] lef-notch \
    "[llength $notch_shapes] shapes inside the notch ([format %.3f $notch_x_um] x [format %.3f $notch_y_um] um) [lrange $notch_shapes 0 2]"

# Pin order file against the DEF
checked {
    set channel [open $::env(CHECK_PINS)]
    set rows [lrange [split [string trim [read $channel]] \n] 1 end]
    close $channel
}
set wrong {}
set listed {}
foreach row $rows {
    lassign [split $row ,] slot name side layer x y
    lappend listed $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend wrong "$name not in the DEF"
        continue
    }
    set box [lindex [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]] 0]
    set def_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set def_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($x - $def_x) > 1e-3 || abs($y - $def_y) > 1e-3 || $layer ne [[$box getTechLayer] getName]} {
        lappend wrong "$name at $x $y $layer"
    }
}
set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_pins [$bterm getName]
    }
}
verdict [expr {[llength $wrong] == 0 && [lsort $listed] eq [lsort $signal_pins]}] pin-order-file \
    "[llength $rows] rows for [llength $signal_pins] signal pins, [llength $wrong] off the DEF [lrange $wrong 0 2]"

finish
