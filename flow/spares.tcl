# Abeam-CAL spare cells

# Sourced by the placement stage after global placement, with the design loaded.
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# Find a master, failing on a name that the kit lacks
proc spare_master {name} {
    set master [$::spare_db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    return $master
}

# Find the net on a named register's pin
proc spare_pin_net {inst_name pin} {
    set inst [$::spare_block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "spares: no register $inst_name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "spares: $inst_name/$pin is open"
    }
    return $net
}

# Sample the logic cells' places
# Every fifth standard cell is enough to find where the logic lies.
set points {}
set hclk_points {}
set count 0
set hclk_net [spare_pin_net $spare_hclk_register CLK]
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] eq $hclk_net} {
        lappend hclk_points [list $x $y]
    }
    if {[incr count] % 5 == 0} {
        lappend points [list $x $y]
    }
}
puts "spares: [llength $points] sampled cells, [llength $hclk_points] flops on hclk"

# Spread the clock's clusters over the logic by k-means
# The start is every n-th sample in row order, so the result follows from the placement alone.
set points [lsort -real -index 0 [lsort -real -index 1 $points]]
set clusters [expr {$spare_clusters - 1}]
set centres {}
for {set k 0} {$k < $clusters} {incr k} {
    lappend centres [lindex $points [expr {($k * [llength $points] + [llength $points] / 2) / $clusters}]]
}
for {set iteration 0} {$iteration < 20} {incr iteration} {
    set sum_x [lrepeat $clusters 0.0]
    set sum_y [lrepeat $clusters 0.0]
    set members [lrepeat $clusters 0]
    foreach point $points {
        lassign $point x y
        set best 0
        set best_distance 1e18
        set k 0
        foreach centre $centres {
            set distance [expr {($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $k
            }
            incr k
        }
        lset sum_x $best [expr {[lindex $sum_x $best] + $x}]
        lset sum_y $best [expr {[lindex $sum_y $best] + $y}]
        lset members $best [expr {[lindex $members $best] + 1}]
    }
    set moved 0.0
    for {set k 0} {$k < $clusters} {incr k} {
        if {[lindex $members $k] == 0} {
            continue
        }
        set x [expr {[lindex $sum_x $k] / [lindex $members $k]}]
        set y [expr {[lindex $sum_y $k] / [lindex $members $k]}]
        set moved [expr {max($moved, abs($x - [lindex $centres $k 0]) + abs($y - [lindex $centres $k 1]))}]
        lset centres $k [list $x $y]
    }
    if {$moved < 0.1} {
        break
    }
}
puts "spares: k-means settled after [expr {$iteration + 1}] rounds, members [join [lsort -integer $members] ,]"

# Put the last cluster at the centre of the hclk registers
if {[llength $hclk_points] == 0} {
    error "spares: no register on hclk"
}
set sum_x 0.0
set sum_y 0.0
foreach point $hclk_points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
lappend centres [list [expr {$sum_x / [llength $hclk_points]}] [expr {$sum_y / [llength $hclk_points]}]]

# Create each cluster at its centre
# The gates' inputs and the flop's D are tied low, but the XOR's second input, which the high tie holds;
# the outputs stay open until an ECO uses them. The flop
# runs on its domain's free clock with its scan enable on the tree, and is stitched with the others.
set clk_net [spare_pin_net $spare_clk_register CLK]
set scan_enable_net [spare_pin_net $spare_clk_register SE]
set core [$spare_block getCoreArea]
set created 0
set dont_touch_cells {}
set tie_nets {}
set k 0
foreach centre $centres {
    set label [format %02d $k]
    set clock_net [expr {$k == [llength $centres] - 1 ? $hclk_net : $clk_net}]
    set x [expr {round([lindex $centre 0] * $spare_dbu)}]
    set y [expr {round([lindex $centre 1] * $spare_dbu)}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2 * $spare_dbu)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $spare_dbu)}]

    set tie_net [odb::dbNet_create $spare_block "spare_${label}_low"]
    lappend tie_nets [$tie_net getName]
    set tie [odb::dbInst_create $spare_block [spare_master $spare_tie_low] "spare_${label}_tie_low"]
    [$tie findITerm L] connect $tie_net
    set high_net [odb::dbNet_create $spare_block "spare_${label}_high"]
    lappend tie_nets [$high_net getName]
    set high [odb::dbInst_create $spare_block [spare_master $spare_tie_high] "spare_${label}_tie_high"]
    [$high findITerm H] connect $high_net
    lappend dont_touch_cells [$tie getName] [$high getName]
    set placed [list $tie $high]

    dict for {cell number} $spare_mix {
        set master [spare_master $cell]
        set short [lindex [split $cell _] 0]
        for {set index 0} {$index < $number} {incr index} {
            set inst [odb::dbInst_create $spare_block $master "spare_${label}_${short}_$index"]
            lappend placed $inst
            if {[$inst findITerm SI] ne "NULL"} {
                [$inst findITerm D] connect $tie_net
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $scan_enable_net
                continue
            }
            lappend dont_touch_cells [$inst getName]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                    $iterm connect $tie_net
                }
            }

            # Hold the XOR's second input high, so that the high tie drives a pin from the start
            if {[string match XOR2* $cell]} {
                [$inst findITerm B] disconnect
                [$inst findITerm B] connect $high_net
            }
        }
    }
    foreach inst $placed {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr created
    }
    puts [format "spares: cluster %s at %.1f %.1f um on %s, %d cells" $label \
        [expr {$x / double($spare_dbu)}] [expr {$y / double($spare_dbu)}] [$clock_net getName] [llength $placed]]
    incr k
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Keep the gates, the ties and their nets from repair and removal
# The flops stay free, since the clock tree builder stops at a flop that may not be touched.
set_dont_touch [get_cells $dont_touch_cells]
set_dont_touch [get_nets $tie_nets]
puts "spares: $created cells in [llength $centres] clusters"
