# ============================================================
# macros.tcl  Macro placement by data flow, then tap cells
# ============================================================

source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Core corners
# Core x0..x1, y0..y1, and the inner corner of the L at notch_x, notch_y.
set die  [$block getDieArea]
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]
set notch_x [expr {([info exists ::env(NOTCH_WIDTH)] ? $::env(NOTCH_WIDTH) : double([$die dx]) / 3 / $dbu) + $x0}]
set notch_y [expr {([info exists ::env(NOTCH_HEIGHT)] ? $::env(NOTCH_HEIGHT) : double([$die dy]) / 2 / $dbu) + $y0}]

# Macros by instance path
# Wrappers may add a level below the paths named here (u_ram_lo/u_macro).
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ "" . /} [$inst getName]] $inst
    }
}

proc macro {path} {
    set found [dict filter $::macros script {name inst} {
        expr {$name eq $path || [string match $path/* $name]}
    }]
    if {[dict size $found] != 1} {
        error "macros: $path matches [dict size $found] macros"
    }
    return [lindex $found 1]
}

proc macro_width {path} {
    expr {double([[[macro $path] getMaster] getWidth]) / $::dbu}
}

proc macro_height {path} {
    expr {double([[[macro $path] getMaster] getHeight]) / $::dbu}
}

proc place {path x y orientation} {
    place_macro -macro_name [[macro $path] getName] -location [list $x $y] -orientation $orientation
}

# A FIFO's two register files stand one above the other
proc place_pair {fifo x y orientation} {
    place $fifo/u_ram_lo $x $y $orientation
    place $fifo/u_ram_hi $x [expr {$y + [macro_height $fifo/u_ram_lo]}] $orientation
}

# Port A, lower arm west end
# Pins face west to the port bundle on the notch edge. The strip between
# keeps 20 um of rows for the receive front end and the transmit registers.
set port_strip 20.0
set port_a_x [expr {$notch_x + $port_strip}]
place_pair u_lane_ab/u_rx_fifo $port_a_x $y0 R0
place_pair u_lane_ba/u_tx_fifo $port_a_x \
    [expr {$notch_y - 2 * [macro_height u_lane_ba/u_tx_fifo/u_ram_lo]}] R0

# Port B, left arm
# Flush with the west edge, pins east, all four register files in one column
# centered in the arm, the receive pair nearer the port bundle. Where a
# derivative keeps release 1.0's notch in a taller outline, the column
# keeps release 1.0's place, centered in a notch height above the notch,
# so that port B's registers keep their distance from its bundle.
set column_height [expr {4 * [macro_height u_lane_ba/u_rx_fifo/u_ram_lo]}]
set arm_top $y1
if {[info exists ::env(NOTCH_HEIGHT)]} {
    set arm_top [expr {$notch_y + $::env(NOTCH_HEIGHT) - ($y0 + ([$die yMax] - [$core yMax]) / double($dbu))}]
}
if {$column_height > $arm_top - $notch_y} {
    error "macros: the left arm is too short for the port B register files"
}
set port_b_y [expr {($notch_y + $arm_top - $column_height) / 2}]
place_pair u_lane_ba/u_rx_fifo $x0 $port_b_y MY
place_pair u_lane_ab/u_tx_fifo $x0 [expr {$port_b_y + $column_height / 2}] MY

# Lane AB exchange, lower arm east end
# Upright and side by side with pins west. The east one is flush with the
# edge, the other stands across a channel that holds the logic at its pins.
set channel      20.0
set xtrack_width [macro_width u_lane_ab/u_xtrack/u_ram_lo]
place u_lane_ab/u_xtrack/u_ram_hi [expr {$x1 - $xtrack_width}] $y0 R0
place u_lane_ab/u_xtrack/u_ram_lo [expr {$x1 - 2 * $xtrack_width - $channel}] $y0 R0

# Lane BA exchange, upper block west part
# The pair faces each other across a channel for the exchange logic
set xtrack_height [macro_height u_lane_ba/u_xtrack/u_ram_lo]
set upper_y [expr {($notch_y + $y1 - $xtrack_height) / 2}]
place u_lane_ba/u_xtrack/u_ram_lo $notch_x $upper_y MY
place u_lane_ba/u_xtrack/u_ram_hi [expr {$notch_x + $xtrack_width + $channel}] $upper_y R0

# Ledgers, junction
# One column against the east edge above the lane AB exchange, pins west to
# the credit engine, below a strip of rows kept for the register file. The
# two stand a row apart: the upper one's lowest pin is 48 nm above its edge,
# and a wire leaving it needs 72 nm from the lower one's obstruction.
set ledger_width  [macro_width u_ledger_ab/u_ram]
set ledger_height [macro_height u_ledger_ab/u_ram]
set ledger_gap 0.27
set top_strip 14.04
set ledger_y [expr {$y1 - $top_strip - 2 * $ledger_height - $ledger_gap}]
if {$ledger_y < $y0 + $xtrack_height} {
    error "macros: the east edge is too short for the exchange and ledger macros"
}
place u_ledger_ab/u_ram [expr {$x1 - $ledger_width}] $ledger_y R0
place u_ledger_ba/u_ram [expr {$x1 - $ledger_width}] [expr {$ledger_y + $ledger_height + $ledger_gap}] R0

# Every macro placed and fixed
dict for {path inst} $macros {
    if {![$inst isFixed]} {
        error "macros: $path is not placed"
    }
}

# Tap cells
# Rows stop 2 um short of each macro, so channels keep 16 um of row.
set vt_tag [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_WELLTAP" && [string match *_$vt_tag [$master getName]]} {
            set tap_master [$master getName]
        }
    }
}
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 2 -halo_width_y 2

write_db $::env(RESULTS_DIR)/2_2_macros.odb
write_def $::env(RESULTS_DIR)/2_2_macros.def
