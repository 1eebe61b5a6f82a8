# Abeam-CAL ECO final views

source flow/settings.tcl
source flow/corners.tcl
source flow/summary.tcl

# Read the routed DEF, since the routing stage writes no database
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(ECO_ROUTED_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

source flow/final_checks.tcl
