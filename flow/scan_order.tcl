# Abeam-CAL scan chain order

# Sourced by the clock tree stage once the tree is built and placed, with the parasitics estimated.
# A scan hop between registers whose clock paths part near the root carries the derates of both
# paths apart, and such hops took four in five of the hold buffers at global route when the chains
# were stitched by place alone. Each clock's flops are therefore chained in the order of a walk down
# its tree, so that consecutive flops share as much of the tree as possible, and the walk is cut
# into that clock's chains.
source flow/scan_ends.tcl

set order_block [ord::get_db_block]
set order_dbu [$order_block getDbUnitsPerMicron]

# Find a cell's center in microns
proc order_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::order_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::order_dbu}]
}

# Record the tree below a clock net: the scan flops on each net and the nets that its cells drive
proc order_tree {net} {
    set name [$net getName]
    if {[info exists ::tree_sinks($name)]} {
        return
    }
    set ::tree_sinks($name) {}
    set ::tree_nets($name) {}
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
                lappend ::tree_sinks($name) $inst
            }
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend ::tree_nets($name) [$out getNet]
                order_tree [$out getNet]
            }
        }
    }
}

# Sum the flops, their arrivals and places below a net
# Returns {count arrival_sum x_sum y_sum}.
proc order_weigh {net} {
    set name [$net getName]
    if {[info exists ::tree_weight($name)]} {
        return $::tree_weight($name)
    }
    set weight {0 0.0 0.0 0.0}
    foreach inst $::tree_sinks($name) {
        lassign [order_center $inst] x y
        set weight [lmap total $weight part [list 1 [dict get $::order_arrival [$inst getName]] $x $y] {
            expr {$total + $part}
        }]
    }
    foreach child $::tree_nets($name) {
        set weight [lmap total $weight part [order_weigh $child] { expr {$total + $part} }]
    }
    set ::tree_weight($name) $weight
    return $weight
}

# Order items {key arrival x y} from the latest arrival down, in steps of scan_arrival_step,
# and within a step from the nearest to the last place onwards
proc order_items {items place} {
    set latest [tcl::mathfunc::max {*}[lmap item $items { lindex $item 1 }]]
    set steps {}
    foreach item $items {
        dict lappend steps [expr {int(($latest - [lindex $item 1]) / $::scan_arrival_step)}] $item
    }
    set ordered {}
    foreach step [lsort -integer [dict keys $steps]] {
        set left [dict get $steps $step]
        while {[llength $left]} {
            lassign $place px py
            set best 0
            set best_distance 1e18
            set k 0
            foreach item $left {
                set distance [expr {abs([lindex $item 2] - $px) + abs([lindex $item 3] - $py)}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
                incr k
            }
            set item [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend ordered [lindex $item 0]
            set place [lrange $item 2 3]
        }
    }
    return $ordered
}

# Walk a net's subtree, appending its flops to ::walk, and return the last place
# The net's own flops count as one group beside the nets below it.
proc order_walk {net place} {
    set name [$net getName]
    set items {}
    set own $::tree_sinks($name)
    if {[llength $own]} {
        set arrivals [lmap inst $own { dict get $::order_arrival [$inst getName] }]
        set centers [lmap inst $own { order_center $inst }]
        lappend items [list [list flops $own] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $own]}] \
            [expr {[tcl::mathop::+ {*}[lmap c $centers { lindex $c 0 }]] / [llength $own]}] \
            [expr {[tcl::mathop::+ {*}[lmap c $centers { lindex $c 1 }]] / [llength $own]}]]
    }
    foreach child $::tree_nets($name) {
        lassign [order_weigh $child] count arrival x y
        if {$count > 0} {
            lappend items [list [list net $child] [expr {$arrival / $count}] [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
    if {![llength $items]} {
        return $place
    }
    foreach item [order_items $items $place] {
        lassign $item kind value
        if {$kind eq "net"} {
            set place [order_walk $value $place]
            continue
        }
        set flops [lmap inst $value { list $inst 0.0 {*}[order_center $inst] }]
        foreach inst [order_items $flops $place] {
            lappend ::walk $inst
        }
        set place [order_center [lindex $::walk end]]
    }
    return $place
}

# Read each scan flop's clock arrival at the hold corner
# The timer writes names without the escapes that the database keeps, so both are matched without them.
set plain_names {}
foreach inst [$order_block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        dict set plain_names [string map {\\ {}} [$inst getName]] [$inst getName]
    }
}
set order_arrival {}
dict for {clock count} $scan_chains {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        if {$corner ne "fast"} {
            continue
        }
        dict for {pin time} $pins {
            set plain [string map {\\ {}} [get_full_name [$pin instance]]]
            if {[dict exists $plain_names $plain]} {
                dict set order_arrival [dict get $plain_names $plain] $time
            }
        }
    }
}
dict for {plain name} $plain_names {
    if {![dict exists $order_arrival $name]} {
        error "scan: no clock arrival at $name"
    }
}

# Walk each clock's tree and cut the walk into its chains
# Each piece goes to the scan port nearest to its flops, from west to east.
set order_chains {}
set first_port 0
array unset tree_sinks
array unset tree_nets
array unset tree_weight
dict for {clock count} $scan_chains {
    set root [[$order_block findBTerm $clock] getNet]
    order_tree $root
    set walk {}
    order_walk $root {0 0}
    puts "scan: [llength $walk] flops on the $clock tree"

    set pieces {}
    for {set k 0} {$k < $count} {incr k} {
        set piece [lrange $walk [expr {$k * [llength $walk] / $count}] [expr {($k + 1) * [llength $walk] / $count - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap inst $piece { lindex [order_center $inst] 0 }]] / [llength $piece]}]
        lappend pieces [list $piece $x]
    }
    set ports {}
    for {set index $first_port} {$index < $first_port + $count} {incr index} {
        set box [[$order_block findBTerm "$scan_in_bus\[$index\]"] getBBox]
        lappend ports [list $index [$box xMin]]
    }
    foreach piece [lsort -real -index 1 $pieces] port [lsort -integer -index 1 $ports] {
        dict set order_chains [lindex $port 0] [list $clock [lindex $piece 0]]
    }
    incr first_port $count
}

# Give every chain a flop that may end it
# Such flops gather on a few branches, so a piece of the walk can lack one. It then takes the
# nearest one from another chain of its clock that keeps one of its own.
proc may_end {inst} {
    expr {![barred $inst $::scan_last_barred] && [barred $inst $::scan_last_required]}
}
dict for {index chain} $order_chains {
    lassign $chain clock flops
    if {[llength [lmap inst $flops { expr {[may_end $inst] ? $inst : [continue]} }]]} {
        continue
    }
    lassign [order_center [lindex $flops end]] x y
    set best ""
    dict for {other donor} $order_chains {
        if {$other == $index || [lindex $donor 0] ne $clock} {
            continue
        }
        set candidates [lmap inst [lindex $donor 1] { expr {[may_end $inst] ? $inst : [continue]} }]
        if {[llength $candidates] < 2} {
            continue
        }
        foreach inst $candidates {
            lassign [order_center $inst] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < [lindex $best 2]} {
                set best [list $other $inst $distance]
            }
        }
    }
    if {$best eq ""} {
        error "scan: no flop of $clock may end chain $index"
    }
    lassign $best other inst distance
    set donor [lindex [dict get $order_chains $other] 1]
    set at [lsearch -exact $donor $inst]
    dict set order_chains $other [list $clock [lreplace $donor $at $at]]
    dict set order_chains $index [list $clock [concat $flops [list $inst]]]
    puts [format "scan: chain %d takes %s from chain %d to end on, %.1f um away" $index [$inst getName] $other $distance]
}

# End each chain on the flop nearest its scan output
# In the functional mode the last flop's path to scan_out has the port's output budget. Where
# scan_end_at_port is set, each chain ends on the flop of its clock nearest to its scan_out pin
# that may end a chain, taken from whichever chain holds it.
if {$scan_end_at_port} {
    set taken {}
    dict for {index chain} $order_chains {
        lassign $chain clock flops
        set box [[$order_block findBTerm "$scan_out_bus\[$index\]"] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $order_dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $order_dbu}]
        set best ""
        dict for {other donor} $order_chains {
            lassign $donor donor_clock donor_flops
            if {$donor_clock ne $clock} {
                continue
            }
            foreach inst $donor_flops {
                if {![may_end $inst] || [dict exists $taken [$inst getName]]} {
                    continue
                }
                lassign [order_center $inst] cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq "" || $distance < [lindex $best 2]} {
                    set best [list $other $inst $distance]
                }
            }
        }
        if {$best eq ""} {
            error "scan: no flop of $clock may end chain $index"
        }
        lassign $best other inst distance
        dict set taken [$inst getName] 1
        set donor [lindex [dict get $order_chains $other] 1]
        set at [lsearch -exact $donor $inst]
        dict set order_chains $other [list $clock [lreplace $donor $at $at]]
        set flops [lindex [dict get $order_chains $index] 1]
        dict set order_chains $index [list $clock [concat $flops [list $inst]]]
        puts [format "scan: chain %d ends on %s from chain %d, %.1f um from scan_out" $index [$inst getName] $other $distance]
    }
}
set order_chains [keep_ends $order_chains]

# Check that every scan flop is on exactly one chain
set chained {}
dict for {index chain} $order_chains {
    foreach inst [lindex $chain 1] {
        dict incr chained [$inst getName]
    }
}
set scan_flops 0
foreach inst [$order_block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]] || [dict get $chained [$inst getName]] != 1} {
            error "scan: [$inst getName] is not on exactly one chain"
        }
    }
}
if {[dict size $chained] != $scan_flops} {
    error "scan: [dict size $chained] flops chained of $scan_flops"
}

# Find the net that feeds a chain, past the buffers after its scan input
proc order_head {index} {
    set net [[$::order_block findBTerm "$::scan_in_bus\[$index\]"] getNet]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            return $net
        }
        set next [[[lindex $loads 0] getInst] findITerm Y]
        if {[$next getNet] eq "NULL"} {
            return $net
        }
        set net [$next getNet]
    }
}

# Find the pin that takes a chain's last output: the scan output buffer's input, or the port
proc order_tail {index} {
    set bterm [$::order_block findBTerm "$::scan_out_bus\[$index\]"]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    return $bterm
}

# Find an output pin's net, making one where the pin is open
proc order_output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::order_block "[$inst getName]_QN"]
    }
    $iterm getNet
}

# Undo the first stitching
set heads {}
set tails {}
set freed {}
dict for {index chain} $order_chains {
    dict set heads $index [order_head $index]
    set tail [order_tail $index]
    dict set tails $index $tail
    lappend freed [$tail getNet]
    $tail disconnect
}
foreach inst [$order_block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
        lappend freed [$si getNet]
        $si disconnect
    }
}

# Stitch in the new order
dict for {index chain} $order_chains {
    set flops [lindex $chain 1]
    [[lindex $flops 0] findITerm SI] connect [dict get $heads $index]
    for {set k 1} {$k < [llength $flops]} {incr k} {
        [[lindex $flops $k] findITerm SI] connect [order_output_net [lindex $flops $k-1]]
    }
    [dict get $tails $index] connect [order_output_net [lindex $flops end]]
}

# Remove the buffers and nets that the first stitching left without loads
set removed_buffers 0
set removed_nets 0
while {[llength $freed]} {
    set net [lindex $freed 0]
    set freed [lrange $freed 1 end]
    if {[$net isDoNotTouch] || [llength [$net getBTerms]]} {
        continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
        && ![[$driver getInst] isDoNotTouch]} {
        set input [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        incr removed_buffers
        if {$input ne "NULL"} {
            lappend freed $input
        }
    }
    odb::dbNet_destroy $net
    incr removed_nets
}
puts "scan: removed $removed_buffers buffers and $removed_nets nets of the first stitching"

set order_lengths [write_chains $order_chains $::env(FLOW_OUT)/scan_chains.tsv]
