# Abeam-CAL congestion map

source flow/settings.tcl
source flow/corners.tcl
read_db $::env(CONGESTION_ODB)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally with the flow's layers and write the guides
global_route -allow_congestion -guide_file $::env(CONGESTION_GUIDES) -verbose
