# Abeam-CAL slow and fast libraries

set platform $::env(FLOW_HOME)/platforms/asap7

# Read every Vt flavour at both corners, LVT first
define_corners {*}[dict keys $corner_tags]
dict for {corner tag} $corner_tags {
    foreach vt $vt_flavours {
        foreach group $liberty_groups {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*]] 0]
        }
    }

    # The SRAMs have a typical view only, so it stands in at both corners.
    foreach macro $sram_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
