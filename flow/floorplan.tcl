# ============================================================
# floorplan.tcl  Fixed L-shaped outline of the block
# ============================================================

source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Netlist area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The die is W x H less the lower-left notch, W/3 x H/2 unless set, that
# the PCS/FEC macro fills. It was sized at RTL freeze to 53% utilization of the L core
# and is fixed since then, so that a later netlist keeps the outline, the
# pins and the macro sites. W/3 stays on the site and M1/M3 track grid
# (0.108 um) and H/2 on whole rows.
set margin 1.08
set width  [expr {round($::env(DIE_WIDTH) * $dbu)}]
set height [expr {round($::env(DIE_HEIGHT) * $dbu)}]
if {$width % round(0.324 * $dbu) || $height % round(0.540 * $dbu)} {
    error "floorplan: die $::env(DIE_WIDTH) x $::env(DIE_HEIGHT) um is off the 0.324 x 0.540 um grid"
}
# A derivative may keep release 1.0's notch in a larger outline
# (NOTCH_WIDTH, NOTCH_HEIGHT in um; plan section 18.4).
set notch_x [expr {[info exists ::env(NOTCH_WIDTH)] ? round($::env(NOTCH_WIDTH) * $dbu) : $width / 3}]
set notch_y [expr {[info exists ::env(NOTCH_HEIGHT)] ? round($::env(NOTCH_HEIGHT) * $dbu) : $height / 2}]
if {$notch_x % round(0.108 * $dbu) || $notch_y % round(0.540 * $dbu)} {
    error "floorplan: notch off the 0.108 x 0.540 um grid"
}
set edge    [expr {round($margin * $dbu)}]

proc microns {values} {
    lmap value $values {expr {double($value) / $::dbu}}
}

set die_outline [microns [list \
    $notch_x 0  $width 0  $width $height  0 $height  0 $notch_y  $notch_x $notch_y]]
set core_outline [microns [list \
    [expr {$notch_x + $edge}] $edge \
    [expr {$width - $edge}]   $edge \
    [expr {$width - $edge}]   [expr {$height - $edge}] \
    $edge                     [expr {$height - $edge}] \
    $edge                     [expr {$notch_y + $edge}] \
    [expr {$notch_x + $edge}] [expr {$notch_y + $edge}]]]

initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_outline -core_area $core_outline
make_tracks

set core_area [expr {(double($width - 2 * $edge) * ($height - 2 * $edge) - double($notch_x) * $notch_y) / ($dbu * $dbu)}]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um" \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
    [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}]]
puts [format "floorplan: core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
