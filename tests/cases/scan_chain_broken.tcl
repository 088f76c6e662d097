# ============================================================
# scan_chain_broken.tcl  Placed design with three broken chains
# ============================================================

read_db $::env(CASE_DB)
set block [ord::get_db_block]

proc path_of {inst} {
    string map {\\ "" . /} [$inst getName]
}

# Flop at a chain position, from the chain description
proc chain_flop {chain position} {
    set channel [open $::env(CASE_CHAINS)]
    set current -1
    set found ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain (\d+) } $line -> number]} {
            set current $number
        } elseif {$current == $chain && [regexp {^  flop (\d+) (\S+) } $line -> index path] && $index == $position} {
            set found $path
        }
    }
    close $channel
    foreach inst [$::block getInsts] {
        if {[path_of $inst] eq $found} {
            return $inst
        }
    }
    error "no flop at position $position of chain $chain"
}

# Chain 3 cut: a scan input back on its own flop's output
set flop [chain_flop 3 400]
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$flop findITerm QN] getNet]

# Chain 11 one flop short: the next scan input takes the skipped flop's input
set skipped [chain_flop 11 500]
set scan_input [[chain_flop 11 501] findITerm SI]
$scan_input disconnect
$scan_input connect [[$skipped findITerm SI] getNet]

# Chain 7 ungated: its output gate takes the chain's data on both inputs
set gate [$block findInst scan_out_gate_7]
if {$gate eq "NULL"} {
    error "no output gate on chain 7"
}
set enable_input [$gate findITerm B]
$enable_input disconnect
$enable_input connect [[$gate findITerm A] getNet]

write_verilog -remove_cells {TAPCELL_WITH_FILLER_ASAP7_75t_R} $::env(CASE_NETLIST)
