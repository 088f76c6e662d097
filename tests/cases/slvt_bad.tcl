# ============================================================
# slvt_bad.tcl  Two in five logic cells turned to SLVT
# ============================================================

read_db $::env(CASE_DB)
set db [ord::get_db]

set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
        continue
    }
    # Port and clock buffers are held by the flow and refuse a new master
    if {[$inst isDoNotTouch]} {
        continue
    }
    if {[incr index] % 5 < 2} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
}
puts "slvt case: $swapped cells turned to SLVT"

write_db $::env(CASE_OUT)
