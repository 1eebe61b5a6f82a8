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
link_design abeam_cal
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the SRAMs by master
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Count the area to hold, each flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regsub $scan_twin_pattern $name $scan_twin_replace twin]} {
        set master [$db findMaster $twin]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: %.1f um2 of cells with scan flops, %.1f um2 of SRAMs" $cell_area $macro_area]

# Snap a length down to a step
proc snap {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# Lay out the core of the given area with macros and taps
proc lay_out_core {core_area} {
    global aspect_ratio core_margin core_width_step core_height_step
    set width [snap [expr {sqrt($core_area / $aspect_ratio)}] $core_width_step]
    set height [snap [expr {$width * $aspect_ratio}] $core_height_step]
    set die_width [expr {$width + 2 * $core_margin}]
    set die_height [expr {$height + 2 * $core_margin}]
    initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]] \
        -site asap7sc7p5t
    source $::platform/openRoad/make_tracks.tcl
    uplevel #0 {source flow/macros.tcl}
    tapcell -distance $::tap_distance -tapcell_master $::tap_master -endcap_master $::tap_master \
        -halo_width_x $::macro_halo -halo_width_y $::macro_halo
    puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
}

# Measure the taps' share of the core
proc tap_area {} {
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_ENDCAP}} {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return $area
}

proc core_area {} {
    set box [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {[$box dx] * [$box dy] / double($dbu * $dbu)}
}

# Count the cells that the clock tree, hold repair and routing repair add
set cell_area [expr {$cell_area * $layout_growth}]
puts [format "floorplan: %.1f um2 of cells expected in the routed layout" $cell_area]

# Size the core, then again with the taps that the first try needed
set first_area [expr {($cell_area + $macro_area) / $utilization}]
lay_out_core $first_area
set tap_share [expr {[tap_area] / [core_area]}]
set sized_area [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
lay_out_core $sized_area

set used [expr {($cell_area + $macro_area + [tap_area]) / [core_area]}]
puts [format "floorplan: taps %.1f um2, utilization %.2f%% with the routed layout's cells" [tap_area] [expr {100 * $used}]]
if {abs($used - $utilization) > $utilization_tolerance} {
    error "floorplan: utilization [format %.3f $used] is off the target $utilization"
}

# Set the routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the pins
source flow/pins.tcl

write_db $::env(FLOW_OUT)/1_floorplan.odb
