# Abeam-CAL LEF abstract check

source flow/views.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/abeam_cal.lef
set master [[ord::get_db] findMaster abeam_cal]
if {$master eq "NULL"} {
    error "views: no macro abeam_cal in $views/abeam_cal.lef"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Read the pin file
set expected {}
set file [open $views/abeam_cal_pins.txt]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line name direction edge layer
    dict set expected $name [list $edge $layer]
}
close $file

# Find the edge that a pin shape touches
proc shape_edge {box width height} {
    if {[$box xMin] == 0} { return west }
    if {[$box xMax] == $width} { return east }
    if {[$box yMax] == $height} { return north }
    if {[$box yMin] == 0} { return south }
    return none
}

# Check each signal pin against the pin file
set faults {}
set signal_pins 0
set supply {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [shape_edge $box $width $height] [[$box getTechLayer] getName]]
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply $name [list [$mterm getSigType] [lsort -unique [lmap shape $shapes { lindex $shape 1 }]] [llength $shapes]]
        continue
    }
    incr signal_pins
    if {![dict exists $expected $name]} {
        lappend faults "pin $name is not in the pin file"
    } elseif {[lsort -unique $shapes] ne [list [dict get $expected $name]]} {
        lappend faults "pin $name has {[lsort -unique $shapes]} where the pin file has {[dict get $expected $name]}"
    }
}
if {$signal_pins != [dict size $expected]} {
    lappend faults "$signal_pins signal pins against [dict size $expected] in the pin file"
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

foreach fault $faults {
    puts "views: LEF fault: $fault"
}
if {[llength $faults]} {
    error "views: [llength $faults] faults in $views/abeam_cal.lef"
}
lassign [dict get $supply VDD] use layers vdd_shapes
lassign [dict get $supply VSS] use layers vss_shapes
puts [format "views: read back %s, %.3f x %.3f um, %d signal pins on the edges and layers of the pin file, VDD (%d shapes) and VSS (%d shapes) on M8 and M9, obstructions up to M%d" \
    $views/abeam_cal.lef [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $signal_pins $vdd_shapes $vss_shapes $top_obstruction]
