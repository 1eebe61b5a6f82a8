# Abeam-CAL clock tree and timing repair

source flow/settings.tcl
source flow/corners.tcl
source flow/summary.tcl
read_db $::env(FLOW_OUT)/6_stitch.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# List the nets of a clock from its port down to the register pins, each with its gating
# Returns {net gated} pairs, gated being 1 behind a clock gate.
proc clock_nets {net {gated 0}} {
    set found [list [list $net $gated]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[clock_nets [$out getNet] [expr {$gated || [string match ICG* [$master getName]]}]]
            }
        }
    }
    return $found
}

# Find a net's driving pin
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Find the net on a cell's input
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Tell whether a net reaches a register clock pin directly
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isOutputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            return 1
        }
    }
    return 0
}

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the registers,
# so they are hung on the register tree once it is built. An SRAM behind its own clock gate is hung
# there by the gate's clock pin, and the gate is placed at the SRAM's clock pin.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
            continue
        }
        set source [driver [$iterm getNet]]
        if {$source ne "NULL" && [string match ICG* [[[$source getInst] getMaster] getName]]} {
            set gate [$source getInst]
            set pin [$iterm getBBox]
            set width [[$gate getMaster] getWidth]
            set height [[$gate getMaster] getHeight]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            $gate setLocation [expr {[$pin xMin] - $width - $dbu}] [expr {$y - $y % $height}]
            set iterm [$gate findITerm CLK]
        }
        lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Build the trees
set cells_before [llength [$block getInsts]]
clock_tree_synthesis -buf_list $cts_buffers -max_skew $cts_max_skew -max_slew $cts_max_slew -apply_ndr none
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] clock cells added"

# Give each SRAM a leaf of its own, clocked ahead of the registers
# The SRAM inputs need 50 ps of hold and have over 500 ps of setup slack, so the new leaf hangs
# sram_clock_lead levels above the nearest ungated register leaf. Its buffer stands at the SRAM
# clock pin, because that pin (25 fF) at the end of a long wire costs over 50 ps on global routes.
set sram_index 0
foreach sram_clock $sram_clocks {
    lassign $sram_clock iterm clock
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    foreach entry [clock_nets [[$block findBTerm $clock] getNet]] {
        lassign $entry net gated
        set source [driver $net]
        if {$gated || $source eq "NULL" || ![drives_registers $net]} {
            continue
        }
        lassign [[$source getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list [$source getInst] $distance]
        }
    }
    if {$best eq ""} {
        error "cts: no ungated leaf of $clock for [[$iterm getInst] getName]"
    }
    set leaf [lindex $best 0]
    set parent [input_net $leaf]
    for {set level 0} {$level < $sram_clock_lead} {incr level} {
        set source [driver $parent]
        if {$source eq "NULL"} {
            break
        }
        set parent [input_net [$source getInst]]
    }

    # Hang a gated SRAM by its gate, which is sized up to drive the SRAM pin, and an ungated one by a buffer
    set gate [$iterm getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
        $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
        $iterm connect $parent
        set buffer $gate
    } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$sram_index]
        set net [odb::dbNet_create $block clknet_sram_$sram_index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        set width [[$buffer getMaster] getWidth]
        $buffer setLocation [expr {[$pin xMin] - $width - $dbu}] [expr {$y - $y % [[$buffer getMaster] getHeight]}]
        $buffer setPlacementStatus PLACED
    }
    set source [driver $parent]
    lassign [[$source getInst] getLocation] parent_x parent_y
    puts [format "cts: %s on %s from %s, %.1f um away" [[$iterm getInst] getName] [$buffer getName] [$parent getName] \
        [expr {(abs($parent_x - $x) + abs($parent_y - $y)) / double($dbu)}]]
    incr sram_index
}

# Move the buffers that feed clock gates alone below the gates
source flow/gate_delays.tcl

# Bring the port registers to the mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
source flow/port_clocks.tcl
source flow/port_hold.tcl
detailed_placement

# Route the trunks at double width and spacing
# Trunks are the clock nets that reach no register directly.
create_ndr -name clock_trunk -width [list $clock_ndr_layers *2] -spacing [list $clock_ndr_layers *2]
set trunks 0
foreach clock [dict keys $scan_chains] {
    foreach entry [clock_nets [[$block findBTerm $clock] getNet]] {
        set net [lindex $entry 0]
        if {![drives_registers $net] && [driver $net] ne "NULL"} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunks
        }
    }
}
puts "cts: $trunks trunk nets at double width and spacing"

# Order the scan chains along the tree
estimate_parasitics -placement
source flow/scan_order.tcl
source flow/scan_hold.tcl
detailed_placement

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Repair the limits that the tree broke, with scan_en free
# The tree builder moves each clock gate to its registers, which stretches the scan enable nets to their SE pins.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
read_sdc $::env(SDC)

# Report the tree
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_cts -out_file $reports/cts.rpt
puts "cts: [clock_figures $port_register_ports]"
puts [format "cts: before repair, setup %.1f ps at SS, hold %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# Repair setup
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
set cells_before [llength [$block getInsts]]

# Repair hold in the functional mode
# No margin is kept here, because each picosecond of margin cost about 300 buffers on placement
# estimates, and the routing stage repairs hold again on global routes.
repair_timing -hold -hold_margin $hold_margin_placed -hold_missed_only
set func_hold [expr {[llength [$block getInsts]] - $cells_before}]

# Repair hold in scan shift
# scan_en is freed here because OpenSTA passes no clock edge through a clock gate whose SE is held
# at 1, which would leave the gated flops' shift paths without hold repair.
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin_placed -hold_missed_only
set shift_hold [expr {[llength [$block getInsts]] - $cells_before}]
set shift_hold_slack [sta::worst_slack -min -corner fast]
report_checks -path_delay min -corner fast -group_path_count $timing_paths -endpoint_path_count 1 -format end > $reports/cts_shift_hold.rpt

# Return to the functional mode and legalize
read_sdc $::env(SDC)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
report_checks -path_delay max -corner slow -group_path_count $timing_paths -endpoint_path_count 1 -format end > $reports/cts_setup.rpt
report_checks -path_delay max -corner slow -group_path_count $timing_paths -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count $timing_paths -endpoint_path_count 1 -format end > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_clock_latency -digits 1 >> $reports/cts_latency.rpt
report_clock_skew -digits 1 >> $reports/cts_skew.rpt

set figures [stage_summary cts [dict merge [dict create hold_cells_func $func_hold hold_cells_shift $shift_hold \
    shift_hold_wns_ps [format %.1f $shift_hold_slack] chain_lengths [join $order_lengths ,]] \
    [clock_figures $port_register_ports]]]
if {[dict get $figures slvt_pct] >= $slvt_limit_pct} {
    error "cts: SLVT is [dict get $figures slvt_pct]% of cells, over $slvt_limit_pct%"
}

write_db $::env(FLOW_OUT)/7_cts.odb
