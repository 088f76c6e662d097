# ============================================================
# slvt_share.tcl  Share of SLVT standard cells, 28% at most
# ============================================================

read_db $::env(REPORT_DB)

# Cells by threshold voltage
# Fill, decap and tap cells hold no logic and are left out of the count.
set limit 28.0
set counts {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        error "slvt share: [$inst getName] is a [$master getName] of no known threshold voltage"
    }
    dict incr counts $vt
    incr cells
}
if {$cells == 0} {
    error "slvt share: no standard cells in $::env(REPORT_DB)"
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
set line [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%, limit %.0f%%)" \
    $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $limit]
if {$share > $limit} {
    puts "FAIL slvt share: $line"
    exit 1
}
puts "PASS slvt share: $line"
