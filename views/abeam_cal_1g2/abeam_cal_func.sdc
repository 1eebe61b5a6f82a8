# libraries: asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz -corner slow, asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -corner slow, asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz -corner slow, asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib -corner slow, asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz -corner slow, asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib -corner slow, asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz -corner slow, fakeram_256x64.lib -corner slow, fakeram7_128x64.lib -corner slow, fakeram7_256x32.lib -corner slow, asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz -corner fast, asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib -corner fast, asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz -corner fast, asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib -corner fast, asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz -corner fast, asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib -corner fast, asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz -corner fast, fakeram_256x64.lib -corner fast, fakeram7_128x64.lib -corner fast, fakeram7_256x32.lib -corner fast
###############################################################################
# Created by write_sdc
###############################################################################
current_design abeam_cal
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 833.0000 [get_ports {clk}]
set_clock_uncertainty -setup 30.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name hclk -period 4000.0000 [get_ports {hclk}]
set_clock_uncertainty -setup 120.0000 hclk
set_clock_uncertainty -hold 8.0000 hclk
set_propagated_clock [get_clocks {hclk}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[0]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[10]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[11]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[12]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[12]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[13]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[13]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[14]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[14]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[15]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[15]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[1]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[2]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[3]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[4]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[5]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[6]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[7]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[8]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[9]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hready}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hready}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hsel}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hsel}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hsize[0]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hsize[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hsize[1]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hsize[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hsize[2]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hsize[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_htrans[0]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_htrans[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_htrans[1]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_htrans[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[0]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[10]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[11]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[12]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[13]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[14]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[15]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[16]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[17]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[18]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[19]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[1]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[20]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[21]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[22]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[23]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[24]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[25]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[26]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[27]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[28]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[29]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[2]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[30]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[31]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[3]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[4]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[5]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[6]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[7]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[8]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[9]}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwrite}]
set_input_delay 1600.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hwrite}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[0]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[10]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[11]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[12]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[13]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[14]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[15]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[1]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[2]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[3]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[4]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[5]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[6]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[7]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[8]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[9]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_i[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[0]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[10]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[11]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[12]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[13]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[14]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[15]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[1]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[2]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[3]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[4]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[5]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[6]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[7]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[8]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[9]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx0_q[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[0]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[10]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[11]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[12]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[13]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[14]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[15]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[1]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[2]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[3]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[4]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[5]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[6]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[7]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[8]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[9]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_i[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[0]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[10]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[11]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[12]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[13]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[14]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[15]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[1]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[2]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[3]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[4]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[5]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[6]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[7]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[8]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[9]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx1_q[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx_chirp}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx_chirp}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx_first}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx_first}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx_valid}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {rx_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 400.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[0]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[10]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[11]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[12]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[13]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[14]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[15]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[16]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[17]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[18]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[19]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[1]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[20]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[21]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[22]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[23]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[24]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[25]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[26]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[27]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[28]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[29]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[2]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[30]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[31]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[3]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[4]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[5]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[6]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[7]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[8]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[9]}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hreadyout}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hreadyout}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hresp}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {ahb_hresp}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[0]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[10]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[11]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[12]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[13]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[14]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[15]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[1]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[2]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[3]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[4]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[5]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[6]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[7]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[8]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[9]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_i[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[0]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[10]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[11]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[12]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[13]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[14]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[15]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[1]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[2]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[3]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[4]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[5]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[6]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[7]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[8]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[9]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx0_q[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[0]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[10]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[11]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[12]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[13]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[14]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[15]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[1]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[2]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[3]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[4]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[5]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[6]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[7]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[8]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[9]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_i[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[0]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[10]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[11]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[12]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[13]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[14]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[15]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[1]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[2]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[3]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[4]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[5]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[6]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[7]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[8]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[9]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx1_q[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx_chirp}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx_chirp}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx_first}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx_first}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx_valid}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {cx_valid}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {irq}]
set_output_delay 1800.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {irq}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {pn_chip}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {pn_chip}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {pn_strobe}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {pn_strobe}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 550.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb.haddr_held[10]$_DFF_P_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane1.u_filter.filtered_q[0]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_ahb.haddr_held[10]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[11]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[12]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[13]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[14]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[15]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[2]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[3]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[4]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[5]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[6]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[7]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[8]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[9]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[0]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[10]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[11]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[12]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[13]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[14]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[15]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[16]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[17]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[18]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[19]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[1]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[20]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[21]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[22]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[23]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[24]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[25]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[26]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[27]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[28]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[29]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[2]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[30]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[31]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[3]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[4]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[5]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[6]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[7]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[8]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[9]$_DFF_P_}]\
           [get_cells {u_ahb.hwrite_held$_DFF_P_}]]\
    -to [get_clocks {clk}] 833.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_bridge.resp_error_held$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[0]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[10]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[11]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[12]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[13]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[14]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[15]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[16]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[17]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[18]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[19]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[1]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[20]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[21]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[22]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[23]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[24]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[25]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[26]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[27]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[28]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[29]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[2]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[30]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[31]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[3]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[4]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[5]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[6]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[7]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[8]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[9]$_DFF_P_}]]\
    -to [get_clocks {hclk}] 833.0000
set_max_delay -ignore_clock_latency\
    -from [get_ports {hresetn}]\
    -to [list [get_ports {ahb_hrdata[0]}]\
           [get_ports {ahb_hrdata[10]}]\
           [get_ports {ahb_hrdata[11]}]\
           [get_ports {ahb_hrdata[12]}]\
           [get_ports {ahb_hrdata[13]}]\
           [get_ports {ahb_hrdata[14]}]\
           [get_ports {ahb_hrdata[15]}]\
           [get_ports {ahb_hrdata[16]}]\
           [get_ports {ahb_hrdata[17]}]\
           [get_ports {ahb_hrdata[18]}]\
           [get_ports {ahb_hrdata[19]}]\
           [get_ports {ahb_hrdata[1]}]\
           [get_ports {ahb_hrdata[20]}]\
           [get_ports {ahb_hrdata[21]}]\
           [get_ports {ahb_hrdata[22]}]\
           [get_ports {ahb_hrdata[23]}]\
           [get_ports {ahb_hrdata[24]}]\
           [get_ports {ahb_hrdata[25]}]\
           [get_ports {ahb_hrdata[26]}]\
           [get_ports {ahb_hrdata[27]}]\
           [get_ports {ahb_hrdata[28]}]\
           [get_ports {ahb_hrdata[29]}]\
           [get_ports {ahb_hrdata[2]}]\
           [get_ports {ahb_hrdata[30]}]\
           [get_ports {ahb_hrdata[31]}]\
           [get_ports {ahb_hrdata[3]}]\
           [get_ports {ahb_hrdata[4]}]\
           [get_ports {ahb_hrdata[5]}]\
           [get_ports {ahb_hrdata[6]}]\
           [get_ports {ahb_hrdata[7]}]\
           [get_ports {ahb_hrdata[8]}]\
           [get_ports {ahb_hrdata[9]}]\
           [get_ports {ahb_hreadyout}]\
           [get_ports {ahb_hresp}]\
           [get_ports {irq}]] 2633.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {hresetn}]\
           [get_ports {rst_n}]] 833.0000
set_max_delay -ignore_clock_latency\
    -to [list [get_pins {u_ahb.u_ack.stage1$_DFF_P_/D}]\
           [get_pins {u_ahb.u_core_ready.stage1$_DFF_P_/D}]\
           [get_pins {u_ahb.u_irq.stage1$_DFF_P_/D}]\
           [get_pins {u_bridge.u_fabric_ready.stage1$_DFF_P_/D}]\
           [get_pins {u_bridge.u_req.stage1$_DFF_P_/D}]] 833.0000
set_false_path -hold\
    -from [list [get_cells {u_ahb.haddr_held[10]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[11]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[12]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[13]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[14]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[15]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[2]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[3]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[4]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[5]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[6]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[7]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[8]$_DFF_P_}]\
           [get_cells {u_ahb.haddr_held[9]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[0]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[10]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[11]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[12]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[13]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[14]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[15]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[16]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[17]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[18]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[19]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[1]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[20]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[21]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[22]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[23]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[24]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[25]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[26]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[27]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[28]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[29]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[2]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[30]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[31]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[3]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[4]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[5]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[6]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[7]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[8]$_DFF_P_}]\
           [get_cells {u_ahb.hwdata_held[9]$_DFF_P_}]\
           [get_cells {u_ahb.hwrite_held$_DFF_P_}]]\
    -to [get_clocks {clk}]
set_false_path -hold\
    -from [list [get_cells {u_bridge.resp_error_held$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[0]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[10]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[11]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[12]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[13]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[14]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[15]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[16]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[17]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[18]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[19]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[1]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[20]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[21]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[22]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[23]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[24]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[25]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[26]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[27]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[28]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[29]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[2]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[30]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[31]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[3]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[4]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[5]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[6]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[7]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[8]$_DFF_P_}]\
           [get_cells {u_bridge.resp_rdata_held[9]$_DFF_P_}]]\
    -to [get_clocks {hclk}]
set_false_path -hold\
    -from [list [get_ports {hresetn}]\
           [get_ports {rst_n}]]
set_false_path -hold\
    -to [list [get_pins {u_ahb.u_ack.stage1$_DFF_P_/D}]\
           [get_pins {u_ahb.u_core_ready.stage1$_DFF_P_/D}]\
           [get_pins {u_ahb.u_irq.stage1$_DFF_P_/D}]\
           [get_pins {u_bridge.u_fabric_ready.stage1$_DFF_P_/D}]\
           [get_pins {u_bridge.u_req.stage1$_DFF_P_/D}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 4.0000 [get_ports {ahb_hreadyout}]
set_load -pin_load 4.0000 [get_ports {ahb_hresp}]
set_load -pin_load 4.0000 [get_ports {cx_chirp}]
set_load -pin_load 4.0000 [get_ports {cx_first}]
set_load -pin_load 4.0000 [get_ports {cx_valid}]
set_load -pin_load 4.0000 [get_ports {irq}]
set_load -pin_load 10.0000 [get_ports {pn_chip}]
set_load -pin_load 10.0000 [get_ports {pn_strobe}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[31]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[30]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[29]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[28]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[27]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[26]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[25]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[24]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[23]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[22]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[21]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[20]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[19]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[18]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[17]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[16]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[15]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[14]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[13]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[12]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[11]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[10]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[9]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[8]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[7]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[6]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[5]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[4]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[3]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[2]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[1]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[0]}]
set_load -pin_load 4.0000 [get_ports {cx0_i[15]}]
set_load -pin_load 4.0000 [get_ports {cx0_i[14]}]
set_load -pin_load 4.0000 [get_ports {cx0_i[13]}]
set_load -pin_load 4.0000 [get_ports {cx0_i[12]}]
set_load -pin_load 4.0000 [get_ports {cx0_i[11]}]
set_load -pin_load 4.0000 [get_ports {cx0_i[10]}]
set_load -pin_load 4.0000 [get_ports {cx0_i[9]}]
set_load -pin_load 4.0000 [get_ports {cx0_i[8]}]
set_load -pin_load 4.0000 [get_ports {cx0_i[7]}]
set_load -pin_load 4.0000 [get_ports {cx0_i[6]}]
set_load -pin_load 4.0000 [get_ports {cx0_i[5]}]
set_load -pin_load 4.0000 [get_ports {cx0_i[4]}]
set_load -pin_load 4.0000 [get_ports {cx0_i[3]}]
set_load -pin_load 4.0000 [get_ports {cx0_i[2]}]
set_load -pin_load 4.0000 [get_ports {cx0_i[1]}]
set_load -pin_load 4.0000 [get_ports {cx0_i[0]}]
set_load -pin_load 4.0000 [get_ports {cx0_q[15]}]
set_load -pin_load 4.0000 [get_ports {cx0_q[14]}]
set_load -pin_load 4.0000 [get_ports {cx0_q[13]}]
set_load -pin_load 4.0000 [get_ports {cx0_q[12]}]
set_load -pin_load 4.0000 [get_ports {cx0_q[11]}]
set_load -pin_load 4.0000 [get_ports {cx0_q[10]}]
set_load -pin_load 4.0000 [get_ports {cx0_q[9]}]
set_load -pin_load 4.0000 [get_ports {cx0_q[8]}]
set_load -pin_load 4.0000 [get_ports {cx0_q[7]}]
set_load -pin_load 4.0000 [get_ports {cx0_q[6]}]
set_load -pin_load 4.0000 [get_ports {cx0_q[5]}]
set_load -pin_load 4.0000 [get_ports {cx0_q[4]}]
set_load -pin_load 4.0000 [get_ports {cx0_q[3]}]
set_load -pin_load 4.0000 [get_ports {cx0_q[2]}]
set_load -pin_load 4.0000 [get_ports {cx0_q[1]}]
set_load -pin_load 4.0000 [get_ports {cx0_q[0]}]
set_load -pin_load 4.0000 [get_ports {cx1_i[15]}]
set_load -pin_load 4.0000 [get_ports {cx1_i[14]}]
set_load -pin_load 4.0000 [get_ports {cx1_i[13]}]
set_load -pin_load 4.0000 [get_ports {cx1_i[12]}]
set_load -pin_load 4.0000 [get_ports {cx1_i[11]}]
set_load -pin_load 4.0000 [get_ports {cx1_i[10]}]
set_load -pin_load 4.0000 [get_ports {cx1_i[9]}]
set_load -pin_load 4.0000 [get_ports {cx1_i[8]}]
set_load -pin_load 4.0000 [get_ports {cx1_i[7]}]
set_load -pin_load 4.0000 [get_ports {cx1_i[6]}]
set_load -pin_load 4.0000 [get_ports {cx1_i[5]}]
set_load -pin_load 4.0000 [get_ports {cx1_i[4]}]
set_load -pin_load 4.0000 [get_ports {cx1_i[3]}]
set_load -pin_load 4.0000 [get_ports {cx1_i[2]}]
set_load -pin_load 4.0000 [get_ports {cx1_i[1]}]
set_load -pin_load 4.0000 [get_ports {cx1_i[0]}]
set_load -pin_load 4.0000 [get_ports {cx1_q[15]}]
set_load -pin_load 4.0000 [get_ports {cx1_q[14]}]
set_load -pin_load 4.0000 [get_ports {cx1_q[13]}]
set_load -pin_load 4.0000 [get_ports {cx1_q[12]}]
set_load -pin_load 4.0000 [get_ports {cx1_q[11]}]
set_load -pin_load 4.0000 [get_ports {cx1_q[10]}]
set_load -pin_load 4.0000 [get_ports {cx1_q[9]}]
set_load -pin_load 4.0000 [get_ports {cx1_q[8]}]
set_load -pin_load 4.0000 [get_ports {cx1_q[7]}]
set_load -pin_load 4.0000 [get_ports {cx1_q[6]}]
set_load -pin_load 4.0000 [get_ports {cx1_q[5]}]
set_load -pin_load 4.0000 [get_ports {cx1_q[4]}]
set_load -pin_load 4.0000 [get_ports {cx1_q[3]}]
set_load -pin_load 4.0000 [get_ports {cx1_q[2]}]
set_load -pin_load 4.0000 [get_ports {cx1_q[1]}]
set_load -pin_load 4.0000 [get_ports {cx1_q[0]}]
set_load -pin_load 4.0000 [get_ports {scan_out[15]}]
set_load -pin_load 4.0000 [get_ports {scan_out[14]}]
set_load -pin_load 4.0000 [get_ports {scan_out[13]}]
set_load -pin_load 4.0000 [get_ports {scan_out[12]}]
set_load -pin_load 4.0000 [get_ports {scan_out[11]}]
set_load -pin_load 4.0000 [get_ports {scan_out[10]}]
set_load -pin_load 4.0000 [get_ports {scan_out[9]}]
set_load -pin_load 4.0000 [get_ports {scan_out[8]}]
set_load -pin_load 4.0000 [get_ports {scan_out[7]}]
set_load -pin_load 4.0000 [get_ports {scan_out[6]}]
set_load -pin_load 4.0000 [get_ports {scan_out[5]}]
set_load -pin_load 4.0000 [get_ports {scan_out[4]}]
set_load -pin_load 4.0000 [get_ports {scan_out[3]}]
set_load -pin_load 4.0000 [get_ports {scan_out[2]}]
set_load -pin_load 4.0000 [get_ports {scan_out[1]}]
set_load -pin_load 4.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hsel}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwrite}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hresetn}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_chirp}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_first}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hsize[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hsize[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hsize[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_htrans[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_htrans[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_i[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_i[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_i[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_i[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_i[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_i[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_i[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_i[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_i[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_i[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_i[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_i[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_i[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_i[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_i[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_i[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_q[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_q[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_q[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_q[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_q[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_q[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_q[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_q[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_q[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_q[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_q[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_q[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_q[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_q[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_q[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx0_q[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_i[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_i[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_i[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_i[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_i[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_i[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_i[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_i[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_i[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_i[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_i[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_i[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_i[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_i[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_i[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_i[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_q[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_q[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_q[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_q[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_q[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_q[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_q[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_q[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_q[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_q[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_q[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_q[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_q[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_q[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_q[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_q[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
###############################################################################
# Design Rules
###############################################################################
