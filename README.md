# Abeam-CAL

`abeam_cal` is the receive-array time-of-arrival calibration tracker of an
automotive imaging radar SoC. It corrects the gain, phase and fractional
delay of 16 receive channels in line (two lanes of 16-bit I/Q at 1.0 GHz,
or 1.2 GHz in its faster grade `abeam_cal_1g2`, 7 cycles of latency), drives a 15-bit maximal-length code to the front end's
injector, correlates the corrected samples against it over dumps of 1,024
samples, and updates a four-state Kalman filter per channel with a
microcoded estimator. It is a flat ASAP7 macro with six SRAMs and an
AHB-Lite register port on its own 250 MHz clock. Its derivative
`abeam_cal_12ch` is the same block at 12 channels, laid out as a smaller
macro of its own, and the derivative `abeam_cal_4ram` keeps the history in
two 256x128 SRAMs in place of four 256x64 ones, on `abeam_cal`'s outline and
pins. The README's figures come from release run rel63 of commit 715e64e.

![Cells of the routed layout of abeam_cal, release 6.3, by unit, with its spare cells](doc/abeam_cal_layout.png)

The picture shows the cells of the routed layout of `abeam_cal` of release
6.3 (run rel63) coloured by unit, without the supply mesh (`make
units-picture`). Spare cells are drawn at least 2 um wide so that their
clusters show. Cells that synthesis left without a unit name take the unit
of most cells they connect to. The lanes lie on the west edge beside their
pins, the estimator between them and the two SRAM columns on the east side.
The 1.2 GHz grade's layout has the same floorplan.

## Release 6.3: the clock tree above the gates, the port clock step and partial load

Release 6.3 is commit 715e64e, signed off by run rel63. It changes the flow,
not the RTL: every level is laid out again from release 6.2's RTL (241bd79),
with the same ports, pins, outlines, clocks, port budgets, register map,
`ID`, latency, estimator timing and function. It mends three figures of
release 6.2's layouts.

| figure | release 6.2 (rel62) | release 6.3 (rel63) |
|---|---|---|
| `abeam_cal`'s port registers from the mean arrival, SS / FF | 24.2 / 6.9 ps (lane 1's 32 `cx1_*` registers behind their gate), **missed** | 5.6 / 5.1 ps |
| `abeam_cal_1g2`'s full load at TT (bar 16.36 mW) | 16.395 mW, **missed** | 16.287 mW |
| partial load against release 6.0's listed figures (63.84%, 63.57%, 64.43%, 63.88%) | 64.19%, 63.94%, 64.37%, 64.32% | 63.80%, 63.74%, 64.36%, 63.68%: met at `abeam_cal`, `abeam_cal_12ch` and `abeam_cal_4ram`, **missed** at `abeam_cal_1g2` |

* Cause. The clock tree above the gates clocks in every cycle of every run,
  so each of its buffers adds to partial load as much as to full load. On
  release 6.2's layouts it held buffers that only delayed one or two nearby
  gates, 5 to 25 of them; 6 to 24 buffers that the port clock step hung for
  the port registers; and 3 to 15 buffers that the step left without a load.
  The step could move a late group behind a clock gate only by buffers from
  the gate's output, later still, which left `abeam_cal`'s `cx1_*` group.
* Flow (1421131, bdc0ec5, e028fd8): a tree buffer that feeds at most two
  gates alone, within 15 um, goes below them, a copy a gate
  (`flow/gate_delays.tcl`); the port clock step first takes moves that add
  no cell, where one buffer or gate clocks a group alone: its clock input on
  a net above it or nearby, and another size or Vt flavour for that buffer;
  it times each candidate with the port registers already on its net, and
  removes buffers that it leaves without a load; the leaves aim at 70 ps of
  clock slew at SS, about 48 ps at TT against the limit of 60 ps. The 1.2 GHz
  grade and the 12-channel derivative keep 50 ps: at 70 ps the grade's
  repairs took 739 more buffers and drew 16.474 mW, and the derivative's
  code generator registers read 16.1 ps early at SS.
* The tree above the gates draws 0.752, 0.877, 0.711 and 0.615 mW at the four
  levels, against 0.882, 0.970, 0.742 and 0.863 mW in release 6.2.
* At 1.2 GHz the partial ratio stays 0.17 points above release 6.0's
  figure: since release 6.0, slot control, the correlators and the output
  stages, which do the same work in both loaded runs, draw 0.078 mW more with
  the copy, stale and read-back marks of releases 6.1 and 6.2, and no flow
  change tried (60 ps leaves, BUFx2 in the tree) closed it (runs/,
  "Release 6.3").
* Scripts of earlier releases that no layout of release 6.3 needs stay in
  the tree outside the build and CI: the ECO flow (eco/, flow/eco*,
  `make ECO=1 eco-...`), which last ran in CI at commit 1ef9752, and the
  proofs against earlier RTL, `make fold-proof` (run it at 28cf53b) and
  `make release-proof` (run it at e8b42c7).

On a clean checkout of 715e64e (run rel63, `make signoff JOBS=3 THREADS=4
RECORD=--record`, the four levels side by side, 66 minutes):

| run | verdict |
|---|---|
| `make ci` | 40 passed, 0 failed, in 22 minutes 13 seconds on a clean checkout of c851842, which holds the release and its records, alone on the machine; the later commits change only the README, runs/ and the header comment of flow/port_clocks.tcl, after which all four layouts were rebuilt byte for byte as rel63's |
| `make signoff`, sign-off command | SIGNOFF PASS at `abeam_cal`, `abeam_cal_1g2`, `abeam_cal_12ch` and `abeam_cal_4ram`, 29 checks each, `lock` and `rebuilt` among them; `--record` rewrote each level's row of runs/signoff.csv |
| `make signoff`, layouts | each level's final DEF byte for byte that of its layout of flow bdc0ec5 (`abeam_cal`, `abeam_cal_1g2`, `abeam_cal_4ram`) or e028fd8 (`abeam_cal_12ch`) |
| `make signoff`, views | all 9 read-backs pass at each level, and each fails on its bad inputs; `rebuilt` passes 6 of 6 at each level |
| `make signoff`, own checks | all pass but partial-load power at every level (63.8%, 63.7%, 64.4% and 63.7% against 60%), and each fails on its bad input; `port-offsets` passes at every level and `power` holds the 1.2 GHz grade's full load under its bar |

| target | limit | `abeam_cal` | `abeam_cal_1g2` | `abeam_cal_12ch` | `abeam_cal_4ram` |
|---|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks |
| clock | 1.0 GHz, 1.2 GHz for the grade | 1.0 GHz | 1.2 GHz | 1.0 GHz | 1.0 GHz |
| setup at SS, func / shift | 0 | +40.9 / +285.1 ps | +11.9 / +81.8 ps | +38.8 / +346.7 ps | +35.8 / +341.7 ps |
| hold at FF | 0 | +6.7 ps | +8.0 ps | +6.6 ps | +7.0 ps |
| static IR drop | 3% | 1.42% | 1.68% | 1.32% | 1.60% |
| drop at the history SRAMs | reported | 0.58 to 1.17% (four banks) | -- | -- | 0.60 to 1.19% |
| outline | fixed at RTL freeze; 21,584 to 22,012 um2 for the 12-channel derivative; 22,700 to 23,150 um2 for the four-SRAM one | 132.894 x 172.800 um | the same | 129.600 x 168.480 um, 21,835 um2 | 132.894 x 172.800 um, 22,964 um2 |
| utilization | 54%, within 3 points | 54.28% | 55.08% | 53.70% | 54.07% |
| cells | about 50,000, 45,000 for the 12-channel derivative | 43,887 synthesized, 48,707 placed | 45,130, 49,978 | 40,641, 45,056 | 43,546, 48,291 |
| SRAMs | six; four for the four-SRAM derivative | 6 | 6 | 6 | 4 |
| port registers from the mean arrival, SS / FF | within 10 ps | 5.6 / 5.1 ps | 6.8 / 5.7 ps | 7.6 / 8.0 ps | 8.7 / 6.8 ps |
| clock pin slew at TT | 60 ps (sign-off command) | 49.4 ps | 43.4 ps | 44.3 ps | 47.1 ps |
| SLVT share | at most 28% | 8.4% | 5.2% | 4.8% | 8.2% |
| flops behind clock gates | at least 90% | 96.7% | 96.7% | 96.5% | 96.7% |
| full scan | every register on a chain | 11,665 on 16 chains | the same | 10,330 on 16 chains | 11,643 on 16 chains |
| spare cells | about 1% of cells | 513, 95% within 20.1 um | 513, 95% within 22.8 um | 456, 95% within 21.1 um | 513, 95% within 20.5 um |
| full load at TT | 13.633 mW, 16.36 mW for the grade | 13.271 mW | 16.287 mW | 12.849 mW | 13.242 mW |
| partial load | at most 60% of full | 63.8% (8.467 mW), **missed** | 63.7% (10.382 mW), **missed** | 64.4% (6 of 12, 8.270 mW), **missed** | 63.7% (8.432 mW), **missed** |
| idle | at most 15% of full | 9.7% | 9.2% | 9.3% | 8.6% |
| throughput, latency, dump | 2 per cycle, 10 cycles; 6,144 cycles at 12 channels, 8,192 for the four-SRAM derivative | 2, 7, 8,192 | 2, 7, 8,192 | 2, 7, 6,144 | 2, 7, 8,192 |
| update ratio | at most 1.0 | 0.46 | 0.46 | 0.46 | 0.46 |
| coverage of lines and branches | 90% | 98.7%, 98.4% | 98.7%, 98.4% | 98.7%, 98.4% | 98.7%, 98.4% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30/30, 19/20 | 30/30, 19/20 | 29/30, 19/20 | 29/30, 19/20 |
| pins | release 1.0's file; order and edges for the 12-channel derivative | kept (`pins-kept`) | kept | order, edges and layers kept (`pin-order`) | kept; LEF equal to `abeam_cal`'s (`lef-compare`) |
| lockstep | no mismatch | against release 2.1, 20 runs | the same | the same | against release 6.2's `abeam_cal`, 22 runs, 1,023,023 cycles |
| power-up from random states | `cx*`, `pn_*` low and the control registers at reset from the cycle after E3 | 400 RTL and 25 netlist seeds | the same | the same | the same |
| views, read back and rebuilt | every view reads back | 9 of 9, 6 of 6 | 9 of 9, 6 of 6 | 9 of 9, 6 of 6 | 9 of 9, 6 of 6 |
| `clk` at the reference register, late at SS / FF | given to the integrator | 356.0 / 198.9 ps | 338.8 / 183.4 ps | 338.0 / 182.1 ps | 400.1 / 237.3 ps |

Every figure of the table comes from run rel63; the partial ratios against
release 6.0's listed figures are given above to two decimals. At
`abeam_cal_1g2` the spare flop that the flow's repair resized to `SDFHx2`
lies 167.7 um from the logic at its 95th percentile; the figure above is of
its other 26 spare flops and every spare gate. The sign-off command's
mutant check now catches survivor 98 of run rel62 at the 16-channel levels,
with the case `park_marks` in its bench. Its survivors are 99 there and 25
and 104 at the derivatives:

* 99 (`ahb_hwrite` stuck at 1 in the held write), which `make rules-check`
  catches (`write_from_idle`).
* 104, the fetch gate's CORDIC term, which `make cordic-proof` proves
  redundant.
* 25 feeds the marks a channel start without a counted sample at P0. By
  reasoning it is equivalent: a counted first sample of the channel always
  follows before its record and sets the mark again, and samples that are
  not counted do not reach the record. No proof was run.

The excerpts of the sign-off command's reports are in runs/signoff
(`rel63_*.txt`), the power reports, power by unit and leakage by flavour of
each level in runs/power/r63, the drop at each SRAM in runs/r63, and the
record of the release in runs/, "Release 6.3".

Closed in release 6.3: `abeam_cal`'s port offsets; the 1.2 GHz grade's full
load; the partial ratio against release 6.0's listed figures at `abeam_cal`,
`abeam_cal_12ch` and `abeam_cal_4ram`; survivor 98 in the sign-off command's
mutant check; new layouts, views and sign-off at all four levels.

Open:

* Partial-load power at every level against the specification's 60% (63.8%,
  63.7%, 64.4% and 63.7%, in signoff/pending), and at `abeam_cal_1g2`
  against release 6.0's listed 63.6% (63.74% against 63.57%). The units that
  do the same work in both loaded runs grew with the marks of releases 6.1
  and 6.2 (0.078 mW at 1.2 GHz since release 6.0), and only a change of the
  RTL or of where the gates stand can take that back; no flow change tried
  did.
* The survivor 25 above, unproved; 99 and 104, which own checks stand for.
* The identity-set part of "Core reset alone", which no port shows and no
  check judges, and the items of "Release 6.2", "Release 6.1", "Release 6.0",
  "Release 5.0" and "Release 4.0" not closed here.

## Release 6.2: two copies before a channel's first sample, the register block's reset

Release 6.2 is commit ece59b8, signed off by run rel62. It mends two
function defects of release 6.1's RTL, which every level shares, and lays all
four levels out again from synthesis. Ports, pins, outlines, clocks, port
budgets, the register map, `ID`, the latency of 7 cycles, the estimator's
timing (`cw_valid` at S_k+237, `UPDATE_CYC` 3,808 at 16 channels and 2,856 at
12) and the throughput are those of release 6.1.

| defect | rule now | directed test |
|---|---|---|
| Two copies of a channel's set between the estimator's read-back and the channel's first sample of the next dump cancelled in the generation bit, so the next pass measured a dump corrected by another set against the kept one (gain 1.000 read as 1.250) | a record also reads mixed when the set was copied after the channel's last keep (`STK`, the write of word 7) and up to its first sample of the dump ("Abeam-CAL specification", section "Generation and enable of a sample"; "Estimator", section "Kept set") | cases `readback_copies` (both copies after the read-back of the pass) and `skip_copies` (both after the keep, before a pass that skips the channel) |
| The register block's clock gate opened on its enable flop alone, so its control registers took their reset values at E4 and the estimator was not parked in the cycle after E3 | that gate also opens on the synchronized reset, as every other gate in front of registers with a reset | `make xsim-seeds`: control registers and `parked` from the cycle after E3, from 400 random power-up states of the RTL and 25 of the netlist, and `xsim-registers-fail` |

* RTL (15debf4, d9f0627, 241bd79): each coefficient bank keeps, per channel,
  a bit for a copy since the channel's set was last kept and a stale mark
  that the channel's first counted sample of a dump takes from it; the mark
  travels with the sample to P5 and sets the record's mixed bit. The
  estimator's keep request (the write of word 7, `STK`) clears both, so that
  a skipped channel, which is read back but not kept, keeps them; both clear
  while the estimator is parked. Their gates open only where a mark can
  change. `u_csr.u_register_gate` also takes `~rst_n`; no other gate in front
  of registers with a reset lacked it.
* Tests: on release 6.1's RTL (97d0c72) both new cases fail at 16 and 12
  channels (`skip_copies`: word 0 of channel 4 reads a gain of 1.250 for
  1.000, its record 0x05000000 for 0x07000000), and the register check of
  `xsim-seeds` fails at seeds 8, 9, 10 and 12 of the first 12 (`control`
  reads 111 at 2.501 ns); on 241bd79 all pass at every level. A first form of
  the mend cleared the marks at every read-back (15debf4 and d9f0627): `skip_copies`
  fails on it. No earlier case changed a file.
* Verification: the four-SRAM derivative's lockstep runs against release
  6.2's `abeam_cal` (sums in tests/cases/lockstep/release_6_2.sha256), and
  the two new cases join the extra bench of every level and the bench runs
  of every own check.
* Power: the first layouts showed that the marks' gates opened with every
  sample, 0.02 mW a bank in every run; d9f0627 opens them only where a mark
  can change.
* Scripts of earlier releases that no layout of release 6.2 needs stay in
  the tree outside the build and CI: the ECO flow (eco/, flow/eco*,
  `make ECO=1 eco-...`), which last ran in CI at commit 1ef9752, and the
  proofs against earlier RTL, `make fold-proof` (run it at 28cf53b) and
  `make release-proof` (run it at e8b42c7).

On a clean checkout of ece59b8 (run rel62, `make signoff JOBS=3 THREADS=4
RECORD=--record`, the four levels side by side, 97 minutes):

| run | verdict |
|---|---|
| `make ci` | 40 passed, 0 failed, in 25 minutes 45 seconds on a clean checkout of 881008e, which holds the case `park_marks`, alone on the machine; the later commits change only the README and runs/; before it, 40 of 40 in 26 minutes 52 seconds on ece59b8 |
| `make signoff`, sign-off command | SIGNOFF PASS at `abeam_cal`, `abeam_cal_1g2`, `abeam_cal_12ch` and `abeam_cal_4ram`, 29 checks each, `lock` and `rebuilt` among them; `--record` rewrote each level's row of runs/signoff.csv |
| `make signoff`, layouts | each level's final DEF byte for byte that of its first layout of 241bd79 |
| `make signoff`, views | all 9 read-backs pass at each level, and each fails on its bad inputs; `rebuilt` passes 6 of 6 at each level |
| `make signoff`, own checks | all pass but partial-load power at every level (64.2%, 63.9%, 64.4% and 64.3% against 60%), the 1.2 GHz grade's full load (16.395 mW against its bar of 16.36 mW) and `abeam_cal`'s port offsets (lane 1's 32 `cx1_*` registers 24.2 ps late at SS against 10 ps); each fails on its bad input |

| target | limit | `abeam_cal` | `abeam_cal_1g2` | `abeam_cal_12ch` | `abeam_cal_4ram` |
|---|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks |
| clock | 1.0 GHz, 1.2 GHz for the grade | 1.0 GHz | 1.2 GHz | 1.0 GHz | 1.0 GHz |
| setup at SS, func / shift | 0 | +42.1 / +254.6 ps | +10.7 / +67.8 ps | +36.9 / +340.9 ps | +35.6 / +307.0 ps |
| hold at FF | 0 | +6.9 ps | +8.3 ps | +5.5 ps | +7.5 ps |
| static IR drop | 3% | 1.42% | 1.68% | 1.32% | 1.60% |
| drop at the history SRAMs | reported | 0.58 to 1.17% (four banks) | -- | -- | 0.60 to 1.19% |
| outline | fixed at RTL freeze; 21,584 to 22,012 um2 for the 12-channel derivative; 22,700 to 23,150 um2 for the four-SRAM one | 132.894 x 172.800 um | the same | 129.600 x 168.480 um, 21,835 um2 | 132.894 x 172.800 um, 22,964 um2 |
| utilization | 54%, within 3 points | 54.24% | 55.12% | 53.65% | 53.89% |
| cells | about 50,000, 45,000 for the 12-channel derivative | 43,887 synthesized, 48,403 placed | 45,130, 50,051 | 40,641, 44,921 | 43,546, 47,664 |
| SRAMs | six; four for the four-SRAM derivative | 6 | 6 | 6 | 4 |
| port registers from the mean arrival, SS / FF | within 10 ps | 24.2 / 6.9 ps, **missed** | 8.0 / 7.1 ps | 9.8 / 8.4 ps | 6.7 / 8.0 ps |
| SLVT share | at most 28% | 8.4% | 4.7% | 4.9% | 8.4% |
| flops behind clock gates | at least 90% | 96.7% | 96.7% | 96.5% | 96.7% |
| full scan | every register on a chain | 11,665 on 16 chains | the same | 10,330 on 16 chains | 11,643 on 16 chains |
| spare cells | about 1% of cells | 513, 95% within 20.1 um | 513, 95% within 20.3 um | 456, 95% within 22.1 um | 513, 95% within 20.4 um |
| full load at TT | 13.633 mW, 16.36 mW for the grade | 13.587 mW | 16.395 mW, **missed** | 12.861 mW | 13.549 mW |
| partial load | at most 60% of full | 64.2% (8.721 mW), **missed** | 63.9% (10.482 mW), **missed** | 64.4% (6 of 12, 8.278 mW), **missed** | 64.3% (8.715 mW), **missed** |
| idle | at most 15% of full | 10.4% | 9.7% | 9.5% | 10.2% |
| throughput, latency, dump | 2 per cycle, 10 cycles; 6,144 cycles at 12 channels, 8,192 for the four-SRAM derivative | 2, 7, 8,192 | 2, 7, 8,192 | 2, 7, 6,144 | 2, 7, 8,192 |
| update ratio | at most 1.0 | 0.46 | 0.46 | 0.46 | 0.46 |
| coverage of lines and branches | 90% | 98.7%, 98.4% | 98.7%, 98.4% | 98.7%, 98.4% | 98.7%, 98.4% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30/30, 18/20 | 30/30, 18/20 | 29/30, 19/20 | 29/30, 19/20 |
| pins | release 1.0's file; order and edges for the 12-channel derivative | kept (`pins-kept`) | kept | order, edges and layers kept (`pin-order`) | kept; LEF equal to `abeam_cal`'s (`lef-compare`) |
| lockstep | no mismatch | against release 2.1, 19 runs | the same | the same | against release 6.2's `abeam_cal`, 21 runs, 1,010,185 cycles |
| power-up from random states | `cx*`, `pn_*` low and the control registers at reset from the cycle after E3 | 400 RTL and 25 netlist seeds | the same | the same | the same |
| views, read back and rebuilt | every view reads back | 9 of 9, 6 of 6 | 9 of 9, 6 of 6 | 9 of 9, 6 of 6 | 9 of 9, 6 of 6 |
| `clk` at the reference register, late at SS / FF | given to the integrator | 327.3 / 184.2 ps | 344.4 / 187.0 ps | 337.8 / 182.0 ps | 322.7 / 179.5 ps |

Every figure of the table comes from run rel62. The sign-off command's
mutant draws changed with the RTL. Its survivors are 98 and 99 at the
16-channel levels and 25 and 104 at the derivatives:

* 99 (`ahb_hwrite` stuck at 1 in the held write) is release 6.1's 98, which
  `make rules-check` catches (`write_from_idle`).
* 104 is the fetch gate's CORDIC term, which `make cordic-proof` proves
  redundant.
* 98 takes the parked term out of the read-back marks' gate, so that a mark
  set before the estimator parks outlives the parked cycles in its register.
  It shows only in a record read between the restart and the init pass's
  keep of that channel. The case `park_marks` (de5f2d2), written after run
  rel62, does that and fails on the mutant applied by hand
  (tests/cases/own_checks/park_marks_gate.patch) at 16 and 12 channels; the
  sign-off command's mutant check has not run with it.
* 25 feeds the marks a channel start without a counted sample at P0. By
  reasoning it is equivalent: a counted first sample of the channel always
  follows before its record and sets the mark again, and samples that are
  not counted do not reach the record. No proof was run.

The excerpts of the sign-off command's reports are in runs/signoff
(`rel62_*.txt`), the power reports, power by unit and leakage by flavour of
each level in runs/power/r62, the drop at each SRAM in runs/r62, and the
record of the release in runs/, "Release 6.2".

Closed in release 6.2: the two defects with their directed tests, the model,
the specification and "Estimator"; the register check of the power-up
simulation, with the estimator's parked output; the case `park_marks` for
survivor 98; new layouts, views and
sign-off at all four levels; and the four-SRAM derivative's lockstep against
release 6.2's `abeam_cal`.

Open:

* Partial-load power at every level (64.2%, 63.9%, 64.4% and 64.3%, in
  signoff/pending). Release 6.0's listed figures (63.8%, 63.6%, 64.4% and
  63.9%) are met only at 12 channels. The clock tree above the gates, which
  every run draws in full, took 0.74 to 1.07 mW across layouts of the same
  RTL, and neither setting tried moved it (runs/, "Release 6.2").
* The 1.2 GHz grade's full load, 16.395 mW against its bar of 16.36 mW,
  which release 6.1 met with 16.299 mW.
* `abeam_cal`'s port offset at SS: the 32 `cx1_*` registers behind lane 1's
  output gate arrive 24.2 ps after the mean. Every candidate of the flow's
  port clock step hangs them from the gate's own output, so each came out
  later still, and the step left them at 15.6 ps on its estimate. The
  sign-off command's port skew check passes.
* The survivor 25 above, unproved; 98, whose new case the sign-off
  command's mutant check has not yet run; and 99 and 104, which own checks
  stand for.
* The identity-set part of "Core reset alone", which no port shows and no
  check judges, and the items of "Release 6.1", "Release 6.0", "Release 5.0"
  and "Release 4.0" not closed here.

## Release 6.1: four function defects mended

Release 6.1 is commit 97d0c72, signed off by run rel61. Commits 97b939c and
0ea1217 after it mend two own checks, which then ran again on rel61's
layouts, and the later ones add the run's record and documents. It mends four
function defects of release 6.0's RTL, which every level shares, and lays all
four levels out again from synthesis. Ports, pins, outlines, clocks, port
budgets, the register map, `ID`, the latency of 7 cycles and the estimator's
timing are those of release 6.0.

| defect | rule now | directed test |
|---|---|---|
| A channel with no sample in round 0 of a dump (a round 0 cut short by an `rx_first` out of turn) added the dump to the previous dump's sums | the channel's first counted sample of a dump sets its sums ("Abeam-CAL specification", section "Correlator and records") | case `round_cut`: every record of three dumps read with its exact sums and flags |
| The same channel kept the previous dump's en_all and mixed flags | that sample also starts the flags | case `round_cut` |
| Two copies of a channel's set with no counted sample of the channel between them left its record clean with the kept generation, so the estimator measured a dump corrected by two sets | any copy between the channel's first and last sample of the dump sets mixed, and the estimator predicts only | cases `double_copy` (copies behind pauses) and `double_copy_short` (rounds of one sample) |
| From some power-up states a lane's `cx*` data kept their power-up value in the cycle after E3 | every clock gate in front of registers with a reset also opens on the synchronized reset | `make xsim-seeds`: 400 random power-up states of the RTL and 25 of the netlist |

* RTL (493ed41): slot control keeps a bit per slot for the channels not yet
  started in the dump, and the sample's zero mark follows it down the
  pipeline in place of the round-0 tag; each coefficient bank keeps a copy
  bit per channel that its next counted sample carries to the correlator;
  and 17 clock gates of slot control, the lanes, the coefficient banks, the
  register block, the delay lines, the sequencer and both history units take
  `~rst_n` in their enable.
* Tests: on release 6.0's RTL every new case fails at 16 and 12 channels
  (`round_cut` at 16 channels with 56 of 204 reads wrong, the first reading
  0x5e0015e0 for 0x3e0003e0), and `xsim-seeds` fails at its seed 12 (18 of
  500 seeds in all); on release 6.1's they pass at every level. The model
  and the specification state the new rules, and no earlier case changed.
* Flow: the first layout of the mended RTL missed hold at `scan_in` by up to
  5.2 ps at FF on its views, where the budget counts from the fast corner's
  mean clock arrival and the flow's one reference register sat about 11 ps
  from it. A delay cell now heads each scan chain (`flow/scan_hold.tcl`,
  4658496).
* Verification: the four-SRAM derivative's lockstep runs against release
  6.1's `abeam_cal` (sums in tests/cases/lockstep/release_6_1.sha256), and
  the three new cases join the bench runs of every own check.
* Twelve sentences of the specification, the interface and "Estimator" now
  state exactly what the RTL already did (7b7ee1d).
* Scripts of earlier releases that no layout of release 6.1 needs stay in
  the tree outside the build and CI: the ECO flow (eco/, flow/eco*,
  `make ECO=1 eco-...`), which last ran in CI at commit 1ef9752, and the
  proofs against earlier RTL, `make fold-proof` (release 2.1's, run at its
  release 3.0, 28cf53b) and `make release-proof` (release 4.0's RTL, which
  release 6.1's netlists no longer implement, run at e8b42c7).

On a clean checkout of 97d0c72 (run rel61, `make signoff JOBS=3 THREADS=4
RECORD=--record`, the four levels side by side, 105 minutes):

| run | verdict |
|---|---|
| `make ci` | 40 passed, 0 failed, in 28 minutes 19 seconds on a clean checkout of 5f15b79, alone on the machine, whose later commit changes only the README and runs/; before it, 40 of 40 in 31 minutes 38 seconds on one of 97b939c, beside the end of run rel61 |
| `make signoff`, sign-off command | SIGNOFF PASS at `abeam_cal`, `abeam_cal_1g2`, `abeam_cal_12ch` and `abeam_cal_4ram`, 29 checks each, `lock` and `rebuilt` among them; `--record` rewrote each level's row of runs/signoff.csv |
| `make signoff`, layouts | each level's final DEF byte for byte that of its first layout with the scan input delay (flow runs of 4658496) |
| `make signoff`, views | all 9 read-backs pass at each level, and each fails on its bad inputs; `rebuilt` passes 6 of 6 at each level |
| `make signoff`, own checks | all pass at every level but partial-load power (63.9%, 64.4%, 64.4% and 64.2% against 60%), and each fails on its bad input, after two corrections run again on rel61's layouts: power by unit failed at every level on the copy marks, which no unit named, and passed, with every bad input of the own checks, once 97b939c named them; the CORDIC proof's failing copy found its trace but missed its message at an hour below 10, and failed as it should (step 1,461) with 0ea1217's pattern |

| target | limit | `abeam_cal` | `abeam_cal_1g2` | `abeam_cal_12ch` | `abeam_cal_4ram` |
|---|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks |
| clock | 1.0 GHz, 1.2 GHz for the grade | 1.0 GHz | 1.2 GHz | 1.0 GHz | 1.0 GHz |
| setup at SS, func / shift | 0 | +15.1 / +388.9 ps | +8.6 / +126.4 ps | +41.2 / +277.0 ps | +19.8 / +266.8 ps |
| hold at FF | 0 | +7.8 ps | +7.6 ps | +6.8 ps | +7.7 ps |
| static IR drop | 3% | 1.42% | 1.69% | 1.32% | 1.60% |
| drop at the history SRAMs, VDD | reported | 0.58 to 1.09% (four banks) | -- | -- | 0.60%, 1.06% |
| outline | fixed at RTL freeze; 21,584 to 22,012 um2 for the 12-channel derivative; 22,700 to 23,150 um2 for the four-SRAM one | 132.894 x 172.800 um | the same | 129.600 x 168.480 um, 21,835 um2 | 132.894 x 172.800 um, 22,964 um2 |
| utilization | 54%, within 3 points | 54.10% | 54.66% | 53.38% | 54.22% |
| cells | about 50,000, 45,000 for the 12-channel derivative | 43,614 synthesized, 48,371 placed | 44,479, 49,260 | 40,342, 44,598 | 43,548, 48,822 |
| SRAMs | six; four for the four-SRAM derivative | 6 | 6 | 6 | 4 |
| port registers from the mean arrival, SS / FF | within 10 ps | 7.2 / 9.3 ps | 7.4 / 7.1 ps | 8.3 / 6.3 ps | 5.8 / 6.7 ps |
| SLVT share | at most 28% | 8.2% | 5.6% | 8.6% | 8.6% |
| flops behind clock gates | at least 90% | 96.7% | 96.7% | 96.5% | 96.7% |
| full scan | every register on a chain | 11,620 on 16 chains | the same | 10,293 on 16 chains | 11,598 on 16 chains |
| spare cells | about 1% of cells | 513, 95% within 19.9 um | 513, 95% within 22.6 um | 456, 95% within 22.0 um | 513, 95% within 19.7 um |
| full load at TT | 13.633 mW, 16.36 mW for the grade | 13.332 mW | 16.299 mW | 12.935 mW | 13.498 mW |
| partial load | at most 60% of full | 63.9% (8.513 mW), **missed** | 64.4% (10.492 mW), **missed** | 64.4% (6 of 12, 8.326 mW), **missed** | 64.2% (8.659 mW), **missed** |
| idle | at most 15% of full | 9.8% | 10.5% | 9.6% | 10.6% |
| throughput, latency, dump | 2 per cycle, 10 cycles; 6,144 cycles at 12 channels, 8,192 for the four-SRAM derivative | 2, 7, 8,192 | 2, 7, 8,192 | 2, 7, 6,144 | 2, 7, 8,192 |
| update ratio | at most 1.0 | 0.46 | 0.46 | 0.46 | 0.46 |
| coverage of lines and branches | 90% | 98.7%, 98.4% | 98.7%, 98.4% | 98.7%, 98.4% | 98.7%, 98.4% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30/30, 19/20 | 30/30, 19/20 | 30/30, 19/20 | 30/30, 19/20 |
| pins | release 1.0's file; order and edges for the 12-channel derivative | kept (`pins-kept`) | kept | order, edges and layers kept (`pin-order`) | kept; LEF equal to `abeam_cal`'s (`lef-compare`) |
| lockstep | no mismatch | against release 2.1, 17 runs | the same | the same | against release 6.1's `abeam_cal`, 19 runs, 924,994 cycles |
| power-up from random states | `cx*` and `pn_*` low from the cycle after E3 | 400 RTL and 25 netlist seeds | the same | the same | the same |
| views, read back and rebuilt | every view reads back | 9 of 9, 6 of 6 | 9 of 9, 6 of 6 | 9 of 9, 6 of 6 | 9 of 9, 6 of 6 |
| `clk` at the reference register, late at SS / FF | given to the integrator | 318.6 / 172.2 ps | 330.4 / 187.9 ps | 310.4 / 172.8 ps | 355.2 / 193.8 ps |

Every figure of the table comes from run rel61. The 1.2 GHz grade's one
spare flop that the flow's repair resized to `SDFHx2` lies 123.5 um from the
logic at its 95th percentile; the figure above is of its other 26 spare
flops and every spare gate. The surviving mutants are 98 at the 16-channel
levels, which `make rules-check` catches (`write_from_idle`), and 104 at
both derivatives, the fetch gate's CORDIC term that release 6.0's draw
numbered 103, which `make cordic-proof` proves redundant. The excerpts of
the sign-off command's reports are in runs/signoff (`rel61_*.txt`), the
power reports, power by unit and leakage by flavour of each level in
runs/power/r61, and the record of the release in runs/, "Release 6.1".

Closed in release 6.1: the four defects with their directed tests, the
model and the specification; twelve sentences of the documents made exact;
new layouts, views and sign-off at all four levels, with a delay cell at the
head of each scan chain; the four-SRAM derivative's lockstep against release
6.1's `abeam_cal`; the power-up check from random states; and the ECO flow
taken out of the build and CI. The four-SRAM derivative's clock skew, 96.9
ps at SS in release 6.0, is 38.0 ps.

Open: partial-load power at every level (63.9% to 64.4%, in
signoff/pending); the survivors of the sign-off command's count, 98 at the
16-channel levels and 104 at the derivatives, which an own check catches or
the open solver proves redundant where the equivalence checker stays
undecided; the estimator-parked and identity-set parts of "Core reset
alone", which no port shows and no check judges; and the items of "Release
6.0", "Release 5.0" and "Release 4.0" not closed here.

## Release 6.0: the four-SRAM derivative

Release 6.0 is commit e8b42c7, signed off by run rel60. It adds
`abeam_cal_4ram`, the block for an SoC whose memory set has a 256x128 macro:
the history sits in two `fakeram_256x128` macros, one a lane, in place of the
four `fakeram_256x64` banks, so the block has four SRAMs. It is a drop-in for
`abeam_cal` at 1.0 GHz, with the same function at every port in every cycle
(`ID` reads `0xCA1B0310`), 16 channels, latency, register and history maps,
pins, outline, scan ports, clocks and port budgets. `GRADE=abeam_cal_4ram`
selects it for every target, in flow run build/flow/channels16_4ram, and
"Abeam-CAL integration notes", section "The four-SRAM derivative", tells an
SoC team what changes when it swaps it for `abeam_cal`.

![Cells of the routed layout of abeam_cal_4ram by unit, with its spare cells](doc/abeam_cal_4ram_layout.png)

The picture shows the derivative's routed layout of release 6.3 by unit
(`make units-picture GRADE=abeam_cal_4ram` on run rel63's final DEF), in
the floorplan of release 6.0. Each SRAM column at the east
edge holds one history macro in its lane's half, `u_hist_lane0` over
`u_table` in the inner column and `u_state` over `u_hist_lane1` at the edge,
and lane 1's buses reach the edge column through the 42 um gap between the
inner column's macros.

* Plan: "Abeam-CAL specification", section "Derivative: four SRAMs" (history
  organisation and AHB map, why the lane arbitration keeps every outcome, the
  wrapper and the corrected macro model, floorplan, grid and drop, cells and
  power). Its review is row DR-22 of "Design review", whose six findings
  Q-1 to Q-6 each have a fix and a test or run.
* RTL: the top `rtl/derivative/abeam_cal_4ram.v` instantiates `abeam_cal` as
  `u_cal`, and the level's file list takes the history unit and the new
  wrapper `cal_sram_256x128` from `rtl/derivative/four_sram/` in place of
  `rtl/cal_history.v` and `rtl/cal_sram_256x64.v`. A shared history unit with
  a parameter would have moved the released levels' history registers into a
  generate block and renamed them, so the released files stay as they are,
  and the two units stand side by side. RTL freeze is commit f02a56c, declared
  once the bench (16 of 16 at 48c2ed0), the lockstep run (84a650a) and placed
  timing (-7.9 ps at SS, within the 50 ps allowed before routing) were clean.
* Constraints: the 10% SRAM derate selects the macros by query, as the
  instances whose Liberty cell is a memory, so one file serves all four
  levels (558c9db). `make derate-report` shows both history macros' read arc
  at 239.8 ps late and 196.2 ps early at SS against 218.0 ps in the Liberty.
* Released levels: under the new constraints the three released levels'
  synthesized netlists and final DEFs are byte for byte release 5.0's (run
  rel50d), and their views differ only in a first comment line that names
  `make views` and the level, which every committed view now has, and in the
  SDC views' derates.
* Floorplan: the plan's arrangement was kept after one other was tried at
  placement. `make congestion-map` counts 405 nets on the edge column's SRAMs
  (416 in `abeam_cal`) and a worst track use of 0.73 in the inner gap; with
  the table over lane 1's macro in the inner column it read 2.47 there and
  placed setup fell from -7.9 to -18.5 ps (runs/, "Release 6.0").
* Verification: the locked bench runs unchanged; `make lockstep` runs the
  derivative beside release 5.0's `abeam_cal` on 16 runs, every output port
  in every cycle and 358 shared registers, with no mismatch, and fails on a
  host half select inverted, an estimator grant that does not wait for the
  dump write and the kit's OR-write macro model. The new case `row_halves`
  (host reads of both halves of one row, each meeting a dump write and an
  estimator read of that lane in the same cycle) runs at every level.
* Mutants: the derivative's own draw catches 29 of 30 and 19 of 20. Its
  survivors are 13, which `make rules-check` catches, and 103, which `make
  cordic-proof` proves redundant; `make mutant103-equiv` repeats the
  equivalence checker's trials on it, undecided after 497 s and 276 s.

On a clean checkout of e8b42c7 (run rel60, `make signoff JOBS=3 THREADS=4
RECORD=--record`, the four levels side by side, 69 minutes):

| run | verdict |
|---|---|
| `make ci` | 39 passed, 0 failed, in 19 minutes 16 seconds on a clean checkout of 838f71b, whose later commits (to e8b42c7) change only the specification and the integration notes, and again in 20 minutes 10 seconds on one of 1ef9752, whose later commits change only runs/ and the documents; the four-SRAM group took about 7 minutes, beside a 16-channel group of 19 |
| `make signoff`, sign-off command | SIGNOFF PASS at `abeam_cal`, `abeam_cal_1g2`, `abeam_cal_12ch` and `abeam_cal_4ram`, 29 checks each, `lock` and `rebuilt` among them; runs/signoff.csv gains the derivative's row with `--record`, and the other levels' figures repeated |
| `make signoff`, layouts | the three released levels' final DEFs byte for byte rel50d's, and the derivative's that of run first4ram |
| `make signoff`, views | all 9 read-backs pass at each level, and each fails on its bad inputs; `rebuilt` passes 6 of 6 at each level |
| `make signoff`, own checks | all pass at every level but partial-load power (63.8%, 63.6%, 64.4% and 63.9% against 60%), and each fails on its bad input |

JOBS=3 keeps twelve sign-off tool processes at once, as rel50d's three
levels at JOBS=4 did, and THREADS=4 the layout steps' threads of rel50d, so
that the released levels' layouts repeat. Memory peaked at 34.9 GB of the
machine's 47 GB (sampled every 15 s), against an out-of-memory stop when two
three-level runs once shared the machine.

| target | limit | `abeam_cal` | `abeam_cal_1g2` | `abeam_cal_12ch` | `abeam_cal_4ram` |
|---|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks |
| clock | 1.0 GHz, 1.2 GHz for the grade | 1.0 GHz | 1.2 GHz | 1.0 GHz | 1.0 GHz |
| setup at SS, func / shift | 0 | +33.2 / +269.6 ps | +11.7 / +46.7 ps | +39.4 / +313.2 ps | +40.9 / +247.3 ps |
| hold at FF | 0 | +7.6 ps | +8.2 ps | +8.8 ps | +6.2 ps |
| static IR drop | 3% | 1.42% | 1.68% | 1.32% | 1.60% |
| drop at the history SRAMs, VDD | reported | 0.59 to 1.10% (four banks) | -- | -- | 0.60%, 1.06% |
| outline | fixed at RTL freeze; 21,584 to 22,012 um2 for the 12-channel derivative; 22,700 to 23,150 um2 for the four-SRAM one | 132.894 x 172.800 um | the same | 129.600 x 168.480 um, 21,835 um2 | 132.894 x 172.800 um, 22,964 um2 |
| utilization | 54%, within 3 points | 53.80% | 55.02% | 53.31% | 53.97% |
| cells | about 50,000, 45,000 for the 12-channel derivative | 43,210 synthesized, 47,433 placed | 44,849, 49,915 | 40,500, 44,311 | 43,764, 48,473 |
| SRAMs | six; four for the four-SRAM derivative | 6 | 6 | 6 | 4 |
| port registers from the mean arrival, SS / FF | within 10 ps | 6.7 / 7.7 ps | 5.0 / 7.0 ps | 5.3 / 6.0 ps | 6.4 / 6.9 ps |
| SLVT share | at most 28% | 4.9% | 2.6% | 5.0% | 5.3% |
| flops behind clock gates | at least 90% | 96.7% | 96.7% | 96.5% | 96.7% |
| full scan | every register on a chain | 11,584 on 16 chains | the same | 10,263 on 16 chains | 11,562 on 16 chains |
| spare cells | about 1% of cells | 513, 95% within 20.0 um | 513, 95% within 20.6 um | 456, 95% within 21.5 um | 513, 95% within 20.7 um |
| full load at TT | 13.633 mW, 16.36 mW for the grade | 13.355 mW | 16.304 mW | 12.960 mW | 13.299 mW |
| partial load | at most 60% of full | 63.8%, **missed** | 63.6%, **missed** | 64.4% (6 of 12, 8.350 mW), **missed** | 63.9% (8.496 mW), **missed** |
| idle | at most 15% of full | 9.8% | 9.9% | 10.2% (1.317 mW) | 10.6% (1.412 mW) |
| throughput, latency, dump | 2 per cycle, 10 cycles; 6,144 cycles at 12 channels, 8,192 for the four-SRAM derivative | 2, 7, 8,192 | 2, 7, 8,192 | 2, 7, 6,144 | 2, 7, 8,192 |
| update ratio | at most 1.0 | 0.46 | 0.46 | 0.46 (2,856 of 6,144) | 0.46 |
| coverage of lines and branches | 90% | 98.6%, 98.2% | 98.6%, 98.2% | 98.6%, 98.2% | 98.6%, 98.2% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30/30, 18/20 | 30/30, 18/20 | 29/30, 19/20 | 29/30, 19/20 |
| pins | release 1.0's file; order and edges for the 12-channel derivative | kept (`pins-kept`) | kept | order, edges and layers kept (`pin-order`) | kept (`pins-kept`); LEF equal to `abeam_cal`'s (`lef-compare`) |
| lockstep | no mismatch | against release 2.1 | against release 2.1 | against release 2.1 | against release 5.0's `abeam_cal`, 16 runs, 837,047 cycles |
| views, read back and rebuilt | every view reads back | 9 of 9, 6 of 6 | 9 of 9, 6 of 6 | 9 of 9, 6 of 6 | 9 of 9, 6 of 6 |
| `clk` at the reference register, late at SS / FF | given to the integrator | 338.3 / 185.2 ps | 377.5 / 209.8 ps | 314.1 / 177.1 ps | 329.4 / 178.1 ps |

Every figure of the table comes from run rel60. The three released levels'
final DEFs, power reports and sign-off figures are byte for byte or figure
for figure those of release 5.0's run rel50d, so their columns are release
5.0's. The derivative's reference register is
`u_cal.u_est.u_seq.channel[0]`. Its cells by unit, its first pass, the
floorplan arrangements with their congestion maps, the drop at each history
macro, its verification and mutants, and CI are in runs/, "Release 6.0". The
excerpts of the sign-off command's reports are in runs/signoff
(`rel60_*.txt`), and the power reports, power by unit and leakage by flavour
of each level in runs/power/r60.

Closed in release 6.0: the four-SRAM derivative's plan, review (DR-22),
RTL with its wrapper, the constraints' SRAM derate by query, layout, views
with their read-backs, committed copies and LEF comparison, sign-off and own
checks; its lockstep run against release 5.0 with three mutants; the row
halves case at every level; the corrected model of the 256x128 macro and
its check; a generator line at the head of every committed view; the
equivalence checker's trials on mutant 103 as a scripted run; releases cited
by commit, since a clone holds no tags; and a fourth CI group.

Open: partial-load power at every level (63.9% at the four-SRAM derivative,
in signoff/pending with the other levels' figures); the survivors of the
sign-off command's count, 90 and 98 at the 16-channel levels, 12 and 103 at
the 12-channel derivative and 13 and 103 at the four-SRAM one, which own
checks catch (12, 13, 90, 98) or the open solver proves redundant (103)
where the equivalence checker stays undecided; the four-SRAM derivative's
models and SDC views compared with `abeam_cal`'s only through their own
read-backs; its clock skew of 96.9 ps at SS against 42.8 ps, from the
history's and estimator's flops beside the edge column's SRAMs, which has
slack and passes the sign-off clock checks; its thinnest hold on the models
of 6.5 ps at `ahb_haddr` at FF; and the items of "Release 5.0" and "Release
4.0" not closed here.

## Release 5.0: the 12-channel derivative

Release 5.0 is commit 75eee4d. It adds `abeam_cal_12ch`,
the block at `NUM_CHANNELS` 12 for an SoC with twelve receive channels, laid
out as a macro of its own beside the two 16-channel grades: 6 slots, 166.7
MS/s a channel and a dump of 6,144 cycles. Its function, latency, register
map (`ID` reads `0xCA1B030C`), pin order and edges, SRAMs, scan ports,
clocks and port budgets are those of `abeam_cal` at 1.0 GHz. Its top,
`rtl/derivative/abeam_cal_12ch.v`, instantiates `abeam_cal` with 12
channels as `u_cal`, so the macro, its netlists, GDS, LEF and Liberty are
named `abeam_cal_12ch`. `GRADE=abeam_cal_12ch` selects it for every target,
in flow run build/flow/channels12. "Abeam-CAL integration notes", section
"The 12-channel derivative", tells an SoC team what changes when it uses the
derivative in place of `abeam_cal`.

![Cells of the routed layout of abeam_cal_12ch by unit, with its spare cells](doc/abeam_cal_12ch_layout.png)

The picture shows the derivative's routed layout of release 6.3 by unit
(`make units-picture GRADE=abeam_cal_12ch` on run rel63's final DEF), in
the floorplan of release 5.0.

* Plan: "Abeam-CAL specification", section "Derivative: 12 channels", with
  the cells and area by unit at both channel counts (`make unit-cells`),
  the outline, the floorplan and the expected power. Its review is row DR-21
  of "Design review", whose nine findings each have a fix and a test or run.
* Outline: 129.600 x 168.480 um (2,400 sites by 624 rows, 21,835 um2),
  within the limits' die-area goal of 21,584 to 22,012 um2. The two SRAM
  columns stand at the east edge as in `abeam_cal`, the west pins keep their
  order about 1.2 um apart, and the north and south pins keep release 1.0's
  centres; `make pin-order` holds every pin to release 1.0's edge, layer and
  order.
* Views: every level's views are named after its top and built by `make
  signoff`. The LEF, the Liberty models at SS and FF, the pin file and the
  SDC of each mode of all three levels are committed in views/ (`make
  views-commit`), and the sign-off command's `rebuilt` check compares them
  with the views just built. Netlists, SPEF and GDS are built, not
  committed.
* Own checks: `make signoff` runs one list at every level. The gating check,
  the operand hold assertions and the lockstep run against release 2.1
  reach `abeam_cal` through `u_cal` at the derivative, where release 2.1's
  RTL also runs at 12 channels, and the four-state run takes each level's
  clock (0.833 ns for the 1.2 GHz grade).
* Mutants: the new case `record_wait` catches the derivative's survivors 29
  and 91, `make rules-check` sees the internal change of 12, 90 and 98, and
  `make cordic-proof` proves 103 redundant (runs/, "Surviving mutants").

RTL freeze: `rtl/` as commit 65ef1a1 left it, release 4.0's `rtl/*.v`
(03d796a) with the derivative's top added in `rtl/derivative/`, and the
outline of commit 8c6b635. No later commit changes `rtl/`, the layout
settings or the constraints. `make release-proof` proves the 16-channel
placed netlist equal to 03d796a's RTL, and release 4.0's bench, run from commit
0de19ee on today's 16-channel RTL, passes at both grades (runs/, "Release 5.0,
first part").

The bench changes against release 4.0 (commit 0de19ee) are the four that the derivative needed
and one for the tests of DR-21, listed with their diff in runs/, "Release
5.0, first part": the case folder and the design's module come from bench
defines that each design file sets; the channel count, any even N from 12
to 16, is read from `ID`; `enable_sweep` and `fill_irq` run at each level's
clock and at two `hclk` phases, with every landing predicted exactly; and a
case's eleventh meta word names mismatches in shortened dumps DR-21. No
check was removed or loosened. The bench is locked as it stood at 3f49345,
and the second part's tests are cases, benches and checks of their own.

On a clean checkout of 75eee4d (run rel50d, `make signoff JOBS=4 THREADS=4
RECORD=--record`, the three levels side by side, 59 minutes):

| run | verdict |
|---|---|
| `make ci` | 31 passed, 0 failed, in 14 minutes 33 seconds on a clean checkout of 75eee4d, and again in 15 minutes 42 seconds on one of 76dd7ee, whose later commits change only the README and the testbench guide |
| `make signoff`, sign-off command | SIGNOFF PASS at `abeam_cal`, `abeam_cal_1g2` and `abeam_cal_12ch`, 29 checks each, `lock` and `rebuilt` among them; figures written to runs/signoff.csv with `--record` |
| `make signoff`, views | all 9 read-backs pass at each level, and each fails on its bad inputs derived from the level's own views; the `rebuilt` check passes 6 of 6 at each level |
| `make signoff`, own checks | all pass at every level but partial-load power (63.8%, 63.6% and 64.4% against 60%), and each fails on its bad input |

The commits after 75eee4d add the run's excerpts in runs/signoff and its
power reports in runs/power/r50, and the documents; none changes the RTL, the
bench, the cases, the constraints, the flow or the configurations, and
signoff/pending gains rel50d's figures. `--record`
left runs/signoff.csv as it was, since every figure repeated.

| target | limit | `abeam_cal` | `abeam_cal_1g2` | `abeam_cal_12ch` |
|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks |
| clock | 1.0 GHz, 1.2 GHz for the grade | 1.0 GHz | 1.2 GHz | 1.0 GHz |
| setup at SS, func / shift | 0 | +33.2 / +269.6 ps | +11.7 / +46.7 ps | +39.4 / +313.2 ps |
| hold at FF | 0 | +7.6 ps | +8.2 ps | +8.8 ps |
| static IR drop | 3% | 1.42% | 1.68% | 1.32% |
| outline | fixed at RTL freeze; 21,584 to 22,012 um2 for the derivative | 132.894 x 172.800 um | the same | 129.600 x 168.480 um, 21,835 um2 |
| utilization | 54%, within 3 points | 53.80% | 55.02% | 53.31% |
| cells | about 50,000, 45,000 for the derivative | 43,210 synthesized, 47,433 placed | 44,849, 49,915 | 40,500, 44,311 |
| port registers from the mean arrival, SS / FF | within 10 ps | 6.7 / 7.7 ps | 5.0 / 7.0 ps | 5.3 / 6.0 ps |
| SLVT share | at most 28% | 4.9% | 2.6% | 5.0% |
| flops behind clock gates | at least 90% | 96.7% | 96.7% | 96.5% |
| full scan | every register on a chain | 11,584 on 16 chains | the same | 10,263 on 16 chains |
| spare cells | about 1% of cells | 513, 95% within 20.0 um | 513, 95% within 20.6 um | 456, 95% within 21.5 um |
| full load at TT | 13.633 mW, 16.36 mW for the grade | 13.355 mW | 16.304 mW | 12.960 mW |
| partial load | at most 60% of full | 63.8%, **missed** | 63.6%, **missed** | 64.4% (6 of 12, 8.350 mW), **missed** |
| idle | at most 15% of full | 9.8% | 9.9% | 10.2% (1.317 mW) |
| throughput, latency, dump | 2 per cycle, 10 cycles; 6,144 cycles at 12 channels | 2, 7, 8,192 | 2, 7, 8,192 | 2, 7, 6,144 |
| update ratio | at most 1.0 | 0.46 | 0.46 | 0.46 (2,856 of 6,144) |
| coverage of lines and branches | 90% | 98.6%, 98.2% | 98.6%, 98.2% | 98.6%, 98.2% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30/30, 18/20 | 30/30, 18/20 | 29/30, 19/20 |
| pins | release 1.0's file; order and edges for the derivative | kept (`pins-kept`) | kept | order, edges and layers kept (`pin-order`) |
| views, read back and rebuilt | every view reads back | 9 of 9, 6 of 6 | 9 of 9, 6 of 6 | 9 of 9, 6 of 6 |
| `clk` at the reference register, late at SS / FF | given to the integrator | 338.3 / 185.2 ps | 377.5 / 209.8 ps | 314.1 / 177.1 ps |

Every figure of the table comes from run rel50d. Its final DEFs are byte for
byte those of run base50 (`make signoff` of 0db353a), and every layout
figure equals rel50b's, and for the 16-channel grades rel40e's. The reference
register differs by level: `u_lane1.u_corr.add_slot[0]` in `abeam_cal`,
`u_lane1.u_filter.filtered_q[0]` in the grade and
`u_cal.u_lane1.u_filter.h0[4]` in the derivative. The derivative's slack by
class, its first pass and the release runs of the first part are in runs/, "Release 5.0, first
part", and the views, own checks and mutants of the second part in runs/,
"Release 5.0, second part".

Closed in release 5.0: the derivative's plan, review, RTL, outline,
layout, views with their read-backs and committed copies, sign-off and
own checks at 12 channels; the four-state run at each level's clock; a test
that catches each surviving mutant of the first part, or for mutant 103 a
proof that it changes nothing.

Open: partial-load power at every level (64.4% at the derivative, in
signoff/pending with the grades' 63.8% and 63.6%); mutants 12, 90, 98 and
103, which survive the sign-off command's count because no case can show
them at a port, though own checks catch 12, 90 and 98 and the open solver
proves 103 redundant where the equivalence checker left it undecided; at a
release the command counts the design file's twelve runs alone, which catch
28 of 30 and 18 of 20 at the derivative; the derivative's views compared with
`abeam_cal`'s only through each level's own read-backs; the four-state run
still drives rounds of 8 samples at 12 channels; and the items of "Release
4.0" but the four-state run's clock.

## Release 4.0

Release 4.0 is commit 0de19ee of 2026-12-26. It adds a
faster grade of the block, `abeam_cal_1g2`, which closes `clk` at 1.2 GHz
(833 ps) for 150 MS/s a channel and drops into the slot of `abeam_cal`: the
same function at every port in every cycle, `ID`, latency, outline, pins,
SRAMs and scan ports, and the same port budgets in picoseconds. Both grades
are built from the same RTL and constraints by one `make signoff`, and
`abeam_cal` stays the 1.0 GHz grade. `GRADE=abeam_cal_1g2` selects the new
grade for any other target. The tag first stood on 11127f4 (run rel40c),
whose grade missed its full-load bar at 17.002 mW; it now stands on the
commit of release run rel40e.

* Constraints: the core period is one variable, `CORE_PERIOD_PS`, which each
  grade sets (the flow's make settings and the sign-off modes' `vars`), and
  every bound of one core cycle is derived from it.
* Plan: "Abeam-CAL specification", section "Speed grade 1.2 GHz", with the
  slack of release 3.0's netlist at 833 ps by class, the fix of each class
  and its expected slack, the Vt rule and the port paths. Its review is row
  DR-20 of "Design review".
* Layout of the grade: an LVT netlist, setup repair that may rebuild logic
  and gives SLVT to late paths, and chains that end at their `scan_out` pin
  (flow/settings_1g2.tcl). Once routed, a Vt recovery on the extracted
  wires (flow/vt_recovery.tcl) gives RVT to each LVT cell, and LVT to each
  SLVT cell, whose paths keep the repairs' 10 ps setup margin at SS and
  8 ps of hold at FF in both modes: 38,949 and 619 cells in rel40e, which
  took full load from 17.002 to 16.304 mW. Both grades keep the port
  registers within 10 ps of the mean clock arrival at both corners, by pairs
  of LVT buffers at the tree and a Vt trim of their buffers on the routed
  wires.
* Bench: the grade's configuration runs the bench at `+period_ns=0.833` in
  every run but three. `history` runs at 4 ns in both grades, as it tests
  equal clocks. `enable_sweep` and `fill_irq` run at 1 ns, because their
  cases place bus writes in exact core cycles for an `hclk` of four core
  cycles, and at 0.833 ns they land a few cycles later.

RTL freeze: release 4.0's RTL is release 3.0's, that of commit 03d796a. No
class of path needed an RTL change (runs/, "Release 4.0"), so no file of
`rtl/` changed, and nothing needed a proof or a lockstep run against release
3.0. `make lockstep` and `make hold-check` still run release 3.0's lockstep
against release 2.1 and its operand hold assertions, at each grade's clock.

On a clean checkout of 0de19ee (run rel40e, `make signoff JOBS=6 THREADS=6 RECORD=--record`, both grades side by side, 42 minutes):

| run | verdict |
|---|---|
| `make ci` | 19 passed, 0 failed, in 17 minutes 34 seconds on a clean checkout of a3798d4, whose changes since 0de19ee are those listed below |
| `make signoff`, sign-off command | SIGNOFF PASS at `abeam_cal` and at `abeam_cal_1g2`, 28 checks each, figures written to runs/signoff.csv with `--record` |
| `make signoff`, view read-backs | all 9 pass for each grade, and each fails on its bad inputs |
| `make signoff`, own checks | all pass for both grades but partial-load power (63.8% and 63.6% against 60%), and each fails on its bad input |

The commits after 0de19ee add the run's record (runs/signoff.csv, written by
`--record`), the excerpts of its sign-off logs in runs/signoff, the power
tables of runs/power/r40, the pending row and the documents, and correct one
comment of flow/vt_recovery.tcl (why XOR2 and XNOR2 keep their flavour).
None changes the RTL, the constraints, the bench, a command of the flow's
scripts, its settings, or the sign-off configuration.

**Both grades are signed off: SIGNOFF PASS.** Of the project's own
targets, both grades miss partial-load power, as every release has; that
miss is the one that the release allows, and it stands in signoff/pending
with both grades' figures. Every other target of both grades is met. The 1.0 GHz grade's layout is byte for byte
release 4.0's first release layout (run rel40c), and the 1.2 GHz grade's is
rel40c's routed layout with the Vt recovery's swaps.

| target | limit | 3.0 (28cf53b) | 4.0 `abeam_cal` | 4.0 `abeam_cal_1g2` |
|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | PASS, 28 checks |
| clock | 1.0 GHz, 1.2 GHz for the grade | 1.0 GHz | 1.0 GHz | 1.2 GHz (833 ps) |
| setup at SS, func / shift | 0 | +37.4 / +267.0 ps | +33.2 / +269.6 ps | +11.7 / +46.7 ps |
| hold at FF, 8 ps uncertainty | 0 | +7.4 ps | +7.6 ps | +8.2 ps |
| static IR drop per rail | 3% | 1.42% | 1.42% | 1.68% (SRAMs at 4.8, 3.6, 2.4 mW) |
| utilization | 54%, within 3 points | 53.78% | 53.80% | 55.02% |
| hold cells at the end, by pin | as few as the cause allows | 258 (34 on scan inputs) | 315 (26 on scan inputs) | 1,912 (98 on scan inputs) |
| port registers from the mean arrival, SS / FF, sign-off parasitics | within 10 ps (own check) | 6.4 / 15.7 ps | 6.7 / 7.7 ps | 5.0 / 7.0 ps |
| SLVT share of cells | at most 28% | 4.9% | 4.9% | 2.6% |
| standard-cell leakage at TT | -- | 39.7 uW | 39.7 uW | 31.6 uW (SLVT 13.6 uW) |
| flops behind clock gates | at least 90% | 96.7% | 96.7% | 96.7% |
| full scan | every register on a chain | 11,584 of 11,584 | 11,584 of 11,584 | 11,584 of 11,584 |
| full load at TT | 13.633 mW, 16.36 mW for the grade | 13.396 mW | 13.355 mW | 16.304 mW |
| partial load (8 of 16) | at most 60% of full | 63.9% | 63.8% (8.526 mW), **missed** | 63.6% (10.365 mW), **missed** |
| idle | at most 15% of full | 9.9% | 9.8% (1.313 mW) | 9.9% (1.619 mW) |
| outline and pins | release 1.0's | kept | kept (`pins-kept`) | kept (`pins-kept`) |
| throughput, latency, update ratio | 2 per cycle, 10 cycles, 1.0 | 2, 7, 0.46 | 2, 7, 0.46 | 2, 7, 0.46 |
| coverage of lines and branches | 90% | 98.6%, 98.2% | 98.6%, 98.2% | 98.6%, 98.2% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30/30, 18/20 | 30/30, 18/20 | 30/30, 18/20 |
| spare cells | about 1% of cells | 513, 95% within 20.2 um | 513, median 11.0 to 11.3 um, 95% within 20.0 um | 513, median 11.0 to 11.3 um, 95% within 20.6 um |
| cells placed | about 50,000 planned | 47,372 | 47,433 | 49,915 |

The grade's worst setup path is `rx_first` into lane 1's sample registers,
the strobe into the P0 load enable, and its worst shift-mode path runs from
`rst_n`. The Vt recovery spends the setup slack above the margin of 10 ps
for power, so the five classes of the plan end 10.9 to 13.0 ps above zero
where release 4.0's first layout (rel40c, 17.002 mW) had 17.8 to 48.7 ps. Its hold cells are
six times the 1.0 GHz grade's, since they were repaired on LVT cells, which
are faster at FF. The slack by class at 833 ps, on the sign-off extraction
at SS (`make slack-classes SLACK_STAGE=final`):

| class | release 3.0's netlist at 833 ps, tree (m0) | plan, expected | 4.0 `abeam_cal_1g2`, rel40c, before the Vt recovery | 4.0 `abeam_cal_1g2`, rel40e, signed | 4.0 `abeam_cal` at 1.0 GHz, signed |
|---|---|---|---|---|---|
| port paths | -132.9 ps, 97 failing | +10 ps | +17.8 ps | +10.9 ps | +101.4 ps |
| filter products and gain multiply | -58.1 ps, 121 | +15 ps | +25.6 ps | +13.0 ps | +32.9 ps |
| correlator adders | -37.7 ps, 195 | +25 ps | +23.6 ps | +12.6 ps | +100.7 ps |
| coefficient bus, history writes, code | -28.8 ps, 3 | +25 ps | +48.7 ps | +12.4 ps | +121.1 ps |
| estimator MAC, CORDIC and SRAM reads | -67.4 ps, 101 | +15 ps | +32.1 ps | +12.5 ps | +37.7 ps |
| clock-gate enables, slot control and other | -17.0 ps, 1 | >50 ps | >150 ps | +22.8 ps | >150 ps |

The plan's expected slacks were those of the repairs alone; the signed
layout keeps the repairs' margin of 10 ps instead, as the specification's
Vt rule says, and four classes end under the plan's figure.

The 1.0 GHz grade is laid out with the new port clock steps, so its layout
differs from release 3.0's at the port registers: the offset at FF fell from
15.7 to 7.7 ps, and hold repair added 57 cells more. Its other figures
repeat release 3.0's within 4.2 ps of setup and 0.04 mW. It takes no Vt
recovery.

Open after release 4.0: partial-load power in both grades (63.8% and
63.6%); the two control mutants that survive the sign-off command's mutant
check; the counter gate, counted but not judged by the gating check;
`enable_sweep` and `fill_irq`, which hold their exact landings only at the
default `hclk` phase and at 1 ns; the four-state simulation, which runs at
1 ns in both grades; the grade's views compared with the 1.0 GHz grade's
only through their read-backs; and what "Abeam-CAL integration notes" lists
under "What was not checked".

## Release 3.0

Release 3.0 is commit 28cf53b of 2026-12-26. It folds
release 2.1's function into the sources and lays the block out anew from
synthesis, in release 1.0's outline and pins, with spare cells as in release
2.1. Its function is release 2.1's at every port and register, `ID`
revision 03 included. It cuts three costs that release 2.1 carried:

* Power ("Abeam-CAL specification", section "Power plan, release 3.0"):
  each correlator's adder takes the next add's operands in a cycle that
  writes nothing, instead of following the write-back of the sums that it
  has just summed, and each lane's delay-line read select moves past a
  skipped sample. The plan was reviewed before the RTL ("Design review",
  row DR-19).
* Hold buffers: the scan chains are stitched again after the clock tree, in
  the order of a walk down it, so that a hop rarely joins flops whose clock
  paths part high in the tree. The hold cells fell from 4,255 to 258.
* Timing: each `rx*` data bit carries one delay cell ahead of its P0 load
  mux, so that hold repair no longer delays the load enable, and the port
  registers of `rx*`, `cx*` and `pn_*` are brought to the clock's mean
  arrival by leaf choice or one buffer.

RTL freeze: the RTL of release 3.0 is that of commit 03d796a, whose bench
passed (the sign-off command's lock, design and bench checks, 16 of 16
items). Later commits change no file of `rtl/`. The folded RTL of 1f438a5
was proved equal to release 2.1's patched RTL (`make fold-proof`), and the
power RTL runs in lockstep with release 2.1 on every bench run, with every
output and every register of the changed modules equal in every cycle
(`make lockstep`). Assertions bound into the correlators and lanes check the
operand holds (`make hold-check`), and each check catches the RTL copies
that it must (`lockstep-fail`, `hold-check-fail`).

On a clean checkout of 28cf53b (run rel30a, 30 minutes):

| run | verdict |
|---|---|
| `make ci` | 16 passed, 0 failed, in 12 minutes 55 seconds on a clean checkout of 803e1c5, whose changes since 28cf53b are those listed below |
| `make signoff`, sign-off command | SIGNOFF PASS at `abeam_cal`, 28 checks, figures written to runs/signoff.csv with `--record` |
| `make signoff`, view read-backs | all 9 pass, and each fails on its bad inputs |
| `make signoff`, own checks | all pass but partial-load power (63.9% against 60%), and each fails on its bad input |

The commits after 28cf53b add the run's record (runs/signoff.csv, written by
`--record`), records and documents, the pending row's new figure, a count of
hold cells by stage (`make hold-cells`), and leave the lockstep patch out of
`make cases-check`. None changes the RTL, the constraints, the bench, the
flow's scripts or settings, or the sign-off configuration. **The release is
not signed off as a whole: it misses partial-load power**, 63.9% of full load,
the best figure of any release, which stands in signoff/pending with what each
cut gave and the units that limit it.

| target | limit | release 2.0 (5e3d876) | 2.1 base (569daf2) | 3.0 (28cf53b) |
|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | PASS, 28 checks |
| setup at SS, func / shift | 1.0 GHz | +37.3 / +396.6 ps | +19.0 / +407.3 ps | +37.4 / +267.0 ps |
| hold at FF, 8 ps uncertainty | 0 | +6.7 ps | +6.5 ps | +7.4 ps |
| static IR drop per rail | 3% | 1.42% | 1.42% | 1.42% |
| utilization | 54%, within 3 points | 54.34% | 55.02% | 53.78% |
| hold cells | as few as the cause allows | -- | 4,255 (3,309 on scan inputs) | 258 (34 on scan inputs) |
| port registers from the mean arrival, SS / FF | within 10 ps (aim), 30 ps (limit) | 7 ps at SS | 23 ps at SS | 5.2 / 14.9 ps |
| SLVT share of cells | at most 28% | 8.3% | 8.1% | 4.9% |
| flops behind clock gates | at least 90% | 97.1% | 96.9% | 96.7% (11,203 of 11,584) |
| full scan | every register on a chain | 11,537 of 11,537 | 11,564 of 11,564 | 11,584 of 11,584, the 27 spare flops included |
| full load at TT | at most release 1.0's 13.633 mW | 13.327 mW | 13.299 mW | 13.396 mW |
| partial load (8 of 16) | at most 60% of full | 65.2% | 64.9% | 63.9% (8.565 mW), **missed** |
| idle | at most 15% of full | 9.6% | 8.8% | 9.9% (1.323 mW) |
| outline and pins | release 1.0's | kept | kept | kept (`pins-kept`) |
| throughput, latency, update ratio | 2 per cycle, 10 cycles, 1.0 | 2, 7, 0.46 | 2, 7, 0.46 | 2, 7, 0.46 |
| coverage of lines and branches | 90% | 98.6%, 98.2% | 98.6%, 98.2% | 98.6%, 98.2% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30/30, 18/20 | 30/30, 18/20 | 30/30, 18/20 |
| spare cells | about 1% of cells | -- | 513 in 27 clusters | 513 in 27 clusters, median 11.0 to 11.3 um, 95% within 20.2 um |
| cells | about 50,000 planned | 49,725 placed | 51,437 placed | 47,372 cells and 2,854 taps placed |

The port offsets are the flow's routed summary for the registers on the paths
of those ports. The sign-off command's port skew over all 304 port registers
of `clk` is 19.5 ps at SS. At FF three west-edge groups stay 14 to 17 ps late,
since a buffer one level higher in the tree makes them far early at SS, and
the aim of 10 ps is missed there (runs/, "Release 3.0"). Setup at SS is back
at release 2.0's figure, and its worst path is a multiplier path with no hold
cell on it. Shift setup fell with the longer scan wire of the chains ordered
along the tree, with 26 times the period still in hand. Idle rose from 8.8% to
9.9%, because the tree above the gates drew 0.148 mW more in every run: about
0.05 mW are the port registers' clock buffers, and the rest came with the new
netlists' placement and was not traced further.

The budget by unit against the measured figures, every attempt and what it
saved (runs f0, t1, v1 to v3, b0, s1, f1, f2, r1, ph1, pc1), the hold cells
by step and pin, the port offsets and the worst paths are in runs/, section
"Release 3.0". The release-2.1 ECO is no longer applied on main. The ECO
scripts and the limits of `signoff/abeam_cal_eco.limits.toml` serve a later
metal-only ECO on release 3.0's routed base ("Abeam-CAL ECO flow" in eco/).

Open after release 3.0: partial-load power (63.9%); the port offset aim at FF;
the tree above the gates, 0.148 mW above release 2.1's, of which the port
clock buffers are about 0.05 mW; the two control mutants that survive the
sign-off command's mutant check, one of which the own gating check catches;
the counter gate, counted but not judged by the gating check; `enable_sweep`
and `fill_irq`, which hold their exact landings only at the bench's default
`hclk` phase; the views compared with release 2.1's only through their read-
backs; and what "Abeam-CAL integration notes" lists under "What was not
checked".

## Release 2.1

Release 2.1 is commit 569daf2 of 2026-12-25. It is made of
two layouts, each signed off with a configuration of its own:

* the base (`signoff/abeam_cal.toml`, `build/flow/channels16`): release
  2.0's RTL and constraints, laid out again from synthesis in the same
  outline and pins, with 513 spare cells designed in;
* the ECO (`signoff/abeam_cal_eco.toml`, `build/flow/eco`): the base changed
  in its metal layers alone, with spare cells, to release 2.1's function.
  `IRQ_STATUS` bit 4 (zero_fill) is set in each cycle in which a fill-marked
  sample sets a `ZERO_FILL` bit and cleared by a write of 1, `IRQ_ENABLE`
  bit 4 puts it onto `irq`, and `ID` reads revision 03 ("Abeam-CAL
  interface", section "Memory map"). Nothing else changes at any port or
  register.

The RTL, model and bench of the change are patches in eco/, applied to a
copy in build/eco/patched, so the base still builds from `rtl/`, `tb/` and
`model/` as they stand ("Abeam-CAL ECO flow" in eco/). The change and the
spare plan were reviewed before the ECO was scripted ("Design review", row
DR-18). No power change was made.

On a clean checkout of 569daf2 (run rel21a, 56 minutes):

| run | verdict |
|---|---|
| `make ci` | 15 passed, 0 failed, in 12 minutes 9 seconds, and again in 11 minutes 52 seconds on a clean checkout of 244b70d, whose changes since 569daf2 are records, documents and reports |
| `make signoff`, base | SIGNOFF PASS at `abeam_cal`, 28 checks; view read-backs pass |
| `make signoff`, ECO | SIGNOFF PASS at `abeam_cal_eco`, 30 checks, with the frozen check (base layers, ports, pins, pin order, outline, clock tree), the goals of no cell added, removed, resized or moved and at most 80 nets rerouted, and the fault `swapped_read_select` caught by the proof |
| own checks, both | all pass but partial-load power (64.9% against 60%), and each fails on its bad input |

Both are figures of `--record` in runs/signoff.csv. The commits after
569daf2 add records and documents, a timing report of the ECO's new
endpoints and the spare colours of the units picture, and change neither
layout: the ECO's final stage of the later commit wrote a `final.def` equal
byte for byte to run rel21a's. **Neither layout is
signed off as a whole release: both miss partial-load power**, 64.9% of full
load, which stands in signoff/pending with what was tried and what was not.

| target | limit | release 2.0 (5e3d876) | 2.1 base (569daf2) | 2.1 ECO (569daf2) |
|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | PASS, 30 checks |
| setup at SS, func / shift | 1.0 GHz | +37.3 / +396.6 ps | +19.0 / +407.3 ps | +17.6 / +407.2 ps |
| hold at FF, 8 ps uncertainty | 0 | +6.7 ps | +6.5 ps | +6.1 ps |
| static IR drop per rail | 3% | 1.42% | 1.42% | 1.42% |
| utilization | 54%, within 1 point of release 2.0 | 54.34% | 55.02% | 55.02% |
| SLVT share of cells | at most 28% | 8.3% | 8.1% | 8.1% |
| flops behind clock gates | at least 90% | 97.1% | 96.9% (11,201 of 11,564) | 96.9% |
| full scan | every register on a chain | 11,537 of 11,537 | 11,564 of 11,564, the 27 spare flops included | the same, the 2 spare flops in use included (`scan-shift` through every chain) |
| full load at TT | at most release 1.0's 13.633 mW | 13.327 mW | 13.299 mW | 13.301 mW |
| partial load (8 of 16) | at most 60% of full | 65.2% | 64.9% (8.636 mW), **missed** | 64.9% (8.638 mW), **missed** |
| idle | at most 15% of full | 9.6% | 8.8% (1.169 mW) | 8.8% (1.170 mW) |
| outline and pins | release 1.0's | kept | kept (`pins-kept`) | frozen |
| throughput, latency, update ratio | 2 per cycle, 10 cycles, 1.0 | 2, 7, 0.46 | 2, 7, 0.46 | 2, 7, 0.46 |
| coverage of lines and branches | 90% | 98.6%, 98.2% | 98.6%, 98.2% | 98.6%, 98.2% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30/30, 18/20 | 30/30, 18/20 | 30/30, 18/20 |
| cells | about 50,000 planned | 49,725 placed | 51,437 placed | 51,437 placed |

Setup fell from +37.3 to +19.0 ps in the base. The spare cells moved the
placement and the clock tree, whose port registers now sit 23 ps from the
mean arrival (7 ps before), and hold repair put four buffers on the worst
path, from `rx_valid` to a P0 register of lane 1, whose 400 ps input budget
leaves little. The shift-mode hold repair took 3,490 buffers, so the
utilization rose by 0.7 points instead of the spare cells' 0.25. Hold, IR
drop and the SLVT share are as in release 2.0 (runs/, "Release 2.1").

Spare cells: 513 in 27 clusters of 19 (53.9 um2, 1.0% of the placed
cells), 26 spread over the logic by k-means and one at the `hclk` registers.
Each cluster holds two INVx1, BUFx2, NAND2x1 and NOR2x1, one AND2x2, OR2x2,
AOI21x1, OAI21x1, AOI22x1, AO22x1, AO32x1 and XOR2x2, an SDFHx1 on its
domain's free clock and stitched into its chains, and a low and a high tie
("Abeam-CAL specification", section "Spare cells"). A spare of every kind
lies within 11 um of half the logic cells, within 20 um of 95% and within
38 um of all (`make spare-distance`). For a later ECO that means a change of
a few gates finds its cells within about 20 um of the logic that it joins,
and the pockets between the SRAM columns are the farthest from a spare.

The ECO took 29 spares (27 gates and the flops of clusters 16 and 21) in six
clusters, and rerouted 71 nets against an estimate of 80 (the 71 nets that
the spare netlist touches and 9 allowed) with every other wire held. It
changed M1 to M7 and V1 to V6 (`gds-layers`), no cell, and no wire of
another net (`eco-wires`). The endpoints that its nets reach have at least
+76.7 ps of setup at SS and +60.4 ps of hold at FF; no hold buffer was
needed. The bench of the patched copy passes every run, with the new case
`fill_irq` as an extra run, and release 2.0's cases change only in the `ID`
revision and in bit 4 of `IRQ_STATUS` reads, which the fill marks after
every core reset set, and of one `IRQ_ENABLE` read (`eco-cases-check`).

Open after release 2.1: partial-load power; the two control mutants that
survive the sign-off command's mutant check, one of which the own gating
check catches; the counter gate, counted but not judged by the gating check;
`enable_sweep` and `fill_irq`, which hold their exact landings only at the
bench's default `hclk` phase; the hand-off views of the ECO, built and read
back but not compared with the base's; and what "Abeam-CAL integration notes"
(brought up to release 2.1 by commit 9c15af5) lists under "What was not
checked".

## Release 2.0

Release 2.0 is commit 5e3d876 of 2026-12-25. It has the
function of release 1.1 at every port and register, `ID` revision 02
included, and is laid out again from synthesis in release 1.0's outline and
pins, with the power at its causes in the RTL and the clock tree. Release
1.1's ECO patches were taken into `rtl/`, `model/` and `tb/`, and the folded
RTL was proved equal to release 1.1's patched RTL before any power change
(runs/, "Release 2.0"). The power plan, its budget by unit and its review
are in "Abeam-CAL specification", section "Power plan, release 2.0", and in "Design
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

Each release builds from its own commit with `make signoff` in a clean
checkout of that commit:

| release | commit | what `make signoff` builds there |
|---|---|---|
| 1.0 | d2b65f9 | the base layout |
| 1.1 | 9f7a054 | release 1.0 and its functional ECO (DR-16) |
| 2.0 | 5e3d876 | the base layout of release 2.0 |
| 2.1 | 569daf2 | release 2.1's base with its spare cells, then its metal-only ECO |
| 3.0 | 28cf53b | release 3.0's layout at 1.0 GHz |

runs/ keeps their records, and the README of each commit gives their
verdicts: SIGNOFF PASS for each, with partial-load power missed (64.8%,
64.0%, 65.2%, 64.9% and 63.9%). The sign-off command's lock item compares the
checkout with today's lock (the limits, the constraints and release 2.1's
testbench as `tb/abeam_cal_tb.sv`), not with the lock that the release was
signed off against. It therefore fails on the bench at the first four commits,
whose `tb/abeam_cal_tb.sv` is an earlier bench (at 569daf2 release 2.0's,
which the ECO patches in a copy).

| figure | release 1.0 | release 1.1 | release 2.0 | release 2.1 ECO |
|---|---|---|---|---|
| setup at SS, func | +27.6 ps | +23.4 ps | +37.3 ps | +17.6 ps |
| hold at FF | +5.7 ps | +6.1 ps | +6.7 ps (FF) | +6.1 ps |
| IR drop | 2.54% | 2.54% | 1.42% | 1.42% |
| SLVT | 3.1% | 3.1% | 8.3% | 8.1% |
| flops behind gates | 95.0% | 94.3% | 97.1% (11,201 of 11,537) | 96.9% (11,201 of 11,564) |
| registers off the scan chains | 0 | 93 | 0 | 0 |

## Open and closed

Closed: the specification with the estimator chapter, the 1.2 GHz grade's
timing plan and the two derivatives' plans, interface and design-review
table (DR-1 to DR-22); the reference model and its cases for the three case
folders, with the bus accesses of `enable_sweep`, `fill_irq`, `record_wait`
and `row_halves` placed in exact cycles at each level's clock; the full RTL,
with the four-SRAM derivative's history unit and wrapper beside the released
files; the testbench; constraints by mode, with the SRAM derate by query; synthesis, floorplan with the outline and
the pins fixed, power grid, scan insertion and stitching (sixteen chains,
ordered along the clock tree), clock tree with the port registers at its
mean arrival, hold repair, routing, the 1.2 GHz grade's Vt recovery on the
routed wires, fill and GDS; spare cells in the base layout and a metal-only
ECO flow on them (signal search, spare netlist, routing of the touched nets
with every other wire held, wire and layer comparisons), tried on release
2.1's change and kept outside the build and CI since release 6.1; the hand-off views of every level, named after its top, with
their read-backs and bad inputs, and the committed LEF, Liberty, pin file
and SDC, each with a generator line, compared with the built ones; the
sign-off command's whole run at all four levels; the project's own checks
(four-state simulation at the level's clock, scan shift through every chain,
full scan, pins against release 1.0's or their order and edges, gating of
every gate, landing of the sweep's writes, utilization, SLVT share, clock
gating, power at TT and power by unit, the operand hold assertions, the
lockstep checks against release 2.1 and, for the four-SRAM derivative,
against release 6.2's `abeam_cal`, the power-up check from random states, the bank and lane order and load rules, the SRAM
models, the port registers' offsets, the leakage by Vt and the four-SRAM
derivative's LEF against `abeam_cal`'s), each seen to fail on its bad input,
at all four levels, and the proof of the CORDIC gate term. CI runs the model
and case checks, the function checks with coverage and mutants, the flow
through placement with its checks, equivalence, the early sign-off, the
landing and gating checks, the power-up seeds, the hold assertions and the
lockstep check, and the spare distance of the placed design;
for the 1.2 GHz grade and both derivatives their benches, their flows
through placement and their early sign-off; for the 12-channel derivative
its gating, hold, lockstep and rules checks and the CORDIC proof; and for
the four-SRAM derivative its floorplan check, lockstep and SRAM model check,
in four groups side by side.

Open: partial-load power in every release and at every level, with its
causes by unit in runs/ and its row in signoff/pending, and the items
listed under "Release 6.3", "Release 6.2", "Release 6.1", "Release 6.0",
"Release 5.0" and "Release 4.0".

## Use

You need the sign-off command `signoff`, the synthesis, layout, simulation
and equivalence tools listed in tools/README.rst, OpenROAD (for pictures),
KLayout's Python module (`$PYTHON_EXE`, for the GDS, its read-back and the
picture), SymbiYosys with Yosys and ABC (for the CORDIC gate proof), Verilator, Python 3.11, tclsh and GNU make, with the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command, in four groups side by side with their logs in build/ci: the 16-channel block's model checks, case regeneration, bench, coverage and mutants, the flow to placement with its checks, equivalence, the early sign-off, the landing and gating checks, the power-up seeds, the hold assertions and the lockstep check against release 2.1 with their failing copies, and the spare distance; the bench, flow to placement and early sign-off of the 1.2 GHz grade and of both derivatives; the 12-channel derivative's gating, hold, lockstep and rules checks with their failing copies and the CORDIC gate proof; and the four-SRAM derivative's floorplan check, lockstep against release 6.1's `abeam_cal` and SRAM model check with their failing copies |
| `make signoff` | the four levels side by side, each with its layout, its views and their read-backs and bad inputs, the whole sign-off command (which compares the committed views with the built ones) and every own check with its bad input; the power reports are kept in build/own/RUN/power, with excerpts in runs/power |
| `GRADE=abeam_cal_1g2`, `GRADE=abeam_cal_12ch`, `GRADE=abeam_cal_4ram` | with any target below, the 1.2 GHz grade (flow run build/flow/channels16_1g2), the 12-channel derivative (build/flow/channels12) or the four-SRAM derivative (build/flow/channels16_4ram, on `abeam_cal`'s cases), with their settings, case folders and sign-off configurations |
| `make layout` | synthesis to GDS in build/flow/RUN (about 10 minutes) |
| `make unit-cells` | the cells and area by unit of the level's synthesized netlist against the 16-channel block's (`UNIT_CELLS_BASE`) |
| `make pin-order`, `make pin-order-fail` | the pins of a layout on release 1.0's edges and layers and in its order, for the derivative, whose pins move; and a DEF with two west pins swapped, which must fail |
| `make release-proof` | the placed 16-channel netlist proved equal to release 4.0's RTL of commit 03d796a, which holds up to release 6.0: run it at e8b42c7 |
| `make slack-classes` | setup slack at SS by path class, at the tree (`SLACK_STAGE=cts`), at placement or on the final layout with the sign-off extraction (`SLACK_STAGE=final`) |
| `make port-offsets`, `make leakage-vt` | the port registers' offsets from the mean clock arrival at SS and FF, and the leakage at TT by Vt, of the final layout (with `OWN_*` as `make signoff` sets them) |
| `make spare-distance`, `make spare-distance-fail` | the distance from the logic to the nearest spare of each kind, and the script on a DEF without spares, which must fail |
| `make ECO=1 eco-wires FLOW_RUN=eco`, `make gds-layers FLOW_RUN=eco` | the ECO's wiring and GDS layers against the base's |
| `make ECO=1 eco-route-trial`, `make ECO=1 eco-splice-fail` | the routing of touched nets on a mock change of a routed DEF, and the splice and its comparison on bad inputs |
| `make views` | the hand-off views of the routed block in build/flow/RUN/views, named after the level's top, and their read-backs, described in "Abeam-CAL integration notes" |
| `make views-commit` | the level's LEF, Liberty at SS and FF, pin file and SDC of each mode into views/LEVEL, which the sign-off command's `rebuilt` check compares with the built ones |
| `make views-checks-fail` | each read-back of the views on bad inputs derived from them, which must fail |
| `make gating-check`, `make gating-check-fail` | every clock gate and P0 load enable against the specification's timing in four runs, and thirteen RTL copies with an enable held on, each of which must fail |
| `make landing-check`, `make landing-check-fail` | the landings of the bus writes of `enable_sweep` and `fill_irq` at the level's clock and at two `hclk` phases on the RTL against the recorded ones, and two bad records, which must fail |
| `make fold-proof` | the placed netlist of a flow run proved equal to release 2.1's patched RTL (commit 569daf2 and its ECO patch), for release 3.0: run it at 28cf53b |
| `make lockstep`, `make lockstep-fail` | release 3.0 against release 2.1 on every bench run, outputs and the changed modules' registers in every cycle, and three RTL copies that each change one register, which must fail; at `GRADE=abeam_cal_4ram` the derivative against release 6.2's `abeam_cal` (rtl/ held to tests/cases/lockstep/release_6_2.sha256, which `make lockstep-sums` writes), and a half select inverted, an early estimator grant and the kit's SRAM model, which must fail |
| `make sram-model-check`, `make sram-model-check-fail` | the corrected models of the kit's SRAMs write a word over another, and the kit's own models, which must fail |
| `make congestion-map`, `make derate-report`, `make ir-near` | the global route's track use at placement by SRAM channel and gap, the SRAM derate on each history macro's read arc, and the drop at and around each SRAM from the sign-off command's analysis |
| `make lef-compare`, `make lef-compare-fail` | the level's LEF against `abeam_cal`'s committed one, and bad copies, which must fail |
| `make mutant103-equiv` | the equivalence checker's two trials on mutant 103 of release 6.0's draw (104 in the draws of releases 6.1 and 6.2), which fail while its verdict is undecided (about 13 minutes) |
| `make xsim-seeds`, `make xsim-seeds-fail` | the power-up check of the RTL and the placed netlist from random two-state states (`XSIM_SEEDS`, `XSIM_NETLIST_SEEDS`): the core outputs low, the register block's control registers at their reset values and the estimator parked from the cycle after E3; and two copies, without the reset term in the lanes' output gates and in the register block's gate (`xsim-registers-fail`), each of which must fail |
| `make hold-check`, `make hold-check-fail` | the operand hold assertions of the correlators and delay lines on every bench run, and three RTL copies that read their operands as release 2.1 did, which must fail |
| `make rules-check`, `make rules-check-fail` | the history's bank order and four load rules on `record_wait` and every bench run, and RTL copies of five surviving mutants, which must fail |
| `make cordic-proof`, `make cordic-proof-fail` | the open solver's proof that the fetch gate's CORDIC term never decides the gate, and a copy with a longer CORDIC, which must fail (12 to 18 minutes) |
| `make ECO=1 eco-src`, `make ECO=1 eco-layout ECO_NAME=NAME` | a later metal-only ECO of the routed base to the patches and spare netlist in eco/, in build/flow/eco ("Abeam-CAL ECO flow"); eco/ holds none for release 4.0 |
| `make units-picture` | the units picture of a layout, in build/flow/RUN/units.png (the first one above from run rel61) |
| `make place` | synthesis to placed timing |
| `make cases` | regenerate the cases of the three case folders, tests/cases (also the four-SRAM derivative's), tests/cases/abeam_cal_1g2 and tests/cases/abeam_cal_12ch, from the reference model |
| `make bench` | the sign-off command's lock, design and bench checks |

The documents are in doc/: "Abeam-CAL specification" with its chapter
"Estimator", "Abeam-CAL interface", "Abeam-CAL integration notes" and
"Design review". The testbench is described in "Abeam-CAL testbench" in
tb/, the case files in tests/cases/ and the runs in runs/. tools/ holds
everything that is particular to the tools, with their versions and which
tool runs each step.
