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

# Time each endpoint that a new net reaches, on the extracted wires
set eco_pins [get_pins -of_objects [get_nets eco_*]]
report_checks -path_delay max -through $eco_pins -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/eco_final_setup.rpt
report_checks -path_delay min -through $eco_pins -corner fast -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/eco_final_hold.rpt
