# Abeam-CAL

`abeam_cal` is the receive-array time-of-arrival calibration tracker of an
automotive imaging radar SoC. It corrects the gain, phase and fractional
delay of 16 receive channels in line (two lanes of 16-bit I/Q at 1.0 GHz,
7 cycles of latency), drives a 15-bit maximal-length code to the front end's
injector, correlates the corrected samples against it over dumps of 1,024
samples, and updates a four-state Kalman filter per channel with a
microcoded estimator. It is a flat ASAP7 macro with six SRAMs and an
AHB-Lite register port on its own 250 MHz clock.

![Routed layout of abeam_cal](doc/abeam_cal_layout.png)

The picture shows the cells of the routed layout of commit 8c4e0df coloured by
unit, without the supply mesh (`make units-picture`). Cells that synthesis
left without a unit name take the unit of most cells they connect to. The
lanes lie on the west edge beside their pins, the estimator between them and
the two SRAM columns on the east side.

## Targets and results

Every figure comes from one `make signoff` of a clean checkout of commit
8c4e0df (flow run channels16): synthesis to GDS and the hand-off views, the
sign-off command and the project's own checks. The table of runs in runs/
records it and the runs before it.

| target | limit | measured |
|---|---|---|
| sign-off command, all checks | SIGNOFF PASS | SIGNOFF PASS, 28 checks |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty, both modes | 1.0 GHz | +25.1 ps (func), +235.8 ps (shift) |
| hold at SS, TT and FF, 8 ps uncertainty | 0 | +2.0 ps (FF) |
| sustained throughput | 2 samples per cycle | 2.000 |
| correction latency, equal on every channel | at most 10 cycles | 7 |
| all channel updates inside a dump | ratio at most 1.0 | 3,808 / 8,192 = 0.46 |
| static IR drop per rail | 3% | 2.73% |
| utilization, outline 1.3 tall to 1 wide | 54% | 54.02%; die 133.920 x 172.800 um |
| SLVT share of cells | at most 28% | 3.6% |
| flops behind clock gates | at least 90% | 95.0% |
| idle standard-cell power at TT | at most 15% of full load | 13.0% (1.783 of 13.764 mW) |
| partial load (8 of 16 channels) at TT | at most 60% of full load | 64.9% (8.931 of 13.764 mW), **missed**, listed in signoff/pending |
| coverage of lines and branches | 90% | 98.5% and 98.1% |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 |
| cells | about 50,000 planned | 43,098 synthesized, 48,946 placed with 3,167 taps |

The DRC deck of the sign-off command samples windows of the die: 51 of its
252 in each run. Four more draws (`--seed` 2 to 5) on the same layout gave 0
markers beyond stock as well. They can overlap, so the die is not known to be
covered in full (runs/, "Whole sign-off runs").

`make ci` passed all seven steps (7 passed, 0 failed) on a clean checkout
of 8c4e0df in 7 minutes 10 seconds, and again on bece2e3, whose later
commits change only documents and records, in 9 minutes 3 seconds.

The block is not signed off: the sign-off command passes, but the
partial-load power target, which the project's own power check measures, is
missed after three attempts. signoff/pending lists it with its figure and
cause, and runs/ gives the attempts. The SRAM power and timing rest on
typical-only views, so those figures are estimates.

## Open and closed

Closed: the specification with the estimator chapter, interface and
design-review table (DR-1 to DR-15); the reference model and its cases; the
full RTL; the testbench (twelve runs, all passing); constraints by mode;
synthesis, floorplan, power grid, scan insertion and stitching (sixteen
chains), clock tree, hold repair, routing, fill and GDS; the hand-off views
(LEF, Liberty and SPEF at SS and FF, SDC of each mode, netlists and pin
file); the sign-off command's whole run; the project's own checks
(four-state simulation, scan shift through every chain, utilization, SLVT
share, clock gating, power at TT). CI runs the function checks with coverage
and mutants, the flow through placement with its checks, equivalence and the
early sign-off.

Open: partial-load power (64.9% against 60%, best 62.6% before the fix of
DR-14). Hold slack at FF is thin (+2.0 ps). The two control mutants that
survive change no output and are listed in "Abeam-CAL testbench". The GDS of
8c4e0df holds two boxes on layer 31/0, the placement blockages of the SRAM pin
channels, which the kit's layer map does not name, so the GDS read-back of
`make views` fails, and `make signoff` with it, until the GDS step leaves them
out.

RTL freeze was declared at commit 4634041. The review cases DR-11, DR-14 and
DR-15 changed the RTL after it (commit baa8052), with the specification and
the model. The outline is now fixed as numbers in flow/settings.tcl at
132.894 x 172.800 um (22,964 um2), 1.3003 tall to 1 wide, and the floorplan
only measures utilization against it. The layout of 8c4e0df in the table
above predates that. Its die was sized from the netlist and came out 133.920
um wide, 1.290 tall to 1 wide. The derivation is in the floorplan section of
"Abeam-CAL specification".

## Use

You need the sign-off command `signoff`, the synthesis, layout, simulation
and equivalence tools listed in tools/README.rst, OpenROAD (for pictures),
KLayout's Python module (`$PYTHON_EXE`, for the GDS, its read-back and the picture), Verilator, Python 3.11,
tclsh and GNU make, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, case regeneration, bench, coverage and mutants, the flow to placement with its checks, equivalence and the early sign-off |
| `make signoff` | synthesis to GDS and the views with their read-backs, the whole sign-off command and the own checks (about 25 minutes); the power reports and their activity are kept in build/own/channels16/power, with excerpts in runs/power |
| `make layout` | synthesis to GDS in build/flow/channels16 (about 3 minutes) |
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
