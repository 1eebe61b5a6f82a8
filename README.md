# Abeam-CAL

`abeam_cal` is the receive-array time-of-arrival calibration tracker of an
automotive imaging radar SoC. It corrects the gain, phase and fractional
delay of 16 receive channels in line (two lanes of 16-bit I/Q at 1.0 GHz,
7 cycles of latency), drives a 15-bit maximal-length code to the front end's
injector, correlates the corrected samples against it over dumps of 1,024
samples, and updates a four-state Kalman filter per channel with a
microcoded estimator. It is a flat ASAP7 macro with six SRAMs and an
AHB-Lite register port on its own 250 MHz clock.

![Cells of the routed layout of abeam_cal by unit](doc/abeam_cal_layout.png)

The picture shows the cells of the routed layout of release 1.0 coloured by
unit, without the supply mesh (`make units-picture`). Cells that synthesis
left without a unit name take the unit of most cells they connect to. The
lanes lie on the west edge beside their pins, the estimator between them and
the two SRAM columns on the east side.

## Release 1.1

Release 1.1 is commit 9f7a054 of 2026-12-25, tagged `v1.1`. It changes the
function of release 1.0 by a functional ECO on release 1.0's routed layout.
A channel's delay line now loads only while the channel is enabled or its
enable is waiting for the next chirp. An enable that reaches the core less
than two rounds before its chirp still takes effect there, with the missing
samples filtered as zero, and the new register `ZERO_FILL` and revision 02
of `ID` show it (DR-16 in "Design review"). The change, its patches and the
ECO flow are described in "Abeam-CAL release 1.1 ECO" in eco/, and the run
in runs/, section "Release 1.1 ECO". Release 1.0 still rebuilds cell for
cell from its locked sources, and its routed database is the ECO's start.

![Cells of the ECO layout of release 1.1 by unit, with the cells that the ECO added](doc/abeam_cal_eco_layout.png)

The picture shows the routed ECO layout with the 1,174 cells that the ECO
added in cyan (`make units-picture FLOW_RUN=eco`). They lie in the two
lanes, beside the delay lines, whose read logic they replace.

On a clean checkout of 9f7a054, `make ci` and `make signoff` gave:

| run | release 1.0 (`signoff/abeam_cal.toml`) | release 1.1 ECO (`signoff/abeam_cal_eco.toml`) |
|---|---|---|
| `make ci` | 9 passed, 0 failed, in 16 minutes 14 seconds | the same run: the ECO's model checks and its lock, design, bench, coverage, mutant and fault checks passed in it |
| `make signoff`, sign-off command | SIGNOFF PASS, 29 checks, record included | SIGNOFF PASS, 31 checks, frozen (7 items, the clock tree included), goals, faults and record included |
| `make signoff`, view read-backs | all 9 pass, and each fails on its 22 bad inputs | all 9 pass, and each fails on its 22 bad inputs |
| `make signoff`, own checks | all pass but partial-load power (64.8% against 60%), and each fails on its bad input | all pass but partial-load power (64.0%), and each fails on its bad input, the ECO's except list and endpoint check included |

**Both releases miss one target of the specification**, partial-load power:
64.8% of full load in release 1.0 and 64.0% in release 1.1, against at most
60%. Each miss stands in signoff/pending with its figure. The ECO's delay
lines no longer load for disabled channels, and their registers draw 0.10 mW
less in the partial run. The output stages, slot control, input registers,
port buffers and code generator still work on every sample whatever the
enables, and 91 of the 93 registers that the change adds run on the
free-running clock in every run. Counting those units as fixed and every other unit at
exactly half its variable part, partial load would still be 61.3% of full
load. The ratio fell from 64.8% because full load rose more than partial
load (runs/, "Release 1.1 ECO").

| target | limit | release 1.1 ECO (9f7a054) |
|---|---|---|
| sign-off command, all checks, the frozen check included | SIGNOFF PASS | SIGNOFF PASS, 31 checks |
| setup at SS, both modes | 1.0 GHz | +23.4 ps (func), +76.9 ps (shift) |
| hold at SS, TT and FF | 0 | +6.1 ps (FF) |
| sustained throughput, latency | 2 samples per cycle, at most 10 cycles | 2.000, 7 |
| all channel updates inside a dump | ratio at most 1.0 | 3,808 / 8,192 = 0.46 |
| static IR drop per rail | 3% | 2.54% |
| outline and pins, as release 1.0 | frozen | unchanged (frozen check) |
| utilization | 54% | 54.66% |
| SLVT share of cells | at most 28% | 3.1% |
| flops behind clock gates | at least 90% | 94.3% |
| idle standard-cell power at TT | at most 15% of full load | 13.5% (1.884 of 13.942 mW) |
| partial load (8 of 16 channels) at TT | at most 60% of full load | 64.0% (8.916 of 13.942 mW), **missed**, listed in signoff/pending |
| coverage of lines and branches | 90% | 98.6% and 98.1% |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 |
| cells | about 50,000 planned | 43,520 synthesized, 49,602 placed |
| ECO size (frozen check), goals | at most 1,300 added, 800 removed, 0 resized or moved, 4,500 nets | 1,174 added, 683 removed, 0 resized, 0 moved, 3,966 nets rerouted |

Open after release 1.1: the partial-load target in both releases; the two
control mutants that survive, the same in both; the 93 registers that the
ECO adds stay off the scan chains and are not reached by scan test; those
registers but two run on the free-running clock (about 0.12 mW in every run); the
ECO matches nets by their values over random patterns before its proof,
and copies a cone whole where the proof finds a difference; no case places
a `CHAN_EN` write in the exact cycles around a chirp round's slot-0 sample
(see "Abeam-CAL testbench", section "Release 1.1"); and what "Abeam-CAL
integration notes" lists under "What was not checked", which holds for the
ECO's views too.

## Release 1.0

Release 1.0 is commit d2b65f9 of 2026-12-25, tagged `v1.0`. On a clean
checkout of it:

| run | verdict |
|---|---|
| `make ci` | 7 passed, 0 failed |
| `make signoff`, sign-off command | SIGNOFF PASS, 28 checks |
| `make signoff`, view read-backs | all pass, and each fails on its 22 bad inputs |
| `make signoff`, own checks | all pass but partial-load power (64.8% against 60%) |
| `signoff run --release` | SIGNOFF PASS, 29 checks |

`make ci` passed again (7 passed, 0 failed, 9 minutes 25 seconds) on a clean
checkout of 84e71b6, whose changes since d2b65f9 are documents and records.

**The block misses one target of its specification.** The sign-off command
passes every check, in its release run too, but it does not measure the
partial-load power target. The project's own power check measures it: 64.8%
of full load against at most 60%. The miss stands in signoff/pending, whose
row is the project's own, so the release run of the sign-off command does not
cover it. The table of power by unit (runs/, "Power by unit") shows why the
target cannot be met as specified. The delay lines, output stages, slot
control, input registers, port buffers and code generator work on every
sample whatever the channel enables, as the specification and DR-14 require.
Even with every other unit at exactly half its full-load power, partial load
would be 61.1% of full load. The SRAM power and timing rest on typical-only
views, so those figures are estimates.

## Targets and results of release 1.0

Every figure comes from the `make signoff` of release 1.0 (commit d2b65f9,
flow run channels16): synthesis to GDS and the hand-off views, the sign-off
command and the project's own checks. runs/ records it and the runs before it.

| target | limit | measured |
|---|---|---|
| sign-off command, all checks | SIGNOFF PASS | SIGNOFF PASS, 28 checks |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty, both modes | 1.0 GHz | +27.6 ps (func), +134.4 ps (shift) |
| hold at SS, TT and FF, 8 ps uncertainty | 0 | +5.7 ps (FF) |
| sustained throughput | 2 samples per cycle | 2.000 |
| correction latency, equal on every channel | at most 10 cycles | 7 |
| all channel updates inside a dump | ratio at most 1.0 | 3,808 / 8,192 = 0.46 |
| static IR drop per rail | 3% | 2.54% |
| outline, 1.3 tall to 1 wide | die 22,700 to 23,150 um2 | 132.894 x 172.800 um, 1.3003 to 1, 22,964 um2 |
| utilization | 54% | 54.39% |
| SLVT share of cells | at most 28% | 3.1% |
| flops behind clock gates | at least 90% | 95.0% |
| idle standard-cell power at TT | at most 15% of full load | 12.7% (1.736 of 13.633 mW) |
| partial load (8 of 16 channels) at TT | at most 60% of full load | 64.8% (8.831 of 13.633 mW), **missed**, listed in signoff/pending |
| coverage of lines and branches | 90% | 98.5% and 98.1% |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 |
| cells | about 50,000 planned | 43,098 synthesized, 49,111 placed with 2,854 taps |

The DRC deck of the sign-off command samples 51 of the die's 252 windows in
each run. On the release layout the default draw and four more (`--seed` 2
to 5) gave 0 markers beyond the rules that stock blocks break. The draws can
overlap, so the die is not known to be checked in full (runs/, "Whole
sign-off runs").

## Open and closed

Closed: the specification with the estimator chapter, interface and
design-review table (DR-1 to DR-15); the reference model and its cases; the
full RTL; the testbench (twelve runs, all passing); constraints by mode;
synthesis, floorplan with the outline fixed in the settings, power grid, scan
insertion and stitching (sixteen chains), clock tree, hold repair, routing,
fill and GDS; the hand-off views (GDS, LEF, Liberty and SPEF at SS and FF, SDC
of each mode, netlists, pin file and the three power reports with their
activity) and their read-backs; the sign-off command's whole run; the
project's own checks (four-state simulation, scan shift through every chain,
utilization, SLVT share, clock gating, power at TT and power by unit). CI
runs the function checks with coverage and mutants, the flow through
placement with its checks, equivalence and the early sign-off.

Closed with release 1.1: the change of DR-16 with its review, specification,
interface and tests; its RTL, model and bench as patches in eco/; the ECO
flow from the patched RTL to GDS on the routed database of release 1.0,
with its logic proved register by register; the ECO's views; its sign-off
configuration with the frozen check, its goals and the fault that runs the
DR-16 cases on the release 1.0 RTL; the ECO's own checks and power by unit.
CI also runs the ECO's model checks and its lock, design, bench, coverage,
mutant and fault checks.

Open: partial-load power (64.8% against 60% in release 1.0, after four
attempts, and 64.0% in release 1.1, each with its cause by unit in runs/).
The weaknesses of the ECO listed under "Release 1.1" above. The two control mutants that survive change no
output and are listed in "Abeam-CAL testbench". The view read-backs leave
out what "Abeam-CAL integration notes" lists under "What was not checked".

RTL freeze was declared at commit 4634041. The review cases DR-11, DR-14 and
DR-15 changed the RTL after it (commit baa8052), with the specification and
the model. The outline is fixed as numbers in flow/settings.tcl, and the
floorplan only measures utilization against it. The derivation is in the
floorplan section of "Abeam-CAL specification".

## Use

You need the sign-off command `signoff`, the synthesis, layout, simulation
and equivalence tools listed in tools/README.rst, OpenROAD (for pictures),
KLayout's Python module (`$PYTHON_EXE`, for the GDS, its read-back and the
picture), Verilator, Python 3.11, tclsh and GNU make, with the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, case regeneration, bench, coverage and mutants, the flow to placement with its checks, equivalence and the early sign-off |
| `make signoff` | release 1.0 and then its ECO, release 1.1: for each, the layout and the views with their read-backs, the whole sign-off command and the own checks (about 70 minutes together on 15 cores); the power reports and their activity are kept in build/own/channels16/power and build/own/eco/power, with excerpts in runs/power |
| `make layout` | synthesis to GDS in build/flow/channels16 (about 3 minutes) |
| `make eco-src` | the copy of the sources for release 1.1 in build/eco/src, with the patches of eco/ applied and the cases made by the patched model |
| `make eco-function` | the sign-off command's lock, design, bench, coverage, mutant and fault checks of release 1.1 |
| `make eco-layout` | the ECO of the routed release (build/flow/channels16) to the patched RTL of release 1.1, in build/flow/eco: the changed logic is copied in and proved, placed, repaired and routed; the report of the change is build/flow/eco/reports/eco_logic.rpt (about 4 minutes) |
| `make eco-views` | the hand-off views of the ECO layout in build/flow/eco/views, read back |
| `make views` | the hand-off views of the routed block in build/flow/channels16/views and their read-backs (about half a minute after `make layout`), described in "Abeam-CAL integration notes" |
| `make views-checks-fail` | each read-back of the views on bad inputs derived from them, which must fail |
| `make units-picture` | the picture above, in build/flow/channels16/units.png |
| `make place` | synthesis to placed timing |
| `make cases` | regenerate tests/cases from the reference model |
| `make bench` | the sign-off command's lock, design and bench checks |

The documents are in doc/: "Abeam-CAL specification" with its chapter
"Estimator", "Abeam-CAL interface", "Abeam-CAL integration notes" and
"Design review". The testbench is described in "Abeam-CAL testbench" in
tb/, the case files in tests/cases/ and the runs in runs/. tools/ holds
everything that is particular to the tools, with their versions and which
tool runs each step.
