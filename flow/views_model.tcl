# Abeam-CAL timing model of one corner

source flow/settings.tcl
source flow/views.tcl
set corner $::env(VIEW_CORNER)

# Read this corner's libraries alone
# A session with both corners gave the fast model figures of the slow corner, which can hide hold at the top.
foreach vt $vt_flavours {
    foreach group $liberty_groups {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
    }
}
foreach macro $sram_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout, the functional constraints without input drivers, and the parasitics
read_db $::env(FLOW_OUT)/9_final.odb
set ::clock_tree_built 1
set ::ideal_inputs 1
read_sdc $::env(SDC)
read_spef $views/${block_name}_$corner.spef

# Write the model
set path $views/${block_name}_$corner.lib
write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $path
mark_view $path
report_view $path
