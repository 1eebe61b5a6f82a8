# Abeam-CAL netlist of a layout

source signoff/scripts/kit.tcl
puts "netlist: read [read_layout]"
write_verilog $::env(CHECK_NETLIST)
puts "netlist: wrote $::env(CHECK_NETLIST) with [llength [[ord::get_db_block] getInsts]] instances"
