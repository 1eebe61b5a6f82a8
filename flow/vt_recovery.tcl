# Abeam-CAL Vt recovery on the routed wires

# Sourced by the routing stage once the routed wires are extracted, where a grade sets vt_recovery.
# Setup repair of the 1.2 GHz grade works on an LVT netlist and gives SLVT to late paths, so after
# routing most cells are faster than their paths need, and LVT cells draw more internal power and
# leakage than RVT ones. Each LVT cell whose paths keep vt_recovery_setup_floor ps of setup at SS takes
# its RVT twin, and each SLVT cell that can its LVT twin. A flavour keeps the cell's footprint and pins,
# so no wire changes. Hold at FF may not fall below hold_margin_routed, and no endpoint's setup at SS below
# the floor, or below its own slack where that was already less, in functional mode and in scan shift.
# Clock tree cells, clock gates and cells that the flow keeps untouched keep their flavour. So do XOR2 and
# XNOR2: the fast Liberty of their RVT cells has a third, non-unate timing group from A to Y that the slow
# one lacks, and the timer passes it by at FF. Its delays repeat those of the unate groups (read for
# XOR2x1), so this is caution, not a fault that was seen.
# The swaps are written to reports/vt_recovery.tsv, and the fill stage makes them in the routed database.

set vt_block [ord::get_db_block]
set vt_db [ord::get_db]
set vt_floor $vt_recovery_setup_floor
set vt_hold_floor $hold_margin_routed

# Name an instance as the timer does
proc vt_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Worst setup or hold slack of the paths through a cell, in ps
proc vt_cell_slack {name property} {
    set worst 1e9
    foreach pin [get_pins -quiet $name/*] {
        if {[get_property $pin direction] eq "internal"} {
            continue
        }
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Endpoints under a slack limit: {pin {slack path_end} ...}, slack in ps
proc vt_endpoints {delay limit} {
    set result {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                          -slack_max $limit] {
        dict set result [get_full_name [$path_end pin]] [list [expr {[$path_end slack] * 1e12}] $path_end]
    }
    return $result
}

# Worst path of each endpoint that falls below the floor, or below its slack at the start where less,
# by more than the tolerance that covers the clock arrivals: an RVT register's clock pin loads its leaf
# net less than an LVT one, which moves the other registers' arrivals on that net by a fraction of a ps.
proc vt_violations {delay floor start} {
    set found {}
    dict for {pin entry} [vt_endpoints $delay [expr {$floor - $::vt_recovery_tolerance}]] {
        lassign $entry slack path_end
        set allowed $floor
        if {[dict exists $start $pin]} {
            set allowed [expr {min($floor, [dict get $start $pin])}]
        }
        if {$slack < $allowed - $::vt_recovery_tolerance} {
            lappend found $path_end
        }
    }
    return $found
}

# Give cells back their first flavour where they lie on a violating path; returns the count
proc vt_revert {path_ends candidates} {
    upvar $candidates cands
    set count 0
    foreach path_end $path_ends {
        foreach pin [[$path_end path] pins] {
            set name [get_full_name [$pin instance]]
            if {[dict exists $cands $name]} {
                lassign [dict get $cands $name] inst from to
                $inst swapMaster $from
                dict unset cands $name
                incr count
            }
        }
    }
    return $count
}

# Collect the candidates: {name {inst master twin}}
set vt_keep {}
foreach inst [$vt_block getInsts] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt] || [string match X*OR2* $base] || [string match ICG* $base]} {
        continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    set name [vt_name $inst]
    if {$clock || [string match clkbuf* $name] || [string match port_clock_* $name]} {
        continue
    }
    set twin [$vt_db findMaster ${base}_ASAP7_75t_[dict get {L R SL L} $vt]]
    if {$twin ne "NULL"} {
        dict set vt_keep $name [list $inst [$inst getMaster] $twin]
    }
}
set vt_slvt [dict filter $vt_keep script {name entry} { string match *_SL [[lindex $entry 1] getName] }]
set vt_lvt [dict filter $vt_keep script {name entry} { string match *_L [[lindex $entry 1] getName] }]

# Read where each endpoint starts, in both modes
set vt_start_setup {}
dict for {pin entry} [vt_endpoints max $vt_floor] {
    dict set vt_start_setup $pin [lindex $entry 0]
}
set vt_start_hold {}
dict for {pin entry} [vt_endpoints min $vt_hold_floor] {
    dict set vt_start_hold $pin [lindex $entry 0]
}
read_sdc constraints/shift.sdc
set vt_start_shift_setup {}
dict for {pin entry} [vt_endpoints max $vt_floor] {
    dict set vt_start_shift_setup $pin [lindex $entry 0]
}
set vt_shift_setup_before [sta::worst_slack -max -corner slow]
unset_case_analysis [get_ports $scan_enable_port]
set vt_start_shift_hold {}
dict for {pin entry} [vt_endpoints min $vt_hold_floor] {
    dict set vt_start_shift_hold $pin [lindex $entry 0]
}
set vt_shift_hold_before [sta::worst_slack -min -corner fast]
read_sdc $::env(SDC)
set vt_before [list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
puts [format "vt: %d LVT and %d SLVT candidates; setup %.1f ps at SS, hold %.1f ps at FF, shift setup %.1f ps, shift hold %.1f ps" \
    [dict size $vt_lvt] [dict size $vt_slvt] {*}$vt_before $vt_shift_setup_before $vt_shift_hold_before]

# Swap LVT cells in batches, those with most slack first, and give back the swaps on paths that fall short
set vt_swapped {}
foreach threshold $vt_recovery_thresholds {
    set batch {}
    dict for {name entry} $vt_lvt {
        if {![dict exists $vt_swapped $name] && [vt_cell_slack $name slack_max] > $threshold} {
            dict set batch $name $entry
            [lindex $entry 0] swapMaster [lindex $entry 2]
        }
    }
    set taken [dict size $batch]
    for {set round 0} {$round < 20} {incr round} {
        set violating [concat [vt_violations max $vt_floor $vt_start_setup] [vt_violations min $vt_hold_floor $vt_start_hold]]
        if {[vt_revert $violating batch] == 0} {
            break
        }
    }
    set vt_swapped [dict merge $vt_swapped $batch]
    puts [format "vt: above %s ps, %d of %d swaps kept; setup %.1f ps, hold %.1f ps" $threshold [dict size $batch] $taken \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}

# Try the rest one at a time, registers first, then SLVT cells to LVT
set rest {}
set rest_cells {}
dict for {name entry} $vt_lvt {
    if {![dict exists $vt_swapped $name]} {
        if {[string match SDF* [[lindex $entry 1] getName]]} {
            lappend rest $name
        } else {
            lappend rest_cells $name
        }
    }
}
lappend rest {*}$rest_cells {*}[dict keys $vt_slvt]
set tried 0
set single {}
foreach name $rest {
    set entry [expr {[dict exists $vt_lvt $name] ? [dict get $vt_lvt $name] : [dict get $vt_slvt $name]}]
    lassign $entry inst from to
    if {[vt_cell_slack $name slack_max] < $vt_floor + 0.5} {
        continue
    }
    set hold [vt_cell_slack $name slack_min]
    incr tried
    $inst swapMaster $to
    set hold_after [vt_cell_slack $name slack_min]
    if {[vt_cell_slack $name slack_max] < $vt_floor || ($hold_after < $vt_hold_floor && $hold_after < $hold - 0.01)} {
        $inst swapMaster $from
    } else {
        dict set single $name $entry
    }
}
puts [format "vt: one at a time, %d of %d swaps kept" [dict size $single] $tried]
set vt_swapped [dict merge $vt_swapped $single]

# Find the endpoints below their floors in both modes: setup in scan shift as the sign-off modes time it,
# with scan_en held, and hold with scan_en free, as the routing stage repairs it
proc vt_all_violations {} {
    global vt_floor vt_hold_floor vt_start_setup vt_start_hold vt_start_shift_setup vt_start_shift_hold scan_enable_port
    set found [concat [vt_violations max $vt_floor $vt_start_setup] [vt_violations min $vt_hold_floor $vt_start_hold]]
    read_sdc constraints/shift.sdc
    lappend found {*}[vt_violations max $vt_floor $vt_start_shift_setup]
    set ::vt_shift_setup_after [sta::worst_slack -max -corner slow]
    unset_case_analysis [get_ports $scan_enable_port]
    lappend found {*}[vt_violations min $vt_hold_floor $vt_start_shift_hold]
    set ::vt_shift_hold_after [sta::worst_slack -min -corner fast]
    read_sdc $::env(SDC)
    return $found
}

# Give back the swaps on paths that fell short through their neighbours' swaps, in both modes
# The path ends of a mode are read before its constraints are read again, so each mode's are given back
# in a round of their own.
for {set round 0} {$round < 20} {incr round} {
    set count [vt_revert [concat [vt_violations max $vt_floor $vt_start_setup] [vt_violations min $vt_hold_floor $vt_start_hold]] vt_swapped]
    read_sdc constraints/shift.sdc
    incr count [vt_revert [vt_violations max $vt_floor $vt_start_shift_setup] vt_swapped]
    unset_case_analysis [get_ports $scan_enable_port]
    incr count [vt_revert [vt_violations min $vt_hold_floor $vt_start_shift_hold] vt_swapped]
    read_sdc $::env(SDC)
    if {$count == 0} {
        break
    }
    puts "vt: $count swaps given back"
}

# Give back the swaps whose cells break a slew or capacitance limit, with scan_en free so that its tree is seen
for {set round 0} {$round < 5} {incr round} {
    unset_case_analysis [get_ports $scan_enable_port]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    read_sdc $::env(SDC)
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        # A limit is broken at a pin, by the pin's own cell or by the cell that drives its net
        set pin [get_pins $pin_name]
        set names [list [get_full_name [$pin instance]]]
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            lappend names [get_full_name [$driver instance]]
        }
        foreach name $names {
            if {[dict exists $vt_swapped $name]} {
                lassign [dict get $vt_swapped $name] inst from to
                $inst swapMaster $from
                dict unset vt_swapped $name
                incr count
            }
        }
    }
    if {$count == 0} {
        break
    }
    puts "vt: $count swaps given back for slew or capacitance"
}

# Check the result
set vt_violating [vt_all_violations]
if {[llength $vt_violating]} {
    error "vt: [llength $vt_violating] endpoints below their floor after the recovery, in the functional or the shift mode"
}
set vt_counts {L 0 SL 0}
dict for {name entry} $vt_swapped {
    dict incr vt_counts [expr {[string match *_SL [[lindex $entry 1] getName]] ? "SL" : "L"}]
}
puts [format "vt: %d LVT cells take RVT and %d SLVT cells LVT; setup %.1f ps at SS, hold %.1f ps at FF, shift setup %.1f ps, shift hold %.1f ps" \
    [dict get $vt_counts L] [dict get $vt_counts SL] [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
    $vt_shift_setup_after $vt_shift_hold_after]

# Record the swaps for the fill stage
set file [open $reports/vt_recovery.tsv w]
puts $file "instance\tmaster"
dict for {name entry} $vt_swapped {
    puts $file "[[lindex $entry 0] getName]\t[[lindex $entry 2] getName]"
}
close $file
