# Abeam-CAL four-SRAM derivative settings

# libraries
set sram_masters {fakeram_256x128 fakeram7_128x64 fakeram7_256x32}

# macros
# Each column holds one history macro in its lane's half, lane 0 north and lane 1 south, with the table
# and state in the other halves. The inner column's gap, about 42 um, lets lane 1's buses through to the
# edge column's pin channel.
set macro_columns {
    inner {*hist_lane0* *table*}
    edge {*state* *hist_lane1*}
}

# spare cells
set spare_clk_register {u_cal.u_core_reset.stage1$_DFF_P_}
set spare_hclk_register {u_cal.u_fabric_reset.stage1$_DFF_P_}
