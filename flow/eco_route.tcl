# Abeam-CAL ECO routing

source flow/settings.tcl
source flow/corners.tcl
source flow/summary.tcl
source flow/eco_common.tcl
read_db $::env(FLOW_OUT)/eco_3_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set reports $::env(FLOW_OUT)/reports
set work $::env(FLOW_OUT)/eco
set congestion $reports/eco_congestion.rpt
set before [cell_places]

# Find the nets whose pins changed or moved since the release
set release {}
set file [open $work/net_pins.tsv]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name pins
    dict set release $name $pins
}
close $file
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $release $name] || [dict get $release $name] ne [net_signature $net]} {
        lappend touched $net
    }
}

# Route the touched nets again from global routing up
global_route -start_incremental
set destroyed 0
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
puts "eco: [llength $touched] nets touched, $destroyed of them had wires"

# Check that each touched net with pins on two or more cells got guides
set unguided 0
foreach net $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        incr unguided
        puts "eco: no global route for [$net getName]"
    }
}
if {$unguided > 0} {
    error "eco: $unguided touched nets have no global route"
}

# Route in detail
set_thread_count $::env(ROUTE_THREADS)
detailed_route -verbose 1
puts "eco: [detailed_route_num_drvs] violations after detailed routing"

# Repair the hold misses and limits that extraction shows, where there are any
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set hold_slack [sta::worst_slack -min -corner fast]
unset_case_analysis [get_ports $scan_enable_port]
set limit_violations [sta::max_slew_violation_count]
read_sdc $::env(SDC)
puts [format "eco: routed hold %.1f ps at FF, %d slew violations with scan_en free" $hold_slack $limit_violations]
if {$hold_slack < 0} {
    repair_routed_timing -setup_margin 0 -hold_margin $hold_margin_routed -hold_args -hold_missed_only \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}
if {$limit_violations > 0} {
    unset_case_analysis [get_ports $scan_enable_port]
    repair_routed_timing -skip_hold -setup_margin 0 -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
    read_sdc $::env(SDC)
}

# Check the final wires afresh
detailed_route -check_only -output_drc $reports/eco_route_drc.rpt
set violations [detailed_route_num_drvs]
set_thread_count $::env(LAYOUT_THREADS)
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]

# Write the database before extraction, which drops the router's patches
write_db $::env(FLOW_OUT)/8_route.odb

# Time on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -corner slow -group_path_count $timing_paths -endpoint_path_count 1 -format end > $reports/eco_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count $timing_paths -endpoint_path_count 1 -format end > $reports/eco_route_hold.rpt
stage_summary eco_route [dict merge [cell_changes $before] [dict create nets_rerouted [llength $touched] \
    drc_violations $violations antenna_nets $antennas]]
