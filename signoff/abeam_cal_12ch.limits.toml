# Abeam-CAL sign-off limits, 12-channel derivative (NUM_CHANNELS 12, 1.0 GHz, the pins, macros and budgets of the 16-channel block)

kind = "block"
kit = "asap7"

# planned size is about 45,000 cells at 12 channels; this is a ceiling
cells = 90000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates for the drop analysis
[power]
macro_mw.fakeram_256x64 = 4.0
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

# 12 channels: a dump is 1,024 rounds of 6 cycles
[[goal]]
figure = "bench_dump_cycles"
min = 6144
max = 6144

# outline fixed at the derivative's RTL freeze: 129.600 x 168.480 um, 21,835 um2
[[goal]]
figure = "die_area_um2"
min = 21584
max = 22012
