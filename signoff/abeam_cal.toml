# abeam_cal sign-off configuration
include = "signoff/abeam_cal.limits.toml"
design = "design.json"

# the flow run that is judged: make signoff FLOW_RUN=... passes -D run=...
[vars]
run = "channels16"

[files]
synth = "build/flow/$run/synth/synth.v"
def = "build/flow/$run/final.def"
gds = "build/flow/$run/final.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
