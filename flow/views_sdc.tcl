# Abeam-CAL constraints of one mode

source flow/settings.tcl
source flow/corners.tcl
source flow/views.tcl
set mode $::env(VIEW_MODE)
read_db $::env(FLOW_OUT)/9_final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Write the constraints as the timer holds them
set path $views/${block_name}_$mode.sdc
write_sdc $path

# Drop the library from the driver lines, so that the file reads at either corner
# The timer names the first library that holds the driver, which is the slow one, and a session with
# only the fast libraries then refuses every set_driving_cell line.
set file [open $path]
set text [regsub -all -line {^(set_driving_cell) -library \S+ } [read $file] {\1 }]
close $file
set file [open $path w]
puts -nonewline $file $text
close $file
mark_view $path

# Count the main commands written
set counts {}
foreach line [split $text \n] {
    set command [lindex [split $line] 0]
    if {$command in {create_clock set_input_delay set_output_delay set_driving_cell set_load set_case_analysis}} {
        dict incr counts $command
    }
}
report_view $path ", [join [lmap {command count} $counts { list $command $count }] {, }]"
