# ============================================================
# clock_tree_bad.tcl  One core register clocked far behind the rest
# ============================================================

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# First scan flop on a leaf of the core clock tree
set victim ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && [string match *clk_core* [$net getName]]} {
            set victim $inst
            break
        }
    }
}
if {$victim eq ""} {
    error "clock tree case: no scan flop on the core clock tree"
}

# Eight buffers in a row, 10 um apart, between the leaf and the flop
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
lassign [$victim getLocation] x y
$clock_pin disconnect
for {set index 0} {$index < 8} {incr index} {
    set buffer [odb::dbInst_create $block $master clock_case_buffer_$index]
    set x [expr {min($x + 10 * $dbu, [$core xMax] - 2 * $dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_case_net_$index]
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "clock tree case: [$victim getName] clocked through 8 more buffers"

write_db $::env(CASE_OUT)
