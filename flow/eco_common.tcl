# Abeam-CAL ECO procedures

# Read a list of cell names, one a line
proc read_names {path} {
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}

# Write a list of cell names, one a line
proc write_names {path names} {
    set file [open $path w]
    puts $file [join $names \n]
    close $file
}

# Estimate where unplaced cells belong, each at the mean of the pins it connects to
# Placed pins count first. Cells joined only to other new cells take their estimates over a few passes.
# Nets of over 40 pins (resets, scan enable, clocks) are left out, since their pins are everywhere.
proc mean_locations {insts} {
    set estimates {}
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $insts {
            set x 0.0
            set y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {[$neighbour isPlaced]} {
                        set box [$neighbour getBBox]
                        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                        incr count
                    } elseif {[dict exists $estimates $neighbour]} {
                        lassign [dict get $estimates $neighbour] other_x other_y
                        set x [expr {$x + $other_x}]
                        set y [expr {$y + $other_y}]
                        incr count
                    }
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                    incr count
                }
            }
            if {$count > 0} {
                dict set estimates $inst [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
            }
        }
    }
    return $estimates
}

# Lock every placed cell but the given ones, and return those that were locked
proc lock_except {free} {
    set free_names {}
    foreach inst $free {
        dict set free_names [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free_names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# Set locked cells placed again
proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Record each cell's place and master, fill aside, to count what a step moved and resized
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

# Count the cells that a step added, removed, resized and moved, against cell_places from before it
proc cell_changes {before} {
    set changes [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0]
    set seen {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set name [$inst getName]
        dict set seen $name 1
        if {![dict exists $before $name]} {
            dict incr changes cells_added
            continue
        }
        lassign [dict get $before $name] x y master
        if {[[$inst getMaster] getName] ne $master} {
            dict incr changes cells_resized
        }
        if {[list {*}[$inst getLocation]] ne [list $x $y]} {
            dict incr changes cells_moved
        }
    }
    foreach name [dict keys $before] {
        if {![dict exists $seen $name]} {
            dict incr changes cells_removed
        }
    }
    return $changes
}

# Describe a net by its pins, with each cell's master, place and orientation
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    join [lsort $pins] ,
}
