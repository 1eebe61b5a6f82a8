# Abeam-CAL ECO placement

source flow/settings.tcl
source flow/corners.tcl
source flow/summary.tcl
source flow/eco_common.tcl
read_db $::env(FLOW_OUT)/eco_1_logic.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set work $::env(FLOW_OUT)/eco
set added [lmap name [read_names $work/added.txt] { $block findInst $name }]
set before [cell_places]
foreach inst $added {
    dict unset before [$inst getName]
}

# Remove the fill, which left no room for the new cells
remove_fillers

# Start each new cell at the mean of its pins, or at the core's center without any
set core [$block getCoreArea]
set estimates [mean_locations $added]
foreach inst $added {
    if {[dict exists $estimates $inst]} {
        lassign [dict get $estimates $inst] x y
    } else {
        set x [expr {([$core xMin] + [$core xMax]) / 2}]
        set y [expr {([$core yMin] + [$core yMax]) / 2}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Legalize the new cells alone
set locked [lock_except $added]
detailed_placement
unlock $locked
check_placement -verbose

# Measure how far the new cells moved from their start
set dbu [$block getDbUnitsPerMicron]
set farthest 0.0
foreach inst $added {
    if {[dict exists $estimates $inst]} {
        lassign [dict get $estimates $inst] x y
        lassign [$inst getLocation] placed_x placed_y
        set farthest [expr {max($farthest, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu))}]
    }
}

estimate_parasitics -placement
stage_summary eco_place [dict merge [cell_changes $before] [dict create largest_shift_um [format %.1f $farthest]]]
write_db $::env(FLOW_OUT)/eco_2_place.odb
