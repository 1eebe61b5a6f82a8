# Abeam-CAL

`abeam_cal` is the receive-array time-of-arrival calibration tracker of an
automotive imaging radar SoC. It corrects the gain, phase and fractional
delay of 16 receive channels in line (two lanes of 16-bit I/Q at 1.0 GHz,
7 cycles of latency), drives a 15-bit maximal-length code to the front end's
injector, correlates the corrected samples against it over dumps of 1,024
samples, and updates a four-state Kalman filter per channel with a
microcoded estimator. It is a flat ASAP7 macro with six SRAMs and an
AHB-Lite register port on its own 250 MHz clock.

![Cells of the routed layout of abeam_cal release 2.0 by unit](doc/abeam_cal_layout.png)

The picture shows the cells of the routed layout of release 2.0 coloured by
unit, without the supply mesh (`make units-picture`). Cells that synthesis
left without a unit name take the unit of most cells they connect to. The
lanes lie on the west edge beside their pins, the estimator between them and
the two SRAM columns on the east side.

## Release 2.0

Release 2.0 is commit 5e3d876 of 2026-12-25, tagged `v2.0`. It has the
function of release 1.1 at every port and register, `ID` revision 02
included, and is laid out again from synthesis in release 1.0's outline and
pins, with the power at its causes in the RTL and the clock tree. Release
1.1's ECO patches were taken into `rtl/`, `model/` and `tb/`, and the folded
RTL was proved equal to release 1.1's patched RTL before any power change
(runs/, "Release 2.0"). The power plan, its budget by unit and its review
are in "Abeam-CAL specification", section "Power plan", and in "Design
review", row DR-17. What release 2.0 changes:

* Free-running registers are behind clock gates whose enables are flops and
  stop in idle: the slot control pipeline, the staged `CHAN_EN`, the lanes'
  tags, fill marks and delay-line counts, the sequencer's fetch and step
  registers, its counters while parked, the history's captures and bank
  inputs, the dump number, `LAST_DUMP` and `ZERO_FILL`.
* Each SRAM is clocked only in a cycle in which it is selected.
* The P0 input registers hold over samples that neither a delay line nor the
  P1 operands use, so the sample bus stays still in disabled slots.
* The correlators read a channel's sums in the adder stage, which removes a
  120-flop register a lane that worked at full load.
* Every register is on a scan chain, the 93 that the release 1.1 ECO added
  included, and every gate is an ICG with `scan_en` on its test enable.

RTL freeze of release 2.0 was declared at commit edb63e6, when the power RTL
passed the bench. Later changes came from reports of the whole runs: the
north and south pins read from release 1.0's pin file (124 pins had moved),
and two kinds of register barred from the ends of the scan chains (the
netlist's four-state run). Both changed the layout scripts, not the RTL.

On a clean checkout of 5e3d876:

| run | verdict |
|---|---|
| `make ci` | 9 passed, 0 failed, in 10 minutes 18 seconds, on a clean checkout of 0f53e84, whose changes since 5e3d876 are records and documents |
| `make signoff`, sign-off command | SIGNOFF PASS, 28 checks, figures written to runs/signoff.csv with `--record` |
| `make signoff`, view read-backs | all 9 pass, and each fails on its bad inputs |
| `make signoff`, own checks | all pass but partial-load power (65.2% against 60%), and each fails on its bad input |

**Release 2.0 is not signed off: it misses partial-load power**, 65.2% of
full load against at most 60%, after four attempts at its causes (runs/,
"Release 2.0"). The miss stands in signoff/pending with its figure. All
three power figures fell against both earlier releases, and the ratio rose
because full load fell more than partial load:

| power at TT, standard cells | release 1.0 (d2b65f9) | release 1.1 (9f7a054) | release 2.0 (5e3d876) |
|---|---|---|---|
| full load (16 channels) | 13.633 mW | 13.942 mW | 13.327 mW |
| partial load (8 of 16) | 8.831 mW, 64.8% | 8.916 mW, 64.0% | 8.691 mW, 65.2% |
| idle | 1.736 mW, 12.7% | 1.884 mW, 13.5% | 1.276 mW, 9.6% |

The ratio is limited by power that both loaded runs draw alike, about 2 mW:
the clock tree above the gates (0.801 mW), slot control, the P0 input
registers, the output stages, which must show zero for every disabled
sample, the code generator and the port buffers. With that part, 60% needs
the rest to scale at 53% at most, and the correlators scale at 66 to 71% in the
partial run since their base register was removed. With the base register
(run rel20a) the ratio was 62.5%, but full load was 13.760 mW, over
release 1.0's 13.633 mW, which release 2.0 must not exceed.

| target | limit | release 2.0 (5e3d876) |
|---|---|---|
| sign-off command, all checks | SIGNOFF PASS | SIGNOFF PASS, 28 checks |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty, both modes | 1.0 GHz | +37.3 ps (func), +396.6 ps (shift) |
| hold at SS, TT and FF, 8 ps uncertainty | 0 | +6.7 ps (FF) (release 1.1: +6.1 ps) |
| sustained throughput, latency | 2 samples per cycle, at most 10 cycles | 2.000, 7 |
| all channel updates inside a dump | ratio at most 1.0 | 3,808 / 8,192 = 0.46 |
| static IR drop per rail | 3% | 1.42% (release 1.1: 2.54%) |
| outline and pins | release 1.0's | 132.894 x 172.800 um; the pin file equals release 1.0's (`pins-kept`) |
| utilization | 54% | 54.34% |
| SLVT share of cells | at most 28% | 8.3% (release 1.1: 3.1%) |
| flops behind clock gates | at least 90% | 97.1% (11,201 of 11,537) |
| full scan | every register on a chain | 11,537 of 11,537 flops on 16 chains (`full-scan`, `scan-shift`) |
| idle standard-cell power at TT | at most 15% of full load | 9.6% (1.276 of 13.327 mW) |
| partial load (8 of 16 channels) at TT | at most 60% of full load | 65.2% (8.691 of 13.327 mW), **missed**, listed in signoff/pending |
| full load | at most release 1.0's 13.633 mW | 13.327 mW |
| coverage of lines and branches | 90% | 98.6% and 98.2% |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 |
| cells | about 50,000 planned | 43,585 synthesized, 49,725 placed with 2,854 taps |

The SLVT share is 8.3%, against 3.1% in release 1.1. Timing repair swapped
cells to SLVT across the estimator, filters, complex gain and correlators,
and the runs of release 2.0 gave 3.8% to 8.4% (runs/, "Release 2.0"), so
the share follows the repair of each placement rather than one change. It
stays far under the limit of 28% and was not brought back to 3.1%. Hold at
FF (+6.7 ps) and the static drop (1.42%) are better than in release 1.1.

Open after release 2.0: the partial-load target; the two control mutants
that survive the sign-off command's mutant check, one of which
(`active_load` stuck at one) the project's own gating check catches
("Abeam-CAL testbench", section "Gating checks"); the estimator's counter
gate, which the gating check counts but does not judge; the `enable_sweep`
case, which holds only at the bench's default `hclk` phase; and what
"Abeam-CAL integration notes" lists under "What was not checked".

## Earlier releases

Release 1.1 is commit 9f7a054, tagged `v1.1`: release 1.0 changed by a
functional ECO on its routed layout (DR-16, "Abeam-CAL ECO flow" in eco/).
Release 1.0 is commit d2b65f9, tagged `v1.0`. runs/ keeps their records, and
the README of each commit gives their verdicts: SIGNOFF PASS for both, with
partial-load power missed (64.8% and 64.0%). Each still builds from its own
commit with `make signoff`, but its sign-off run now fails the lock check
on the bench, since the lock holds release 1.1's testbench as
`tb/abeam_cal_tb.sv`. At d2b65f9 that file is release 1.0's bench, and at
9f7a054 release 1.1's bench is a patch applied to a copy, so the file that
the lock compares differs in both.

| figure | release 1.0 | release 1.1 | release 2.0 |
|---|---|---|---|
| setup at SS, func | +27.6 ps | +23.4 ps | +37.3 ps |
| hold at FF | +5.7 ps | +6.1 ps | +6.7 ps (FF) |
| IR drop | 2.54% | 2.54% | 1.42% |
| SLVT | 3.1% | 3.1% | 8.3% |
| flops behind gates | 95.0% | 94.3% | 97.1% (11,201 of 11,537) |
| registers off the scan chains | 0 | 93 | 0 |

## Open and closed

Closed: the specification with the estimator chapter, interface and
design-review table (DR-1 to DR-17); the reference model and its cases,
`enable_sweep` included, whose `CHAN_EN` writes land in each cycle from k-1
to k+2 around a chirp round's slot-0 sample; the full RTL; the testbench;
constraints by mode; synthesis, floorplan with the outline and the pins
fixed, power grid, scan insertion and stitching (sixteen chains), clock tree,
hold repair, routing, fill and GDS; the hand-off views and their read-backs;
the sign-off command's whole run; the project's own checks (four-state
simulation, scan shift through every chain, full scan, pins against release
1.0's, gating of every new gate, landing of the sweep's writes, utilization,
SLVT share, clock gating, power at TT and power by unit), each seen to fail
on its bad input. CI runs the model and case checks, the function checks
with coverage and mutants, the flow through placement with its checks,
equivalence, the early sign-off and the landing and gating checks.

Open: partial-load power in every release, with its cause by unit in runs/
and the row in signoff/pending, and the items listed under "Release 2.0".

## Use

You need the sign-off command `signoff`, the synthesis, layout, simulation
and equivalence tools listed in tools/README.rst, OpenROAD (for pictures),
KLayout's Python module (`$PYTHON_EXE`, for the GDS, its read-back and the
picture), Verilator, Python 3.11, tclsh and GNU make, with the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, case regeneration, bench, coverage and mutants, the flow to placement with its checks, equivalence, the early sign-off, and the landing and gating checks (about 11 minutes) |
| `make signoff` | the layout and the views with their read-backs, the whole sign-off command and the own checks (about 40 minutes on 15 cores); the power reports and their activity are kept in build/own/channels16/power, with excerpts in runs/power |
| `make layout` | synthesis to GDS in build/flow/channels16 (about 10 minutes) |
| `make views` | the hand-off views of the routed block in build/flow/channels16/views and their read-backs, described in "Abeam-CAL integration notes" |
| `make views-checks-fail` | each read-back of the views on bad inputs derived from them, which must fail |
| `make gating-check`, `make gating-check-fail` | every clock gate and P0 load enable against the specification's timing in four runs, and thirteen RTL copies with an enable held on, each of which must fail |
| `make landing-check`, `make landing-check-fail` | the `CHAN_EN` landings of `enable_sweep` on the RTL against the recorded ones |
| `make fold-proof` | the placed netlist of a flow run proved equal to release 1.1's patched RTL |
| `make eco-src`, `make eco-layout` | an ECO of the routed layout to the patches in eco/ ("Abeam-CAL ECO flow") |
| `make eco-bench` | the sign-off command's lock, design and bench checks on the patched copy of release 2.1 |
| `make eco-cases-check`, `make eco-cases-check-fail` | release 2.0's cases as the patched model makes them against tests/cases, and the check on a changed case, which must fail |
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
