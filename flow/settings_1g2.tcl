# Abeam-CAL 1.2 GHz grade settings

# libraries
# The grade's logic is LVT, and setup repair gives SLVT to the cells of late paths. RVT comes only from
# the cells that the RTL and the spare mix name, and from the Vt recovery after routing.
lappend dont_use_cells *_ASAP7_75t_R

# scan stitching
set scan_end_at_port 1

# clock tree
set port_hold_cell HB4xp67_ASAP7_75t_L
# At 833 ps the leaves keep the 50 ps aim. With 70 ps, the grade's first layout took 739 more repair
# buffers, most of them for hold in the delay lines, and drew 16.474 mW at full load, over its bar.
set cts_max_slew 50

# timing repair
set setup_repair_options {}

# Vt recovery after routing
# Closing 833 ps leaves most cells of the LVT netlist faster than their paths need, and LVT cells draw
# more internal power than RVT ones (run rel40c: 17.002 mW at full load against the bar of 16.36 mW).
set vt_recovery 1
