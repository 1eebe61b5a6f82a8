# Abeam-CAL pin file

source flow/settings.tcl
source flow/views.tcl
read_db $::env(FLOW_OUT)/9_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find each signal pin's edge, layer and centre
set edge_rank {west 0 north 1 east 2 south 3}
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        error "views: port [$bterm getName] has [llength $bpins] pins"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set position [expr {-$y}]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set position [expr {-$y}]
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set position $x
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set position $x
    } else {
        error "views: port [$bterm getName] is on no edge of the die"
    }
    lappend rows [list [dict get $edge_rank $edge] $position [$bterm getName] [string tolower [$bterm getIoType]] \
        $edge [[$box getTechLayer] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Sort the pins by edge, then the west and east edges north to south and the others west to east
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

# Write the table
set path $views/${block_name}_pins.txt
set file [open $path w]
puts $file [format "# %s pins, die %.3f x %.3f um, pin centres in um from the lower left corner" $block_name \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $file [format "# %-20s %-9s %-6s %-6s %10s %10s" name direction edge layer x y]
set counts {}
foreach row $rows {
    lassign $row rank position name direction edge layer x y
    puts $file [format "  %-20s %-9s %-6s %-6s %10.3f %10.3f" $name $direction $edge $layer $x $y]
    dict incr counts $edge
}
close $file
mark_view $path

# Report the file with its pins per edge
set per_edge [join [lmap {edge count} $counts { list $edge $count }] ", "]
report_view $path ", [llength $rows] pins ($per_edge)"
