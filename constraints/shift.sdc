# Abeam-CAL scan shift mode

# clk
# The bounds of one core cycle in the shared constraints take the grade's functional period, set in the environment.
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hclk
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# test pins
# Shift holds scan_en high, so every flop loads from its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift holds test_mode high, so the reset synchronizers are bypassed while the chains are loaded.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

# clk: scan ports of chains 0 to 14
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 4000 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 4000 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out

# hclk: scan ports of chain 15
set_input_delay {*}$fabric -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]
