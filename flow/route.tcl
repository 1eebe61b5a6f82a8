# Abeam-CAL routing

source flow/settings.tcl
source flow/corners.tcl
source flow/summary.tcl
read_db $::env(FLOW_OUT)/7_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set reports $::env(FLOW_OUT)/reports
file mkdir $reports
set congestion $reports/congestion.rpt

# Count the overflowing gcell edges and tracks in a congestion report
proc overflow {report} {
    if {![file exists $report]} {
        return {0 0}
    }
    set edges 0
    set tracks 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {congestion:([0-9]+)} $line -> count]} {
            incr edges
            incr tracks $count
        }
    }
    close $file
    list $edges $tracks
}

# Route globally
# The route is kept even with overflow, so that the congestion report and the database show where.
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion -verbose
lassign [overflow $congestion] edges tracks
puts "route: global route overflow on $edges gcell edges, $tracks tracks"
estimate_parasitics -global_routing
puts [format "route: at global route, setup %.1f ps at SS, hold %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# Repair on the global routes, hold in both modes as after the tree
# scan_en is freed for repair_design, whose timer sees no slew on the scan enable tree while it is constant.
set cells_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
read_sdc $::env(SDC)
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set shift_hold_slack [sta::worst_slack -min -corner fast]
read_sdc $::env(SDC)
detailed_placement
check_placement -verbose
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
set repair_cells [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
lassign [overflow $congestion] edges tracks
estimate_parasitics -global_routing

# Repair antennas on the global routes
# Metal bridges do it alone, since the kit has no diode cell.
repair_antennas -jumper_only -ratio_margin 10
set antennas [check_antennas]

report_checks -path_delay max -corner slow -group_path_count $timing_paths -endpoint_path_count 1 -format end > $reports/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count $timing_paths -endpoint_path_count 1 -format end > $reports/groute_hold.rpt
set figures [stage_summary groute [dict create overflow_edges $edges overflow_tracks $tracks antenna_nets $antennas \
    repair_cells $repair_cells shift_hold_wns_ps [format %.1f $shift_hold_slack]]]
write_db $::env(FLOW_OUT)/8_groute.odb

# Route in detail only from a clean global route with timing nearly met
if {$edges > 0} {
    error "route: global route overflows on $edges gcell edges; see $congestion"
}
if {[dict get $figures setup_wns_ps] < $route_setup_floor} {
    error "route: setup misses by [dict get $figures setup_wns_ps] ps at global route"
}

# Route in detail
set_thread_count $::env(ROUTE_THREADS)
detailed_route -verbose 1
puts "route: [detailed_route_num_drvs] violations after detailed routing"

# Repair the hold misses that extraction shows on the routed nets
repair_routed_timing -setup_margin 0 -hold_margin $hold_margin_routed -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# Repair the limits of the scan enable tree on the extracted wires
unset_case_analysis [get_ports $scan_enable_port]
repair_routed_timing -skip_hold -setup_margin 0 -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
read_sdc $::env(SDC)

# Check the final wires afresh
detailed_route -check_only -output_drc $reports/route_drc.rpt
set violations [detailed_route_num_drvs]
set_thread_count $::env(LAYOUT_THREADS)
puts "route: $violations violations on the final wires"
set antennas [check_antennas -report_file $reports/antenna.rpt]

# Write the database before extraction, which drops the router's patches
write_db $::env(FLOW_OUT)/8_route.odb

# Time on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Trim the port registers' clocks on the extracted wires
source flow/port_trim.tcl

# Give slower Vt flavours to the cells with slack to spare on the extracted wires and the trimmed clocks,
# where the grade asks for it
if {$vt_recovery} {
    source flow/vt_recovery.tcl
} else {
    set file [open $reports/vt_recovery.tsv w]
    puts $file "instance\tmaster"
    close $file
}

report_checks -path_delay max -corner slow -group_path_count $timing_paths -endpoint_path_count 1 -format end > $reports/route_setup.rpt
report_checks -path_delay max -corner slow -group_path_count $timing_paths -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/route_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count $timing_paths -endpoint_path_count 1 -format end > $reports/route_hold.rpt
set figures [dict merge [dict create drc_violations $violations antenna_nets $antennas] [clock_figures $port_register_ports]]
if {$vt_recovery} {
    dict set figures vt_recovery_swaps [dict size $vt_swapped]
}

# Check the limits with scan_en free, so that its tree is seen
unset_case_analysis [get_ports $scan_enable_port]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
dict set figures scan_enable_slew_ps [scan_enable_slew]
read_sdc $::env(SDC)

# Read hold in scan shift too, with scan_en free as in the repair
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
dict set figures shift_hold_wns_ps [format %.1f [sta::worst_slack -min -corner fast]]
report_checks -path_delay min -corner fast -group_path_count $timing_paths -endpoint_path_count 1 -format end > $reports/route_shift_hold.rpt
read_sdc $::env(SDC)
stage_summary route $figures
