# Abeam-CAL 1.2 GHz grade settings

# libraries
# The grade's logic is LVT, and setup repair gives SLVT to the cells of late paths. RVT stays only
# in the cells that the RTL and the spare mix name.
lappend dont_use_cells *_ASAP7_75t_R

# scan stitching
set scan_end_at_port 1

# clock tree
set port_hold_cell HB4xp67_ASAP7_75t_L

# timing repair
set setup_repair_options {}
