# Abeam-CAL synthesis

set platform $env(FLOW_HOME)/platforms/asap7
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# Read the slow corner, LVT first so that it gives the flops
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
    }
}

# Read the level's SRAMs last, since the first library sets the time unit
foreach macro $env(SRAM_MASTERS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read LEF for the wire estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Bar cells without a scan twin
# Every flop must be a DFFHQN that the floorplan stage can swap for the SDFH of the same size.
# DFFHQx4 and the falling-edge and asynchronous-reset flops have no such twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Bar the Vt flavours that the grade does not map to
# The RTL's own cell instances (reset bypass and clock gates) keep their flavour.
foreach vt $env(SYNTH_VT_BARRED) {
    set_dont_use "*_ASAP7_75t_$vt"
}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
# The 16-channel block is abeam_cal itself, and the derivative is its own top with NUM_CHANNELS set inside.
set top $env(DESIGN_TOP)
if {$top eq "abeam_cal"} {
    read_rtl -top $top -parameter NUM_CHANNELS=$env(NUM_CHANNELS) {*}$env(SYNTH_RTL)
} else {
    read_rtl -top $top {*}$env(SYNTH_RTL)
}
link_design $top

# Keep instantiated clock gates, also those that are always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Keep the reset bypass cells
# Merged into other logic, the test_mode mux left paths from the reset pins that
# case analysis could no longer cut.
set_dont_touch [get_cells -hierarchical {*u_test_n *u_bypass}]

# Constrain
read_sdc -read_dir /opt/signoff -read_dir [file dirname $env(SYNTH_SDC)] $env(SYNTH_SDC)

# Synthesize
# Build for a shorter period than the grade's (800 ps for the 1000 ps clock) so that the multipliers come
# out as fast trees; built for the 1000 ps clock they were ripple chains 380 ps short after placement.
synthesize -stages $out/stages -period $env(SYNTH_PERIOD_PS) -effort high

# Write the netlist and reports
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_cell_usage > $out/cell_usage.txt
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt

# Count cells by kind
set cells [get_cells *]
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 slvt 0]
set area 0.0
foreach cell $cells {
    set master [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    if {[string match fakeram* $master]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    if {[string match DFF* $master]} { dict incr counts flops }
    if {[string match ICG* $master]} { dict incr counts clock_gates }
    if {[string match *_SL $master]} { dict incr counts slvt }
}
set report [open $out/counts.txt w]
dict for {key value} $counts {
    puts $report [format "%-12s %d" $key $value]
}
puts $report [format "%-12s %.1f" area_um2 $area]
puts $report [format "%-12s %.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
close $report
puts [read [open $out/counts.txt]]
