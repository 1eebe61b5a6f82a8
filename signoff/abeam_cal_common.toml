# abeam_cal sign-off settings of the implementation, shared by both speed grades

# SRAM models: the kit ships one for the two larger macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# the kit's Verilog of this macro is an empty black box
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# scan flops are swapped and stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after the first placement"

# drivers and loads of the specification's timing budgets
[[timing.port]]
name = "pn_*"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# the functional port budgets hold in scan shift too
[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "cx*"
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "pn_*"
modes = ["shift"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.600]
output_ns = [0.0, 1.800]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.800]

# scan ports: chains 0 to 14 on clk, chain 15 on hclk
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# NONSEQ and SEQ transfers are served alike, so only htrans[1] is read
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so the subordinate reads only htrans[1]"

# resets into their own domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "core reset pin, asynchronous to clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.stage1"]
modes = ["func"]
reason = "fabric reset pin, asynchronous to hclk"

# each domain's synchronized reset, seen by the other domain
[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_fabric_reset.stage2"]
modes = ["func"]
reason = "each side returns its half of the handshake to idle while the other side is in reset"

# handshake and interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_bridge.ack", "u_csr.irq_core"]
reason = "four-phase request and acknowledge of the AHB bridge, and the level interrupt into hclk"

# held request and response, loaded through clock gates that the synchronized handshake enables
[[crossing]]
scheme = "qualified"
from = ["u_ahb.haddr_held", "u_ahb.hwrite_held", "u_ahb.hwdata_held"]
reason = "held AHB request, taken into the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.resp_rdata_held", "u_bridge.resp_error_held"]
reason = "held response, taken into the subordinate when the synchronized acknowledge rises"
