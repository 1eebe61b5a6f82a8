# Abeam-CAL SRAM derate on a history macro arc

source flow/settings.tcl

# Time the slow corner alone on the extracted wires, as sign-off does
set corner_tags {slow SS}
source flow/corners.tcl
read_db $::env(DERATE_ODB)
read_spef -corner slow $::env(DERATE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# List the SRAMs that the constraints' query derates
set path $::env(DERATE_REPORT)
set report [open $path w]
set macros [get_cells -hierarchical -filter "is_memory == 1"]
puts $report "SRAM instances derated by the constraints' query: [llength $macros]"
foreach macro $macros {
    puts $report "  [get_full_name $macro] ([get_property $macro ref_name])"
}
close $report

# Report each history macro's read data arc, alone and on its latest and earliest paths
foreach macro $macros {
    set name [get_full_name $macro]
    if {![string match *hist* $name]} {
        continue
    }
    set clock_pin [get_pins $name/clk]
    set data_pin [get_pins $name/rd_out\[0\]]
    set report [open $path a]
    puts $report "\n$name clk to rd_out\[0\], Liberty arc at SS without derate"
    close $report
    report_dcalc -corner slow -from $clock_pin -to $data_pin -digits 1 >> $path
    set report [open $path a]
    puts $report "\n$name latest path through rd_out\[0\], with the late derate of 1.10 on the macro's arc"
    close $report
    report_checks -path_delay max -corner slow -through $data_pin -format full -digits 1 >> $path
    set report [open $path a]
    puts $report "\n$name earliest path through rd_out\[0\], with the early derate of 0.90 on the macro's arc"
    close $report
    report_checks -path_delay min -corner slow -through $data_pin -format full -digits 1 >> $path
}
puts "derate: $::env(DERATE_REPORT) written"
