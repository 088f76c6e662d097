# ============================================================
# spare_bad.tcl  One spare removed, another taken off its tie net
# ============================================================
# From a copy of a database with spare cells (CASE_DB): the first unused
# spare NAND2 is removed, and the input of the first unused spare inverter
# is taken off its tie net and joined to a signal net of the design. The
# copy (CASE_OUT) holds one spare fewer and one spare in use, so the spare
# report must fail on its count and on its spares in use.

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Tie nets of the spares, as the placement stage names them
proc is_tie_net {net} {
    expr {$net ne "NULL" && [regexp {^spare_[0-9]+_lo_[0-9]+$} [$net getName]]}
}

# A spare is unused while each signal input is on a tie net and each
# output on no net
proc unused {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT" && ![is_tie_net [$iterm getNet]]} {
            return 0
        }
        if {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc first_unused {pattern} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]] && [unused $inst]} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] == 0} {
        error "spare case: no unused spare matches $pattern"
    }
    return [[ord::get_db_block] findInst [lindex [lsort -dictionary $names] 0]]
}

set removed  [first_unused {^spare_[0-9]+_nand2_[0-9]+$}]
set taken    [first_unused {^spare_[0-9]+_inv_[0-9]+$}]
set removed_name [$removed getName]

# A signal net of the design with a driver that is no spare
set target ""
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && ![string match spare_* [[$iterm getInst] getName]]} {
            set target $net
            break
        }
    }
    if {$target ne ""} {
        break
    }
}
if {$target eq ""} {
    error "spare case: no signal net of the design found"
}

# The spares and their tie nets are dont_touch, which guards them in the
# flow and is lifted here
$removed setDoNotTouch 0
foreach iterm [$removed getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $removed
set input [$taken findITerm A]
if {$input eq "NULL"} {
    error "spare case: [$taken getName] has no input A"
}
set tie [[$input getNet] getName]
$taken setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect $target
puts "spare case: removed $removed_name"
puts "spare case: input A of [$taken getName] moved from $tie to [$target getName]"

write_db $::env(CASE_OUT)
