# Abeam-CAL hold cells by the pins they protect

# Count each hold cell by the kind of pin that its chain of hold cells ends at
# A scan input (SI) is a scan hop, a D pin a functional path, and other pins lie ahead of gates.
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc hold_ends {inst} {
    set ends {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            if {[string match hold* [[$load getInst] getName]]} {
                lappend ends {*}[hold_ends [$load getInst]]
            } else {
                lappend ends [[$load getMTerm] getName]
            }
        }
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
            lappend ends port
        }
    }
    return $ends
}

set counts [dict create SI 0 D 0 other 0]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr total
    foreach end [lsort -unique [hold_ends $inst]] {
        if {$end ne "SI" && $end ne "D"} {
            set end other
        }
        dict incr counts $end
    }
}
puts [format "hold cells: %s, %d cells, ending at SI %d, D %d, other %d" $::env(HOLD_ODB) $total \
    [dict get $counts SI] [dict get $counts D] [dict get $counts other]]
