#!/usr/bin/env tclsh
# ============================================================
# compare_bundles.tcl  Port bundles of a derivative against a release
# ============================================================
# A derivative with a larger L outline keeps the base release's notch, the
# port A bundle on the notch's vertical edge and the port B bundle on its
# horizontal edge, in the base's pin order and at the base's offsets from
# the notch corner (Aardwolf-JAM plan, section 18.4). The pins of the other
# edges keep their order but may move. Unlike compare_views.tcl, which
# demands the whole abstract equal, this compares only what the derivative
# keeps:
#   notch             the two notch sizes given are equal
#   pin-file          each folder's pin order file agrees with its abstract
#   bundle-order      notch edge pins, by slot, same names in the same order
#   bundle-offsets    their shapes relative to the notch corner within 1 nm
#   edge-order        pins of every other edge, same names in the same order
#   ports             every port of the base, no more, same direction and use
# That the obstructions leave the notch free is checked with the views, not
# here. A comparison that cannot run fails.

if {[llength $argv] != 7} {
    puts stderr "usage: compare_bundles.tcl BASE_VIEW_DIR VIEW_DIR DESIGN BASE_NOTCH_W BASE_NOTCH_H NOTCH_W NOTCH_H"
    exit 2
}
lassign $argv base_dir view_dir design base_notch_w base_notch_h notch_w notch_h

set failures 0
# Offsets agree within 1 nm; the small extra absorbs the binary rounding
# of numbers written with three decimals
set tolerance 0.0010001
set bundle_sides {notch_vertical notch_horizontal}

proc verdict {ok item detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

proc finish {} {
    puts [expr {$::failures ? "compare_bundles: $::failures failed" : "compare_bundles: all passed"}]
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

proc number {value what} {
    if {![string is double -strict $value]} {
        error "$what '$value' is no number"
    }
    return [expr {double($value)}]
}

# Pins of the abstract: direction, use and shapes ({layer RECT|POLYGON x y ...}).
# Obstructions are passed over. A statement outside this list stops the
# comparison, so that nothing of the file is silently ignored.
proc read_abstract {file design} {
    set pins [dict create]
    set pin ""
    set in_macro 0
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
            VERSION - BUSBITCHARS - DIVIDERCHAR - UNITS - DATABASE - PORT -
            FOREIGN - CLASS - SIZE - ORIGIN - SYMMETRY - SITE {
            }
            MACRO {
                if {[lindex $words 1] ne $design} {
                    error "$file line $number: macro [lindex $words 1], not $design"
                }
                set in_macro 1
            }
            PIN {
                if {!$in_macro} {
                    error "$file line $number: pin outside the macro"
                }
                set pin [lindex $words 1]
                if {[dict exists $pins $pin]} {
                    error "$file line $number: pin $pin twice"
                }
                dict set pins $pin {DIRECTION "" USE SIGNAL shapes {}}
            }
            DIRECTION - USE {
                if {$pin eq ""} {
                    error "$file line $number: $keyword outside a pin"
                }
                dict set pins $pin $keyword [lindex $words 1]
            }
            SHAPE {
                if {$pin eq ""} {
                    error "$file line $number: SHAPE outside a pin"
                }
            }
            OBS {
                set in_obstruction 1
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT - POLYGON {
                set points [lrange $words 1 end]
                if {[llength $points] < 4 || [llength $points] % 2} {
                    error "$file line $number: $keyword with [llength $points] coordinates"
                }
                set points [lmap value $points {number $value "$file line $number: coordinate"}]
                if {$in_obstruction} {
                    continue
                }
                if {$pin eq "" || $layer eq ""} {
                    error "$file line $number: shape outside a pin layer"
                }
                dict with pins $pin {
                    lappend shapes [concat $layer $keyword $points]
                }
            }
            END {
                set name [lindex $words 1]
                if {$name ne "" && $name eq $pin} {
                    set pin ""
                    set layer ""
                } elseif {$in_obstruction && $name eq ""} {
                    set in_obstruction 0
                    set layer ""
                }
            }
            default {
                error "$file line $number: unparsed statement '$keyword'"
            }
        }
    }
    if {!$in_macro || [dict size $pins] == 0} {
        error "$file holds no macro $design with pins"
    }
    dict for {name fields} $pins {
        if {[llength [dict get $fields shapes]] == 0} {
            error "$file: pin $name has no shape"
        }
    }
    return $pins
}

# Pin order file: a dictionary of side -> rows {slot pin layer x y} in slot
# order. Slots of a side run 1, 2, ... without a gap or repeat.
proc read_pins {file} {
    set rows [split [string trim [read_file $file]] \n]
    if {[lindex $rows 0] ne "slot,pin,side,layer,x_um,y_um" || [llength $rows] < 2} {
        error "$file is no pin order file"
    }
    set sides [dict create]
    set seen [dict create]
    set number 1
    foreach row [lrange $rows 1 end] {
        incr number
        set fields [split [string trim $row] ,]
        if {[llength $fields] != 6} {
            error "$file line $number: '$row' has [llength $fields] fields, not 6"
        }
        lassign $fields slot pin side layer x y
        if {![string is integer -strict $slot] || $pin eq "" || $side eq "" || $layer eq ""} {
            error "$file line $number: unparsed row '$row'"
        }
        if {[dict exists $seen $pin]} {
            error "$file line $number: pin $pin twice"
        }
        dict set seen $pin 1
        dict lappend sides $side [list $slot $pin $layer \
            [number $x "$file line $number: x"] [number $y "$file line $number: y"]]
    }
    dict for {side side_rows} $sides {
        set side_rows [lsort -integer -index 0 $side_rows]
        set expected 1
        foreach row $side_rows {
            if {[lindex $row 0] != $expected} {
                error "$file: side $side has slot [lindex $row 0] where slot $expected belongs"
            }
            incr expected
        }
        dict set sides $side $side_rows
    }
    return $sides
}

proc names {sides side} {
    if {![dict exists $sides $side]} {
        return {}
    }
    return [lmap row [dict get $sides $side] {lindex $row 1}]
}

# First difference of two name lists, for the message
proc first_difference {base view} {
    set index 0
    foreach before $base after $view {
        if {$before ne $after} {
            set before [expr {$before eq "" ? "none" : $before}]
            set after  [expr {$after eq "" ? "none" : $after}]
            return "slot [expr {$index + 1}]: $before against $after"
        }
        incr index
    }
    return ""
}

# Shapes moved by (-dx, -dy) and sorted, so that two pins compare shape by shape
proc relative {shapes dx dy} {
    set result {}
    foreach shape $shapes {
        set points {}
        foreach {x y} [lrange $shape 2 end] {
            lappend points [expr {$x - $dx}] [expr {$y - $dy}]
        }
        lappend result [concat [lrange $shape 0 1] $points]
    }
    return [lsort -command compare_shapes $result]
}

proc compare_shapes {a b} {
    foreach first [lrange $a 0 1] second [lrange $b 0 1] {
        set order [string compare $first $second]
        if {$order} {
            return $order
        }
    }
    foreach first [lrange $a 2 end] second [lrange $b 2 end] {
        if {$first eq "" || $second eq ""} {
            return [expr {$first eq "" ? -1 : 1}]
        }
        if {$first < $second} {
            return -1
        } elseif {$first > $second} {
            return 1
        }
    }
    return 0
}

# The largest coordinate difference of two shape lists, or -1 when their
# counts, layers or kinds differ
proc shape_distance {base view} {
    if {[llength $base] != [llength $view]} {
        return -1
    }
    set worst 0.0
    foreach before $base after $view {
        if {[lrange $before 0 1] ne [lrange $after 0 1] || [llength $before] != [llength $after]} {
            return -1
        }
        foreach first [lrange $before 2 end] second [lrange $after 2 end] {
            set worst [expr {max($worst, abs($first - $second))}]
        }
    }
    return $worst
}

proc show_shape {shape} {
    return "[lrange $shape 0 1] [lmap value [lrange $shape 2 end] {format %.3f $value}]"
}

# Each row of a pin order file names a pin of the abstract on the same
# layer, with its centre at the centre of one of the pin's rectangles, and
# a side's slots run in one direction along its edge
proc pin_file_problems {sides pins} {
    global tolerance
    set problems {}
    dict for {side rows} $sides {
        set along {}
        foreach row $rows {
            lassign $row slot pin layer x y
            if {![dict exists $pins $pin]} {
                lappend problems "$pin ($side) not in the abstract"
                continue
            }
            set found 0
            foreach shape [dict get $pins $pin shapes] {
                lassign $shape shape_layer kind x1 y1 x2 y2
                if {$shape_layer eq $layer && $kind eq "RECT"
                    && abs(($x1 + $x2) / 2.0 - $x) <= $tolerance && abs(($y1 + $y2) / 2.0 - $y) <= $tolerance} {
                    set found 1
                }
            }
            if {!$found} {
                lappend problems "$pin ($side) at $layer $x $y has no such shape in the abstract"
            }
            lappend along [list $x $y]
        }
        if {[llength $along] < 2} {
            continue
        }
        # The coordinate that changes along the edge is the one that varies
        set xs [lmap point $along {lindex $point 0}]
        set ys [lmap point $along {lindex $point 1}]
        set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set values [expr {$spread_x >= $spread_y ? $xs : $ys}]
        set rising [expr {[lindex $values 1] > [lindex $values 0]}]
        foreach previous [lrange $values 0 end-1] next [lrange $values 1 end] {
            if {($rising && $next <= $previous) || (!$rising && $next >= $previous)} {
                lappend problems "side $side: slots out of order along the edge at $previous, $next"
                break
            }
        }
    }
    return $problems
}

checked {
    foreach {name value} [list BASE_NOTCH_W $base_notch_w BASE_NOTCH_H $base_notch_h NOTCH_W $notch_w NOTCH_H $notch_h] {
        number $value $name
    }
    set base_pins [read_abstract $base_dir/$design.lef $design]
    set view_pins [read_abstract $view_dir/$design.lef $design]
    set base_sides [read_pins $base_dir/${design}_pins.csv]
    set view_sides [read_pins $view_dir/${design}_pins.csv]
    foreach side $bundle_sides {
        if {[llength [names $base_sides $side]] == 0} {
            error "$base_dir/${design}_pins.csv has no pin on side $side"
        }
    }
}
puts "base: $base_dir (notch $base_notch_w x $base_notch_h um)"
puts "view: $view_dir (notch $notch_w x $notch_h um)"

# ============================================================
# Notch
# ============================================================
set notch_ok [expr {abs($base_notch_w - $notch_w) <= $tolerance && abs($base_notch_h - $notch_h) <= $tolerance}]
verdict $notch_ok notch "$notch_w x $notch_h um against the base's $base_notch_w x $base_notch_h um"

# ============================================================
# Pin order files against their abstracts
# ============================================================
foreach {label sides pins} [list base $base_sides $base_pins view $view_sides $view_pins] {
    set problems [pin_file_problems $sides $pins]
    set count 0
    dict for {side rows} $sides {
        incr count [llength $rows]
    }
    verdict [expr {[llength $problems] == 0}] pin-file \
        "$label: $count rows on [dict size $sides] sides, [llength $problems] problems [join [lrange $problems 0 2] "; "]"
}

# ============================================================
# Bundles on the notch edges: order and offsets from the notch corner
# ============================================================
foreach side $bundle_sides {
    set base_names [names $base_sides $side]
    set view_names [names $view_sides $side]
    verdict [expr {$base_names eq $view_names}] bundle-order \
        "$side: [llength $view_names] pins against [llength $base_names] [first_difference $base_names $view_names]"
}

set offsets_checked 0
set moved {}
set worst 0.0
foreach side $bundle_sides {
    foreach name [names $base_sides $side] {
        if {![dict exists $view_pins $name]} {
            lappend moved "$name missing"
            continue
        }
        set before [relative [dict get $base_pins $name shapes] $base_notch_w $base_notch_h]
        set after  [relative [dict get $view_pins $name shapes] $notch_w $notch_h]
        set distance [shape_distance $before $after]
        incr offsets_checked
        if {$distance < 0} {
            lappend moved "$name shapes differ in count or layer"
        } else {
            set worst [expr {max($worst, $distance)}]
            if {$distance > $tolerance} {
                lappend moved "$name [show_shape [lindex $after 0]] against [show_shape [lindex $before 0]]"
            }
        }
    }
}
verdict [expr {[llength $moved] == 0 && $offsets_checked > 0}] bundle-offsets \
    "$offsets_checked pins from the notch corner, largest difference [format %.4f $worst] um,\
     [llength $moved] differ [join [lrange $moved 0 2] "; "]"

# ============================================================
# Pins of the other edges: same names in the same order
# ============================================================
set other_sides [lsort -unique [concat [dict keys $base_sides] [dict keys $view_sides]]]
foreach side $other_sides {
    if {$side in $bundle_sides} {
        continue
    }
    set base_names [names $base_sides $side]
    set view_names [names $view_sides $side]
    verdict [expr {$base_names eq $view_names}] edge-order \
        "$side: [llength $view_names] pins against [llength $base_names] [first_difference $base_names $view_names]"
}

# ============================================================
# Ports of the abstract
# ============================================================
set missing {}
set extra {}
set changed {}
foreach name [lsort -dictionary [dict keys $base_pins]] {
    if {![dict exists $view_pins $name]} {
        lappend missing $name
        continue
    }
    foreach key {DIRECTION USE} {
        set before [dict get $base_pins $name $key]
        set after  [dict get $view_pins $name $key]
        if {$before ne $after} {
            lappend changed "$name $key $after against $before"
        }
    }
}
foreach name [lsort -dictionary [dict keys $view_pins]] {
    if {![dict exists $base_pins $name]} {
        lappend extra $name
    }
}
verdict [expr {[llength $missing] + [llength $extra] + [llength $changed] == 0}] ports \
    "[dict size $view_pins] ports against [dict size $base_pins], [llength $missing] missing [join [lrange $missing 0 3]],\
     [llength $extra] extra [join [lrange $extra 0 3]], [llength $changed] changed [join [lrange $changed 0 2] "; "]"

finish
