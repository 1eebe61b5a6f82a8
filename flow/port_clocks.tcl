# Abeam-CAL port register clocks

# Sourced by the clock tree stage once the tree is built. The port budgets count from the mean clock
# arrival, and the tree builder leaves the port registers, which sit on short free branches beside the
# pins, up to 23 ps away from it. The port registers of each leaf are moved to a nearby leaf, or the
# buffer or gate that clocks them alone takes its clock from elsewhere in the tree or another size, and
# only where none of these serves are they given buffers of their own. Each candidate is timed at both
# corners, with the port registers already on its net, before it is kept.
# Candidates are timed on the placement estimate, which misjudges long clock wires: at 12 channels with
# 70 ps leaves a group clocked over a 75 um wire came out 16.1 ps early at SS on the sign-off extraction. The
# routing stage trims the groups again on extracted wires (flow/port_trim.tcl), and make port-offsets
# judges them on the sign-off extraction. Global routes read the clock about 50 ps later than the
# extracted layout, and that offset 8 ps off.

set port_block [ord::get_db_block]
set port_dbu [$port_block getDbUnitsPerMicron]
set port_corners [dict keys $corner_tags]

# Read a clock pin's arrival at a corner, midway between early and late
proc port_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "ports: no rising arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Measure the worst distance of a group's clock pins from the mean, and its mean offset at each corner
# Returns {worst {corner offset ...}}. A group whose clock pins' slew exceeds port_clock_max_slew counts
# as infinitely far, so that no candidate with too weak a buffer is taken.
proc port_offsets {pins} {
    estimate_parasitics -placement
    set worst 0.0
    set offsets {}
    foreach corner $::port_corners {
        set sum 0.0
        foreach pin $pins {
            set offset [expr {[port_arrival $pin $corner] - $::port_mean($corner)}]
            set worst [expr {max($worst, abs($offset))}]
            set sum [expr {$sum + $offset}]
        }
        dict set offsets $corner [expr {$sum / [llength $pins]}]
    }
    foreach pin $pins {
        if {[get_property $pin slew_max] > $::port_clock_max_slew} {
            set worst Inf
        }
    }
    list $worst $offsets
}

# Measure the mean arrival of every register at each corner
proc port_average {} {
    estimate_parasitics -placement
    dict for {corner pins} [::clock_arrival::sinks clk] {
        set times [lmap pin [dict keys $pins] { port_arrival $pin $corner }]
        set ::port_mean($corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
}

# Find the clock gate above a clock net, or NULL on a free branch
proc port_gate {net} {
    while {[set source [driver $net]] ne "NULL"} {
        set inst [$source getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Move a group's clock pins to another net
proc port_move {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Find the center of a group's registers, in database units
proc port_center {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Hang a group's clock pins on new buffers driven from a net, and return the buffers
# The cells are a list joined by "+", the first driven from the net and the last driving the group, all
# placed at the group's center.
proc port_hang {iterms from cells label} {
    lassign [port_center $iterms] x y
    set buffers {}
    set stage 0
    set input $from
    foreach cell [split $cells +] {
        set master [[ord::get_db] findMaster $cell]
        set suffix [expr {$stage ? "_$stage" : ""}]
        set buffer [odb::dbInst_create $::port_block $master port_clock_buffer_$label$suffix]
        set net [odb::dbNet_create $::port_block port_clock_net_$label$suffix]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$x - $x % [$master getWidth]}] [expr {$y - $y % [$master getHeight]}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        set input $net
        incr stage
    }
    port_move $iterms $input
    return $buffers
}

# Tell whether a cell's output clocks the given register clock pins and nothing else, through the
# buffers below it
proc port_alone {inst output iterms} {
    set count 0
    foreach entry [clock_nets [[$inst findITerm $output] getNet]] {
        foreach iterm [[lindex $entry 0] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] || [string match BUF* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
                continue
            }
            if {[lsearch -exact $iterms $iterm] < 0} {
                return 0
            }
            incr count
        }
    }
    expr {$count == [llength $iterms]}
}

# Tell whether a net is clocked from the clock port without passing through the given cell
proc port_upstream {net inst} {
    while {[set source [driver $net]] ne "NULL"} {
        set cell [$source getInst]
        if {$cell eq $inst} {
            return 0
        }
        set name [[$cell getMaster] getName]
        if {[string match BUF* $name]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match ICG* $name]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return 0
        }
    }
    expr {[llength [$net getBTerms]] > 0}
}

# Take a group back to its leaf and remove its buffers
proc port_unhang {iterms leaf buffers} {
    port_move $iterms $leaf
    foreach buffer [lreverse $buffers] {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# Find the port registers in the database
set plain_insts {}
foreach inst [$port_block getInsts] {
    if {[$inst findITerm CLK] ne "NULL"} {
        dict set plain_insts [string map {\\ {}} [$inst getName]] $inst
    }
}
set port_names [port_registers $port_register_ports]
puts "ports: [llength $port_names] port registers"
set port_pin_of {}
foreach name $port_names {
    dict set port_pin_of [string map {\\ {}} $name] [get_pins $name/CLK]
}

# List the port register clock pins on a net
# A candidate is timed with these too, since a load that it adds to a net moves the groups already there.
proc port_pins_on {net} {
    set result {}
    foreach iterm [$net getITerms] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {![$iterm isOutputSignal] && [dict exists $::port_pin_of $name]} {
            lappend result [dict get $::port_pin_of $name]
        }
    }
    return $result
}

# List the leaves of clk with their gates and places
set leaves {}
foreach entry [clock_nets [[$port_block findBTerm clk] getNet]] {
    set net [lindex $entry 0]
    set source [driver $net]
    if {$source ne "NULL" && [drives_registers $net]} {
        dict set leaves [$net getName] [list [port_gate $net] {*}[[$source getInst] getLocation]]
    }
}

# List the nets of clk ahead of every gate that a buffer drives, with the buffer's place
set free_nets {}
foreach entry [clock_nets [[$port_block findBTerm clk] getNet]] {
    lassign $entry net gated
    set source [driver $net]
    if {!$gated && $source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
        dict set free_nets [$net getName] [[$source getInst] getLocation]
    }
}

# Move each leaf's port registers where they come closest to the mean at both corners
# The candidates are the nearest leaves behind the same gate, and for an early group a buffer after
# the leaf, for a late one a buffer from one of the nets above the leaf, up to port_clock_levels. A leaf that a gate drives takes no
# parent, since that lies ahead of the gate. A group that a buffer or gate clocks alone may instead move that cell's
# clock input, which adds no cell.
# Each round groups them by their leaf afresh, since a move changes the loads and arrivals of its
# neighbours.
set label 0
set moved 0
for {set round 1} {$round <= $port_clock_rounds} {incr round} {
    port_average
    set groups {}
    foreach name $port_names {
        set inst [dict get $plain_insts [string map {\\ {}} $name]]
        set iterm [$inst findITerm CLK]
        set pin [get_pins $name/CLK]
        if {[$iterm getNet] eq "NULL" || [get_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
            continue
        }
        dict lappend groups [[$iterm getNet] getName] [list $iterm $pin]
    }
    puts [format "ports: round %d, %d leaf nets, mean arrival %s" $round [dict size $groups] \
        [join [lmap corner $port_corners { format "%.1f ps at %s" $port_mean($corner) $corner }] ", "]]
    set moved_before $moved
    dict for {leaf_name members} $groups {
        set leaf [$port_block findNet $leaf_name]
        set iterms [lmap member $members { lindex $member 0 }]
        set pins [lmap member $members { lindex $member 1 }]
        lassign [port_offsets $pins] worst offsets
        if {$worst <= $port_clock_tolerance} {
            continue
        }
        set before $worst
        set best {}
        puts [format "ports: %d registers on %s, %.1f ps from the mean (%s)" [llength $pins] $leaf_name $worst \
            [join [lmap {corner offset} $offsets { format "%s %+.1f" $corner $offset }] ", "]]
        lassign [port_center $iterms] x y
        set gate [port_gate $leaf]
        set near {}
        dict for {name place} $leaves {
            lassign $place other_gate lx ly
            set distance [expr {(abs($lx - $x) + abs($ly - $y)) / double($port_dbu)}]
            if {$name ne $leaf_name && $other_gate eq $gate && $distance <= $port_clock_reach} {
                lappend near [list $name $distance]
            }
        }
        foreach entry [lrange [lsort -real -index 1 $near] 0 [expr {$port_clock_leaves - 1}]] {
            set net [$port_block findNet [lindex $entry 0]]
            set others [port_pins_on $net]
            port_move $iterms $net
            lassign [port_offsets [concat $pins $others]] trial trial_offsets
            port_move $iterms $leaf
            puts [format "ports:   leaf %s: %.1f ps (%s)" [$net getName] $trial \
                [join [lmap {corner offset} $trial_offsets { format "%s %+.1f" $corner $offset }] ", "]]
            if {$trial < $worst - 1.0} {
                set worst $trial
                set best [list $net {}]
            }
        }

        # A group can instead take its clock from elsewhere in the tree without a new cell. The buffer that
        # drives its leaf, or the gate above it, moves its clock input to a net above it or to one of the
        # nearest nets ahead of every gate, provided it clocks this group alone; and that buffer, or the one
        # between the gate and the group, may take another size or flavour to trim the delay, where it stands
        # or after the move. The walk up passes buffers only, so no register leaves its gate, and a buffer
        # behind a gate stays there, since a net ahead of the gate would leave its registers ungated.
        set source [driver $leaf]
        set retaps {}
        if {$gate eq "NULL" && $source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]] \
            && [port_alone [$source getInst] Y $iterms]} {
            lappend retaps [list [[$source getInst] findITerm A] [$source getInst]]
        }
        if {$gate ne "NULL" && [port_alone $gate GCLK $iterms]} {
            set gate_net [[$gate findITerm GCLK] getNet]
            set between NULL
            if {$leaf ne $gate_net && $source ne "NULL" && [[[$source getInst] findITerm A] getNet] eq $gate_net \
                && [llength [$gate_net getITerms]] == 2 && [llength [$leaf getITerms]] == [llength $iterms] + 1} {
                set between [$source getInst]
            }
            lappend retaps [list [$gate findITerm CLK] $between]
        }
        foreach entry $retaps {
            lassign $entry retap sized
            # Where it stands, the nets above, and the nearest other nets ahead of every gate
            set home [$retap getNet]
            set parents [list $home]
            set parent $home
            for {set level 0} {$level < $port_clock_levels && [dict get $offsets slow] > 0} {incr level} {
                set source [driver $parent]
                if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
                    break
                }
                set parent [[[$source getInst] findITerm A] getNet]
                lappend parents $parent
            }
            lassign [[$retap getInst] getLocation] rx ry
            set near {}
            dict for {name place} $free_nets {
                lassign $place nx ny
                set distance [expr {(abs($nx - $rx) + abs($ny - $ry)) / double($port_dbu)}]
                if {$name ne [$home getName] && $name ne [[[[$retap getInst] getFirstOutput] getNet] getName] \
                    && $distance <= $port_clock_reach} {
                    lappend near [list $name $distance]
                }
            }
            foreach entry [lrange [lsort -real -index 1 $near] 0 [expr {$port_clock_taps - 1}]] {
                set net [$port_block findNet [lindex $entry 0]]
                if {[lsearch -exact $parents $net] < 0 && [port_upstream $net [$retap getInst]]} {
                    lappend parents $net
                }
            }
            set sizes [list {}]
            if {$sized ne "NULL"} {
                set sized_master [[$sized getMaster] getName]
                lappend sizes {*}[lsearch -all -inline -not -exact $port_resize_cells $sized_master]
            }
            foreach parent $parents {
                foreach size $sizes {
                    if {$parent eq $home && $size eq ""} {
                        continue
                    }
                    if {$size ne ""} {
                        $sized swapMaster [[ord::get_db] findMaster $size]
                    }
                    set others [expr {$parent eq $home ? {} : [port_pins_on $parent]}]
                    port_move [list $retap] $parent
                    lassign [port_offsets [concat $pins $others]] trial trial_offsets
                    port_move [list $retap] $home
                    if {$size ne ""} {
                        $sized swapMaster [[ord::get_db] findMaster $sized_master]
                    }
                    puts [format "ports:   %s from %s%s: %.1f ps (%s)" [[$retap getInst] getName] [$parent getName] \
                        [expr {$size eq "" ? "" : ", [$sized getName] as $size"}] $trial \
                        [join [lmap {corner offset} $trial_offsets { format "%s %+.1f" $corner $offset }] ", "]]
                    if {$trial < $worst - 1.0} {
                        set worst $trial
                        set best [list $parent retap $retap $sized $size]
                    }
                }
            }
        }

        # New buffers are tried only where no move without a cell brought the group within the tolerance,
        # since each one clocks every cycle.
        set sources {}
        if {$worst > $port_clock_tolerance} {
            set source [driver $leaf]
            if {[dict get $offsets slow] < 0} {
                lappend sources $leaf
            } else {
                for {set level 0} {$level < $port_clock_levels} {incr level} {
                    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
                        break
                    }
                    set parent [[[$source getInst] findITerm A] getNet]
                    lappend sources $parent
                    set source [driver $parent]
                }
            }
        }
        foreach source $sources {
            foreach cell $port_clock_buffers {
                set others [expr {$source eq $leaf ? {} : [port_pins_on $source]}]
                set buffers [port_hang $iterms $source $cell $label]
                lassign [port_offsets [concat $pins $others]] trial trial_offsets
                port_unhang $iterms $leaf $buffers
                puts [format "ports:   %s from %s: %.1f ps (%s)" $cell [$source getName] $trial \
                    [join [lmap {corner offset} $trial_offsets { format "%s %+.1f" $corner $offset }] ", "]]
                if {$trial < $worst - 1.0} {
                    set worst $trial
                    set best [list $source $cell]
                }
            }
        }
        if {$best eq ""} {
            puts [format "ports: %d registers on %s stay, %.1f ps from the mean" [llength $pins] $leaf_name $before]
            continue
        }
        lassign $best source cell retap sized size
        if {$cell eq "retap"} {
            port_move [list $retap] $source
            if {$size ne ""} {
                $sized swapMaster [[ord::get_db] findMaster $size]
            }
            puts [format "ports: %d registers on %s: %s clocked from %s%s, %.1f ps from the mean, was %.1f" \
                [llength $pins] $leaf_name [[$retap getInst] getName] [$source getName] \
                [expr {$size eq "" ? "" : ", [$sized getName] as $size"}] $worst $before]
        } elseif {$cell eq ""} {
            port_move $iterms $source
            puts [format "ports: %d registers on %s moved to %s, %.1f ps from the mean, was %.1f" \
                [llength $pins] $leaf_name [$source getName] $worst $before]
        } else {
            port_hang $iterms $source $cell $label
            puts [format "ports: %d registers on %s hung on a %s from %s, %.1f ps from the mean, was %.1f" \
                [llength $pins] $leaf_name $cell [$source getName] $worst $before]
        }
        incr label
        incr moved
    }
    if {$moved == $moved_before} {
        break
    }
}

# Remove the clock buffers that the moves left without a load, and then their drivers if those are left so
set removed 0
while 1 {
    set empty {}
    foreach entry [clock_nets [[$port_block findBTerm clk] getNet]] {
        set net [lindex $entry 0]
        set source [driver $net]
        if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]] \
            || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            lappend empty [list [$source getInst] $net]
        }
    }
    if {[llength $empty] == 0} {
        break
    }
    foreach entry $empty {
        lassign $entry inst net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "ports: $removed clock buffers left without a load removed"

# Measure the port registers as they are left
port_average
set all_pins [lmap name $port_names { get_pins $name/CLK }]
lassign [port_offsets $all_pins] worst offsets
puts [format "ports: %d leaf groups moved, port registers at most %.1f ps from the mean" $moved $worst]
estimate_parasitics -placement
