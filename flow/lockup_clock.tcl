# ============================================================
# lockup_clock.tcl  Lockup latches on their launching flop's clock
# ============================================================
# Sourced by the clock tree stage once the trees are built and the
# dividers hang on the tx_ref root, where a layout sets LOCKUP_CLOCK_TCL.
#
# A lockup latch holds the old scan value only while its clock arrives no
# later than that of the flop that launches into it. Left to the tree
# builder, the latch at the head of a chain's transmit part sat about
# 110 ps further down the tx_ref tree than the divider launching into it,
# which then took nine hold buffers and made the latch borrow in shift
# (Aardwolf-JAM plan, section 15.5). Each latch is therefore put on the
# very net that clocks its launching flop, and moved beside that flop, so
# that neither its clock pin nor its data pin needs a long wire. The clock
# stage legalizes it with the other cells that it places.

set lockup_block [ord::get_db_block]
set lockup_moved 0
set lockup_count 0
foreach inst [$lockup_block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
        continue
    }
    incr lockup_count

    # Launching flop: the driver of the latch's data, through buffers only
    set net [[$inst findITerm D] getNet]
    set launch ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[$driver findITerm CLK] ne "NULL" && [[$driver getMaster] isSequential]} {
            set launch $driver
            break
        }
        if {![string match BUF* $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$launch eq ""} {
        error "lockup: no launching flop found ahead of [$inst getName]"
    }

    set launch_clock [[$launch findITerm CLK] getNet]
    set latch_clock  [$inst findITerm CLK]
    if {$launch_clock eq "NULL"} {
        error "lockup: [$launch getName] launching into [$inst getName] has no clock net"
    }
    set old [$latch_clock getNet]
    if {$old ne $launch_clock} {
        $latch_clock disconnect
        $latch_clock connect $launch_clock
        incr lockup_moved
    }

    # Beside the launching flop
    lassign [$launch getLocation] launch_x launch_y
    lassign [$inst getLocation] old_x old_y
    $inst setLocation [expr {$launch_x + [[$launch getMaster] getWidth]}] $launch_y
    $inst setPlacementStatus PLACED
    set dbu [$lockup_block getDbUnitsPerMicron]
    puts [format "lockup: %s on %s, the clock of %s (was %s), moved %.1f um to it" [$inst getName] \
        [$launch_clock getName] [$launch getName] [expr {$old eq "NULL" ? "none" : [$old getName]}] \
        [expr {double(abs($launch_x - $old_x) + abs($launch_y - $old_y)) / $dbu}]]
}
if {!$lockup_count} {
    error "lockup: no lockup latch in the design"
}
puts "lockup: $lockup_moved of $lockup_count lockup latches moved to their launching flop's clock net"
