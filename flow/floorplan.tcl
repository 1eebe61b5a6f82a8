# Abeam-CAL floorplan

source flow/settings.tcl
source flow/libraries.tcl

# Read the physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}

# Read the netlist and constraints
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Lay out the fixed outline
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Check that the core kept its corners
# A corner off the site or row grid would be snapped, and the outline would drift from the settings.
set core [$block getCoreArea]
set corners [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.3f [expr {$value / double($dbu)}]}]
foreach have $corners want $core_area {
    if {abs($have - $want) > 0.5 / $dbu} {
        error "floorplan: the core is $corners, not $core_area as set"
    }
}
puts "floorplan: die $die_area um, core $corners um"

# Place the SRAMs and taps
source flow/macros.tcl
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Count cells, taps and SRAMs, each flop at its scan twin's size
set area [dict create cells 0.0 taps 0.0 srams 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind cells
    if {[$master isBlock]} {
        set kind srams
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_ENDCAP}} {
        set kind taps
    } elseif {[regsub $scan_twin_pattern [$master getName] $scan_twin_replace twin]} {
        set master [$db findMaster $twin]
    }
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_um2 [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "floorplan: cells %.1f um2 with scan flops, taps %.1f um2, SRAMs %.1f um2, core %.1f um2" \
    [dict get $area cells] [dict get $area taps] [dict get $area srams] $core_um2]

# Stop if the netlist no longer fits the outline
set used [expr {([dict get $area cells] + [dict get $area taps] + [dict get $area srams]) / $core_um2}]
puts [format "floorplan: utilization %.2f%%, target %.0f%% within %.0f points" \
    [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
if {abs($used - $utilization) > $utilization_tolerance} {
    error "floorplan: utilization [format %.3f $used] is off the target $utilization by more than $utilization_tolerance"
}

# Set the routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the pins
source flow/pins.tcl

write_db $::env(FLOW_OUT)/1_floorplan.odb
