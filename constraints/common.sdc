# Abeam-CAL constraints shared by all modes

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates
# The SRAM macros have only a typical view, so their own delays get 10% either way in place of 5%. They
# are selected by query, as the instances whose Liberty cell is a memory, so that one file derates the
# macros of every level, whichever the SRAMs are, with no list of their names.
set sram_cells [get_cells -hierarchical -filter "is_memory == 1"]
if {[llength $sram_cells] == 0} {
    error "constraints: no SRAM instance found to derate"
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
# The block's timing models are written with ::ideal_inputs set to 1, which leaves out the input driver,
# because the model writer would add the clock port's driver to every arc.
if {![info exists ::ideal_inputs] || !$::ideal_inputs} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports {pn_chip pn_strobe}]

source /opt/signoff/sdc.tcl

# clk: sample lanes
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports rx*]
set_input_delay {*}$outside -min 0 [get_ports rx*]
set_output_delay {*}$outside -max 450 [get_ports cx*]
set_output_delay {*}$outside -min 0 [get_ports cx*]

# clk: code output
set_output_delay {*}$outside -max 550 [get_ports pn_*]
set_output_delay {*}$outside -min 0 [get_ports pn_*]

# hclk: AHB-Lite
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay {*}$fabric -max 1600 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1800 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# asynchronous inputs
set async_inputs [get_ports {rst_n hresetn}]
# The resets are asynchronous to both clocks and feed only their synchronizers' first stages, so they are bounded to one core cycle instead of being timed.
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
# Hold has no meaning for an asynchronous input, whose synchronizers absorb any arrival.
set_false_path -hold -from $async_inputs
# hreadyout follows the hresetn pin through one gate so that the port stalls until the synchronized reset releases, and in test mode the bypassed reset also reaches hresp, hrdata and irq; the bound is one core cycle from pin to pin past the output budget.
set_max_delay [expr {1800 + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]

# crossings
set sync_first [get_pins -of_objects [get_cells -hierarchical {*u_req.stage1* *u_ack.stage1* *u_irq.stage1* *u_core_ready.stage1* *u_fabric_ready.stage1*}] -filter "name == D"]
set held_request [get_cells -hierarchical {*haddr_held* *hwdata_held* *hwrite_held*}]
set held_response [get_cells -hierarchical {*resp_error_held* *resp_rdata_held*}]
# Synchronizer first stages sample a signal of the other clock at D, so the path is bounded to one core cycle, not timed; their scan input stays timed.
set_max_delay $core_period -ignore_clock_latency -to $sync_first
# Hold into a synchronizer first stage is meaningless across unrelated clocks.
set_false_path -hold -to $sync_first
# The held AHB request is stable while the core reads it, guarded by the handshake, so it is bounded to one core cycle.
set_max_delay $core_period -ignore_clock_latency -from $held_request -to [get_clocks clk]
# Hold from the held AHB request into the core is meaningless, since it only loads while the handshake is idle.
set_false_path -hold -from $held_request -to [get_clocks clk]
# The held response is stable while the subordinate reads it, guarded by the acknowledge, so it is bounded to one core cycle.
set_max_delay $core_period -ignore_clock_latency -from $held_response -to [get_clocks hclk]
# Hold from the held response into the fabric side is meaningless, since it only loads while the acknowledge is low.
set_false_path -hold -from $held_response -to [get_clocks hclk]
