# Abeam-CAL failing endpoints

source flow/settings.tcl

# Load the slow corner alone with extracted parasitics, as sign-off times each corner in a session of its own
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
    set corner_tags {slow SS}
}
source flow/corners.tcl
read_db $::env(SLACK_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Read the constraints as the flow leaves them after the tree
if {$::env(SLACK_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
# Take the extracted parasitics where they are given, ahead of the constraints, whose port delays count
# from the mean clock arrival that they measure, or else the estimate from the placement
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
    read_spef -corner slow $::env(SLACK_SPEF)
    puts "slack: parasitics of $::env(SLACK_SPEF)"
    read_sdc $::env(SDC)
} else {
    estimate_parasitics -placement
    read_sdc $::env(SDC)
}

# List each endpoint under the limit at SS, with its worst path's startpoint
set limit [expr {double($::env(SLACK_LIMIT_PS))}]
set out [open $::env(SLACK_TSV) w]
puts $out "slack_ps\tstartpoint\tendpoint\tendpoint_cell"
set count 0
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200000 -endpoint_path_count 1 -slack_max $limit] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end_pin [get_property $path_end endpoint]
    set end [get_full_name $end_pin]
    set cell ""
    if {[get_property $end_pin is_port] == 0} {
        set cell [get_property [$end_pin instance] ref_name]
    }
    puts $out [format "%.1f\t%s\t%s\t%s" [get_property $path_end slack] $start $end $cell]
    incr count
}
close $out
puts "slack: $count endpoints under $limit ps at SS written to $::env(SLACK_TSV)"
