# Abeam-CAL views at the typical corner

source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the cells at TT, LVT first
foreach vt $vt_flavours {
    foreach group $liberty_groups {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]] 0]
    }
}

# Read the SRAMs, which have a typical view only
foreach macro $sram_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read an input file named in the environment
proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "no $name given"
    }
    if {![file readable $::env($name)]} {
        error "$name $::env($name) is missing"
    }
    return $::env($name)
}

# Read the physical views of the cells and SRAMs
proc read_cell_views {} {
    global platform vt_flavours sram_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $sram_masters {
        read_lef $platform/lef/$macro.lef
    }
}

# Read the layout from CHECK_ODB, which holds its own views, or else from CHECK_DEF
proc read_layout {} {
    if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
        set layout [input_file CHECK_ODB]
        read_db $layout
    } else {
        set layout [input_file CHECK_DEF]
        read_cell_views
        read_def $layout
    }
    return $layout
}

# Read the netlist from CHECK_NETLIST
proc read_netlist {} {
    set netlist [input_file CHECK_NETLIST]
    read_cell_views
    read_verilog $netlist
    link_design $::env(CHECK_TOP)
    return $netlist
}

# Tell taps, fill and decap cells, which have no function
proc physical_only {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                                ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}}
}
