# Abeam-CAL functional mode

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# test pins
# Functional use ties scan_en low, so every flop loads its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional use ties test_mode low, so the resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc

# clk: scan ports
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 550 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
