# Abeam-CAL fill and final views

source flow/settings.tcl
source flow/corners.tcl
source flow/summary.tcl
read_db $::env(FLOW_OUT)/8_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Give the port registers' clock buffers the flavours that the routing stage chose
set file [open $reports/port_trim.tsv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "finish: no clock buffer $name to trim"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts "finish: $name is now $master"
}
close $file

# Fill every gap in the rows
filler_placement $fill_cells
check_placement -verbose

# Join the supply pins of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

source flow/final_checks.tcl
