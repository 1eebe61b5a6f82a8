# Abeam-CAL standard-cell power at TT

source signoff/scripts/kit.tcl
set run $::env(CHECK_RUN)
set activity [input_file CHECK_ACTIVITY]
set log [input_file CHECK_SIM_LOG]
set report_file $::env(CHECK_REPORT)

# Read the layout and the functional constraints
set layout [read_layout]
puts "power: $run, read $layout"
read_sdc [input_file CHECK_SDC]
set clock_period [format %g [get_property [get_clocks clk] period]]
puts "power: $run, clk period $clock_period ps from [input_file CHECK_SDC]"
source $platform/setRC.tcl
if {$::env(CHECK_SPEF) ne ""} {
    read_spef [input_file CHECK_SPEF]
    set parasitics "read from $::env(CHECK_SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
if {$::env(CHECK_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Find the window in the simulation log
set window {}
set file [open $log]
while {[gets $file line] >= 0} {
    if {[regexp {^power window: stim lines (\d+) to (\d+), (\d+) cycles, from (\d+) ps to (\d+) ps$} $line -> \
             first last cycles begin end]} {
        set window [list $first $last $cycles $begin $end]
    }
}
close $file
if {$window eq ""} {
    error "power: $log has no power window line"
}
lassign $window first last cycles begin end
puts "power: $run, stim lines $first to $last ($cycles cycles), $begin ps to $end ps"

# Read the activity of the window
# Each net's activity goes to every pin on it, since the simulator records nets and not cell pins.
read_vcd -nets -scope $::env(CHECK_SCOPE) -begin_time $begin -end_time $end $activity

# Count the pins that the activity reached
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated -1
foreach line [split $annotation \n] {
    if {[regexp {^unannotated\s+(\d+)$} $line -> count]} {
        set unannotated $count
    } elseif {[regexp {^(\S+)\s+(\d+)$} $line -> source count]} {
        incr annotated $count
    }
}
if {$unannotated < 0 || $annotated + $unannotated == 0} {
    error "power: no pin count in the annotation report: $annotation"
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]

# Report power by group
sta::redirect_string_begin
report_power -digits 4
set table [sta::redirect_string_end]
set groups [dict create]
foreach line [split $table \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> \
             group internal switching leakage total]} {
        dict set groups $group [list $internal $switching $leakage $total]
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
        error "power: no $group line in the power report"
    }
}

# Sum the standard cells, without the SRAMs
set cells {0.0 0.0 0.0 0.0}
foreach group {Sequential Combinational Clock} {
    set cells [lmap sum $cells value [dict get $groups $group] { expr {$sum + $value} }]
}
set cells_mw [lmap value $cells { expr {1000.0 * $value} }]
set macro_mw [expr {1000.0 * [lindex [dict get $groups Macro] 3]}]

# Write the report
set lines [list "Standard-cell power of abeam_cal at TT, run $run" \
    "" \
    "layout      $layout" \
    "parasitics  $parasitics" \
    "corner      TT (typical Liberty of the cells and SRAMs)" \
    "clocks      $::env(CHECK_CLOCKS), clk period $clock_period ps" \
    "activity    $activity" \
    "window      stim lines $first to $last, $cycles cycles, $begin ps to $end ps" \
    [format "annotated   %d of %d pins (%.1f%%)" $annotated [expr {$annotated + $unannotated}] $annotated_pct] \
    "" \
    [string trimright $table] \
    "" \
    [format "standard cells: %.4f mW (internal %.4f, switching %.4f, leakage %.4f)" [lindex $cells_mw 3] \
        {*}[lrange $cells_mw 0 2]] \
    [format "SRAM macros: %.4f mW, left out" $macro_mw]]
set file [open $report_file w]
puts $file [join $lines \n]
close $file
foreach line [lrange $lines end-1 end] {
    puts "power: $run, $line"
}

# Write each cell's power, for the table by unit
if {[info exists ::env(CHECK_CELLS)] && $::env(CHECK_CELLS) ne ""} {
    set file [open $::env(CHECK_CELLS) w]
    set count 0
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        puts $file "[get_full_name $inst]\t$master\t[join [sta::instance_power $inst [sta::cmd_corner]] \t]"
        incr count
    }
    close $file
    puts "power: $run, power of $count cells written to $::env(CHECK_CELLS)"
}

# Require activity on nearly every pin
set limit $::env(ANNOTATED_MIN_PCT)
puts [format "power: $run, activity on %.1f%% of pins, at least %s%% needed" $annotated_pct $limit]
if {$annotated_pct < $limit} {
    puts [format "power: FAIL, activity reached only %.1f%% of pins" $annotated_pct]
    exit 1
}
