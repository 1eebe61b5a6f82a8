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

# Give the cells of the Vt recovery and the port registers' clock buffers the flavours that the routing
# stage chose
foreach {swaps verbose} {vt_recovery 0 port_trim 1} {
    set file [open $reports/$swaps.tsv]
    gets $file
    set count 0
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "finish: no cell $name of $swaps.tsv"
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        if {[[$inst getMaster] getName] ne $master} {
            error "finish: $name did not take $master"
        }
        if {$verbose} {
            puts "finish: $name is now $master"
        }
        incr count
    }
    close $file
    puts "finish: $count cells take the flavours of $swaps.tsv"
}

# Fill every gap in the rows
filler_placement $fill_cells
check_placement -verbose

# Join the supply pins of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

source flow/final_checks.tcl
