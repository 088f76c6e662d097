# ============================================================
# floorplan_bad.tcl  Placed design broken against the floorplan
# ============================================================

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Spare cells are left out: the first design cell of a master is taken
proc first_instance {pattern} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            return $inst
        }
    }
    error "no instance of $pattern"
}

# Ledger turned on its side, exchange macro facing the east edge
set ledger [first_instance fakeram7_256x32]
$ledger setPlacementStatus PLACED
$ledger setOrient R90
$ledger setPlacementStatus FIRM
foreach inst [$block getInsts] {
    set left  [[$inst getBBox] xMin]
    set right [[$inst getBBox] xMax]
    if {[string match fakeram_256x* [[$inst getMaster] getName]] && $right == [[$block getCoreArea] xMax]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $left - [[$inst getBBox] xMin]}] $y
        $inst setPlacementStatus FIRM
        break
    }
}

# Cell in the notch
set cell [first_instance INVx1*]
$cell setLocation [expr {[$die dx] / 6}] [expr {[$die dy] / 4}]

# Receive pin moved to the top edge
place_pin -pin_name {a_rx_data[5]} -layer M5 \
    -location [list [expr {double([$die dx]) / $dbu / 2 + 3.0}] [expr {double([$die dy]) / $dbu - 0.042}]]

# Signal wire on M8 across the notch. On a routed design it takes the
# place of the net's own route.
set net [[[first_instance SDFH*] findITerm D] getNet]
if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [expr {[$die dx] / 6}] 2000
$encoder addPoint [expr {[$die dx] / 2}] 2000
$encoder end

# Scan flop back to a plain flop
set flop [first_instance SDFHx1*]
set name [$flop getName]
set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] ${name}__plain]
foreach pin {CLK D QN} {
    [$plain findITerm $pin] connect [[$flop findITerm $pin] getNet]
}
$plain setLocation {*}[$flop getLocation]
$plain setPlacementStatus PLACED
odb::dbInst_destroy $flop
$plain rename $name

# Where the layout holds spare flops, one takes its scan enable from the
# design's scan enable net
foreach inst [$block getInsts] {
    if {[string match spare_*_dff_* [$inst getName]]} {
        set enable [[$block findBTerm scan_en] getNet]
        set pin [$inst findITerm SE]
        [$pin getNet] setDoNotTouch 0
        $pin disconnect
        $pin connect $enable
        puts "floorplan bad case: [$inst getName]/SE on [$enable getName]"
        break
    }
}

write_def $::env(CASE_DEF)
