# Abeam-CAL scan chain ends

# Tell whether a flop's name matches one of the patterns
proc barred {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Move the free flop nearest to one end of a chain to that end
# With required patterns, the flop must also match one of them.
proc free_end {flops patterns end {required {}}} {
    set count [llength $flops]
    for {set step 0} {$step < $count} {incr step} {
        set k [expr {$end eq "first" ? $step : $count - 1 - $step}]
        set flop [lindex $flops $k]
        if {![barred $flop $patterns] && ($required eq {} || [barred $flop $required])} {
            break
        }
    }
    if {$step == $count} {
        error "scan: every flop of a chain is barred from its $end place"
    }
    set flop [lindex $flops $k]
    set flops [lreplace $flops $k $k]
    if {$end eq "first"} {
        return [linsert $flops 0 $flop]
    }
    return [concat $flops [list $flop]]
}

# Keep the chain ends off the barred registers
proc keep_ends {chains} {
    dict for {index chain} $chains {
        lassign $chain clock flops
        set first [lindex $flops 0]
        set last [lindex $flops end]
        set flops [free_end $flops $::scan_first_barred first]
        set flops [free_end $flops $::scan_last_barred last $::scan_last_required]
        if {[lindex $flops 0] ne $first} {
            puts "scan: chain $index now starts on [[lindex $flops 0] getName]"
        }
        if {[lindex $flops end] ne $last} {
            puts "scan: chain $index now ends on [[lindex $flops end] getName]"
        }
        dict set chains $index [list $clock $flops]
    }
    return $chains
}

# Write the chain list, from scan input to scan output
proc write_chains {chains path} {
    file mkdir [file dirname $path]
    set file [open $path w]
    puts $file "chain\torder\tflop\tclock"
    set lengths {}
    dict for {index chain} [lsort -integer -stride 2 -index 0 $chains] {
        lassign $chain clock flops
        set order 0
        foreach inst $flops {
            puts $file "$index\t$order\t[string map {\\ {}} [$inst getName]]\t$clock"
            incr order
        }
        lappend lengths [llength $flops]
        puts "scan: chain $index on $clock, [llength $flops] flops"
    }
    close $file
    return $lengths
}
