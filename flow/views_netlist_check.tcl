# Abeam-CAL netlist, parasitics and constraints read-back of one corner and mode

source flow/settings.tcl
source flow/views.tcl
source flow/views_readback.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set netlist [view_input VIEW_NETLIST $views/$block_name.v]
set pg_netlist [view_input VIEW_PG_NETLIST $views/${block_name}_pg.v]
set lef [view_input VIEW_LEF $views/$block_name.lef]
set spef [view_input VIEW_SPEF $views/${block_name}_$corner.spef]
set sdc [view_input VIEW_SDC $views/${block_name}_$mode.sdc]
set constraints [view_input VIEW_CONSTRAINTS constraints/$mode.sdc]
set report [view_input VIEW_REPORT $::env(FLOW_OUT)/reports/views_netlist_${corner}_$mode.txt]
set faults {}

# Read the kit's cells and the SRAMs at this corner
foreach vt $vt_flavours {
    foreach group $liberty_groups {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
    }
}
foreach macro $sram_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Link the netlist, refusing a cell that no library holds
if {[catch { read_verilog $netlist } message]} {
    error "views: cannot read $netlist: $message"
}
with_output_to_variable text { set linked [link_design -no_black_boxes $block_name] }
foreach line [split $text \n] {
    if {[string match {\[WARNING*} $line] || [string match {\[ERROR*} $line]} {
        puts "views: link: $line"
    }
}
if {$linked != 1} {
    error "views: $netlist does not link: unresolved cells"
}
set cells [get_cells *]
set macros [llength [lsearch -all -inline -glob [lmap cell $cells { get_property [get_property $cell liberty_cell] name }] fakeram*]]
puts "views: linked $netlist, [llength $cells] cells with $macros SRAMs"

# Check its ports against the LEF
lassign [read_lef_pins $lef $block_name] lef_pins size
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
dict for {name pin} $lef_pins {
    lassign $pin direction use
    if {$use in {POWER GROUND}} {
        continue
    }
    if {![dict exists $ports $name]} {
        lappend faults "pin $name of the LEF is not a port of $netlist"
    } elseif {[dict get $ports $name] ne [string tolower $direction]} {
        lappend faults "port $name is [dict get $ports $name] in $netlist and [string tolower $direction] in the LEF"
    }
}
foreach name [dict keys $ports] {
    if {![dict exists $lef_pins $name]} {
        lappend faults "port $name of $netlist is not a pin of the LEF"
    }
}

# Check the ports of the netlist with supplies, which are declared before its first wire
set file [open $pg_netlist]
set declared {}
while {[gets $file line] >= 0 && ![regexp {^\s*wire\s} $line]} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
        if {$high eq ""} {
            dict set declared $name $direction
        } else {
            for {set index $low} {$index <= $high} {incr index} {
                dict set declared "$name\[$index\]" $direction
            }
        }
    }
}
close $file
if {[lsort [dict keys $declared]] ne [lsort [dict keys $lef_pins]]} {
    lappend faults "the ports of $pg_netlist differ from the pins of the LEF"
}
dict for {name direction} $declared {
    if {[dict exists $lef_pins $name] && $direction ne [string tolower [lindex [dict get $lef_pins $name] 0]]} {
        lappend faults "port $name is $direction in $pg_netlist and [string tolower [lindex [dict get $lef_pins $name] 0]] in the LEF"
    }
}
stop_on_faults $faults "netlist read-back"
puts "views: [dict size $ports] ports of $netlist and [dict size $declared] of $pg_netlist against [dict size $lef_pins] pins of the LEF"

# Read the parasitics, and count the driven nets that have none
if {[catch { read_spef $spef } message]} {
    error "views: cannot read $spef: $message"
}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] || ![regexp {Found (\d+) partially unannotated} $text -> partial]} {
    error "views: cannot read the parasitic annotation of $spef"
}
set missing {}
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+/\S+)\s*$} $line -> driver]} {
        set pin [get_pins $driver]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {[llength $loads] || [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
            lappend missing $driver
        }
    }
}
if {[llength $missing] || $partial} {
    lappend faults "[llength $missing] drivers with loads and $partial in part have no parasitics in $spef, first [lindex $missing 0]"
}
puts "views: read $spef, [expr {$unannotated - [llength $missing]}] drivers without parasitics drive nothing"

# Read the constraint view as the timer holds it, with no warning
if {[catch { with_output_to_variable text { read_sdc $sdc } } message]} {
    error "views: cannot read $sdc: $message"
}
foreach line [split $text \n] {
    if {[string match {\[WARNING*} $line] || [string match {\[ERROR*} $line]} {
        lappend faults "reading $sdc: $line"
    }
}

# Compare its budgets with those of the constraints
set view_budgets [read_budgets $sdc $ports]
set budgets [read_budgets $constraints $ports]
foreach key {clocks drivers loads cases derates} {
    if {[lsort -stride 2 [dict get $view_budgets $key]] ne [lsort -stride 2 [dict get $budgets $key]]} {
        lappend faults "the $key of $sdc differ from those of $constraints"
    }
}
if {[lsort [dict get $view_budgets exceptions]] ne [lsort [dict get $budgets exceptions]]} {
    lappend faults "the exceptions between ports of $sdc differ from those of $constraints"
}
set view_by_port [budgets_by_port $view_budgets]
set by_port [budgets_by_port $budgets]
set references {}
dict for {port budget} $by_port {
    lassign $budget clock sides reference
    if {![dict exists $view_by_port $port]} {
        lappend faults "$sdc has no budget on $port"
        continue
    }
    lassign [dict get $view_by_port $port] view_clock view_sides view_reference
    if {$view_clock ne $clock || [lsort -stride 2 $view_sides] ne [lsort -stride 2 $sides]} {
        lappend faults "$port has {$view_clock $view_sides} in $sdc and {$clock $sides} in $constraints"
    }

    # The budgets count from the mean clock arrival, which the view names as one register's clock pin
    if {$reference eq "mean"} {
        if {![string match pin:* $view_reference]} {
            lappend faults "the budget of $port in $sdc counts from $view_reference, not from a register"
        } else {
            dict set references $view_clock [string range $view_reference 4 end]
        }
    }
}
foreach port [dict keys $view_by_port] {
    if {![dict exists $by_port $port]} {
        lappend faults "$sdc has a budget on $port, which $constraints does not"
    }
}
puts "views: read $sdc, [dict size $view_by_port] ports with budgets and [llength [dict get $view_budgets exceptions]] exceptions between ports, as in $constraints"

# Time the reference registers, whose arrival stands for the mean arrival at the registers
set figures [list corner $corner mode $mode cells [llength $cells] srams $macros ports [dict size $ports] \
    drivers_without_load [expr {$unannotated - [llength $missing]}]]
dict for {clock pin_name} $references {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin] || ![get_property $pin is_register_clock]} {
        lappend faults "the reference $pin_name of clock $clock is no register clock pin"
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend figures ${clock}_reference $pin_name ${clock}_reference_early_ps [format %.2f $early] \
        ${clock}_reference_late_ps [format %.2f $late]
    puts [format "views: %s reaches %s at %.1f ps early and %.1f ps late" $clock $pin_name $early $late]
}

# Read the spread of the arrivals at the registers
with_output_to_variable text { report_clock_latency }
set clock ""
foreach line [split $text \n] {
    if {[regexp {^Clock (\w+)$} $line -> clock]} {
        set edge ""
    } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
    } elseif {$clock ne "" && $edge eq "rise" && [regexp {^\s*([0-9.]+)\s+([0-9.]+) latency$} $line -> low high]} {
        lappend figures ${clock}_latency_min_ps $low ${clock}_latency_max_ps $high
        puts "views: $clock reaches its registers and SRAMs from $low to $high ps"
    }
}
if {[llength [lsearch -all -glob $figures *_latency_min_ps]] != [dict size [dict get $budgets clocks]]} {
    error "views: cannot read the clock latencies of every clock"
}

# Keep the slack at every port for the model's read-back
foreach port [dict keys $ports] {
    set object [get_ports $port]
    lappend figures port "$port [get_property $object slack_max] [get_property $object slack_min]"
}

stop_on_faults $faults "netlist read-back"
write_figures $report $figures
puts "views: read back $netlist with $spef and $sdc at $corner, [llength $cells] cells, no unresolved cell, the ports of the LEF, budgets as in $constraints"
