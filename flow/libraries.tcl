# Abeam-CAL slow-corner libraries

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the cells at SS, LVT first
foreach vt $vt_flavours {
    foreach group $liberty_groups {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
    }
}

# Read the SRAMs, which have a typical view only
foreach macro $sram_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}
