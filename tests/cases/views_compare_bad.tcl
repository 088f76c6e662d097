#!/usr/bin/env tclsh
# ============================================================
# views_compare_bad.tcl  Abstract pin moved, pin order swapped
# ============================================================

if {[llength $argv] != 3} {
    puts stderr "usage: views_compare_bad.tcl VIEW_DIR CASE_DIR DESIGN"
    exit 2
}
lassign $argv view_dir case_dir design
file mkdir $case_dir

# Abstract with one receive pin moved 0.864 um along its edge
set channel [open $view_dir/$design.lef]
set lines [split [read $channel] \n]
close $channel
set pin ""
set moved 0
set result {}
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    }
    if {$pin eq {a_rx_data[5]} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent lx ly ux uy]} {
        set line [format "%sRECT  %s %.3f %s %.3f ;" $indent $lx [expr {$ly + 0.864}] $ux [expr {$uy + 0.864}]]
        incr moved
    }
    lappend result $line
}
if {$moved != 1} {
    error "views_compare_bad: a_rx_data\[5\] has $moved shapes in $view_dir/$design.lef"
}
set channel [open $case_dir/$design.lef w]
puts -nonewline $channel [join $result \n]
close $channel

# Pin order with the first two pins of the notch edge swapped
set channel [open $view_dir/${design}_pins.csv]
set rows [split [string trim [read $channel]] \n]
close $channel
set first  [split [lindex $rows 1] ,]
set second [split [lindex $rows 2] ,]
lset rows 1 [join [lreplace $first 1 1 [lindex $second 1]] ,]
lset rows 2 [join [lreplace $second 1 1 [lindex $first 1]] ,]
set channel [open $case_dir/${design}_pins.csv w]
puts $channel [join $rows \n]
close $channel
puts "views_compare_bad: moved a_rx_data\[5\], swapped [lindex $first 1] and [lindex $second 1]"
