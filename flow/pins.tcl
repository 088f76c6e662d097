# ============================================================
# pins.tcl  Port bundles on the notch edges, control on top
# ============================================================

source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/2_2_macros.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width   [expr {double([$die dx]) / $dbu}]
set height  [expr {double([$die dy]) / $dbu}]
set notch_x [expr {[info exists ::env(NOTCH_WIDTH)] ? double($::env(NOTCH_WIDTH)) : $width / 3}]
set notch_y [expr {[info exists ::env(NOTCH_HEIGHT)] ? double($::env(NOTCH_HEIGHT)) : $height / 2}]

# Bits of a port in ascending index
proc bits {base} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend found [list -1 $name]
        } elseif {[string first "$base\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> index]} {
            lappend found [list $index $name]
        }
    }
    if {$found eq {}} {
        error "pins: no port $base"
    }
    lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

proc group {bases} {
    concat {*}[lmap base $bases {bits $base}]
}

# Clock in the middle of its group
proc with_clock {names clock} {
    linsert $names [expr {([llength $names] + 1) / 2}] $clock
}

# Pin shape of a layer
# Least width, and long enough for the layer's least area
proc pin_size {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set width  [expr {double([$layer getWidth]) / $::dbu}]
    set area   [expr {double([$layer getArea]) / ($::dbu * $::dbu)}]
    set length [expr {2.0 * ceil(max($area / $width, 2 * $width) * $::dbu / 2) / $::dbu}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [list $length $width]
    }
    return [list $width $length]
}

# Nearest routing track of a layer across its preferred direction
proc on_track {layer_name position} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set target [expr {round($position * $::dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    expr {double($best) / $::dbu}
}

# Clearance from the notch
# The router reads the notch as an obstruction on every layer, and ASAP7
# counts its full width (USEMINSPACING OBS OFF), so a pin needs the 72 nm
# wide-metal spacing from it. Two pitches leave room for the end-of-line
# keep-out of the wire that leaves the pin.
set notch_clearance 0.096

# Pins spread evenly along an edge, each on a track
# The edge is the line axis = at (x or y), with the die on the side of
# inward (+1 or -1), and positions run from, to. The shape starts
# clearance inside the edge.
set placed {}
proc spread {names layer axis at inward from to {clearance 0.0}} {
    set size  [pin_size $layer]
    set depth [expr {$axis eq "x" ? [lindex $size 0] : [lindex $size 1]}]
    set at    [expr {$at + $inward * ($clearance + $depth / 2)}]
    set step  [expr {($to - $from) / max(1, [llength $names] - 1)}]
    set position $from
    set previous ""
    foreach name $names {
        set track [on_track $layer $position]
        if {$previous ne "" && $track == $previous} {
            error "pins: $name shares a $layer track with the pin before it"
        }
        if {$axis eq "x"} {
            set location [list $at $track]
        } else {
            set location [list $track $at]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        lappend ::placed $name
        set previous $track
        set position [expr {$position + $step}]
    }
}

# Port receive and transmit groups, PCS order
foreach port {a b} {
    set rx_$port [with_clock [group [list ${port}_rx_data ${port}_rx_ctrl ${port}_rx_valid]] rx_clk_$port]
    set tx_$port [with_clock [group [list ${port}_tx_data ${port}_tx_ctrl ${port}_tx_valid]] ${port}_tx_clk]
}

# Port A on the notch's vertical edge (M4), receive at the south end
spread [concat $rx_a $tx_a] M4 x $notch_x 1 2.0 [expr {$notch_y - 3.0}] $notch_clearance

# tx_ref at the inner corner, between the two transmit groups
spread tx_ref M4 x $notch_x 1 [expr {$notch_y - 1.0}] [expr {$notch_y - 1.0}] $notch_clearance

# Port B on the notch's horizontal edge (M5), receive at the west end
spread [concat $rx_b $tx_b] M5 y $notch_y 1 2.0 [expr {$notch_x - 3.0}] $notch_clearance

# Top edge (M5)
# clk_core at the middle, each trigger bus above its own lane
set top_west [concat \
    [bits trig_ba] [bits scan_in] [bits test_mode] [bits scan_en] [bits hresetn] [bits hclk] \
    [group {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]]
set top_east [concat \
    [group {ahb_hreadyout ahb_hresp ahb_hrdata}] \
    [bits core_rst_n] [bits rx_rst_a_n] [bits rx_rst_b_n] [bits tx_rst_n] \
    [bits scan_out] [bits trig_ab]]
set middle [expr {$width / 2}]
spread $top_west M5 y $height -1 2.0 [expr {$middle - 1.0}]
spread clk_core  M5 y $height -1 $middle $middle
spread $top_east M5 y $height -1 [expr {$middle + 1.0}] [expr {$width - 2.0}]

# No port left to chance
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        error "pins: port [$bterm getName] has no place"
    }
}

write_db $::env(RESULTS_DIR)/2_3_pins.odb
write_def $::env(RESULTS_DIR)/2_3_pins.def
