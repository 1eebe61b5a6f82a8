# Abeam-CAL scan stitching

source flow/settings.tcl
source flow/corners.tcl
source flow/summary.tcl
source flow/scan_ends.tcl
read_db $::env(FLOW_OUT)/5_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Collect the scan flops behind a clock net, through buffers and clock gates
proc clock_flops {net} {
    global visited
    if {[info exists visited([$net getName])]} {
        return {}
    }
    set visited([$net getName]) 1
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[$inst findITerm SI] ne "NULL"} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            }
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend flops {*}[clock_flops [$out getNet]]
            }
        }
    }
    return $flops
}

# Sort cells row by row, turning at the end of each row
# direction 1 runs south to north, -1 north to south.
proc serpentine {items direction} {
    set keyed {}
    foreach item $items {
        lassign $item inst x y
        set row [expr {round($y / $::row_height)}]
        lappend keyed [list $inst $x $y [expr {$direction * $row}] [expr {$row % 2 ? -$x : $x}]]
    }
    set keyed [lsort -real -index 4 $keyed]
    lmap item [lsort -integer -index 3 $keyed] { lrange $item 0 2 }
}

# Find a cell's center in microns
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Find a port's net, making one where the port is open
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $::block $name]
    }
    $bterm getNet
}

# Find an output pin's net, making one where the pin is open
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block "[$inst getName]_$pin"]
    }
    $iterm getNet
}

# Sort every scan flop into its clock domain
set domains {}
set claimed 0
dict for {clock count} $scan_chains {
    array unset visited
    set flops [clock_flops [port_net $clock]]
    dict set domains $clock $flops
    incr claimed [llength $flops]
    puts "scan: [llength $flops] flops on $clock"
}
set all_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr all_flops
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            error "scan: [$inst getName] already has its SI connected"
        }
    }
}
if {$claimed != $all_flops} {
    error "scan: the clocks reach $claimed of $all_flops scan flops"
}

# Cut each domain into stripes of equal count from west to east
# Each chain climbs the west half of its stripe and comes back down the east half,
# so that it starts and ends at the south edge, where the scan ports are.
set chains {}
set first_port 0
dict for {clock count} $scan_chains {
    set items [lmap inst [dict get $domains $clock] { list $inst {*}[center $inst] }]
    set items [lsort -real -index 1 $items]
    set stripes {}
    for {set k 0} {$k < $count} {incr k} {
        set from [expr {$k * [llength $items] / $count}]
        set to [expr {($k + 1) * [llength $items] / $count - 1}]
        set stripe [lrange $items $from $to]
        set half [expr {([llength $stripe] + 1) / 2}]
        lappend stripes [concat [serpentine [lrange $stripe 0 $half-1] 1] [serpentine [lrange $stripe $half end] -1]]
    }

    # Give the stripes to this clock's ports in the order of the scan inputs from west to east
    set ports {}
    for {set index $first_port} {$index < $first_port + $count} {incr index} {
        set box [[$block findBTerm "$scan_in_bus\[$index\]"] getBBox]
        lappend ports [list $index [$box xMin]]
    }
    set ports [lsort -integer -index 1 $ports]
    foreach stripe $stripes port $ports {
        dict set chains [lindex $port 0] [list $clock [lmap item $stripe { lindex $item 0 }]]
    }
    incr first_port $count
}

# Keep the chain ends off the barred registers
set chains [keep_ends $chains]

# Stitch: scan input to the first SI, each QN to the next SI, the last QN to the scan output
set tie_nets {}
dict for {index chain} $chains {
    lassign $chain clock flops
    [[lindex $flops 0] findITerm SI] connect [port_net "$scan_in_bus\[$index\]"]
    for {set k 1} {$k < [llength $flops]} {incr k} {
        [[lindex $flops $k] findITerm SI] connect [output_net [lindex $flops $k-1] QN]
    }
    set last_net [output_net [lindex $flops end] QN]

    # Take over the scan output's port buffer, whose input the RTL tied low
    set out_net [port_net "$scan_out_bus\[$index\]"]
    set driver NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set inputs {}
    if {$driver ne "NULL"} {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                lappend inputs $iterm
            }
        }
    }
    if {[llength $inputs] == 1} {
        set input [lindex $inputs 0]
        if {[$input getNet] ne "NULL"} {
            lappend tie_nets [$input getNet]
        }
        $input disconnect
        $input connect $last_net
        continue
    }

    # Without a port buffer the port joins the last flop's output net
    if {[llength $inputs] > 1} {
        error "scan: $scan_out_bus\[$index\] is driven by logic, not by a tie or a buffer"
    }
    if {$driver ne "NULL"} {
        $driver disconnect
        set tie_inst [$driver getInst]
        odb::dbInst_destroy $tie_inst
    }
    [$block findBTerm "$scan_out_bus\[$index\]"] connect $last_net
    odb::dbNet_destroy $out_net
}

# Remove the tie cells that drove the scan outputs
set removed 0
foreach net [lsort -unique $tie_nets] {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
            incr removed
        }
        odb::dbNet_destroy $net
    }
}
puts "scan: removed $removed tie cells"

# Buffer each scan input at its pin
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
dict for {index chain} $chains {
    set box [[$block findBTerm "$scan_in_bus\[$index\]"] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    insert_buffer -net "$scan_in_bus\[$index\]" -buffer_cell $port_buffer \
        -buffer_name scan_in_buffer_$index -net_name scan_in_net_$index \
        -location [list $x [expr {$core_bottom + $row_height / 2}]]
}

# Buffer the inputs again where placement repairs left logic on the port's net
set core [$block getCoreArea]
set rebuffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
        || [$bterm getName] in [dict keys $scan_chains]} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0
        || [llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer_$rebuffered \
        -net_name port_net_$rebuffered -location [list $x $y]
    puts "scan: buffered the input [$bterm getName] again"
    incr rebuffered
}

# Repair the new nets and the scan enable tree, and legalize
# scan_en is freed ahead of the estimate, because the timer gives the nets behind a case analysis
# constant neither parasitics nor slew, and both modes hold scan_en constant.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
read_sdc $::env(SDC)
detailed_placement
check_placement -verbose

# Write the chain list as stitched here
# The clock tree stage orders the chains again and writes scan_chains.tsv, so this list is a report.
set lengths [write_chains $chains $::env(FLOW_OUT)/reports/stitch_chains.tsv]

stage_summary stitch [dict create chains [llength $lengths] chain_lengths [join $lengths ,] \
    longest_chain [tcl::mathfunc::max {*}$lengths] shortest_chain [tcl::mathfunc::min {*}$lengths]]

write_db $::env(FLOW_OUT)/6_stitch.odb
