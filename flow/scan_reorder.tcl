# ============================================================
# scan_reorder.tcl  Scan chains reordered by leaf clock net, once the trees stand
# ============================================================
# Sourced by the clock stage after the trees are built, where a layout asks
# for it (SCAN_REORDER_TCL). The stitch after global placement orders each
# chain by location, before any clock net exists, so consecutive flops often
# hang on different leaf nets, whose arrivals differ by up to the domain's
# skew. A scan shift path is a flop's output straight into the next flop's
# scan input, so each such hop then takes hold buffers. Here each segment
# of a chain (the flops between two lockup latches, or between a chain end
# and a latch) keeps its first and last flop, so that ports, latches and
# output gates stay as stitched, and its other flops are put in an order
# that walks one leaf net at a time: from the current flop, the nearest
# flop on the same clock net, else the nearest flop left. The chain
# description is written again with the new order; chain lengths,
# inversions, domains and lockup latches are unchanged.

set ::reorder_block [ord::get_db_block]
set chains_file $::env(RESULTS_DIR)/scan_chains.txt
if {![file exists $chains_file]} {
    error "scan reorder: no chain description $chains_file"
}

# The description names instances as the stitch did: without escapes, with
# / for the hierarchy separator
set ::reorder_names {}
foreach inst [$::reorder_block getInsts] {
    dict set ::reorder_names [string map {\\ "" . /} [$inst getName]] $inst
}
proc reorder_inst {path} {
    if {![dict exists $::reorder_names $path]} {
        error "scan reorder: no instance $path"
    }
    return [dict get $::reorder_names $path]
}

proc reorder_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Read the description: header lines, and for each chain its line and its
# body lines in order
set channel [open $chains_file]
set header {}
set chains {}
set current ""
foreach line [split [string trimright [read $channel] \n] \n] {
    if {[string match "#*" $line]} {
        lappend header $line
    } elseif {[string match "chain *" $line]} {
        if {$current ne ""} {
            lappend chains $current
        }
        set current [list $line {}]
    } elseif {[regexp {^  (flop|lockup) } $line]} {
        if {$current eq ""} {
            error "scan reorder: body line before any chain: $line"
        }
        lset current 1 [concat [lindex $current 1] [list $line]]
    } elseif {[string trim $line] ne ""} {
        error "scan reorder: line not understood: $line"
    }
}
if {$current ne ""} {
    lappend chains $current
}
close $channel
if {![llength $chains]} {
    error "scan reorder: no chain in $chains_file"
}

# Order of one segment's flops (instances); the first and last stay
proc reorder_segment {flops} {
    if {[llength $flops] <= 3} {
        return $flops
    }
    set first [lindex $flops 0]
    set last  [lindex $flops end]
    set left  [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lrange $flops 1 end-1]]
    set order [list $first]
    set here $first
    while {[llength $left]} {
        set clock [[$here findITerm CLK] getNet]
        lassign [reorder_center $here] x y
        set best ""
        set best_same 0
        set best_distance 0
        foreach inst $left {
            set same [expr {[[$inst findITerm CLK] getNet] eq $clock}]
            lassign [reorder_center $inst] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best eq "" || $same > $best_same || ($same == $best_same && $distance < $best_distance)} {
                set best $inst
                set best_same $same
                set best_distance $distance
            }
        }
        lappend order $best
        set index [lsearch -exact $left $best]
        set left [lreplace $left $index $index]
        set here $best
    }
    lappend order $last
    return $order
}

# Hops between consecutive flops on different clock nets
proc reorder_hops {flops} {
    set hops 0
    foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
        if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
            incr hops
        }
    }
    return $hops
}

set hops_before 0
set hops_after 0
set moved 0
set lines $header
foreach chain $chains {
    lassign $chain chain_line body
    lappend lines $chain_line
    # Segments: runs of flop lines between lockup lines
    set segments {}
    set segment {}
    foreach line $body {
        if {[string match "  lockup *" $line]} {
            lappend segments [list flops $segment] [list lockup $line]
            set segment {}
        } else {
            lappend segment $line
        }
    }
    lappend segments [list flops $segment]

    set position 0
    foreach entry $segments {
        lassign $entry kind content
        if {$kind eq "lockup"} {
            lappend lines $content
            continue
        }
        set flops {}
        set domains {}
        foreach line $content {
            if {![regexp {^  flop ([0-9]+) (\S+) (\S+)$} $line -> number path domain]} {
                error "scan reorder: flop line not understood: $line"
            }
            lappend flops [reorder_inst $path]
            dict set domains [[reorder_inst $path] getName] [list $path $domain]
        }
        set order [reorder_segment $flops]
        incr hops_before [reorder_hops $flops]
        incr hops_after  [reorder_hops $order]

        # Scan inputs of the interior flops and of the last one, each from the
        # output of the flop now ahead of it
        for {set index 1} {$index < [llength $order]} {incr index} {
            set inst [lindex $order $index]
            set ahead [[lindex $order [expr {$index - 1}]] findITerm QN]
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne [$ahead getNet]} {
                $scan_input disconnect
                $scan_input connect [$ahead getNet]
                incr moved
            }
        }
        foreach inst $order {
            lassign [dict get $domains [$inst getName]] path domain
            lappend lines "  flop $position $path $domain"
            incr position
        }
    }
}

set channel [open $chains_file w]
puts $channel [join $lines \n]
close $channel
puts "scan reorder: [llength $chains] chains, $moved scan inputs moved,\
    hops between leaf clock nets $hops_before before, $hops_after after"
