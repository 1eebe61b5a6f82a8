# Abeam-CAL SLVT share

source signoff/scripts/kit.tcl
set limit $::env(SLVT_MAX_PCT)
puts "slvt: read [read_netlist]"

# Count standard cells by threshold voltage
# The kit's SLVT cells end in _SL. Taps, fill, decap cells and SRAMs are not counted.
set cells 0
set by_vt [dict create L 0 R 0 SL 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr by_vt $vt
    } else {
        dict incr by_vt other
    }
}
if {$cells == 0} {
    error "slvt: the netlist has no standard cells"
}
dict for {vt count} $by_vt {
    puts [format "slvt: %-5s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}

# Compare with the limit
set percent [expr {100.0 * [dict get $by_vt SL] / $cells}]
puts [format "slvt: %.1f%% of %d standard cells are SLVT, limit %s%%" $percent $cells $limit]
if {$percent > $limit} {
    puts [format "slvt: FAIL, %.1f%% is above the limit of %s%%" $percent $limit]
    exit 1
}
puts "slvt: PASS"
