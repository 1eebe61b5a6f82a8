# Abeam-CAL placement

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(FLOW_OUT)/3_grid.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the ports
buffer_ports -inputs -outputs

# Place
global_placement -timing_driven -density $place_density -random_seed $place_seed
write_db $::env(FLOW_OUT)/4_global.odb

# Add the spare cells where the logic lies
source flow/spares.tcl

# Repair slew, load and fanout, the scan enable tree among them
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

write_db $::env(FLOW_OUT)/5_place.odb
write_def $::env(FLOW_OUT)/placed.def
write_verilog -remove_cells $tap_master $::env(FLOW_OUT)/placed.v
