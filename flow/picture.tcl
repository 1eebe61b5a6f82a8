# Abeam-CAL placement picture

source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Drop the grid's wires in this session only, so that the cells show
foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}

save_image -width 1200 $::env(PICTURE)
