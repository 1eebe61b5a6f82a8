# Abeam-CAL idle and partial-load power against full load

if {[llength $argv] != 3} {
    puts "power: usage: tclsh power_ratios.tcl WORKLOAD_REPORT PARTIAL_REPORT IDLE_REPORT"
    exit 1
}

# Read the standard-cell power of each run
set power [dict create]
foreach run {workload partial idle} file $argv {
    if {![file readable $file]} {
        puts "power: FAIL, no report of the $run run at $file"
        exit 1
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line {^standard cells: ([0-9.eE+-]+) mW} $text -> value] || ![string is double -strict $value]} {
        puts "power: FAIL, no standard-cell figure in $file"
        exit 1
    }
    dict set power $run $value
    puts [format "power: %-8s %8.4f mW  %s" $run $value $file]
}
if {[dict get $power workload] <= 0} {
    puts "power: FAIL, the full load draws no power"
    exit 1
}

# Hold full load to the grade's bar
set failed 0
set bar [expr {[info exists ::env(FULL_MAX_MW)] ? $::env(FULL_MAX_MW) : ""}]
if {![string is double -strict $bar] || $bar <= 0} {
    puts "power: FAIL, no full-load bar in FULL_MAX_MW ('$bar')"
    exit 1
}
set full [dict get $power workload]
puts [format "power: full load %.4f mW, bar %s mW" $full $bar]
if {$full > $bar} {
    puts [format "power: FAIL, full load %.4f mW is above the bar of %s mW" $full $bar]
    set failed 1
}

# Compare each run with full load
foreach run {partial idle} limit [list $::env(PARTIAL_MAX_PCT) $::env(IDLE_MAX_PCT)] {
    set ratio [expr {100.0 * [dict get $power $run] / [dict get $power workload]}]
    puts [format "power: %s/full %.1f%%, limit %s%%" $run $ratio $limit]
    if {$ratio > $limit} {
        puts [format "power: FAIL, %s/full %.1f%% is above the limit of %s%%" $run $ratio $limit]
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts "power: PASS"
