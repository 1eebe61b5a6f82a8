# abeam_cal sign-off settings of the implementation, shared by every level

# SRAM models: the kit ships one for the table macro and each level's history macro, which the level's
# configuration names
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
