# Abeam-CAL 12-channel derivative settings

# floorplan
# The derivative's own outline, fixed at its RTL freeze: 2,400 sites by 624 rows, with the core
# 40 sites and 8 rows inside the die as in abeam_cal.
set die_area {0 0 129.600 168.480}
set core_area {2.160 2.160 127.440 166.320}

# spare cells
# About 1% of the derivative's placed cells, in the 16-channel mix
set spare_clusters 24
set spare_clk_register {u_cal.u_core_reset.stage1$_DFF_P_}
set spare_hclk_register {u_cal.u_fabric_reset.stage1$_DFF_P_}

# clock tree
# The leaves keep the aim of 50 ps. With 70 ps the derivative's tree reached the code generator's and
# slot control's port registers beside the clock pin only from a net 75 um away, and make port-offsets read
# them 16.1 ps early at SS on the sign-off extraction, over 10 ps; at 50 ps they came within 7.6 ps at SS and
# 8.0 ps at FF.
set cts_max_slew 50
