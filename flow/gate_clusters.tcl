# Abeam-CAL clock gate clusters

# Place each lane's clock gates together at the centre of its registers
# The tree above the gates then reaches one cluster a lane, and the wire from there to the gated
# registers lies below the gates, where it switches only while they are open.
set gate_cluster_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach prefix $gate_cluster_prefixes {
    set gates {}
    set sum_x 0
    set sum_y 0
    set registers 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "${prefix}*" $name]} {
            continue
        }
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set clock_net [[$inst findITerm CLK] getNet]
            if {$clock_net ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
                lappend gates $inst
            }
        } elseif {[$master isSequential] && ![$master isBlock]} {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr registers
        }
    }
    if {$registers == 0 || [llength $gates] == 0} {
        error "gate clusters: no registers or gates under $prefix"
    }
    set centre_x [expr {$sum_x / $registers}]
    set centre_y [expr {$sum_y / $registers}]

    # Stack the gates in a square around the centre
    set side [expr {int(ceil(sqrt([llength $gates])))}]
    set index 0
    foreach gate $gates {
        set column [expr {$index % $side - $side / 2}]
        set row [expr {$index / $side - $side / 2}]
        set width [[$gate getMaster] getWidth]
        $gate setLocation [expr {$centre_x + $column * 2 * $width}] [expr {$centre_y + $row * $gate_cluster_pitch}]
        $gate setPlacementStatus PLACED
        incr index
    }
    puts [format "gate clusters: %d gates of %s at (%.1f, %.1f) um, centre of %d registers" [llength $gates] $prefix \
        [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] $registers]
}
detailed_placement
foreach prefix $gate_cluster_prefixes {
    foreach inst [$block getInsts] {
        if {[string match "${prefix}*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}
