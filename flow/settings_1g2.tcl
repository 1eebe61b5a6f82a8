# Abeam-CAL 1.2 GHz grade settings

# scan stitching
set scan_end_at_port 1

# clock tree
set cts_max_skew 30

# timing repair
set setup_repair_options {}
