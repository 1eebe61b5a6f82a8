# Abeam-CAL final checks and views

# Sourced with the finished design loaded, by the finish stage and by an ECO's final stage.
set block [ord::get_db_block]
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Check that no row has a gap left
# Each row's sites must be covered by cells standing on it, or by a macro over it.
set covered {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict incr covered [$box yMin] [$box dx]
}
set gaps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set used [expr {[dict exists $covered [$box yMin]] ? [dict get $covered [$box yMin]] : 0}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set macro [$inst getBBox]
        if {[$macro yMin] < [$box yMax] && [$macro yMax] > [$box yMin]} {
            incr used [expr {max(0, min([$macro xMax], [$box xMax]) - max([$macro xMin], [$box xMin]))}]
        }
    }
    if {$used < [$box dx]} {
        incr gaps
    }
}
puts "finish: $gaps rows with gaps"

# Check the scan chains against the chain list
# Each scan input and each flop's QN must reach, through buffers, delay cells and pairs of inverters alone, exactly
# the SI of the next flop in the list, and the last flop's QN its scan output. Setup repair buffers
# long nets with inverter pairs as well as with buffers. Functional loads, output ports other than
# the scan outputs included, are passed by. A load behind an odd number of inverters is named with a
# trailing "(inverted)", so that it fails the comparison.
proc scan_loads {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        set mark [expr {$inverted ? " (inverted)" : ""}]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_bus\\\[*" [$bterm getName]]} {
                lappend found "[$bterm getName]$mark"
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found "[$inst getName]$mark"
            } elseif {[string match BUF* $master] || [string match HB* $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[string match INV* $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

set chains {}
set file [open $::env(FLOW_OUT)/scan_chains.tsv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain order flop
    dict lappend chains $chain $flop
}
close $file
set broken 0
dict for {chain flops} $chains {
    set expected [concat $flops [list "$scan_out_bus\[$chain\]"]]
    set net [[$block findBTerm "$scan_in_bus\[$chain\]"] getNet]
    foreach next $expected {
        set found [lmap name [scan_loads $net] { string map {\\ {}} $name }]
        if {$found ne [list $next]} {
            puts "finish: chain $chain reaches {$found} where $next was due"
            incr broken
            break
        }
        if {$next ne [lindex $expected end]} {
            set net [[[$block findInst $next] findITerm QN] getNet]
        }
    }
}
puts "finish: [dict size $chains] scan chains checked, $broken broken"

# Write the final database and views before extraction, which drops the router's patches
write_db $::env(FLOW_OUT)/9_final.odb
write_def $::env(FLOW_OUT)/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $::env(FLOW_OUT)/final.v

# Time the final layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -corner slow -group_path_count $timing_paths -endpoint_path_count 1 -format end > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count $timing_paths -endpoint_path_count 1 -format end > $reports/final_hold.rpt

# Check the limits with scan_en free, so that its tree is seen
unset_case_analysis [get_ports $scan_enable_port]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
set scan_enable_slew [scan_enable_slew]
read_sdc $::env(SDC)

detailed_route -check_only -output_drc $reports/final_drc.rpt
stage_summary final [dict create drc_violations [detailed_route_num_drvs] rows_with_gaps $gaps broken_chains $broken \
    scan_enable_slew_ps $scan_enable_slew]
if {$broken > 0} {
    error "finish: $broken scan chains differ from the chain list"
}
