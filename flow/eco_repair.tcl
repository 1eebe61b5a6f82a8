# Abeam-CAL ECO timing repair

source flow/settings.tcl
source flow/corners.tcl
source flow/summary.tcl
source flow/eco_common.tcl
read_db $::env(FLOW_OUT)/eco_2_place.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set before [cell_places]
set work $::env(FLOW_OUT)/eco

# Hold the release's cells in place and size, so that repair sizes only new cells and adds buffers
# Repair legalizes what it inserts, and that moved release cells off their frozen places unless locked.
set added {}
foreach name [read_names $work/added.txt] {
    dict set added $name 1
}
set held {}
set touchable {}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend touchable $inst
    }
}
estimate_parasitics -placement
puts [format "eco: before repair, setup %.1f ps at SS, hold %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# Repair the limits with scan_en free, so that its tree is seen
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
read_sdc $::env(SDC)

# Repair setup, and hold in both modes
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -few_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set shift_hold_slack [sta::worst_slack -min -corner fast]
read_sdc $::env(SDC)

foreach inst $touchable {
    $inst setDoNotTouch 0
}
unlock $held

# Legalize the new and resized cells with the others locked
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} {
        lappend free $inst
    }
}
set locked [lock_except $free]
detailed_placement
unlock $locked
check_placement -verbose

write_names $work/repaired.txt [lmap inst $free { $inst getName }]
estimate_parasitics -placement
stage_summary eco_repair [dict merge [cell_changes $before] [dict create shift_hold_wns_ps [format %.1f $shift_hold_slack]]]
write_db $::env(FLOW_OUT)/eco_3_repair.odb
