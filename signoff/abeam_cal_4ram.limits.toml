# Abeam-CAL sign-off limits, four-SRAM derivative (history in two 256x128 macros; the function, pins, outline and budgets of the 16-channel block at 1.0 GHz)

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is a ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates for the drop analysis
[power]
macro_mw.fakeram_256x128 = 8.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# fabric clock, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# sample input
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.400]

# corrected output
[[timing.port]]
name = "cx*"
modes = ["func"]
output_ns = [0.0, 0.450]

# code output
[[timing.port]]
name = "pn_*"
modes = ["func"]
output_ns = [0.0, 0.550]

# AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.600]
output_ns = [0.0, 1.800]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.800]

# two corrected samples per cycle, sustained
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

# correction latency
[[goal]]
figure = "bench_latency_cycles"
max = 10

# all channel updates finish inside each dump
[[goal]]
figure = "update_budget_ratio"
value = "bench_update_cycles / bench_dump_cycles"
max = 1.0

# 16 channels: a dump is 1,024 rounds of 8 cycles
[[goal]]
figure = "bench_dump_cycles"
min = 8192
max = 8192

# the outline of the 16-channel block: 132.894 x 172.800 um
[[goal]]
figure = "die_area_um2"
min = 22700
max = 23150
