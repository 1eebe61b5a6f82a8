# Abeam-CAL final netlists

source flow/settings.tcl
source flow/views.tcl
read_db $::env(FLOW_OUT)/9_final.odb

# Count the cells that the netlists keep
set removed [concat $fill_cells $tap_master]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $removed} {
        incr cells
    }
}

# Write the netlist without and with the supply pins
write_verilog -remove_cells $removed $views/abeam_cal.v
report_view $views/abeam_cal.v ", $cells cells"
write_verilog -include_pwr_gnd -remove_cells $removed $views/abeam_cal_pg.v
report_view $views/abeam_cal_pg.v ", $cells cells with VDD and VSS"
