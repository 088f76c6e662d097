# ============================================================
# views.tcl  Hand-off views of the final database
# ============================================================

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
set design       $::env(DESIGN_NAME)
set view_dir     $::env(VIEW_DIR)
set step         $::env(VIEW_STEP)

set_thread_count $::env(NUM_CORES)
file mkdir $view_dir

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach master [expr {[info exists ::env(MACRO_MASTERS)] ? $::env(MACRO_MASTERS) : "fakeregfile_32x46 fakeram_256x64 fakeram7_256x32"}] {
    read_lef $lef_dir/$master.lef
}

# ============================================================
# Timing model and constraints of one mode and corner
# ============================================================
# One corner per session
# With both corners loaded, the fast model takes the slow clock-to-output
# and hides hold misses at the exerciser top.
if {$step eq "model"} {
    set mode   $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    set tag    [dict get {ss SS ff FF} $corner]
    foreach vt $::env(ASAP7_USE_VT) {
        foreach group {AO OA SIMPLE} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach master [expr {[info exists ::env(MACRO_MASTERS)] ? $::env(MACRO_MASTERS) : "fakeregfile_32x46 fakeram_256x64 fakeram7_256x32"}] {
        read_liberty $lib_dir/$master.lib
    }

    # Constraints without the driving cell
    # The model would count the driver into every arc, about 25 ps, and the
    # top would then read hold too well.
    # Every constraint file that the mode's file reads, the shared one too
    set sdc_files $::env(VIEW_SDC_FILES)
    if {![llength $sdc_files]} {
        error "views: no constraint files given"
    }
    foreach sdc $sdc_files {
        set channel [open $sdc]
        set found [regexp -line {^\s*set_driving_cell} [read $channel]]
        close $channel
        if {$found} {
            error "views: $sdc sets a driving cell"
        }
    }

    read_db $::env(RESULTS_DIR)/6_final.odb
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    read_spef $::env(SPEF_FILE)

    set model $view_dir/${design}_${mode}_$corner.lib
    write_timing_model -library_name ${design}_${mode}_$corner $model
    if {$corner eq "ss"} {
        write_sdc $view_dir/${design}_$mode.sdc
    }

    # Delay arcs derated
    # The model writer applies the 5% derates to the setup and hold arcs
    # but not to the delay arcs, which then read up to 20 ps optimistic at
    # the outputs. Their delay tables are scaled here, the early tables (the
    # groups with an sdf_cond) by the early factor and the others by the late.
    # The clock tree latencies stay nominal for the top's tree builder.
    set derates {}
    foreach sdc $sdc_files {
        set channel [open $sdc]
        foreach {line bound factor kind} [regexp -all -inline -line \
                {^\s*set_timing_derate\s+-(early|late)\s+(\S+)\s+-(cell_delay|net_delay)\s*$} [read $channel]] {
            dict set derates $bound $kind $factor
        }
        close $channel
    }
    foreach bound {early late} {
        if {![dict exists $derates $bound cell_delay] || ![dict exists $derates $bound net_delay]
            || [dict get $derates $bound cell_delay] != [dict get $derates $bound net_delay]} {
            error "views: no single $bound derate for cells and nets in the constraints"
        }
    }
    set channel [open $model]
    set lines [split [read $channel] \n]
    close $channel
    set result {}
    set scaled 0
    set kind ""
    set factor ""
    foreach line $lines {
        if {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set kind ""
            set bound late
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> kind]} {
        } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
            set bound early
        } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
            set factor ""
            if {$table in {cell_rise cell_fall} && $kind in {rising_edge falling_edge combinational}} {
                set factor [dict get $derates $bound cell_delay]
                incr scaled
            } elseif {$table in {cell_rise cell_fall} && $kind ni {min_clock_tree_path max_clock_tree_path}} {
                error "views: delay table in a '$kind' arc of $model"
            }
        } elseif {[regexp {^\s*\}} $line]} {
            set factor ""
        } elseif {$factor ne "" && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
            set numbers [join [lmap value [split $numbers ,] {format %.2f [expr {$value * $factor}]}] ,]
            set line $head$numbers$tail
        }
        lappend result $line
    }
    puts "views: $scaled delay tables derated"

    # Forwarded clock arcs
    # The model writer gives an output no arc when its clock leaves a
    # register, as the divided 32GFC transmit clock does. Such an output is
    # timed here on the block, from the reference input to the port at each
    # input transition and load, and gets two rising_edge groups, the early
    # one marked with an sdf_cond as the writer marks it. The values carry
    # the derates already.
    set transitions {0 20 40 80 160 320}
    set loads       {0.5 1.44 2.88 5.76 11.52 23.04 46.08 92.16 184.32}
    set template    forwarded_clock_delay
    set added {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [get_ports -quiet [get_full_name $source]]
            if {$port eq "" || [get_property $port direction] ne "output"} {
                continue
            }
            set name [get_full_name $port]
            set pattern [format {^\s*pin\("?%s"?\)\s*\{} [string map {[ \\[ ] \\]} $name]]
            set first [lsearch -regexp $result $pattern]
            if {$first < 0} {
                error "views: no pin $name in $model"
            }
            set depth 0
            set timed 0
            for {set last $first} {$last < [llength $result]} {incr last} {
                set line [lindex $result $last]
                set timed [expr {$timed || [regexp {^\s*timing\(\)} $line]}]
                incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
                if {$depth == 0} {
                    break
                }
            }
            if {$timed} {
                continue
            }

            # Reference input: the clock port whose fanout reaches the
            # register that the forwarded clock leaves
            set starts [lmap pin [get_fanin -to $port -flat -startpoints_only] {get_full_name $pin}]
            set reference ""
            foreach root [all_clocks] {
                set root_sources [get_property $root sources]
                if {[get_property $root is_generated] || [llength $root_sources] != 1} {
                    continue
                }
                set root_port [get_ports -quiet [get_full_name $root_sources]]
                if {$root_port eq ""} {
                    continue
                }
                foreach end [get_fanout -from $root_port -flat -endpoints_only] {
                    if {[get_full_name $end] in $starts} {
                        set reference $root_port
                        set reference_period [get_property $root period]
                    }
                }
            }
            if {$reference eq ""} {
                error "views: $name has no arc in $model and no register between it and a clock input"
            }

            # Arrival and transition at the port, less the clock edge (ps)
            lassign [lmap edge [$clock waveform] {expr {$edge * 1e12}}] rise_edge fall_edge
            set tables {}
            foreach transition $transitions {
                set_input_transition $transition $reference
                set rows {}
                foreach load $loads {
                    set_load $load $port
                    foreach bound {max min} {
                        dict lappend rows $bound,cell_rise [expr {[get_property $port arrival_${bound}_rise] - $rise_edge}]
                        dict lappend rows $bound,cell_fall [expr {[get_property $port arrival_${bound}_fall] - $fall_edge}]
                        dict lappend rows $bound,rise_transition [get_property $port slew_${bound}_rise]
                        dict lappend rows $bound,fall_transition [get_property $port slew_${bound}_fall]
                    }
                }
                dict for {key row} $rows {
                    foreach value $row {
                        if {$value <= 0 || $value >= $reference_period} {
                            error "views: $name $key of $value ps is no clock-to-output time"
                        }
                    }
                    dict lappend tables $key "\"[join [lmap value $row {format %.2f $value}] ,]\""
                }
            }

            set groups {}
            foreach bound {min max} {
                lappend groups "      timing() \{" \
                    "        related_pin : \"[get_full_name $reference]\";" \
                    "        timing_type : rising_edge;"
                if {$bound eq "min"} {
                    lappend groups "        sdf_cond : \"1'b1\";"
                }
                foreach table {cell_rise rise_transition cell_fall fall_transition} {
                    lappend groups "        $table\($template\) \{" \
                        " values([join [dict get $tables $bound,$table] ",\\\n "]);" \
                        "        \}"
                }
                lappend groups "      \}"
            }
            set result [linsert $result $last {*}$groups]
            lappend added "$name from [get_full_name $reference]"
        }
    }
    if {[llength $added]} {
        set cell [lsearch -regexp $result {^\s*cell\s*\(}]
        set result [linsert $result $cell \
            "  lu_table_template($template) \{" \
            "    variable_1 : input_net_transition;" \
            "    variable_2 : total_output_net_capacitance;" \
            "    index_1(\"[join $transitions ,]\");" \
            "    index_2(\"[join $loads ,]\");" \
            "  \}"]
    }
    puts "views: forwarded clock arcs added: [expr {[llength $added] ? [join $added {, }] : {none}}]"

    set channel [open $model w]
    puts -nonewline $channel [join $result \n]
    close $channel
    exit
}

# ============================================================
# Abstract, netlists and pin order
# ============================================================
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set notch_x [expr {[info exists ::env(NOTCH_WIDTH)] ? round($::env(NOTCH_WIDTH) * $dbu) : [$die dx] / 3}]
set notch_y [expr {[info exists ::env(NOTCH_HEIGHT)] ? round($::env(NOTCH_HEIGHT) * $dbu) : [$die dy] / 2}]

write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

# Notch kept free
# The abstract obstructs the whole bounding box on every occupied layer,
# the notch included. Each such rectangle is cut into the two that make up
# the L, so that the exerciser top can place the PCS/FEC macro there.
set width_um   [expr {double([$die dx]) / $dbu}]
set height_um  [expr {double([$die dy]) / $dbu}]
set notch_x_um [expr {double($notch_x) / $dbu}]
set notch_y_um [expr {double($notch_y) / $dbu}]
set channel [open $view_dir/$design.lef]
set lines [split [read $channel] \n]
close $channel
set cut 0
set in_obstruction 0
set result {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent lx ly ux uy]} {
        if {$lx == 0 && $ly == 0 && abs($ux - $width_um) < 1e-4 && abs($uy - $height_um) < 1e-4} {
            lappend result [format "%sRECT  %.4f 0 %.4f %.4f ;" $indent $notch_x_um $width_um $notch_y_um]
            lappend result [format "%sRECT  0 %.4f %.4f %.4f ;" $indent $notch_y_um $width_um $height_um]
            incr cut
            continue
        }
        if {$lx < $notch_x_um && $ly < $notch_y_um} {
            error "views: obstruction inside the notch: $line"
        }
    }
    lappend result $line
}
if {$cut == 0} {
    error "views: the abstract has no obstruction over the bounding box"
}
set channel [open $view_dir/$design.lef w]
puts -nonewline $channel [join $result \n]
close $channel

# Netlists
# Fill, decap, tap and end cap cells hold no logic and stay out of the
# logical netlist. The physical one keeps them, with supply connections.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_physical.v

# Pin order
# Slots count along each edge from the outer end of a notch edge toward the
# inner corner, and from west to east on the top edge.
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {[llength $boxes] != 1} {
        error "views: port [$bterm getName] has [llength $boxes] pin shapes"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [expr {round(0.2 * $dbu)}]
    if {[$box xMin] <= $notch_x + $reach && [$box xMax] >= $notch_x && $y <= $notch_y} {
        set side notch_vertical
        set along $y
    } elseif {[$box yMin] <= $notch_y + $reach && [$box yMax] >= $notch_y && $x <= $notch_x} {
        set side notch_horizontal
        set along $x
    } elseif {[$box yMax] >= [$die yMax]} {
        set side top
        set along $x
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
        set along $y
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
        set along $x
    } else {
        set side west
        set along $y
    }
    lappend rows [list $side $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
}
set channel [open $view_dir/${design}_pins.csv w]
puts $channel "slot,pin,side,layer,x_um,y_um"
foreach side {notch_vertical notch_horizontal top east south west} {
    set slot 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side]] {
        lassign $row side along name layer x y
        puts $channel [format "%d,%s,%s,%s,%.3f,%.3f" [incr slot] $name $side $layer \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
close $channel

# Notes for the exerciser top
set channel [open $view_dir/README.txt w]
puts $channel "$design hand-off views, written from [file tail $::env(RESULTS_DIR)]/6_final.odb

  $design.gds                 merged layout
  $design.lef                 abstract, supply straps on M8 and M9 as pins
  $design.v                   netlist without fill, decap, tap and end cap cells
  ${design}_physical.v        netlist with every cell and the supply connections
  ${design}_MODE_CORNER.lib   timing model of a mode (fc64, fc32, shift) at SS or FF
  ${design}_MODE.sdc          constraints of a mode as the models were written
  $design.spef                parasitics
  ${design}_pins.csv          pin order by edge: slot, pin, side, layer, centre (um)

The 14 SRAM macros (fakeram_256x64, fakeram7_256x32, fakeregfile_32x46)
are abstracts without layout, so they are empty cells in the GDS and their
layout must come from the memory views of the exerciser top.

The ASAP7 extraction rules hold one corner, so the one SPEF serves the
slow, typical and fast corners alike.

The constraints carry no driving cell. The models take the 5% derates on
every arc. The transmit data and the forwarded clock share the tree from
tx_ref, whose derate the block's own timing takes off again, so the
models read lower slack at the transmit ports than the block.

At 32GFC the forwarded clocks (a_tx_clk, b_tx_clk) leave the divider
register. Their fc32 arcs are rising_edge arcs from tx_ref, timed on the
block. The transmit data arcs also start at tx_ref, on every edge, while
the block launches only on the divided clock's own edges. A top that
defines a forwarded clock as tx_ref divided by 2 at the block's pin must
therefore move the setup launch back by one tx_ref period:

  set_multicycle_path -setup 2 -start -from \[get_clocks tx_ref\] -to \[get_clocks a_tx_clk\]
  set_multicycle_path -hold  1 -start -from \[get_clocks tx_ref\] -to \[get_clocks a_tx_clk\]

and the same for b_tx_clk. Clock tree latencies in the models are nominal."
close $channel
