# ============================================================
# clock_gate_bad.tcl  One macro clock pin taken off its macro clock gate
# ============================================================
# The first macro clock pin that a clock gate drives is put on the gate's
# own clock net, as if the gate had been bypassed. The clock report must
# then count one macro clock pin fewer behind a gate, and fail.

read_db $::env(CASE_DB)
set block [ord::get_db_block]

set moved ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set feed [[[$driver getInst] findITerm CLK] getNet]
                $iterm disconnect
                $iterm connect $feed
                set moved "[$inst getName]/[[$iterm getMTerm] getName] onto [$feed getName]"
                break
            }
        }
        if {$moved ne ""} {
            break
        }
    }
    if {$moved ne ""} {
        break
    }
}
if {$moved eq ""} {
    error "clock gate case: no macro clock pin behind a clock gate"
}
puts "clock gate case: $moved"
write_db $::env(CASE_OUT)
