# Abeam-CAL functional mode

# clk
# Each speed grade sets its core period in the environment, 1000 ps for abeam_cal and 833 ps for abeam_cal_1g2.
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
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

# clk: scan ports of chains 0 to 14
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 400 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 550 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out

# hclk: scan ports of chain 15
set_input_delay {*}$fabric -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 550 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]
