# Abeam-CAL LEF and Liberty pin read-back of one corner

source flow/views.tcl
source flow/views_readback.tcl
set corner $::env(VIEW_CORNER)
set lef [view_input VIEW_LEF $views/$block_name.lef]
set pin_file [view_input VIEW_PINS $views/${block_name}_pins.txt]
set interface [view_input VIEW_INTERFACE doc/interface.rst]
set def [view_input VIEW_DEF $::env(FLOW_OUT)/final.def]
set model [view_input VIEW_MODEL $views/${block_name}_$corner.lib]
set report [view_input VIEW_REPORT $::env(FLOW_OUT)/reports/views_pins_$corner.txt]

# Read the kit's technology and the abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {[catch { read_lef $lef } message]} {
    error "views: cannot read $lef: $message"
}
set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL"} {
    error "views: no macro $block_name in $lef"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "views: read %s, macro %s of %.3f x %.3f um" $lef $block_name [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

# Read the pin file and the port table of the interface
set pins [read_pin_file $pin_file]
set expected {}
foreach pin $pins {
    lassign $pin name direction edge layer
    dict set expected $name [list $direction $edge $layer]
}
set rows [read_port_table $interface]
lassign [interface_bits $rows [dict keys $expected] $pin_file] table faults
puts "views: read $pin_file, [llength $pins] pins, and the port table of $interface, [llength $rows] rows, [llength $table] bits"

# Find the edge that a pin shape touches
proc shape_edge {box width height} {
    if {[$box xMin] == 0} { return west }
    if {[$box xMax] == $width} { return east }
    if {[$box yMax] == $height} { return north }
    if {[$box yMin] == 0} { return south }
    return none
}

# Check each signal pin against the pin file
set signal_pins 0
set supply {}
set along {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    set centres {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [shape_edge $box $width $height] [[$box getTechLayer] getName]]
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply $name [list [$mterm getSigType] [lsort -unique [lmap shape $shapes { lindex $shape 1 }]] [llength $shapes]]
        continue
    }
    incr signal_pins
    set direction [string tolower [$mterm getIoType]]
    if {![dict exists $expected $name]} {
        lappend faults "pin $name is not in the pin file"
        continue
    }
    lassign [dict get $expected $name] file_direction file_edge file_layer
    if {[lsort -unique $shapes] ne [list [list $file_edge $file_layer]]} {
        lappend faults "pin $name has {[lsort -unique $shapes]} where the pin file has {$file_edge $file_layer}"
    }
    if {$direction ne $file_direction} {
        lappend faults "pin $name is $direction where the pin file has $file_direction"
    }
    lassign $centres x y
    dict lappend along [lindex $shapes 0 0] [list $name [expr {[lindex $shapes 0 0] in {west east} ? -$y : $x}]]
}
if {$signal_pins != [dict size $expected]} {
    lappend faults "$signal_pins signal pins against [dict size $expected] in the pin file"
}

# Check the order along each edge: west and east from north to south, north and south from west to east
set counts {}
foreach edge {west north east south} {
    set in_lef [lmap pin [lsort -integer -index 1 [expr {[dict exists $along $edge] ? [dict get $along $edge] : {}}]] { lindex $pin 0 }]
    set in_file [lmap pin $pins { if {[lindex $pin 2] ne $edge} continue; lindex $pin 0 }]
    set in_table [lmap bit $table { if {[lindex $bit 1] ne $edge} continue; lindex $bit 0 }]
    lappend counts $edge [llength $in_lef]
    for {set index 0} {$index < [llength $in_lef]} {incr index} {
        if {[lindex $in_lef $index] ne [lindex $in_file $index]} {
            lappend faults "$edge pin [lindex $in_lef $index] is number [expr {$index + 1}] along the edge in the LEF, where the pin file has [lindex $in_file $index]"
            break
        }
    }
    if {[lsort $in_lef] ne [lsort $in_table]} {
        lappend faults "the $edge edge holds [llength $in_lef] pins in the LEF and [llength $in_table] in the interface table"
    }

    # The interface gives the order of the west edge alone
    if {$edge eq "west" && $in_lef ne $in_table} {
        set index [lsearch -exact -not [lmap lef_pin $in_lef table_pin $in_table { expr {$lef_pin eq $table_pin} }] 1]
        lappend faults "west pin [lindex $in_lef $index] is number [expr {$index + 1}] from the north in the LEF, where the interface table has [lindex $in_table $index]"
    }
}

# Check directions against the interface table
foreach bit $table {
    lassign $bit name edge direction clock
    if {[dict exists $expected $name] && [lindex [dict get $expected $name] 0] ne $direction} {
        lappend faults "pin $name is [lindex [dict get $expected $name] 0] in the pin file and $direction in the interface table"
    }
}

# Check the supply pins are the M8 and M9 straps
foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supply $name]} {
        lappend faults "no supply pin $name"
        continue
    }
    lassign [dict get $supply $name] use layers count
    if {$use ne $type || $layers ne {M8 M9}} {
        lappend faults "supply pin $name is $use on $layers"
    }
}

# Check the obstructions stay at M7 and below
set top_obstruction 0
foreach box [$master getObstructions] {
    set top_obstruction [expr {max($top_obstruction, [[$box getTechLayer] getRoutingLevel])}]
}
if {$top_obstruction > 7} {
    lappend faults "obstructions reach M$top_obstruction"
}

# Check the SIZE against the die of the DEF
set file [open $def]
set die {}
set units 0
while {[gets $file line] >= 0 && ![string match COMPONENTS* $line]} {
    regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
    }
}
close $file
if {![llength $die] || !$units} {
    error "views: cannot read the die of $def"
}
lassign $die x0 y0 x1 y1
set die_width [expr {($x1 - $x0) / double($units)}]
set die_height [expr {($y1 - $y0) / double($units)}]
if {$x0 != 0 || $y0 != 0 || abs($die_width - $width / double($dbu)) > 1e-6 || abs($die_height - $height / double($dbu)) > 1e-6} {
    lappend faults [format "SIZE %.3f BY %.3f against the die of %s, (%s %s) to (%s %s) at %s a micron" \
        [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $def $x0 $y0 $x1 $y1 $units]
}

# Read the timing model alone
# A second model of the same cell in the session would take its pins from the first.
if {[catch { read_liberty $model } message]} {
    error "views: cannot read $model: $message"
}
set file [open $model]
set head [read $file 4096]
close $file
if {![regexp -line {^\s*library\s*\(\s*"?([^)"\s]+)"?\s*\)} $head -> library]} {
    error "views: cannot read the library name of $model"
}
set cells [get_lib_cells $library/*]
if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $block_name} {
    error "views: $model holds the cells {[lmap cell $cells { get_name $cell }]}, not $block_name alone"
}

# Check its pins against the pin file
set model_pins {}
foreach lib_pin [get_lib_pins -of_objects [lindex $cells 0]] {
    dict set model_pins [get_name $lib_pin] [get_property $lib_pin direction]
}
dict for {name direction} $model_pins {
    if {![dict exists $expected $name]} {
        lappend faults "pin $name of $model is not in the pin file"
    } elseif {$direction ne [lindex [dict get $expected $name] 0]} {
        lappend faults "pin $name is $direction in $model and [lindex [dict get $expected $name] 0] in the pin file"
    }
}
foreach name [dict keys $expected] {
    if {![dict exists $model_pins $name]} {
        lappend faults "pin $name of the pin file is not in $model"
    }
}
puts "views: read $model, cell $block_name with [dict size $model_pins] pins"

stop_on_faults $faults "pin read-back"
lassign [dict get $supply VDD] use layers vdd_shapes
lassign [dict get $supply VSS] use layers vss_shapes
write_figures $report [list lef $lef size_um [format "%.3f %.3f" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]] \
    signal_pins $signal_pins pins_per_edge $counts vdd_shapes $vdd_shapes vss_shapes $vss_shapes top_obstruction M$top_obstruction \
    model $model interface_rows [llength $rows]]
puts [format "views: read back %s, %.3f x %.3f um as the die, %d signal pins (%s) with the edges, layers, directions and order of the pin file and the interface table, VDD (%d shapes) and VSS (%d shapes) on M8 and M9, obstructions up to M%d, the same pins in %s" \
    $lef [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $signal_pins [join $counts " "] $vdd_shapes $vss_shapes $top_obstruction $model]
