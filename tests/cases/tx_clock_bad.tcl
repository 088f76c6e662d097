# ============================================================
# tx_clock_bad.tcl  Port B transmit tree built of delay cells
# ============================================================

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set slow  [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]

set merge [$block findInst u_txclk_b.u_mux.u_merge]
if {$merge eq "NULL" || $slow eq "NULL"} {
    error "transmit clock case: no clock mux or no delay cell"
}

# Buffers below the mux output
# Every buffer of the tree turns into the slowest delay cell, which has the
# same pins. The forwarded clock's port buffer is held and stays as it is.
set pending [list [[$merge findITerm Y] getNet]]
set swapped 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        lappend pending [[$inst findITerm Y] getNet]
        if {![$inst isDoNotTouch] && [$inst swapMaster $slow]} {
            incr swapped
        }
    }
}
if {$swapped == 0} {
    error "transmit clock case: no buffer below [$merge getName]"
}
puts "transmit clock case: $swapped buffers of the port B tree turned into delay cells"

write_db $::env(CASE_OUT)
