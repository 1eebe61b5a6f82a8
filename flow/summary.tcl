# Abeam-CAL stage summary

# Write a stage's key figures to reports/STAGE_summary.txt and print them
# Setup is read at the slow corner and hold at the fast one, in the mode whose constraints are loaded.
proc stage_summary {stage {extra {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create cells 0 slvt 0 scan_flops 0 clock_gates 0 buffers 0 clock_cells 0 fill 0 taps 0]
    set cell_area 0.0
    set fixed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set fixed_area [expr {$fixed_area + $area}]
            continue
        }
        switch -- [$master getType] {
            CORE_WELLTAP - ENDCAP - CORE_ENDCAP {
                dict incr counts taps
                set fixed_area [expr {$fixed_area + $area}]
                continue
            }
            CORE_SPACER {
                dict incr counts fill
                continue
            }
        }
        dict incr counts cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL $name]} { dict incr counts slvt }
        if {[string match SDFH* $name]} { dict incr counts scan_flops }
        if {[string match ICG* $name]} { dict incr counts clock_gates }
        if {[string match BUF* $name]} {
            dict incr counts buffers
        }
        if {[regexp {^(BUF|INV)} $name]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    dict incr counts clock_cells
                }
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

    set figures [dict create \
        setup_wns_ps [format %.1f [sta::worst_slack -max -corner slow]] \
        setup_tns_ps [format %.1f [sta::total_negative_slack -max -corner slow]] \
        hold_wns_ps [format %.1f [sta::worst_slack -min -corner fast]] \
        hold_tns_ps [format %.1f [sta::total_negative_slack -min -corner fast]]]
    set figures [dict merge $figures $counts]
    dict set figures slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
    dict set figures cell_area_um2 [format %.1f $cell_area]
    dict set figures utilization_pct [format %.2f [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
    set figures [dict merge $figures $extra]

    set reports $::env(FLOW_OUT)/reports
    file mkdir $reports
    set file [open $reports/${stage}_summary.txt w]
    dict for {key value} $figures {
        puts $file [format "%-20s %s" $key $value]
    }
    close $file
    puts "$stage summary:"
    dict for {key value} $figures {
        puts [format "  %-20s %s" $key $value]
    }
    return $figures
}

# Find the registers on the ports' paths: those that the inputs reach, and those that reach the outputs
# Names are the timer's, as clock_figures compares them with its clock pins.
proc port_registers {patterns} {
    set ports [get_ports $patterns]
    set inputs [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]
    set outputs [lmap port $ports { expr {[get_property $port direction] eq "output" ? $port : [continue]} }]
    set cells {}
    if {[llength $inputs]} {
        lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
    }
    if {[llength $outputs]} {
        lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
    }
    set found {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$name eq "" || [get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]
            || ![llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]]} {
            continue
        }
        dict set found $name 1
    }
    dict keys $found
}

# Measure each clock's register latencies, skew and the port registers' distance from the mean
# Latencies are midway between early and late, read by the helper that the constraints source for
# at_mean_arrival, so that they are the ones the port budgets count from.
proc clock_figures {ports} {
    set port_pins {}
    foreach name [port_registers $ports] {
        dict set port_pins $name/CLK 1
    }
    set figures {}
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set pins [dict filter $pins script {pin time} {
                expr {![[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]}
            }]
            set times [dict values $pins]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set offset 0.0
            dict for {pin time} $pins {
                if {[dict exists $port_pins [get_full_name $pin]]} {
                    set offset [expr {max($offset, abs($time - $mean))}]
                }
            }
            dict set figures ${clock}_${corner}_latency_ps [format "%.1f-%.1f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
            dict set figures ${clock}_${corner}_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
            dict set figures ${clock}_${corner}_port_offset_ps [format %.1f $offset]
        }
    }
    return $figures
}

# Find the worst slew at the SE pins, in ps
# Call it with scan_en free of its case analysis, since the timer gives the nets behind a constant no slew.
proc scan_enable_slew {} {
    set worst 0.0
    foreach pin [get_pins */SE] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    format %.1f $worst
}
