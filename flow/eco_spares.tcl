# ============================================================
# eco_spares.tcl  Metal-only change on the spare-cell base's routed database
# ============================================================

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_design $::env(ECO_BASE)/6_final.odb $::env(ECO_SDC)
set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(ECO_PATCH)

set eco_top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "M6"}]

# Cells and nets of the base
# The change adds, removes, moves and resizes no cell: only nets and wires
# change, so that it needs the metal and via masks alone (plan section 17).
# Each cell's master and place are kept here and checked after the edits.
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
# Pins of every net, so that a net whose pins change is found even where
# their count stays (a scan input moved from one flop to another)
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Scan chains of the base, by the instance paths of its chain table
# (instance names without escapes, hierarchy by /)
proc scan_path {inst} {
    string map {\\ "" . /} [$inst getName]
}
set chain_lines {}
set scanned {}
set chain_length {}
set channel [open $::env(ECO_BASE)/scan_chains.txt]
foreach line [split [string trimright [read $channel] \n] \n] {
    lappend chain_lines $line
    if {[regexp {^chain (\d+) \S+ \S+ flops (\d+) } $line -> chain flops]} {
        dict set chain_length $chain $flops
    }
    if {[regexp {^  flop \d+ (\S+) (\S+)$} $line -> path domain]} {
        dict set scanned $path $chain
    }
}
close $channel
if {![dict size $scanned]} {
    error "eco spares: the base's chain table lists no flop"
}

# ============================================================
# Spare pool
# ============================================================
# The patch (scripts/eco_patch.py --spares) names the change's cells by
# kind, each cell's connections, and the end points or gate inputs that
# move to the new logic. Each cell becomes a free spare of its kind, the
# nearest to what it connects to. A spare is free while every input is on
# a tie net of the spares and no output is on a net.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {$net eq "NULL" || ![string match spare_*_lo_* [$net getName]]} {
            return 0
        }
    }
    return 1
}
proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set pool {}
set tie_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_(tielo|tiehi)} $name -> cluster kind]} {
        dict lappend tie_cells $kind $inst
    } elseif {[regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind]} {
        if {[spare_free $inst]} {
            dict lappend pool $kind $inst
        }
    }
}
if {[dict size $pool] == 0} {
    error "eco spares: the base has no free spare cell"
}
puts "eco spares: free spares [join [lmap {kind insts} $pool {string cat $kind " " [llength $insts]}] {, }]"

# Kind of a master, as the spares are named: NAND2x1_ASAP7_75t_R is nand2,
# DFFHQNx1 a flop (dff), ICGx1 a clock gate (icg)
proc kind_of {master_name} {
    set kind [string tolower [regsub {x[0-9p]+[a-zA-Z]*_ASAP7_75t_.*$} $master_name ""]]
    switch -glob $kind {
        dffhqn - sdfh { return dff }
        default      { return $kind }
    }
}

# ============================================================
# Nets and references
# ============================================================
# New global routes take the signal layers up to ECO_TOP_LAYER, set
# before the incremental global route starts, so that its guides keep
# below M7
set_routing_layers -signal M2-$eco_top_layer -clock M4-$eco_top_layer
global_route -start_incremental

set new_nets {}
foreach name $eco_nets {
    dict set new_nets $name [odb::dbNet_create $block $name]
}

# The spare each cell of the change takes, once chosen
set chosen {}

proc net_of {reference inst} {
    lassign $reference kind name pin
    switch $kind {
        new {
            return [dict get $::new_nets $name]
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco spares: no port $name" }
            return [$bterm getNet]
        }
        pin {
            set other [$::block findInst $name]
            if {$other eq "NULL"} { error "eco spares: no instance $name" }
            set net [[$other findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco spares: $name/$pin is not connected" }
            return $net
        }
        near {
            # Routed nets of one function: the one with a pin nearest to
            # the cell it is to feed
            lassign [center_of $inst] x y
            set best ""
            foreach choice [lrange $reference 1 end] {
                set net [net_of $choice $inst]
                foreach iterm [$net getITerms] {
                    lassign [center_of [$iterm getInst]] ox oy
                    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $net]
                    }
                }
            }
            return [lindex $best 1]
        }
        const {
            # The nearest tie cell of the spares with that value
            return [tie_net [expr {$name ? "tiehi" : "tielo"}] $inst]
        }
        clock {
            # The leaf clock net of the nearest flop that shares the new
            # register's clock; a clock gate's clock pin hangs higher in
            # the tree, so clock gates are passed over
            # A scanned register is taken, since the spare flop joins its
            # chain just ahead of it (plan section 17.10). The chains stay
            # balanced: the nearest such register on a chain of the least
            # length is taken, where one lies within the spares' reach of
            # 30 um, else the nearest on any chain.
            lassign [center_of $inst] x y
            set shortest [tcl::mathfunc::min {*}[dict values $::chain_length]]
            set reach [expr {30 * [$::block getDbUnitsPerMicron]}]
            set best ""
            set best_short ""
            foreach register [lrange $reference 1 end] {
                set other [$::block findInst $register]
                if {$other eq "NULL"} { error "eco spares: no register $register" }
                if {![regexp {^(DFF|SDF)} [[$other getMaster] getName]]} { continue }
                if {![dict exists $::scanned [scan_path $other]]} { continue }
                lassign [center_of $other] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $other]
                }
                set chain [dict get $::scanned [scan_path $other]]
                if {[dict get $::chain_length $chain] == $shortest && $distance <= $reach
                        && ($best_short eq "" || $distance < [lindex $best_short 0])} {
                    set best_short [list $distance $other]
                }
            }
            if {$best eq ""} {
                error "eco spares: no scanned register shares the clock of [$inst getName]"
            }
            if {$best_short ne ""} {
                set best $best_short
            }
            dict incr ::chain_length [dict get $::scanned [scan_path [lindex $best 1]]]
            set net [[[lindex $best 1] findITerm CLK] getNet]
            if {$net eq "NULL"} { error "eco spares: [[lindex $best 1] getName] has no clock net" }
            dict set ::scan_twin [$inst getName] [lindex $best 1]
            puts "eco spares: [$inst getName] clocked from [$net getName], the clock of [[lindex $best 1] getName]"
            return $net
        }
    }
    error "eco spares: unknown reference $reference"
}

proc tie_net {kind inst} {
    lassign [center_of $inst] x y
    set best ""
    foreach tie [dict get $::tie_cells $kind] {
        lassign [center_of $tie] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $tie]
        }
    }
    set tie [lindex $best 1]
    set iterm [$tie findITerm [expr {$kind eq "tiehi" ? "H" : "L"}]]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "[$tie getName]_net"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# ============================================================
# Spares chosen
# ============================================================
# Each cell from the routed cells and the spares already chosen that it
# connects to, a few passes over the list; a register's clock counts only
# for a cell that nothing else places. Each takes the free spare of its kind nearest to that point.
set by_cell {}
set origin_of {}
foreach cell $eco_cells {
    lassign $cell name master_name origin
    dict set origin_of $name $origin
}
foreach connection $eco_connections {
    lassign $connection name pin reference
    dict lappend by_cell $name [list $pin $reference]
}
proc anchor_points {name} {
    set points {}
    # A single gate put in front of an end point sits on that end point's
    # late path: it is placed by the end point and the old logic (pin A)
    # alone, not by the net it adds
    set one_gate [string match "one gate*" [dict get $::origin_of $name]]
    foreach item [dict get $::by_cell $name] {
        lassign $item pin reference
        if {$one_gate && $pin ni {A Y}} {
            continue
        }
        switch [lindex $reference 0] {
            pin {
                set other [$::block findInst [lindex $reference 1]]
                if {$other ne "NULL"} { lappend points [center_of $other] }
            }
            port {
                set bterm [$::block findBTerm [lindex $reference 1]]
                set box [$bterm getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            clock {
                # Only where nothing else places the cell: a clock reaches
                # every register of its domain
                if {!$::use_clock} { continue }
                foreach register [lrange $reference 1 end] {
                    set other [$::block findInst $register]
                    if {$other ne "NULL"} { lappend points [center_of $other] }
                }
            }
            new {
                # A new net reaches the chosen spares that drive or read
                # it, and the end points rewired to it
                foreach other_item $::eco_connections {
                    lassign $other_item other_name other_pin other_reference
                    if {$other_name ne $name && $other_reference eq $reference && [dict exists $::chosen $other_name]} {
                        lappend points [center_of [dict get $::chosen $other_name]]
                    }
                }
                foreach rewire $::eco_rewires {
                    lassign $rewire target_name target_pin target_reference
                    if {$target_reference eq $reference} {
                        set other [$::block findInst $target_name]
                        if {$other ne "NULL"} { lappend points [center_of $other] }
                    }
                }
            }
        }
    }
    return $points
}

proc choose {name master_name points} {
    set kind [kind_of $master_name]
    if {![dict exists $::pool $kind] || [llength [dict get $::pool $kind]] == 0} {
        error "eco spares: no free spare of kind $kind for $name ($master_name)"
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    set best ""
    foreach spare [dict get $::pool $kind] {
        lassign [center_of $spare] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $spare]
        }
    }
    set spare [lindex $best 1]
    dict set ::pool $kind [lsearch -all -inline -not -exact [dict get $::pool $kind] $spare]
    dict set ::chosen $name $spare
    puts [format "eco spares: %s (%s) is %s, %.1f um from the middle of its connections" \
        $name $master_name [$spare getName] [expr {[lindex $best 0] / double([$::block getDbUnitsPerMicron])}]]
}

# Single gates on an end point's late path choose first
set eco_order [concat [lsearch -all -inline -glob -index 2 $eco_cells "one gate*"] \
                      [lsearch -all -inline -not -glob -index 2 $eco_cells "one gate*"]]
set use_clock 0
for {set pass 0} {$pass < 10 && [dict size $chosen] < [llength $eco_cells]} {incr pass} {
    set use_clock [expr {$pass == 9}]
    foreach cell $eco_order {
        lassign $cell name master_name origin
        if {[dict exists $chosen $name]} {
            continue
        }
        set points [anchor_points $name]
        if {[llength $points]} {
            choose $name $master_name $points
        }
    }
}
if {[dict size $chosen] != [llength $eco_cells]} {
    error "eco spares: [expr {[llength $eco_cells] - [dict size $chosen]}] cells of the change have no spare"
}

# ============================================================
# Connections
# ============================================================
# Each named pin of a chosen spare leaves its tie net for the change's net;
# pins that the patch does not name (a spare flop's scan enable and scan
# input) stay tied low. The base holds spares and tie nets dont_touch; the
# hold is lifted for the edits and put back on the tie nets after them.
set held_nets {}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held_nets $net
    }
}
dict for {name spare} $chosen {
    $spare setDoNotTouch 0
}
foreach connection $eco_connections {
    lassign $connection name pin reference
    set spare [dict get $chosen $name]
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco spares: [$spare getName] has no pin $pin"
    }
    set net [net_of $reference $spare]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# End points, or gate inputs, move to the new logic
set unread {}
foreach rewire $eco_rewires {
    lassign $rewire name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco spares: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [net_of $reference $inst]
    lappend unread $old
}

# ============================================================
# Used spare flops on the scan chains
# ============================================================
# Each used spare flop joins the chain of the register whose leaf clock
# net it takes, just ahead of that register: its scan input takes the net
# at the register's scan input (the hop from the chain's previous element,
# hold buffers and lockup latch included), its scan enable the register's
# scan enable net, and the register's scan input moves to the spare flop's
# output. The spare flop and the register it feeds share a leaf clock net,
# so no lockup latch is added or moved (plan section 17.10). The chain
# table of the change lists each spare flop in its place.
set scan_joins {}
dict for {spare_name twin} [expr {[info exists scan_twin] ? $scan_twin : {}}] {
    set spare [$block findInst $spare_name]
    set twin_input  [[$twin findITerm SI] getNet]
    set twin_enable [[$twin findITerm SE] getNet]
    set spare_output [[$spare findITerm QN] getNet]
    if {$twin_input eq "NULL" || $twin_enable eq "NULL" || $spare_output eq "NULL"} {
        error "eco spares: [$spare getName] cannot join the chain ahead of [$twin getName]"
    }
    foreach {pin net} [list SI $twin_input SE $twin_enable] {
        set iterm [$spare findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    [$twin findITerm SI] disconnect
    [$twin findITerm SI] connect $spare_output
    lappend scan_joins [list [scan_path $spare] [scan_path $twin]]
    puts "eco spares: [$spare getName] joins the chain ahead of [$twin getName], scan input from [$twin_input getName]"
}

# Chain table of the change: each spare flop's line goes ahead of its
# register's, the positions count again, and each chain's flop count and
# inversion follow (every SDFH stage inverts)
set joined_before {}
foreach join $scan_joins {
    lassign $join spare_path twin_path
    dict lappend joined_before $twin_path $spare_path
}
set chains {}
set chain -1
foreach line $chain_lines {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        dict set chains $chain header $line
        dict set chains $chain body {}
        continue
    }
    if {$chain < 0} {
        dict lappend chains header_lines $line
        continue
    }
    if {[regexp {^  flop \d+ (\S+) (\S+)$} $line -> path domain] && [dict exists $joined_before $path]} {
        foreach spare_path [dict get $joined_before $path] {
            dict set chains $chain body [concat [dict get $chains $chain body] [list [list flop $spare_path $domain]]]
        }
        dict unset joined_before $path
    }
    if {[regexp {^  flop \d+ (\S+) (\S+)$} $line -> path domain]} {
        dict set chains $chain body [concat [dict get $chains $chain body] [list [list flop $path $domain]]]
    } else {
        dict set chains $chain body [concat [dict get $chains $chain body] [list [list raw $line]]]
    }
}
if {[dict size $joined_before]} {
    error "eco spares: registers [dict keys $joined_before] are not in the base's chain table"
}
set channel [open $::env(RESULTS_DIR)/5_eco_scan_chains.txt w]
foreach line [dict get $chains header_lines] {
    puts $channel $line
}
dict for {chain entry} $chains {
    if {$chain eq "header_lines"} {
        continue
    }
    set flops [llength [lsearch -all -index 0 [dict get $entry body] flop]]
    if {![regexp {^(chain \d+ \S+ \S+) flops \d+ (lockups \d+) inversion [01] (domains \S+)$} \
            [dict get $entry header] -> ports lockups domains]} {
        error "eco spares: unparsed chain line [dict get $entry header]"
    }
    puts $channel "$ports flops $flops $lockups inversion [expr {$flops % 2}] $domains"
    set position 0
    foreach item [dict get $entry body] {
        if {[lindex $item 0] eq "flop"} {
            puts $channel "  flop $position [lindex $item 1] [lindex $item 2]"
            incr position
        } else {
            puts $channel [lindex $item 1]
        }
    }
}
close $channel
puts "eco spares: [llength $scan_joins] used spare flops joined the scan chains"

foreach net $held_nets {
    $net setDoNotTouch 1
}

# Cells left unread stay, as every base cell does; they are listed
set left 0
foreach net $unread {
    set readers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr readers }
    }
    if {!$readers && ![llength [$net getBTerms]]} {
        puts "eco spares: net [$net getName] is left unread"
        incr left
    }
}
puts "eco spares: [dict size $chosen] spares used, $left nets left unread, no cell added, removed or moved"

# The base's cells stand as they were
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        error "eco spares: cell $name was added"
    }
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "eco spares: cell $name was moved or resized"
    }
}
if {[dict size $cells_before] != [llength [$block getInsts]]} {
    error "eco spares: cells were removed"
}

# ============================================================
# Routing of the nets that changed
# ============================================================
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
# The changed nets keep their wires: the incremental global route takes
# off the parts that no longer lead to a pin and routes the new branches,
# so that a changed net keeps its other wire, M7 included
puts "eco spares: [dict size $touched] nets touched, their wires kept"
foreach name [lsort [dict keys $touched]] {
    puts "eco spares: touched $name"
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_spares_congestion.rpt

# ============================================================
# Routing with every other wire held
# ============================================================
# The changed nets are routed in a session of their own from DEF text, in
# which every net that the change leaves alone is a special net with its
# wires as special wires, so that the router neither moves nor crosses
# them, and M7 and V6 are blocked but round the changed nets' own shapes
# there; their routing is then spliced into the patched DEF, where every
# other net keeps its lines byte for byte (plan section 17.10). The
# router, run in this session on a routed database, moves held wires, and
# one with a lower top layer routes anew every net above it (section 17.7).
set patched_def $::env(RESULTS_DIR)/5_eco_patched.def
set touched_file $::env(RESULTS_DIR)/5_eco_touched.txt
write_def $patched_def
set channel [open $touched_file w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

set lef_dir $::env(PLATFORM_DIR)/lef
set lef_args [list --lef $lef_dir/asap7_tech_1x_201209.lef]
foreach vt $::env(ASAP7_USE_VT) {
    lappend lef_args --lef $lef_dir/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach master [expr {[info exists ::env(MACRO_MASTERS)] ? $::env(MACRO_MASTERS) : "fakeregfile_32x46 fakeram_256x64 fakeram7_256x32"}] {
    lappend lef_args --lef $lef_dir/$master.lef
}
set base_def $::env(ECO_BASE)/6_final.def
set held_dir $::env(RESULTS_DIR)/held
file mkdir $held_dir
proc held_run {log args} {
    puts "eco spares: $args"
    if {[catch {exec {*}$args > $log 2>@1} message]} {
        set channel [open $log]
        set text [read $channel]
        close $channel
        puts [join [lrange [split [string trim $text] \n] end-20 end] \n]
        error "eco spares: [lindex $args 0] [lindex $args 1] failed, see $log"
    }
}

# Scratch DEF: held nets special, the changed nets with the base wire that
# still leads to their pins
held_run $held_dir/hold.log python3 $::env(FLOW_DIR)/../scripts/def_hold.py hold --patched $patched_def \
    --base $base_def --touched $touched_file {*}$lef_args --out $held_dir/scratch.def \
    --touched-out $held_dir/touched.txt --block "M7 V6"
# The changed nets routed
set ::env(HELD_STEP)    route
set ::env(HELD_DEF)     $held_dir/scratch.def
set ::env(HELD_TOUCHED) $held_dir/touched.txt
set ::env(HELD_OUT_DEF) $held_dir/routed.def
set ::env(HELD_REPORTS) $::env(REPORTS_DIR)
held_run $held_dir/route.log {*}$::env(ECO_SCRATCH_RUN) $::env(FLOW_DIR)/eco_route_held.tcl
# Their routing spliced into the patched DEF
held_run $held_dir/splice.log python3 $::env(FLOW_DIR)/../scripts/def_hold.py splice --patched $patched_def \
    --routed $held_dir/routed.def --touched $held_dir/touched.txt --base $base_def --out $::env(RESULTS_DIR)/5_eco.def
# Every other net as in the base, the changed nets' shapes on the held
# layers as in the base, and each changed net in one piece
held_run $held_dir/def_check.log python3 $::env(FLOW_DIR)/../scripts/def_hold.py check --base $base_def \
    --final $::env(RESULTS_DIR)/5_eco.def --touched $held_dir/touched.txt {*}$lef_args
# The database of the change from the spliced DEF, with the router's
# check of the whole design, extraction and the antenna check
set ::env(HELD_STEP)    check
set ::env(HELD_DEF)     $::env(RESULTS_DIR)/5_eco.def
set ::env(HELD_OUT_DB)  $::env(RESULTS_DIR)/5_eco.odb
held_run $held_dir/check.log {*}$::env(ECO_SCRATCH_RUN) $::env(FLOW_DIR)/eco_route_held.tcl
foreach log {hold route splice def_check check} {
    set channel [open $held_dir/$log.log]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(held |def hold|def check|FAIL)} $line]} {
            puts "eco spares: $line"
        }
    }
    close $channel
}
puts "eco spares: routed with every other net held, database $::env(RESULTS_DIR)/5_eco.odb"
