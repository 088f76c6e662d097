#!/usr/bin/env tclsh
# ============================================================
# compare_views.tcl  Abstract and pin order against a release
# ============================================================

if {[llength $argv] != 3} {
    puts stderr "usage: compare_views.tcl BASE_VIEW_DIR VIEW_DIR DESIGN"
    exit 2
}
lassign $argv base_dir view_dir design

set failures 0

proc verdict {ok item detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

proc finish {} {
    puts [expr {$::failures ? "compare_views: $::failures failed" : "compare_views: all passed"}]
    exit [expr {$::failures ? 1 : 0}]
}

# A comparison that cannot run fails too
proc checked {body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict 0 compare "could not run: $message"
        finish
    }
}

proc read_file {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Abstract: macro header, pins and obstructions
# Coordinates are rounded to 0.1 nm so that the two writers' number formats
# compare equal. A statement outside this list stops the comparison.
proc read_abstract {file design} {
    set abstract [dict create header {} pins {} obstructions {}]
    set pin ""
    set in_obstruction 0
    set layer ""
    set number 0
    foreach line [split [read_file $file] \n] {
        incr number
        set words [regexp -all -inline {\S+} [string map {; " "} [regsub {#.*} $line ""]]]
        if {[llength $words] == 0} {
            continue
        }
        set keyword [lindex $words 0]
        switch -- $keyword {
            VERSION - BUSBITCHARS - DIVIDERCHAR - UNITS - DATABASE - PORT {
            }
            MACRO {
                if {[lindex $words 1] ne $design} {
                    error "$file line $number: macro [lindex $words 1], not $design"
                }
            }
            FOREIGN - CLASS - SIZE - ORIGIN - SYMMETRY - SITE {
                if {$pin eq ""} {
                    dict set abstract header $keyword [lrange $words 1 end]
                }
            }
            PIN {
                set pin [lindex $words 1]
                dict set abstract pins $pin {DIRECTION "" USE SIGNAL SHAPE "" shapes {}}
            }
            DIRECTION - USE - SHAPE {
                if {$pin eq ""} {
                    error "$file line $number: $keyword outside a pin"
                }
                dict set abstract pins $pin $keyword [lindex $words 1]
            }
            OBS {
                set in_obstruction 1
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT - POLYGON {
                set points [lmap value [lrange $words 1 end] {format %.4f $value}]
                set shape [concat $layer $keyword $points]
                if {$in_obstruction} {
                    dict lappend abstract obstructions $shape
                } elseif {$pin ne ""} {
                    dict set abstract pins $pin shapes [concat [dict get $abstract pins $pin shapes] [list $shape]]
                } else {
                    error "$file line $number: shape outside a pin or obstruction"
                }
            }
            END {
                set name [lindex $words 1]
                if {$name ne "" && $name eq $pin} {
                    set pin ""
                } elseif {$in_obstruction && $name eq ""} {
                    set in_obstruction 0
                }
            }
            default {
                error "$file line $number: unparsed statement '$keyword'"
            }
        }
    }
    if {![dict exists $abstract header SIZE] || [dict size [dict get $abstract pins]] == 0} {
        error "$file holds no macro $design with a size and pins"
    }
    dict for {name pin} [dict get $abstract pins] {
        dict set abstract pins $name shapes [lsort [dict get $pin shapes]]
    }
    dict set abstract obstructions [lsort [dict get $abstract obstructions]]
    return $abstract
}

# Pin order rows, header first
proc read_pins {file} {
    set rows [split [string trim [read_file $file]] \n]
    if {[lindex $rows 0] ne "slot,pin,side,layer,x_um,y_um" || [llength $rows] < 2} {
        error "$file is no pin order file"
    }
    return [lrange $rows 1 end]
}

checked {
    set base [read_abstract $base_dir/$design.lef $design]
    set view [read_abstract $view_dir/$design.lef $design]
    set base_rows [read_pins $base_dir/${design}_pins.csv]
    set view_rows [read_pins $view_dir/${design}_pins.csv]
}
puts "base: $base_dir"
puts "view: $view_dir"

# ============================================================
# Abstract
# ============================================================
set differences {}
foreach keyword [lsort -unique [concat [dict keys [dict get $base header]] [dict keys [dict get $view header]]]] {
    set before [expr {[dict exists $base header $keyword] ? [dict get $base header $keyword] : "none"}]
    set after  [expr {[dict exists $view header $keyword] ? [dict get $view header $keyword] : "none"}]
    if {$before ne $after} {
        lappend differences "$keyword $before against $after"
    }
}
verdict [expr {[llength $differences] == 0}] lef-outline \
    "SIZE [dict get $view header SIZE], [llength $differences] header lines differ [lrange $differences 0 2]"

set base_names [lsort [dict keys [dict get $base pins]]]
set view_names [lsort [dict keys [dict get $view pins]]]
set missing {}
foreach name $base_names {
    if {$name ni $view_names} {
        lappend missing $name
    }
}
set extra {}
foreach name $view_names {
    if {$name ni $base_names} {
        lappend extra $name
    }
}
verdict [expr {[llength $missing] == 0 && [llength $extra] == 0}] lef-pins \
    "[llength $view_names] pins against [llength $base_names],\
     [llength $missing] missing [lrange $missing 0 3], [llength $extra] extra [lrange $extra 0 3]"

# Direction, use, layers and shapes of every pin both hold, supplies included
set changed {}
foreach name $base_names {
    if {$name ni $view_names} {
        continue
    }
    set before [dict get $base pins $name]
    set after  [dict get $view pins $name]
    foreach key {DIRECTION USE SHAPE shapes} {
        if {[dict get $before $key] ne [dict get $after $key]} {
            set first [lindex [dict get $before $key] 0]
            set second [lindex [dict get $after $key] 0]
            if {$key eq "shapes"} {
                foreach shape [dict get $before $key] other [dict get $after $key] {
                    if {$shape ne $other} {
                        set first $shape
                        set second $other
                        break
                    }
                }
            }
            lappend changed "$name $key ($first against $second)"
        }
    }
}
verdict [expr {[llength $changed] == 0}] lef-pin-shapes "[llength $changed] pins differ [lrange $changed 0 2]"

# The obstructions cover the L on every occupied layer, so a difference is
# a new or lost layer, which the top's routing over the block must know of
set base_layers [lsort -unique [lmap shape [dict get $base obstructions] {lindex $shape 0}]]
set view_layers [lsort -unique [lmap shape [dict get $view obstructions] {lindex $shape 0}]]
set odd {}
foreach shape [dict get $base obstructions] other [dict get $view obstructions] {
    if {$shape ne $other} {
        lappend odd "$shape against $other"
    }
}
verdict [expr {[llength $odd] == 0}] lef-obstructions \
    "[llength [dict get $view obstructions]] rectangles on [llength $view_layers] layers against\
     [llength [dict get $base obstructions]] on [llength $base_layers], [llength $odd] differ [lrange $odd 0 1]"

# ============================================================
# Pin order file
# ============================================================
set odd {}
foreach row $base_rows other $view_rows {
    if {$row ne $other} {
        lappend odd "'$row' against '$other'"
    }
}
verdict [expr {[llength $odd] == 0}] pin-order \
    "[llength $view_rows] rows against [llength $base_rows], [llength $odd] differ [lrange $odd 0 1]"

finish
