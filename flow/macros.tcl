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

# Cut the rows out of a strip, keeping the parts either side
proc cut_rows_between {left right} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set left [expr {round($left * $dbu)}]
    set right [expr {round($right * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $left || [$box xMin] >= $right} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        lassign [$row getOrigin] x y
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set count [$row getSiteCount]
        set left_count [expr {max(0, ($left - $x) / $spacing)}]
        set right_first [expr {max(0, ($right - $x + $spacing - 1) / $spacing)}]
        odb::dbRow_destroy $row
        if {$left_count > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left_count $spacing
        }
        if {$right_first < $count} {
            odb::dbRow_create $block ${name}_east $site [expr {$x + $right_first * $spacing}] $y $orient HORIZONTAL \
                [expr {$count - $right_first}] $spacing
        }
    }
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

    # Keep cells and taps out of the pin channel
    # The rows are cut as well as blocked, because the taps would otherwise be placed
    # in the channel and a hard blockage over fixed cells fails the legality check.
    set channel_left [expr {$west - $macro_channel}]
    create_blockage -region [list $channel_left $core_bottom $west $core_top]
    cut_rows_between $channel_left $west
    set east $channel_left
}
