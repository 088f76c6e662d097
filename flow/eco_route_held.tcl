# ============================================================
# eco_route_held.tcl  Routing of a metal-only change with every other wire held
# ============================================================

# Settings: FLOW_DIR, PLATFORM_DIR, NUM_CORES, ASAP7_USE_VT (as the flow),
# HELD_STEP (route or check), HELD_DEF, HELD_TOUCHED (one net name a line),
# HELD_OUT_DEF (route) or HELD_OUT_DB (check), HELD_REPORTS (folder),
# HELD_GUIDES (optional), HELD_BOTTOM_LAYER (M2), HELD_TOP_LAYER (M7),
# HELD_GUIDE_TOP_LAYER (M6), HELD_CHECK_TOP_LAYER (M9).

proc held_fail {message} {
    puts "FAIL held route: $message"
    exit 1
}

foreach name {FLOW_DIR PLATFORM_DIR NUM_CORES ASAP7_USE_VT HELD_STEP HELD_DEF HELD_TOUCHED HELD_REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        held_fail "$name is not set"
    }
}
foreach name {HELD_DEF HELD_TOUCHED} {
    if {![file readable $::env($name)]} {
        held_fail "$name $::env($name) cannot be read"
    }
}
set step $::env(HELD_STEP)
if {$step ni {route check}} {
    held_fail "HELD_STEP is $step, not route or check"
}
set bottom_layer [expr {[info exists ::env(HELD_BOTTOM_LAYER)] ? $::env(HELD_BOTTOM_LAYER) : "M2"}]
set top_layer    [expr {[info exists ::env(HELD_TOP_LAYER)] ? $::env(HELD_TOP_LAYER) : "M7"}]
# Global routes keep below the detailed router's top layer
set guide_top_layer [expr {[info exists ::env(HELD_GUIDE_TOP_LAYER)] ? $::env(HELD_GUIDE_TOP_LAYER) : "M6"}]
file mkdir $::env(HELD_REPORTS)

# Libraries, corners and LEFs as every stage reads them
source $::env(FLOW_DIR)/setup.tcl

read_def $::env(HELD_DEF)
set block [ord::get_db_block]

set channel [open $::env(HELD_TOUCHED)]
set touched [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
close $channel
set touched_nets {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        held_fail "touched net $name is not in $::env(HELD_DEF)"
    }
    # A touched net with special wiring of its own (its shapes on the held
    # layers) is special after read_def; it is made a regular net again so
    # that the router routes it, while its special wires stay fixed
    if {$step eq "route" && [$net isSpecial]} {
        $net clearSpecial
        puts "held route: touched net $name keeps [llength [$net getSWires]] special wires, fixed"
    }
    lappend touched_nets $net
}

# Regular nets other than the touched ones would be routed too: in the
# scratch DEF there are none
if {$step eq "route"} {
    set regular 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            incr regular
        }
    }
    if {$regular != [llength $touched_nets]} {
        held_fail "$regular regular nets in $::env(HELD_DEF), [llength $touched_nets] touched"
    }
    puts "held route: [llength $touched_nets] touched nets routed, [expr {[llength [$block getNets]] - $regular}] nets special and held"
}

# Pins of a net: instance pins and block pins, supply pins aside
proc signal_pins {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

# ------------------------------------------------------------
# Route of the touched nets
# ------------------------------------------------------------
# HELD_DEF is the scratch DEF of scripts/def_hold.py: every net that the
# change leaves alone is a special net with its wires as special wires, so
# that the router keeps them as obstacles and routes none of them; the
# touched nets keep the base's wire that still leads to their pins. The
# router routes anew every net with wire above its top layer, and some
# touched nets have M7 wire in the base, so its top layer is M7, while the
# scratch DEF blocks M7 and V6 but for holes round the touched nets' own
# shapes there: those wires stay, and no new wire or via lands on M7 or V6.
# Global routes (HELD_GUIDES, else a global route of this session, with
# the special nets as obstacles) keep to M6 and below. The step fails on
# any router violation or any touched net left without wire.
if {$step eq "route"} {
    set_routing_layers -signal $bottom_layer-$guide_top_layer -clock $bottom_layer-$guide_top_layer
    if {[info exists ::env(HELD_GUIDES)] && $::env(HELD_GUIDES) ne ""} {
        read_guides $::env(HELD_GUIDES)
    } else {
        global_route -congestion_report_file $::env(HELD_REPORTS)/held_congestion.rpt
    }
    set drc_report $::env(HELD_REPORTS)/held_drc.rpt
    set start [clock milliseconds]
    # The touched nets go as first nets: without timing they keep to their
    # guides' layers, which stop at the global routes' top layer
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1 -no_timing -first_nets $touched
    puts [format "held route: the router took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
    if {![file exists $drc_report]} {
        held_fail "the router wrote no violation report $drc_report"
    }
    set channel [open $drc_report]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
    puts "held route: $violations router violations"
    set unrouted 0
    foreach net $touched_nets {
        if {[signal_pins $net] > 1 && [$net getWire] eq "NULL"} {
            puts "held route: touched net [$net getName] has no wire"
            incr unrouted
        }
    }
    write_def $::env(HELD_OUT_DEF)
    if {$violations} {
        held_fail "the router left $violations violations, see $drc_report"
    }
    if {$unrouted} {
        held_fail "$unrouted touched nets have no wire"
    }
    puts "held route: wrote $::env(HELD_OUT_DEF)"
    exit 0
}

# ------------------------------------------------------------
# Check of the spliced DEF
# ------------------------------------------------------------
# HELD_DEF is the spliced DEF; the database written from it is checked:
# each touched net has wire, the router finds no violation in the whole
# design (it routes nothing then), extraction runs through (it stops on an
# open net), and the antenna check is reported.
if {![info exists ::env(HELD_OUT_DB)] || $::env(HELD_OUT_DB) eq ""} {
    held_fail "HELD_OUT_DB is not set"
}
write_db $::env(HELD_OUT_DB)
set failures 0
foreach net $touched_nets {
    if {[signal_pins $net] > 1 && [$net getWire] eq "NULL"} {
        puts "FAIL held check: touched net [$net getName] has no wire"
        incr failures
    }
}
# The router counts the violations of the whole design as it stands (it
# routes nothing with -check_only); its top layer is the kit's, so that
# every wire counts
set check_top_layer [expr {[info exists ::env(HELD_CHECK_TOP_LAYER)] ? $::env(HELD_CHECK_TOP_LAYER) : "M9"}]
set drc_report $::env(HELD_REPORTS)/held_check_drc.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report -bottom_routing_layer $bottom_layer \
    -top_routing_layer $check_top_layer -verbose 1 -no_timing
if {![file exists $drc_report]} {
    held_fail "the router wrote no violation report $drc_report"
}
set channel [open $drc_report]
set report [read $channel]
close $channel
set violations [regexp -all {violation type} $report]
set touched_violations 0
foreach {all name} [regexp -all -inline {net:(\S+)} $report] {
    if {$name in $touched} {
        incr touched_violations
    }
}
# Extraction stops on a net whose wire does not join its pins
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
    puts "FAIL held check: extraction stopped: $message"
    incr failures
}
set antenna_report $::env(HELD_REPORTS)/held_antenna.rpt
set antenna_violations [check_antennas -report_file $antenna_report]
puts "held check: [llength $touched_nets] touched nets, $violations router violations in the design\
      ($touched_violations on touched nets), $antenna_violations antenna violations"
if {$violations} {
    puts "FAIL held check: the router finds $violations violations, see $drc_report"
    incr failures
}
if {$failures} {
    held_fail "the spliced DEF fails $failures checks"
}
puts "held check: wrote $::env(HELD_OUT_DB)"
