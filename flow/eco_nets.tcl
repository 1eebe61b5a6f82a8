# Abeam-CAL ECO net procedures

# Read a list of net names as the DEF writes them, one a line
proc read_net_names {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set names {}
    foreach line $lines {
        set name [string trim $line]
        if {$name ne "" && $name ni $names} {
            lappend names $name
        }
    }
    return $names
}

# Count a net's pins and the pieces of metal that hold them
# Shapes on one layer join where they touch or overlap, and a via joins its own shapes. A net is
# whole when all its pins lie on one piece.
proc pin_pieces {net} {
    set rects {}
    set pins {}
    set node 0
    foreach iterm [$net getITerms] {
        incr node
        lappend pins $node
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $node]
        }
    }
    foreach bterm [$net getBTerms] {
        incr node
        lappend pins $node
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $node]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shape [odb::dbShape]
        set walker [odb::dbWireShapeItr]
        $walker begin $wire
        while {[$walker next $shape]} {
            incr node
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    lappend rects [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $node]
                }
            } else {
                lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $node]
            }
        }
    }

    # Join touching shapes layer by layer
    for {set index 1} {$index <= $node} {incr index} {
        set parent($index) $index
    }
    set by_layer {}
    foreach rect $rects {
        dict lappend by_layer [lindex $rect 0] $rect
    }
    dict for {layer group} $by_layer {
        set count [llength $group]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $group $i] name x1 y1 x2 y2 a
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $group $j] name u1 v1 u2 v2 b
                if {$u1 <= $x2 && $x1 <= $u2 && $v1 <= $y2 && $y1 <= $v2} {
                    set a [eco_root parent $a]
                    set b [eco_root parent $b]
                    if {$a != $b} {
                        set parent($b) $a
                    }
                }
            }
        }
    }
    set pieces {}
    foreach pin $pins {
        dict set pieces [eco_root parent $pin] 1
    }
    list [llength $pins] [dict size $pieces]
}

# Find the root of a node in a union-find array
proc eco_root {array_name node} {
    upvar 1 $array_name parent
    while {$parent($node) != $node} {
        set parent($node) $parent($parent($node))
        set node $parent($node)
    }
    return $node
}
