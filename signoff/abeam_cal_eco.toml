# abeam_cal release 2.1 sign-off configuration: a metal-only ECO on the routed base with spare cells
include = ["signoff/abeam_cal_eco.limits.toml", "signoff/abeam_cal_common.toml"]
design = "designs/abeam_cal_eco.json"

[vars]
run = "eco"
start = "channels16"

[files]
synth = "build/flow/$run/synth/synth.v"
def = "build/flow/$run/final.def"
gds = "build/flow/$run/final.gds"

# CHAN_EN landings around a chirp, beyond the runs of the design file
[[extra_bench]]
top = "abeam_cal_tb"
files = ["build/eco/patched/tb/abeam_cal_tb.sv"]
plusargs = ["+test=enable_sweep"]
