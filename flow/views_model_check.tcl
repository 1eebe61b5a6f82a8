# Abeam-CAL timing model read-back of one corner

source flow/settings.tcl
source flow/views.tcl
source flow/views_readback.tcl
set corner $::env(VIEW_CORNER)
set model [view_input VIEW_MODEL $views/${block_name}_$corner.lib]
set interface [view_input VIEW_INTERFACE doc/interface.rst]
set constraints [view_input VIEW_CONSTRAINTS constraints/func.sdc]
set flat_report [view_input VIEW_NETLIST_REPORT $::env(FLOW_OUT)/reports/views_netlist_${corner}_func.txt]
set reports $::env(FLOW_OUT)/reports
set report [view_input VIEW_REPORT $reports/views_model_$corner.txt]
set faults {}

# Read this corner's cells, for the drivers of the budgets, and the model
foreach vt $vt_flavours {
    foreach group $liberty_groups {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
    }
}
if {[catch { read_liberty $model } message]} {
    error "views: cannot read $model: $message"
}
set cells [get_lib_cells */$block_name]
if {[llength $cells] != 1} {
    error "views: $model holds [llength $cells] cells $block_name, not one"
}
set ports {}
foreach lib_pin [get_lib_pins -of_objects [lindex $cells 0]] {
    dict set ports [get_name $lib_pin] [get_property $lib_pin direction]
}

# List the model's arcs from its text: {pin {related_pin timing_type} ...}
set arcs {}
set pin ""
set related ""
foreach line [split [read_text $model] \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin]} {
        set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        if {$pin eq "" || $related eq ""} {
            error "views: cannot read the arc at '[string trim $line]' in $model"
        }
        dict lappend arcs $pin [list $related $type]
    }
}
puts "views: read $model, [dict size $ports] pins, [llength [concat {*}[dict values $arcs]]] arcs"

# Read the budgets, the interface's clocks and the flat timing of the netlist
set budgets [read_budgets $constraints $ports]
set by_port [budgets_by_port $budgets]
lassign [interface_bits [read_port_table $interface] [dict keys $ports] $model] table table_faults
lappend faults {*}$table_faults
set flat_figures [read_figures $flat_report]
set flat {}
foreach {key value} $flat_figures {
    if {$key eq "port"} {
        lassign $value name setup hold
        dict set flat $name [list $setup $hold]
    }
}
if {[dict size $flat] != [dict size $ports]} {
    error "views: $flat_report has the slack of [dict size $flat] ports, not [dict size $ports]"
}

# Check each port's arcs against the interface's clock and the budgets
# An input with a budget needs setup and hold arcs to its clock, an output a clock-to-output arc.
# A port that the netlist does not time needs none, and is listed as unused. An arc from another
# port must be combinational and bounded by an exception between the two ports.
set unused {}
set clocks [dict keys [dict get $budgets clocks]]
foreach bit $table {
    lassign $bit name edge direction clock
    set own {}
    foreach arc [expr {[dict exists $arcs $name] ? [lsort -unique [dict get $arcs $name]] : {}}] {
        lassign $arc from type
        if {$from in $clocks || $from eq $name} {
            lappend own $arc
            continue
        }
        set bounded [lsearch -all -inline -exact -index 0 [dict get $budgets exceptions] set_max_delay]
        set bounded [lmap exception $bounded { if {$from ni [lindex $exception 2] || $name ni [lindex $exception 3]} continue; set exception }]
        if {$type ne "combinational" || ![llength $bounded]} {
            lappend faults "port $name has a $type arc from $from, which no exception between the ports bounds"
        }
    }
    set related [lsort -unique [lmap arc $own { lindex $arc 0 }]]
    set types [lsort -unique [lmap arc $own { lindex $arc 1 }]]
    set timed [expr {[lindex [dict get $flat $name] 0] ne "INF" || [lindex [dict get $flat $name] 1] ne "INF"}]
    if {$clock in {-- async}} {
        if {[dict exists $by_port $name]} {
            lappend faults "port $name has a budget in $constraints, but the interface gives it no clock"
        }
        if {$clock eq "--" && [llength $related] && $related ne [list $name]} {
            lappend faults "port $name has arcs to {$related}, but the interface gives it no clock"
        }
        continue
    }
    if {![dict exists $by_port $name]} {
        lappend faults "port $name on $clock has no budget in $constraints"
    } elseif {[lindex [dict get $by_port $name] 0] ne $clock} {
        lappend faults "port $name has its budget on [lindex [dict get $by_port $name] 0] in $constraints and on $clock in the interface"
    }
    set wanted [expr {$direction eq "input" ? {hold_rising setup_rising} : {rising_edge}}]
    if {!$timed && ![llength $own]} {
        lappend unused $name
    } elseif {$related ne [list $clock] || $types ne $wanted} {
        lappend faults "port $name has the arcs {$own}, not {$wanted} to $clock"
    }
}

# Link the model into a wrapper with every port
set widths {}
dict for {name direction} $ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict set widths $base [expr {max($index + 1, [dict exists $widths $base] ? [dict get $widths $base] : 0)}]
        dict set directions $base $direction
    } else {
        dict set widths $name 0
        dict set directions $name $direction
    }
}
set wrapper [file rootname $report]_wrapper.v
set file [open $wrapper w]
puts $file "module views_wrapper ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    puts $file "  [dict get $directions $name] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $file "  $block_name u_block ([join [lmap name [dict keys $widths] { string cat . $name ( $name ) }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design views_wrapper
file delete $wrapper

# Apply the clocks, drivers, loads and case values of the constraints
dict for {clock values} [dict get $budgets clocks] {
    lassign $values period setup hold port
    create_clock -name $clock -period $period [get_ports $port]
    set_propagated_clock [get_clocks $clock]
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold $hold [get_clocks $clock]
}
dict for {port driver} [dict get $budgets drivers] {
    set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] [get_ports $port]
}
dict for {port load} [dict get $budgets loads] {
    set_load $load [get_ports $port]
}
dict for {port value} [dict get $budgets cases] {
    set_case_analysis $value [get_ports $port]
}

# Count the budgets from the reference register's clock arrival in the netlist
# The model's arcs count from the block's clock pin, and the budgets from the mean arrival at its registers.
# Launch takes the late arrival and capture the early one, as the flat timing does.
set arrivals {}
foreach clock [dict keys [dict get $budgets clocks]] {
    dict set arrivals $clock [list [figure $flat_figures ${clock}_reference_early_ps $flat_report] \
        [figure $flat_figures ${clock}_reference_late_ps $flat_report]]
}
dict for {port budget} $by_port {
    lassign $budget clock sides reference
    if {$reference ne "mean"} {
        lappend faults "the budget of $port counts from $reference, not from the mean clock arrival"
        continue
    }
    lassign [dict get $arrivals $clock] early late
    foreach {side value} $sides {
        if {[dict get $ports $port] eq "input"} {
            set_input_delay -clock $clock -$side [expr {$value + ($side eq "max" ? $late : $early)}] [get_ports $port]
        } else {
            set_output_delay -clock $clock -$side [expr {$value - ($side eq "max" ? $early : $late)}] [get_ports $port]
        }
    }
}

# Compare each budget's slack on the model with the netlist's
# An input's checks are at the model's pin, an output's at the port. The netlist's slack at an output
# that ends an exception between ports holds that path too, so it is not compared.
set bounded_ends [concat {*}[lmap exception [dict get $budgets exceptions] { lindex $exception 3 }]]
set worst {}
set differences {}
dict for {port budget} $by_port {
    if {$port in $unused} {
        continue
    }
    set object [expr {[dict get $ports $port] eq "input" ? [get_pins u_block/$port] : [get_ports $port]}]
    set group [regsub {\[\d+\]$} $port {}]
    foreach {check property index} {setup slack_max 0 hold slack_min 1} {
        set slack [get_property $object $property]
        set netlist [lindex [dict get $flat $port] $index]
        if {$slack eq "INF"} {
            lappend faults "$port has a $check budget, but the model does not time it"
            continue
        }
        if {$slack < 0} {
            lappend faults [format "%s misses its %s budget by %.1f ps on the model" $port $check [expr {-$slack}]]
        }
        if {![dict exists $worst $group $check] || $slack < [dict get $worst $group $check]} {
            dict set worst $group $check $slack
        }
        if {$netlist ne "INF" && $port ni $bounded_ends} {
            set difference [expr {$slack - $netlist}]
            if {![dict exists $differences $check] || $difference > [lindex [dict get $differences $check] 1]} {
                dict set differences $check [list $port $difference]
            }
        }
    }
}

# Check each combinational arc against its exception
# The bound is from pin to pin with the output's budget on top, so the arc alone must fit between them.
set bounds {}
foreach exception [dict get $budgets exceptions] {
    lassign $exception command flags from to value
    if {$command ne "set_max_delay" || ![llength $from] || ![llength $to]} {
        continue
    }
    foreach start $from {
        foreach end $to {
            if {[lsearch -exact [dict get $arcs $end] [list $start combinational]] < 0} {
                continue
            }
            with_output_to_variable text { report_dcalc -from u_block/$start -to u_block/$end -max }
            set delays [lmap {match delay} [regexp -all -inline {Delay = ([0-9.]+)} $text] { set delay }]
            if {![llength $delays]} {
                error "views: cannot time the arc from $start to $end in the model"
            }
            set slack [expr {$value - [dict get [lindex [dict get $by_port $end] 1] max] - [tcl::mathfunc::max {*}$delays]}]
            if {$slack < 0} {
                lappend faults [format "the arc from %s to %s misses its bound of %.0f ps by %.1f ps" $start $end $value [expr {-$slack}]]
            }
            if {![dict exists $bounds $start] || $slack < [lindex [dict get $bounds $start] 1]} {
                dict set bounds $start [list $end $slack $value]
            }
        }
    }
}
dict for {start bound} $bounds {
    lassign $bound end slack value
    puts [format "views: arcs from %s to the ports of its %.0f ps bound, worst %.1f ps of slack at %s" $start $value $slack $end]
}

# Time the clock-to-output arc from an ideal clock edge into the port budgets' 4 fF
set output_pin cx_valid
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

# Check that this corner is faster than the slower one's model
# A model written with both corners loaded carries the slow clock-to-output at the fast corner too.
if {[info exists ::env(VIEW_SLOWER)]} {
    set slower_report $reports/views_model_$::env(VIEW_SLOWER).txt
    set slower [read_figures $slower_report]
    foreach side {late early} {
        set own [format %.1f [set $side]]
        set other [figure $slower clk_to_${output_pin}_${side}_ps $slower_report]
        if {$own >= $other} {
            lappend faults "$corner $side clk to $output_pin of $own ps is no faster than $other ps at $::env(VIEW_SLOWER)"
        } else {
            puts "views: $side clk to $output_pin $own ps at $corner against $other ps at $::env(VIEW_SLOWER)"
        }
    }
}

stop_on_faults $faults "model read-back"

# Write the figures
set figures [list cell $block_name pins [dict size $ports] arcs [llength [concat {*}[dict values $arcs]]] \
    clk_to_${output_pin}_late_ps [format %.1f $late] clk_to_${output_pin}_early_ps [format %.1f $early] unused [expr {[llength $unused] ? [join $unused " "] : "none"}]]
dict for {group checks} $worst {
    dict for {check slack} $checks {
        lappend figures ${group}_${check}_ps [format %.1f $slack]
        puts [format "    %-14s worst %-5s slack %8.1f ps" $group $check $slack]
    }
}
dict for {check largest} $differences {
    lassign $largest port difference
    lappend figures model_over_netlist_${check}_ps [format "%.1f %s" $difference $port]
    puts [format "views: the model's %s slack is at most %.1f ps above the netlist's, at %s" $check $difference $port]
}
write_figures $report $figures
puts [format "views: read back %s, %d pins, every arc on the clock of the interface, every budget of %s met, unused inputs: %s, clk to %s late %.1f ps, early %.1f ps" \
    $model [dict size $ports] $constraints [expr {[llength $unused] ? [join $unused " "] : "none"}] $output_pin $late $early]
