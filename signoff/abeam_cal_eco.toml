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

# the zero-fill interrupt of release 2.1
[[extra_bench]]
top = "abeam_cal_tb"
files = ["build/eco/patched/tb/abeam_cal_tb.sv"]
plusargs = ["+test=fill_irq"]

# the routed base is the start: a metal-only change on its spare cells
[frozen]
start = "build/flow/$start/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# size of the ECO, on the frozen check's figures
# The estimate comes from the spare netlist before routing: the logic stage of the first trial took 29
# spares and touched 71 nets: 27 new gate outputs, the 2 flops' outputs, 34 nets of the base that
# gained or lost a pin, and 8 tie nets of the 5 clusters used. The router holds every other wire, so the allowance of 9 nets is
# only for nets whose wiring the final DEF may write differently.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80

# A wrong gate in the spare netlist must fail the proof against the patched RTL's netlist
[[fault]]
patch = "tests/cases/eco/swapped_read_select.patch"
build = "make layout FLOW_RUN=eco"
fails = "equiv"
needs = ["build/flow/channels16/9_final.odb", "build/flow/channels16/final.def", "build/flow/channels16/final.v",
         "build/flow/channels16/scan_chains.tsv", "build/flow/eco/synth/synth.v"]
