# Abeam-CAL port register clock trim

# Sourced by the routing stage once the routed wires are extracted. The tree stage times its port clock
# moves on estimated wires, which left groups at the west edge 10 to 20 ps off the mean on the
# extracted layout. Each group still off by more than port_trim_aim at a corner gets the Vt flavour of
# its clock buffers, and of the first buffer of a chain that the tree stage hung, that brings it
# nearest the mean at both corners, unless it takes hold at FF below the routed hold margin or setup at
# SS below zero, where they were not already. A flavour keeps the cell's footprint and pins, so no wire
# changes.
# The swaps are written to reports/port_trim.tsv, and the fill stage makes them in the routed database.

set trim_block [ord::get_db_block]
set trim_db [ord::get_db]

# Find a net's driving pin
proc trim_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Read every clk register's arrival at each corner, midway between early and late
# Returns {corner {pin_name offset ...} ...} with offsets from the mean of the corner.
proc trim_offsets {} {
    set result {}
    dict for {corner pins} [::clock_arrival::sinks clk] {
        set pins [dict filter $pins script {pin time} {
            expr {![[[$::trim_block findInst [get_full_name [$pin instance]]] getMaster] isBlock]}
        }]
        set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
        set offsets {}
        dict for {pin time} $pins {
            dict set offsets [get_full_name $pin] [expr {$time - $mean}]
        }
        dict set result $corner $offsets
    }
    return $result
}

# Measure a group's worst offset over both corners
proc trim_worst {names} {
    set offsets [trim_offsets]
    set worst 0.0
    dict for {corner values} $offsets {
        foreach name $names {
            set worst [expr {max($worst, abs([dict get $values $name]))}]
        }
    }
    return $worst
}

# List a buffer's Vt flavours that the libraries hold
proc trim_flavours {master} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
        return [list $master]
    }
    set found {}
    foreach flavour {R L SL} {
        if {[$::trim_db findMaster ${base}_ASAP7_75t_$flavour] ne "NULL"} {
            lappend found ${base}_ASAP7_75t_$flavour
        }
    }
    return $found
}

# Group the port registers by their clock net
set trim_groups {}
foreach name [port_registers $port_register_ports] {
    set inst [$trim_block findInst [string map {\\ {}} $name]]
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne "NULL"} {
        dict lappend trim_groups [[$iterm getNet] getName] $name/CLK
    }
}

# Try the flavours of each late or early group's buffers
set trim_swaps {}
set offsets [trim_offsets]
dict for {net_name names} $trim_groups {
    set worst 0.0
    dict for {corner values} $offsets {
        foreach name $names {
            set worst [expr {max($worst, abs([dict get $values $name]))}]
        }
    }
    if {$worst <= $port_trim_aim} {
        continue
    }

    # Collect the buffer that drives the group and the first one of a hung chain
    set stages {}
    set net [$trim_block findNet $net_name]
    while {[llength $stages] < 2} {
        set source [trim_driver $net]
        if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
            break
        }
        set inst [$source getInst]
        lappend stages $inst
        if {![string match port_clock_buffer_* [$inst getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
        if {![string match port_clock_net_* [$net getName]]} {
            break
        }
    }
    if {![llength $stages]} {
        puts [format "trim: %d registers on %s, %.1f ps off, have no buffer to trim" [llength $names] $net_name $worst]
        continue
    }

    # Time every combination of flavours and keep the best
    set original [lmap inst $stages { [$inst getMaster] getName }]
    set choices [list {}]
    foreach inst $stages {
        set next {}
        foreach choice $choices {
            foreach master [trim_flavours [[$inst getMaster] getName]] {
                lappend next [concat $choice [list $master]]
            }
        }
        set choices $next
    }
    set best [list $original $worst]
    set hold_floor [expr {min([sta::worst_slack -min -corner fast], $hold_margin_routed)}]
    set setup_floor [expr {min([sta::worst_slack -max -corner slow], 0.0)}]
    foreach choice $choices {
        foreach inst $stages master $choice {
            $inst swapMaster [$trim_db findMaster $master]
        }
        set trial [trim_worst $names]
        if {$trial < [lindex $best 1] - 0.5 && [sta::worst_slack -min -corner fast] >= $hold_floor
            && [sta::worst_slack -max -corner slow] >= $setup_floor} {
            set best [list $choice $trial]
        }
    }
    lassign $best choice trial
    foreach inst $stages master $choice {
        $inst swapMaster [$trim_db findMaster $master]
        if {$master ne [[$inst getMaster] getName]} {
            error "trim: [$inst getName] did not take $master"
        }
    }
    foreach inst $stages master $choice before $original {
        if {$master ne $before} {
            lappend trim_swaps [list [$inst getName] $master]
        }
    }
    puts [format "trim: %d registers on %s, %.1f ps off, %.1f ps with %s" [llength $names] $net_name $worst $trial [join $choice +]]
    set offsets [trim_offsets]
}

# Record the swaps for the fill stage
set file [open $reports/port_trim.tsv w]
puts $file "instance\tmaster"
foreach swap $trim_swaps {
    puts $file [join $swap \t]
}
close $file
puts "trim: [llength $trim_swaps] clock buffers take another Vt flavour"
