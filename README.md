# Abeam-CAL

`abeam_cal` is the receive-array time-of-arrival calibration tracker of an
automotive imaging radar SoC. It corrects the gain, phase and fractional
delay of 16 receive channels in line (two lanes of 16-bit I/Q at 1.0 GHz,
7 cycles of latency), drives a 15-bit maximal-length code to the front end's
injector, correlates the corrected samples against it over dumps of 1,024
samples, and updates a four-state Kalman filter per channel with a
microcoded estimator. It is a flat ASAP7 macro with six SRAMs and an
AHB-Lite register port on its own 250 MHz clock.

![Placement of abeam_cal](doc/abeam_cal_placed.png)

The picture is the placed design of run channels16 at commit 81b7f22
(`make picture`, resized), not yet a routed layout.

## Targets and results

Figures come from commit cd647a0 unless the row says otherwise. The table
of runs in runs/ records each run.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | WNS +14.3 ps, TNS 0, after placement with ideal clocks | run ci of a clean checkout |
| sustained throughput | 2 samples per cycle | 2.000 | bench workload |
| correction latency, equal on every channel | at most 10 cycles | 7 | bench workload |
| all channel updates inside a dump | ratio at most 1.0 | 3,808 / 8,192 = 0.46 | bench workload |
| SLVT share of cells | at most 28% | 4.4% | run ci of a clean checkout |
| utilization, outline 1.3 tall to 1 wide | 54% | 55.08% placed; core 126.576 x 164.160 um, die 130.896 x 168.480 um | run ci of a clean checkout |
| cells | about 50,000 planned, 100,000 ceiling | 43,330 synthesized, 45,710 placed and 2,742 taps | run ci of a clean checkout |
| hold at SS and FF, clock tree, routing, DRC, LVS | sign-off | not run yet | |
| static IR drop | 3% per rail | not run yet | |
| idle, partial-load power, clock-gated flops | 15%, 60%, 90% | not measured yet | |

The design is not signed off. What has run is the sign-off command's lock,
design, bench and mutant checks (all twelve bench runs pass, one mutant
survives and changes no output), its early check of the placed design,
placement with its timing, equivalence of the placed netlist and the RTL,
and the floorplan checks. `make ci` passed all seven steps on a clean
checkout of cd647a0 in 9 minutes 23 seconds.

## Open and closed

Closed: the specification with the estimator chapter and the design-review
table, the reference model and its cases, the full RTL, the testbench, the
constraints by mode, synthesis, floorplan, power grid, scan flop swap and
placement, with placed setup slack met at SS.

Open: scan chain stitching, clock tree, hold repair, routing, GDS, a whole
sign-off run, power and IR-drop figures, coverage, and RTL freeze.

## Use

You need the sign-off command `signoff`, the synthesis, layout, simulation
and equivalence tools listed in tools/README.rst, OpenROAD (for pictures),
Verilator, Python 3.11 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, case regeneration, bench and mutants, the flow to placement with its checks, equivalence and the early sign-off |
| `make cases` | regenerate tests/cases from the reference model |
| `make bench` | the sign-off command's lock, design and bench checks |
| `make place` | synthesis to placed timing in build/flow/channels16 |
| `make picture` | the placement picture |

The documents are in doc/: "Abeam-CAL specification" with its chapter
"Estimator", "Abeam-CAL interface" and "Design review". The testbench is
described in "Abeam-CAL testbench" in tb/, the case files in tests/cases/
and the runs in runs/. tools/ holds everything that is particular to the
tools, with their versions and which tool runs each step.
