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
write_verilog -remove_cells $removed $views/$block_name.v
report_view $views/$block_name.v ", $cells cells"
write_verilog -include_pwr_gnd -remove_cells $removed $views/${block_name}_pg.v
report_view $views/${block_name}_pg.v ", $cells cells with VDD and VSS"
