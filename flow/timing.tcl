# Abeam-CAL placed timing

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(FLOW_OUT)/5_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Report setup with ideal clocks
report_checks -path_delay max -group_path_count $timing_paths -endpoint_path_count 1 -format end > $reports/worst_endpoints.rpt
report_checks -path_delay max -group_path_count $timing_paths -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/worst_paths.rpt
report_checks -path_delay min -group_path_count $timing_paths -endpoint_path_count 1 -format end > $reports/hold_endpoints.rpt
report_clock_min_period > $reports/clock_period.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# Count cells, SLVT and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 slvt 0 flops 0 scan_flops 0 clock_gates 0 taps 0 buffers 0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_ENDCAP}} {
        dict incr counts taps
        set tap_area [expr {$tap_area + $area}]
    } else {
        dict incr counts cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL $name]} { dict incr counts slvt }
        if {[string match SDFH* $name]} { dict incr counts scan_flops }
        if {[string match DFF* $name]} { dict incr counts flops }
        if {[string match ICG* $name]} { dict incr counts clock_gates }
        if {[string match BUF* $name]} { dict incr counts buffers }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open $reports/summary.txt w]
puts $summary [format "wns_ps            %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps            %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps       %.1f" [sta::worst_slack -min]]
dict for {key value} $counts {
    puts $summary [format "%-17s %d" $key $value]
}
puts $summary [format "slvt_pct          %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "cell_area_um2     %.1f" $cell_area]
puts $summary [format "tap_area_um2      %.1f" $tap_area]
puts $summary [format "macro_area_um2    %.1f" $macro_area]
puts $summary [format "core_area_um2     %.1f" $core_area]
puts $summary [format "utilization_pct   %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary
puts [read [open $reports/summary.txt]]
