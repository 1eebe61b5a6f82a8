# abeam_cal_1g2 sign-off configuration
include = ["signoff/abeam_cal_1g2.limits.toml", "signoff/abeam_cal_common.toml", "signoff/abeam_cal_crossings.toml"]
design = "design_1g2.json"

# the flow run that is judged: make signoff GRADE=abeam_cal_1g2 FLOW_RUN=... passes -D run=...
[vars]
run = "channels16_1g2"

# the history macro
[[macro]]
name = "fakeram_256x64"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

# scan shift
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[files]
synth = "build/flow/$run/synth/synth.v"
def = "build/flow/$run/final.def"
gds = "build/flow/$run/final.gds"

# CHAN_EN landings around a chirp, beyond the twelve runs of the design file
# Each extra run carries release 3.0's operand hold assertions, which the design file's bench may not bind.
# The cases land their bus writes in exact clk cycles of 0.833 ns for one hclk phase each, so each phase has
# a case.
[[extra_bench]]
top = "abeam_cal_tb"
files = ["tb/abeam_cal_tb.sv", "tests/power_hold.sv"]
defines = { BENCH_DESIGN = "abeam_cal", BENCH_CASES = "tests/cases/abeam_cal_1g2" }
plusargs = ["+test=enable_sweep +period_ns=0.833", "+test=enable_sweep_seed1 +seed=1 +period_ns=0.833"]

# IRQ_STATUS bit 4 and its enable, since the design file's bench holds at most twelve runs
[[extra_bench]]
top = "abeam_cal_tb"
files = ["tb/abeam_cal_tb.sv", "tests/power_hold.sv"]
defines = { BENCH_DESIGN = "abeam_cal", BENCH_CASES = "tests/cases/abeam_cal_1g2" }
plusargs = ["+test=fill_irq +period_ns=0.833", "+test=fill_irq_seed1 +seed=1 +period_ns=0.833"]

# The operand hold assertions on the runs that reach the correlators' adder hold
[[extra_bench]]
top = "abeam_cal_tb"
files = ["tb/abeam_cal_tb.sv", "tests/power_hold.sv"]
defines = { BENCH_DESIGN = "abeam_cal", BENCH_CASES = "tests/cases/abeam_cal_1g2" }
plusargs = ["+test=partial +period_ns=0.833", "+test=enable +period_ns=0.833"]

# Dumps of short rounds whose last round meets a record read of the estimator
# The first read and WAITR wait for the writes, so the pass and UPDATE_CYC grow by the wait. In the
# second, a host read of the other lane that is placed in an exact clk cycle beside the read is served
# before the writes overwrite its word.
[[extra_bench]]
top = "abeam_cal_tb"
files = ["tb/abeam_cal_tb.sv", "tests/power_hold.sv"]
defines = { BENCH_DESIGN = "abeam_cal", BENCH_CASES = "tests/cases/abeam_cal_1g2" }
plusargs = ["+test=record_wait +period_ns=0.833"]

# Host reads of both halves of one lane 1 row, each meeting a dump's record write to lane 1 and the
# estimator's record read of that lane in the same cycle
[[extra_bench]]
top = "abeam_cal_tb"
files = ["tb/abeam_cal_tb.sv", "tests/power_hold.sv"]
defines = { BENCH_DESIGN = "abeam_cal", BENCH_CASES = "tests/cases/abeam_cal_1g2" }
plusargs = ["+test=row_halves +period_ns=0.833"]

# A dump whose round 0 holds slot 0 alone, so that the other channels start their sums and flags in round 1,
# two set copies with no counted sample of a channel between them, which must mark its record mixed, and two
# copies between a channel's read-back in a pass and its first sample of the next dump, which must do so too,
# also when a later pass skips the channel and reads it back without keeping its set, and stale marks that
# must clear while the estimator is parked, read in round 1,023 before the init pass keeps their channels
[[extra_bench]]
top = "abeam_cal_tb"
files = ["tb/abeam_cal_tb.sv", "tests/power_hold.sv"]
defines = { BENCH_DESIGN = "abeam_cal", BENCH_CASES = "tests/cases/abeam_cal_1g2" }
plusargs = ["+test=round_cut +period_ns=0.833", "+test=double_copy +period_ns=0.833", "+test=double_copy_short +period_ns=0.833",
            "+test=readback_copies +period_ns=0.833", "+test=skip_copies +period_ns=0.833",
            "+test=park_marks +period_ns=0.833"]

# Committed hand-off views (make views-commit) against the ones that make views builds from the run
[[rebuilt]]
committed = "views/abeam_cal_1g2/abeam_cal.lef"
built = "build/flow/$run/views/abeam_cal.lef"

[[rebuilt]]
committed = "views/abeam_cal_1g2/abeam_cal_SS.lib"
built = "build/flow/$run/views/abeam_cal_SS.lib"

[[rebuilt]]
committed = "views/abeam_cal_1g2/abeam_cal_FF.lib"
built = "build/flow/$run/views/abeam_cal_FF.lib"

[[rebuilt]]
committed = "views/abeam_cal_1g2/abeam_cal_pins.txt"
built = "build/flow/$run/views/abeam_cal_pins.txt"

[[rebuilt]]
committed = "views/abeam_cal_1g2/abeam_cal_func.sdc"
built = "build/flow/$run/views/abeam_cal_func.sdc"

[[rebuilt]]
committed = "views/abeam_cal_1g2/abeam_cal_shift.sdc"
built = "build/flow/$run/views/abeam_cal_shift.sdc"
