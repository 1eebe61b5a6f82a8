# Abeam-CAL utilization check

source signoff/scripts/kit.tcl
set target $::env(UTILIZATION_PCT)
set tolerance $::env(UTILIZATION_TOLERANCE_PCT)
puts "utilization: read [read_layout]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cells, taps and SRAMs
# Fill and decap cells are left out.
set area [dict create cells 0.0 taps 0.0 srams 0.0 fill 0.0]
set counts [dict create cells 0 taps 0 srams 0 fill 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind cells
    if {[$master isBlock]} {
        set kind srams
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
        set kind taps
    } elseif {[physical_only $master]} {
        set kind fill
    }
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr counts $kind
}

# Measure the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
if {$core_area <= 0} {
    error "utilization: the layout has no core rows"
}
puts [format "utilization: core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] \
    [expr {[$core dy] / double($dbu)}] $core_area]
foreach kind {cells taps srams fill} {
    puts [format "utilization: %-5s %6d instances %10.1f um2" $kind [dict get $counts $kind] [dict get $area $kind]]
}

# Compare with the target
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area srams]}]
set percent [expr {100.0 * $used / $core_area}]
puts [format "utilization: %.2f%% of the core, target %s%% within %s points" $percent $target $tolerance]
if {abs($percent - $target) > $tolerance} {
    puts [format "utilization: FAIL, %.2f%% is off the target %s%% by more than %s points" $percent $target $tolerance]
    exit 1
}
puts "utilization: PASS"
