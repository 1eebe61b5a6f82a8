# abeam_cal sign-off configuration
include = ["signoff/abeam_cal.limits.toml", "signoff/abeam_cal_common.toml", "signoff/abeam_cal_crossings.toml"]
design = "design.json"

# the flow run that is judged: make signoff FLOW_RUN=... passes -D run=...
[vars]
run = "channels16"

# the history macro
[[macro]]
name = "fakeram_256x64"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# scan shift
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[files]
synth = "build/flow/$run/synth/synth.v"
def = "build/flow/$run/final.def"
gds = "build/flow/$run/final.gds"

# CHAN_EN landings around a chirp, beyond the twelve runs of design.json
# Each extra run carries release 3.0's operand hold assertions, which the design file's bench may not bind.
# The cases land their bus writes in exact clk cycles for one hclk phase each, so each phase has a case.
[[extra_bench]]
top = "abeam_cal_tb"
files = ["tb/abeam_cal_tb.sv", "tests/power_hold.sv"]
defines = { BENCH_DESIGN = "abeam_cal", BENCH_CASES = "tests/cases" }
plusargs = ["+test=enable_sweep", "+test=enable_sweep_seed1 +seed=1"]

# IRQ_STATUS bit 4 and its enable, since the design file's bench holds at most twelve runs
[[extra_bench]]
top = "abeam_cal_tb"
files = ["tb/abeam_cal_tb.sv", "tests/power_hold.sv"]
defines = { BENCH_DESIGN = "abeam_cal", BENCH_CASES = "tests/cases" }
plusargs = ["+test=fill_irq", "+test=fill_irq_seed1 +seed=1"]

# The operand hold assertions on the runs that reach the correlators' adder hold
[[extra_bench]]
top = "abeam_cal_tb"
files = ["tb/abeam_cal_tb.sv", "tests/power_hold.sv"]
defines = { BENCH_DESIGN = "abeam_cal", BENCH_CASES = "tests/cases" }
plusargs = ["+test=partial", "+test=enable"]

# Dumps of short rounds whose last round meets a record read of the estimator
# The first read and WAITR wait for the writes, so the pass and UPDATE_CYC grow by the wait. In the
# second, a host read of the other lane that is placed in an exact clk cycle beside the read is served
# before the writes overwrite its word.
[[extra_bench]]
top = "abeam_cal_tb"
files = ["tb/abeam_cal_tb.sv", "tests/power_hold.sv"]
defines = { BENCH_DESIGN = "abeam_cal", BENCH_CASES = "tests/cases" }
plusargs = ["+test=record_wait"]

# Host reads of both halves of one lane 1 row, each meeting a dump's record write to lane 1 and the
# estimator's record read of that lane in the same cycle
[[extra_bench]]
top = "abeam_cal_tb"
files = ["tb/abeam_cal_tb.sv", "tests/power_hold.sv"]
defines = { BENCH_DESIGN = "abeam_cal", BENCH_CASES = "tests/cases" }
plusargs = ["+test=row_halves"]

# A dump whose round 0 holds slot 0 alone, so that the other channels start their sums and flags in round 1,
# two set copies with no counted sample of a channel between them, which must mark its record mixed, and two
# copies between a channel's read-back in a pass and its first sample of the next dump, which must do so too,
# also when a later pass skips the channel and reads it back without keeping its set, and stale marks that
# must clear while the estimator is parked, read in round 1,023 before the init pass keeps their channels
[[extra_bench]]
top = "abeam_cal_tb"
files = ["tb/abeam_cal_tb.sv", "tests/power_hold.sv"]
defines = { BENCH_DESIGN = "abeam_cal", BENCH_CASES = "tests/cases" }
plusargs = ["+test=round_cut", "+test=double_copy", "+test=double_copy_short", "+test=readback_copies",
            "+test=skip_copies", "+test=park_marks"]

# Committed hand-off views (make views-commit) against the ones that make views builds from the run
[[rebuilt]]
committed = "views/abeam_cal/abeam_cal.lef"
built = "build/flow/$run/views/abeam_cal.lef"

[[rebuilt]]
committed = "views/abeam_cal/abeam_cal_SS.lib"
built = "build/flow/$run/views/abeam_cal_SS.lib"

[[rebuilt]]
committed = "views/abeam_cal/abeam_cal_FF.lib"
built = "build/flow/$run/views/abeam_cal_FF.lib"

[[rebuilt]]
committed = "views/abeam_cal/abeam_cal_pins.txt"
built = "build/flow/$run/views/abeam_cal_pins.txt"

[[rebuilt]]
committed = "views/abeam_cal/abeam_cal_func.sdc"
built = "build/flow/$run/views/abeam_cal_func.sdc"

[[rebuilt]]
committed = "views/abeam_cal/abeam_cal_shift.sdc"
built = "build/flow/$run/views/abeam_cal_shift.sdc"
