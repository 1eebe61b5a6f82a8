# Abeam-CAL timing model read-back

source flow/views.tcl
set corner $::env(VIEW_CORNER)
set model $views/abeam_cal_$corner.lib
read_liberty $model

# Count the model's cells and pins
set cells [get_lib_cells abeam_cal_$corner/*]
if {[llength $cells] != 1} {
    error "views: $model holds [llength $cells] cells, not one"
}
set cell_name [get_name [lindex $cells 0]]
set pins [llength [get_lib_pins -of_objects [lindex $cells 0]]]

# Link the model into a one-instance wrapper
set output_pin cx_valid
set wrapper $::env(FLOW_OUT)/views_wrapper_$corner.v
set file [open $wrapper w]
puts $file "module views_wrapper (clk, $output_pin);"
puts $file "  input clk;"
puts $file "  output $output_pin;"
puts $file "  $cell_name u_block (.clk(clk), .$output_pin\($output_pin\));"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design views_wrapper
file delete $wrapper

# Time the clock-to-output arc from an ideal clock edge into the port budgets' 4 fF
set_load 4 [get_ports $output_pin]
proc arc_delays {min_max} {
    with_output_to_variable text { report_dcalc -from u_block/clk -to u_block/$::output_pin -$min_max }
    set delays [regexp -all -inline {Delay = ([0-9.]+)} $text]
    if {![llength $delays]} {
        error "views: no clock-to-output arc to $::output_pin in the model"
    }
    lmap {match delay} $delays { set delay }
}
set late [tcl::mathfunc::max {*}[arc_delays max]]
set early [tcl::mathfunc::min {*}[arc_delays min]]

# Write the figures
set figures [dict create cell $cell_name pins $pins \
    clk_to_${output_pin}_late_ps [format %.1f $late] clk_to_${output_pin}_early_ps [format %.1f $early]]
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
set path $reports/views_model_$corner.txt
set file [open $path w]
dict for {key value} $figures {
    puts $file [format "%-26s %s" $key $value]
}
close $file
puts [format "views: read back %s, cell %s, %d pins, clk to %s late %.1f ps, early %.1f ps" \
    $model $cell_name $pins $output_pin $late $early]

# Check that this corner is faster than the slower one's model
if {[info exists ::env(VIEW_SLOWER)]} {
    set file [open $reports/views_model_$::env(VIEW_SLOWER).txt]
    set slower [read $file]
    close $file
    foreach side {late early} {
        set own [dict get $figures clk_to_${output_pin}_${side}_ps]
        set other [dict get $slower clk_to_${output_pin}_${side}_ps]
        if {$own >= $other} {
            error "views: $corner $side clk to $output_pin of $own ps is no faster than $other ps at $::env(VIEW_SLOWER)"
        }
        puts "views: $side clk to $output_pin $own ps at $corner against $other ps at $::env(VIEW_SLOWER)"
    }
}
