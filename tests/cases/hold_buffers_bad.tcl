# ============================================================
# hold_buffers_bad.tcl  Hold buffers that the report cannot classify
# ============================================================
# Two breaks in a copy of a routed database:
# - the first hold buffer (by name) that drives another one loses its
#   output, so it feeds nothing and the hold buffers behind it, traced back
#   through buffers, have no driver;
# - a new hold buffer hangs on the input net of another hold buffer and
#   drives a net of its own that feeds nothing.
# The hold buffer report must fail on each of these buffers.

read_db $::env(CASE_DB)
set block [ord::get_db_block]

set holds {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend holds [list [$inst getName] $inst]
    }
}
set holds [lsort -dictionary -index 0 $holds]
if {![llength $holds]} {
    error "hold buffers case: no hold buffer in $::env(CASE_DB)"
}

# Output and input terminals of a buffer
proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc input_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return $term
        }
    }
    return ""
}

# A hold buffer whose output net feeds exactly one other hold buffer
set first ""
foreach item $holds {
    set inst [lindex $item 1]
    set term [output_term $inst]
    if {$term eq "" || [$term getNet] eq "NULL"} {
        continue
    }
    set loads {}
    foreach load [[$term getNet] getITerms] {
        if {$load ne $term} {
            lappend loads $load
        }
    }
    if {[llength $loads] == 1 && [llength [[$term getNet] getBTerms]] == 0 \
            && [string match hold* [[[lindex $loads 0] getInst] getName]]} {
        set first $inst
        set second [[lindex $loads 0] getInst]
        break
    }
}
if {$first eq ""} {
    error "hold buffers case: no hold buffer drives another one"
}
[output_term $first] disconnect
puts "hold buffers case: [$first getName] output disconnected, [$second getName] left without a driver"

# A new hold buffer beside another one that drives nothing
set host [lindex $holds end 1]
if {$host eq $first || $host eq $second} {
    set host [lindex $holds 0 1]
}
set host_input [input_term $host]
if {$host_input eq "" || [$host_input getNet] eq "NULL"} {
    error "hold buffers case: [$host getName] has no input net"
}
set dangling [odb::dbInst_create $block [$host getMaster] hold_case_dangling]
lassign [$host getLocation] x y
$dangling setLocation $x $y
$dangling setPlacementStatus PLACED
[input_term $dangling] connect [$host_input getNet]
[output_term $dangling] connect [odb::dbNet_create $block hold_case_dangling_net]
puts "hold buffers case: hold_case_dangling on the input net of [$host getName], driving nothing"

write_db $::env(CASE_OUT)
