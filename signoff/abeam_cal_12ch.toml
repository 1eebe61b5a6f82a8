# abeam_cal_12ch sign-off configuration
include = ["signoff/abeam_cal_12ch.limits.toml", "signoff/abeam_cal_common.toml"]
design = "design_12ch.json"

# the flow run that is judged: make signoff GRADE=abeam_cal_12ch FLOW_RUN=... passes -D run=...
[vars]
run = "channels12"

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

# CHAN_EN landings around a chirp, beyond the twelve runs of design_12ch.json
# Each extra run carries release 3.0's operand hold assertions, which the design file's bench may not bind.
# The cases land their bus writes in exact clk cycles for one hclk phase each, so each phase has a case.
[[extra_bench]]
top = "abeam_cal_tb"
files = ["tb/abeam_cal_tb.sv", "tests/power_hold.sv"]
defines = { BENCH_DESIGN = "abeam_cal_12ch", BENCH_CASES = "tests/cases/abeam_cal_12ch" }
plusargs = ["+test=enable_sweep", "+test=enable_sweep_seed1 +seed=1"]

# IRQ_STATUS bit 4 and its enable, since the design file's bench holds at most twelve runs
[[extra_bench]]
top = "abeam_cal_tb"
files = ["tb/abeam_cal_tb.sv", "tests/power_hold.sv"]
defines = { BENCH_DESIGN = "abeam_cal_12ch", BENCH_CASES = "tests/cases/abeam_cal_12ch" }
plusargs = ["+test=fill_irq", "+test=fill_irq_seed1 +seed=1"]

# The operand hold assertions on the runs that reach the correlators' adder hold
[[extra_bench]]
top = "abeam_cal_tb"
files = ["tb/abeam_cal_tb.sv", "tests/power_hold.sv"]
defines = { BENCH_DESIGN = "abeam_cal_12ch", BENCH_CASES = "tests/cases/abeam_cal_12ch" }
plusargs = ["+test=partial", "+test=enable"]

# Dumps of short rounds whose last round meets a record read of the estimator
# The first read and WAITR wait for the writes, so the pass and UPDATE_CYC grow by the wait. In the
# second, a host read of the other lane that is placed in an exact clk cycle beside the read is served
# before the writes overwrite its word.
[[extra_bench]]
top = "abeam_cal_tb"
files = ["tb/abeam_cal_tb.sv", "tests/power_hold.sv"]
defines = { BENCH_DESIGN = "abeam_cal_12ch", BENCH_CASES = "tests/cases/abeam_cal_12ch" }
plusargs = ["+test=record_wait"]

# Host reads of both halves of one lane 1 row, each meeting a dump's record write to lane 1 and the
# estimator's record read of that lane in the same cycle
[[extra_bench]]
top = "abeam_cal_tb"
files = ["tb/abeam_cal_tb.sv", "tests/power_hold.sv"]
defines = { BENCH_DESIGN = "abeam_cal_12ch", BENCH_CASES = "tests/cases/abeam_cal_12ch" }
plusargs = ["+test=row_halves"]

# A dump whose round 0 holds slot 0 alone, so that the other channels start their sums and flags in round 1,
# two set copies with no counted sample of a channel between them, which must mark its record mixed, and two
# copies between a channel's read-back in a pass and its first sample of the next dump, which must do so too,
# also when a later pass skips the channel and reads it back without keeping its set, and stale marks that
# must clear while the estimator is parked, read in round 1,023 before the init pass keeps their channels
[[extra_bench]]
top = "abeam_cal_tb"
files = ["tb/abeam_cal_tb.sv", "tests/power_hold.sv"]
defines = { BENCH_DESIGN = "abeam_cal_12ch", BENCH_CASES = "tests/cases/abeam_cal_12ch" }
plusargs = ["+test=round_cut", "+test=double_copy", "+test=double_copy_short", "+test=readback_copies",
            "+test=skip_copies", "+test=park_marks"]

# Clock domain crossings
# The derivative's registers lie inside its instance of abeam_cal, u_cal, as the 16-channel block's do at the top.

# resets into their own domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cal.u_core_reset.stage1"]
modes = ["func"]
reason = "core reset pin, asynchronous to clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cal.u_fabric_reset.stage1"]
modes = ["func"]
reason = "fabric reset pin, asynchronous to hclk"

# each domain's synchronized reset, seen by the other domain
[[crossing]]
scheme = "reset"
from = ["u_cal.u_core_reset.stage2", "u_cal.u_fabric_reset.stage2"]
modes = ["func"]
reason = "each side returns its half of the handshake to idle while the other side is in reset"

# handshake and interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_cal.u_ahb.req", "u_cal.u_bridge.ack", "u_cal.u_csr.irq_core"]
reason = "four-phase request and acknowledge of the AHB bridge, and the level interrupt into hclk"

# held request and response, loaded through clock gates that the synchronized handshake enables
[[crossing]]
scheme = "qualified"
from = ["u_cal.u_ahb.haddr_held", "u_cal.u_ahb.hwrite_held", "u_cal.u_ahb.hwdata_held"]
reason = "held AHB request, taken into the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cal.u_bridge.resp_rdata_held", "u_cal.u_bridge.resp_error_held"]
reason = "held response, taken into the subordinate when the synchronized acknowledge rises"

# Committed hand-off views (make views-commit) against the ones that make views builds from the run
[[rebuilt]]
committed = "views/abeam_cal_12ch/abeam_cal_12ch.lef"
built = "build/flow/$run/views/abeam_cal_12ch.lef"

[[rebuilt]]
committed = "views/abeam_cal_12ch/abeam_cal_12ch_SS.lib"
built = "build/flow/$run/views/abeam_cal_12ch_SS.lib"

[[rebuilt]]
committed = "views/abeam_cal_12ch/abeam_cal_12ch_FF.lib"
built = "build/flow/$run/views/abeam_cal_12ch_FF.lib"

[[rebuilt]]
committed = "views/abeam_cal_12ch/abeam_cal_12ch_pins.txt"
built = "build/flow/$run/views/abeam_cal_12ch_pins.txt"

[[rebuilt]]
committed = "views/abeam_cal_12ch/abeam_cal_12ch_func.sdc"
built = "build/flow/$run/views/abeam_cal_12ch_func.sdc"

[[rebuilt]]
committed = "views/abeam_cal_12ch/abeam_cal_12ch_shift.sdc"
built = "build/flow/$run/views/abeam_cal_12ch_shift.sdc"
