# Abeam-CAL SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find every macro instance by its master
set unplaced {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend unplaced [$inst getName]
    }
}

# Match each column's name patterns to exactly one macro
set columns {}
dict for {column patterns} $macro_columns {
    set names {}
    foreach pattern $patterns {
        set found [lsearch -all -inline -glob $unplaced $pattern]
        if {[llength $found] != 1} {
            error "macros: pattern $pattern matches [llength $found] macros: $found"
        }
        lappend names [lindex $found 0]
        set unplaced [lsearch -all -inline -not -exact $unplaced [lindex $found 0]]
    }
    dict set columns $column $names
}
if {[llength $unplaced]} {
    error "macros: no column for $unplaced"
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# Place the columns from the east edge inwards, each with a pin channel on its west side
set east $core_right
foreach column [lreverse [dict keys $columns]] {
    set names [dict get $columns $column]
    set width 0.0
    set height 0.0
    foreach name $names {
        lassign [macro_size $name] macro_width macro_height
        set width [expr {max($width, $macro_width)}]
        set height [expr {$height + $macro_height}]
    }
    set west [snap_down [expr {$east - $width}] $macro_x_step]

    # Spread the column from the core's top edge to its bottom edge
    set gap [expr {([llength $names] > 1) ? ($core_top - $core_bottom - $height) / ([llength $names] - 1) : 0}]
    if {$gap < 2 * $macro_halo} {
        error "macros: column $column is [format %.1f $height] um tall, too tall for the core"
    }
    set top $core_top
    set index 0
    foreach name $names {
        lassign [macro_size $name] macro_width macro_height
        if {$index == [llength $names] - 1} {
            set y [snap_up $core_bottom $macro_y_step]
        } else {
            set y [snap_down [expr {$top - $macro_height}] $macro_y_step]
        }
        [$block findInst $name] setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $west $y] -orientation $macro_orientation
        [$block findInst $name] setPlacementStatus FIRM
        puts [format "macros: %-24s column %-6s at %8.3f %8.3f %s" $name $column $west $y $macro_orientation]
        set top [expr {$y - $gap}]
        incr index
    }

    # Keep the placer out of the pin channel
    set channel_left [expr {$west - $macro_channel}]
    create_blockage -region [list $channel_left $core_bottom $west $core_top] -soft
    set east $channel_left
}
