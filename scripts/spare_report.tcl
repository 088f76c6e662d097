# ============================================================
# spare_report.tcl  Spare cells of a layout: count, spread, reach and use
# ============================================================
# Reads a database (REPORT_DB) and writes a reStructuredText report
# (REPORT_FILE) of its spare cells, as the placement stage names them
# (Aardwolf-JAM plan, section 17.3): spare_<cluster>_<kind>_<n>, tie cells
# spare_<cluster>_tielo_<n> and spare_<cluster>_tiehi, tie nets
# spare_<cluster>_lo_<n>. The report gives the count by kind, master and
# cluster, each cluster's centre and whether it holds spare flops, the
# standard cell farthest from the spares, the spares in use with their
# connections, and a PASS or FAIL line for each check:
#
# - count:    the number of spare cells, tie cells included, equals
#             REPORT_SPARES_EXPECTED
# - clusters: every cell of every cluster lies in the core and overlaps
#             no macro
# - reach:    no standard cell lies farther than REPORT_SPARE_REACH_UM
#             (Manhattan, as wires run) from the centre of its nearest
#             cluster with spare flops
# - used:     the number of spares in use equals REPORT_SPARES_USED
# - ties:     each tie cell's output drives inputs of spare cells alone
# - clocks:   no spare flop or clock gate has its clock pin on a clock net
#             while its outputs drive nothing
#
# A missing setting or database, a database without spares, or a spare
# name that the report cannot read fails the report.

proc fail {message} {
    puts "FAIL spare report: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
    return [string trim $::env($name)]
}

# A limit of a check: empty when not set, which fails that check
proc limit_setting {name kind} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        return ""
    }
    set value [string trim $::env($name)]
    if {![string is $kind -strict $value] || $value < 0} {
        fail "$name is $value, not a number of the kind $kind"
    }
    return $value
}

set database  [setting REPORT_DB]
set rst_file  [setting REPORT_FILE]
set expected  [limit_setting REPORT_SPARES_EXPECTED integer]
set reach_um  [limit_setting REPORT_SPARE_REACH_UM double]
set used_want [limit_setting REPORT_SPARES_USED integer]
set threads   [expr {[info exists ::env(REPORT_THREADS)] && $::env(REPORT_THREADS) ne "" ? $::env(REPORT_THREADS) : 4}]

if {![file readable $database] || [file size $database] == 0} {
    fail "$database is missing or empty"
}
file delete $rst_file
set_thread_count $threads
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no design"
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

# ============================================================
# Spare cells
# ============================================================
# Kinds in the order of the plan's table (section 17.2); sequential kinds
# take a clock pin
set logic_kinds {inv buf nand2 nor2 and2 or2 aoi21 oai21 aoi22 oai22 xor2 xnor2 ao22 dff icg}
set clocked_kinds {dff icg}
set kind_pattern [join $logic_kinds |]

set spares {}
set clusters {}
set unread {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_[0-9]+_} $name]} {
        continue
    }
    if {[regexp "^spare_(\[0-9\]+)_($kind_pattern)_(\[0-9\]+)\$" $name -> cluster kind n]} {
        # A logic spare, its kind taken from its name
    } elseif {[regexp {^spare_([0-9]+)_tielo_([0-9]+)$} $name -> cluster n]} {
        set kind tielo
    } elseif {[regexp {^spare_([0-9]+)_tiehi$} $name -> cluster]} {
        set kind tiehi
    } else {
        lappend unread $name
        continue
    }
    dict set spares $name [list inst $inst cluster $cluster kind $kind master [[$inst getMaster] getName]]
    dict lappend clusters $cluster $name
}
if {[llength $unread]} {
    fail "[llength $unread] spare names of no known kind: [lrange $unread 0 9]"
}
if {[dict size $spares] == 0} {
    fail "no spare cell in $database"
}
set cluster_names [lsort -dictionary [dict keys $clusters]]

# Placement of every cell: centre, from its box
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Counts by kind and master, and by cluster and kind
set by_kind {}
foreach name [dict keys $spares] {
    dict with spares $name {
        dict incr by_kind "$kind $master"
    }
}

# Cluster centres (the mean of its cells' centres), boxes and flops
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set cluster_info {}
set cluster_misses {}
foreach cluster $cluster_names {
    set sx 0.0
    set sy 0.0
    set flops 0
    set kinds {}
    set x0 {}
    foreach name [dict get $clusters $cluster] {
        set inst [dict get $spares $name inst]
        set kind [dict get $spares $name kind]
        dict incr kinds $kind
        if {$kind eq "dff"} {
            incr flops
        }
        lassign [centre $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
        if {$x0 eq ""} {
            lassign [list $bx0 $by0 $bx1 $by1] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, $bx0)}]
            set y0 [expr {min($y0, $by0)}]
            set x1 [expr {max($x1, $bx1)}]
            set y1 [expr {max($y1, $by1)}]
        }
        # A cell out of the core, or over a macro (touching is not overlap)
        if {$bx0 < [$core xMin] || $by0 < [$core yMin] || $bx1 > [$core xMax] || $by1 > [$core yMax]} {
            lappend cluster_misses "$name lies outside the core"
        }
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend cluster_misses "$name is not placed ([$inst getPlacementStatus])"
        }
        foreach macro $macros {
            lassign $macro macro_name mx0 my0 mx1 my1
            if {$bx0 < $mx1 && $bx1 > $mx0 && $by0 < $my1 && $by1 > $my0} {
                lappend cluster_misses "$name overlaps macro $macro_name"
            }
        }
    }
    set count [llength [dict get $clusters $cluster]]
    dict set cluster_info $cluster [list cx [expr {$sx / $count}] cy [expr {$sy / $count}] \
        count $count flops $flops kinds $kinds box [list $x0 $y0 $x1 $y1]]
}

# ============================================================
# Farthest standard cell
# ============================================================
# Standard cells with logic: no spare, fill, decap, tap, end cap or macro
proc is_logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} {
        return 0
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        return 0
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        return 0
    }
    return 1
}

set flop_centres {}
set all_centres {}
foreach cluster $cluster_names {
    set item [list $cluster [dict get $cluster_info $cluster cx] [dict get $cluster_info $cluster cy]]
    lappend all_centres $item
    if {[dict get $cluster_info $cluster flops] > 0} {
        lappend flop_centres $item
    }
}

# Farthest cell from the nearest of the given centres, Manhattan distance
proc farthest {cells centres} {
    set worst {}
    set worst_distance -1.0
    foreach cell $cells {
        lassign $cell name x y
        set nearest {}
        set near_distance Inf
        foreach centre $centres {
            lassign $centre cluster cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $near_distance} {
                set near_distance $distance
                set nearest $cluster
            }
        }
        if {$near_distance > $worst_distance} {
            set worst_distance $near_distance
            set worst [list $name $x $y $nearest $near_distance]
        }
    }
    return $worst
}

set cells {}
foreach inst [$block getInsts] {
    if {[dict exists $spares [$inst getName]] || ![is_logic_cell $inst]} {
        continue
    }
    lappend cells [list [$inst getName] {*}[centre $inst]]
}
if {[llength $cells] == 0} {
    fail "no standard cell in $database"
}
set far_flop [expr {[llength $flop_centres] ? [farthest $cells $flop_centres] : {}}]
set far_any  [farthest $cells $all_centres]

# ============================================================
# Spares in use
# ============================================================
# Tie nets: the nets of the tie cells' outputs and the nets named as tie
# nets
set tie_nets {}
foreach name [dict keys $spares] {
    if {[dict get $spares $name kind] ni {tielo tiehi}} {
        continue
    }
    foreach iterm [[dict get $spares $name inst] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_[0-9]+_lo_[0-9]+$} [$net getName]]} {
        dict set tie_nets [$net getName] $net
    }
}

proc signal_pin {iterm} {
    expr {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK ANALOG}}
}

# Pins of a net other than the given one, as text
proc net_pins {net skip} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $skip} {
            continue
        }
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port [$bterm getName]"
    }
    return $pins
}

# Names in the report are literals, as instance and net names hold
# characters that reStructuredText reads as markup
proc literal {text} {
    return "``$text``"
}

# Free text with such names, markup characters escaped
proc rst_text {text} {
    regsub -all {([\\_*`|])} $text {\\\1} text
    return $text
}

proc net_text {net skip} {
    set pins [net_pins $net $skip]
    set shown [lmap pin [lrange $pins 0 5] {literal $pin}]
    if {[llength $pins] > 6} {
        lappend shown "and [expr {[llength $pins] - 6}] more"
    }
    if {[llength $pins] == 0} {
        return "``[$net getName]``, no other pin"
    }
    return "``[$net getName]`` to [join $shown {, }]"
}

# Clock net: so marked, or it reaches a clock pin of a cell that is no spare
proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [[$iterm getMTerm] getIoType] eq "INPUT" \
                && ![dict exists $::spares [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# A spare is unused when each input is on a tie net and each output on no
# net or a net with no other pin
set used {}
set clock_misses {}
foreach name [lsort -dictionary [dict keys $spares]] {
    set kind [dict get $spares $name kind]
    if {$kind in {tielo tiehi}} {
        continue
    }
    set inst [dict get $spares $name inst]
    set in_use 0
    set outputs_used 0
    set lines {}
    foreach iterm [$inst getITerms] {
        if {![signal_pin $iterm]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set io [[$iterm getMTerm] getIoType]
        if {$io eq "OUTPUT"} {
            if {$net ne "NULL" && [llength [net_pins $net $iterm]]} {
                set in_use 1
                set outputs_used 1
            }
        } elseif {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} {
            set in_use 1
        }
        lappend lines "$pin ([string tolower $io]): [expr {$net eq "NULL" ? "no net" : [net_text $net $iterm]}]"
    }
    # A spare flop or clock gate on a clock net whose outputs drive nothing
    if {$kind in $clocked_kinds && !$outputs_used} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $net ne "NULL" && [is_clock_net $net]} {
                lappend clock_misses "$name has its clock pin [[$iterm getMTerm] getName] on clock net\
                    [$net getName] while its outputs drive nothing"
            }
        }
    }
    if {$in_use} {
        dict set used $name [list kind $kind master [dict get $spares $name master] \
            cluster [dict get $spares $name cluster] lines $lines]
    }
}

# Each tie cell drives inputs of spare cells alone; each tie net has one
# spare tie cell as its driver
set tie_misses {}
dict for {net_name net} $tie_nets {
    set drivers {}
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        set io [[$iterm getMTerm] getIoType]
        if {[dict exists $spares $inst_name] && [dict get $spares $inst_name kind] in {tielo tiehi} && $io eq "OUTPUT"} {
            lappend drivers $inst_name
            continue
        }
        if {![signal_pin $iterm]} {
            continue
        }
        if {![dict exists $spares $inst_name] || [dict get $spares $inst_name kind] in {tielo tiehi} || $io ne "INPUT"} {
            lappend tie_misses "$net_name drives $inst_name/[[$iterm getMTerm] getName], not an input of a spare"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend tie_misses "$net_name reaches port [$bterm getName]"
    }
    if {[llength $drivers] != 1} {
        lappend tie_misses "$net_name has [llength $drivers] spare tie cells as drivers"
    }
}

# ============================================================
# Checks
# ============================================================
set results {}
proc misses {items} {
    set count [llength $items]
    return "$count [expr {$count == 1 ? "miss" : "misses"}]: [join [lrange $items 0 4] {; }]"
}
proc check {item pass text} {
    lappend ::results [list $item $pass $text]
}

set total [dict size $spares]
set tie_count 0
foreach name [dict keys $spares] {
    if {[dict get $spares $name kind] in {tielo tiehi}} {
        incr tie_count
    }
}
set makeup "[expr {$total - $tie_count}] spares and $tie_count tie cells in [llength $cluster_names] clusters"
if {$expected eq ""} {
    check "spare count" 0 "$total found, REPORT_SPARES_EXPECTED is not set ($makeup)"
} else {
    check "spare count" [expr {$total == $expected}] "$total found, $expected expected ($makeup)"
}

check "spare clusters" [expr {[llength $cluster_misses] == 0}] \
    [expr {[llength $cluster_misses] ? [misses $cluster_misses] \
        : "[llength $cluster_names] clusters, every cell in the core and off the [llength $macros] macros"}]

if {$far_flop eq ""} {
    check "spare reach" 0 "no cluster holds spare flops"
} else {
    lassign $far_flop far_name far_x far_y far_cluster far_distance
    set far_um [expr {$far_distance / $dbu}]
    set far_text [format "farthest cell %s at (%s, %s) um is %.2f um from cluster %s with flops (Manhattan)" \
        $far_name [um $far_x] [um $far_y] $far_um $far_cluster]
    if {$reach_um eq ""} {
        check "spare reach" 0 "$far_text, REPORT_SPARE_REACH_UM is not set"
    } else {
        check "spare reach" [expr {$far_um <= $reach_um}] [format "%s, limit %.2f um" $far_text $reach_um]
    }
}

set used_names [dict keys $used]
set used_list [expr {[llength $used_names] ? ": [join [lrange $used_names 0 9] {, }]" : ""}]
if {$used_want eq ""} {
    check "spares used" 0 "[llength $used_names] found, REPORT_SPARES_USED is not set$used_list"
} else {
    check "spares used" [expr {[llength $used_names] == $used_want}] \
        "[llength $used_names] found, $used_want expected$used_list"
}

check "spare ties" [expr {[llength $tie_misses] == 0}] \
    [expr {[llength $tie_misses] ? [misses $tie_misses] \
        : "[dict size $tie_nets] tie nets drive inputs of spares alone"}]

set clocked 0
foreach name [dict keys $spares] {
    if {[dict get $spares $name kind] in $clocked_kinds} {
        incr clocked
    }
}
check "spare clocks" [expr {[llength $clock_misses] == 0}] \
    [expr {[llength $clock_misses] ? [misses $clock_misses] \
        : "no clock pin of the $clocked spare flops and clock gates is on a clock net unless its outputs are used"}]

# ============================================================
# Report
# ============================================================
# Grid table in reStructuredText
proc grid_table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule  "+[join [lmap width $widths {string repeat - [expr {$width + 2}]}] +]+"
    set ruled "+[join [lmap width $widths {string repeat = [expr {$width + 2}]}] +]+"
    set text  [list $rule "|[join [lmap cell $header width $widths {format " %-*s " $width $cell}] |]|" $ruled]
    foreach row $rows {
        lappend text "|[join [lmap cell $row width $widths {format " %-*s " $width $cell}] |]|" $rule
    }
    join $text \n
}

set report [open $rst_file w]
puts $report ".. Written by scripts/spare_report.tcl from [file tail $database]\n"
puts $report "Spare cells of ``$database``\n[string repeat = [expr {22 + [string length $database]}]]\n"
puts $report "Spare cells are the instances named spare_<cluster>_<kind>_<n>, with their tie cells\
    spare_<cluster>_tielo_<n> and spare_<cluster>_tiehi. The count includes the tie cells.\
    Distances are Manhattan, as wires run, between cell centres and cluster centres; a cluster's centre\
    is the mean of its cells' centres.\n"

puts $report "Count by kind\n-------------\n"
set rows {}
foreach kind [concat $logic_kinds tielo tiehi] {
    foreach key [lsort [dict keys $by_kind]] {
        if {[lindex $key 0] eq $kind} {
            lappend rows [list $kind [lindex $key 1] [dict get $by_kind $key]]
        }
    }
}
lappend rows [list total "" $total]
puts $report [grid_table {Kind Master Cells} $rows]

# The cells of the most common cluster, against which each cluster's own
# are listed where they differ
set mixes {}
foreach cluster $cluster_names {
    set mix [lsort -stride 2 [dict get $cluster_info $cluster kinds]]
    dict incr mixes $mix
}
set usual {}
set usual_count 0
dict for {mix times} $mixes {
    if {$times > $usual_count} {
        lassign [list $mix $times] usual usual_count
    }
}
set used_by_cluster {}
dict for {name item} $used {
    dict incr used_by_cluster [dict get $item cluster]
}

puts $report "\nClusters\n--------\n"
puts $report "The usual cluster, which $usual_count of [llength $cluster_names] clusters are, holds\
    [join [lmap {kind count} $usual {string cat $kind " " $count}] {, }].\n"
set rows {}
foreach cluster $cluster_names {
    dict with cluster_info $cluster {
        lassign $box x0 y0 x1 y1
        set differences {}
        foreach kind [lsort -unique [concat [dict keys $usual] [dict keys $kinds]]] {
            set own  [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
            set want [expr {[dict exists $usual $kind] ? [dict get $usual $kind] : 0}]
            if {$own != $want} {
                lappend differences "$kind $own of $want"
            }
        }
        lappend rows [list $cluster $count [um $cx] [um $cy] \
            "([um $x0], [um $y0]) to ([um $x1], [um $y1])" [expr {$flops ? "yes ($flops)" : "no"}] \
            [expr {[dict exists $used_by_cluster $cluster] ? [dict get $used_by_cluster $cluster] : 0}] \
            [expr {[llength $differences] ? [join $differences {, }] : "usual"}]]
    }
}
puts $report [grid_table {Cluster Cells "Centre x (um)" "Centre y (um)" "Cell box (um)" "Spare flops" "In use" \
    "Cells by kind"} $rows]

puts $report "\nFarthest standard cell\n----------------------\n"
puts $report "Of [llength $cells] standard cells (spares, fill, decap and tap cells and macros left out):\n"
set rows {}
foreach {label item} [list "nearest cluster with flops" $far_flop "nearest cluster of any kind" $far_any] {
    if {$item eq ""} {
        lappend rows [list $label none "" "" ""]
        continue
    }
    lassign $item name x y cluster distance
    lappend rows [list $label [literal $name] "([um $x], [um $y])" $cluster [format %.2f [expr {$distance / $dbu}]]]
}
puts $report [grid_table {From Cell "Centre (um)" Cluster "Distance (um, Manhattan)"} $rows]

puts $report "\nSpares in use\n-------------\n"
if {[llength $used_names] == 0} {
    puts $report "None: every input of every spare is on a tie net and every output is open.\n"
} else {
    foreach name $used_names {
        dict with used $name {
            puts $report "- ``$name`` ($kind, $master, cluster $cluster)\n"
            foreach line $lines {
                puts $report "  - $line"
            }
            puts $report ""
        }
    }
}

puts $report "\nChecks\n------\n"
set rows {}
foreach result $results {
    lassign $result item pass text
    lappend rows [list $item [expr {$pass ? "PASS" : "FAIL"}] [rst_text $text]]
}
puts $report [grid_table {Check Result Detail} $rows]
close $report

# ============================================================
# Log
# ============================================================
puts "spares: $total cells in [llength $cluster_names] clusters, [llength $flop_centres] with spare flops"
foreach key [lsort [dict keys $by_kind]] {
    puts [format "spares kind %-6s %-22s %4d" {*}$key [dict get $by_kind $key]]
}
foreach {label item} [list "a cluster with flops" $far_flop "any cluster" $far_any] {
    if {$item ne ""} {
        lassign $item name x y cluster distance
        puts [format "spares farthest from %s: %s at (%s, %s) um, %.2f um (Manhattan) from cluster %s" \
            $label $name [um $x] [um $y] [expr {$distance / $dbu}] $cluster]
    }
}
foreach name $used_names {
    puts "spares used: $name ([dict get $used $name kind])"
}
set failed {}
foreach result $results {
    lassign $result item pass text
    puts "[expr {$pass ? "PASS" : "FAIL"}] $item: $text"
    if {!$pass} {
        lappend failed $item
    }
}
puts "spares: report $rst_file"
if {[llength $failed]} {
    puts "FAIL spare report: [join $failed {, }]"
    exit 1
}
puts "PASS spare report"
