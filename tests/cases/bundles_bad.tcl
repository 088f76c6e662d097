#!/usr/bin/env tclsh
# ============================================================
# bundles_bad.tcl  Bundle pin moved, bundle pins swapped, top pin missing
# ============================================================
# Writes into OUT_DIR a copy of the base's abstract and pin order file, the
# two files that compare_bundles.tcl reads, with three faults that a
# derivative must not carry:
# - the sixth pin of port A's bundle (notch vertical edge) moved one M4
#   track (0.048 um) along the edge
# - the first two pins of port B's bundle (notch horizontal edge) swapped,
#   in the abstract and in the pin order file
# - the middle pin of the top edge left out of both
# Both files are changed together, so that each stays a consistent view and
# the comparison finds the faults by order, offsets and ports.

if {[llength $argv] != 3} {
    puts stderr "usage: bundles_bad.tcl BASE_VIEW_DIR OUT_DIR DESIGN"
    exit 2
}
lassign $argv base_dir out_dir design
file mkdir $out_dir

# Track pitch of M4, the layer of the vertical edge's pins
set track 0.048

proc read_lines {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return [split $text \n]
}

proc write_lines {file lines} {
    set channel [open $file w]
    puts -nonewline $channel [join $lines \n]
    close $channel
}

# Pin order file: pick the pins from it by side and slot
set rows [read_lines $base_dir/${design}_pins.csv]
if {[lindex $rows 0] ne "slot,pin,side,layer,x_um,y_um"} {
    error "bundles_bad: $base_dir/${design}_pins.csv is no pin order file"
}
set by_side [dict create]
foreach row [lrange $rows 1 end] {
    if {[string trim $row] eq ""} {
        continue
    }
    lassign [split $row ,] slot pin side
    dict set by_side $side $slot $pin
}
foreach {side slot} {notch_vertical 6 notch_horizontal 1 notch_horizontal 2} {
    if {![dict exists $by_side $side $slot]} {
        error "bundles_bad: no slot $slot on side $side"
    }
}
set moved_pin [dict get $by_side notch_vertical 6]
set swap_first [dict get $by_side notch_horizontal 1]
set swap_second [dict get $by_side notch_horizontal 2]
set top_count [dict size [dict get $by_side top]]
set dropped_pin [dict get $by_side top [expr {($top_count + 1) / 2}]]

# ============================================================
# Abstract
# ============================================================
set lines [read_lines $base_dir/$design.lef]

# The rectangle line of each of the two pins to swap
set pin ""
array set rect_line {}
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    }
    if {$pin in [list $swap_first $swap_second] && [regexp {^\s*RECT\s} $line]} {
        if {[info exists rect_line($pin)]} {
            error "bundles_bad: $pin has more than one shape"
        }
        set rect_line($pin) $line
    }
}
foreach name [list $swap_first $swap_second] {
    if {![info exists rect_line($name)]} {
        error "bundles_bad: $name has no shape in $base_dir/$design.lef"
    }
}

set pin ""
set result {}
set moved 0
set dropped 0
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    }
    set keep [expr {$pin ne $dropped_pin}]
    if {$pin eq $moved_pin && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent lx ly ux uy]} {
        set line [format "%sRECT  %s %.3f %s %.3f ;" $indent $lx [expr {$ly + $track}] $ux [expr {$uy + $track}]]
        incr moved
    } elseif {$pin eq $swap_first && [regexp {^\s*RECT\s} $line]} {
        set line $rect_line($swap_second)
    } elseif {$pin eq $swap_second && [regexp {^\s*RECT\s} $line]} {
        set line $rect_line($swap_first)
    }
    if {$pin eq $dropped_pin} {
        incr dropped
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
    if {$keep} {
        lappend result $line
    }
}
if {$moved != 1 || $dropped == 0} {
    error "bundles_bad: moved $moved shapes of $moved_pin, dropped $dropped lines of $dropped_pin"
}
write_lines $out_dir/$design.lef $result

# ============================================================
# Pin order file
# ============================================================
# The moved pin's centre follows its shape; the swapped pins exchange
# slots; the top edge's slots close up over the dropped pin.
set result [list [lindex $rows 0]]
set top_slot 0
foreach row [lrange $rows 1 end] {
    if {[string trim $row] eq ""} {
        continue
    }
    lassign [split $row ,] slot pin side layer x y
    if {$pin eq $dropped_pin} {
        continue
    }
    if {$side eq "top"} {
        set slot [incr top_slot]
    }
    if {$pin eq $moved_pin} {
        set y [format %.3f [expr {$y + $track}]]
    } elseif {$pin eq $swap_first} {
        set pin $swap_second
    } elseif {$pin eq $swap_second} {
        set pin $swap_first
    }
    lappend result [join [list $slot $pin $side $layer $x $y] ,]
}
write_lines $out_dir/${design}_pins.csv [concat $result [list ""]]
puts "bundles_bad: moved $moved_pin one track, swapped $swap_first and $swap_second, dropped $dropped_pin"
