Runs
====

Each row is a run of the flow that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) in mode ``func`` with 5% OCV, the specification's
uncertainty and ideal clocks, after detailed placement, unless the stage says
otherwise. Area is the standard-cell area without taps and SRAMs. Overflow
and DRC count stay empty until a run reaches global and detailed routing.
Each record named in the last column gives the paths, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, channels 12, 14, 16
     - 21c5dd8
     - synthesis
     - 39,974 / 41,945 / 41,782
     - --
     - --
     - --
     - --
     - --
     - 9,662 / 9,954 / 10,134
     - `Channel count`_
   * - lead16, synthesis built for 1000 ps
     - 21c5dd8
     - placement
     - 44,540
     - -1067.9
     - -97,058
     - 20.5
     - --
     - --
     - 7,754
     - `Placed timing`_
   * - p800, synthesis built for 800 ps
     - 21c5dd8 and a scratch script
     - placement
     - 45,362
     - -1130.6 (clk: +26.3)
     - -39,070
     - 20.4
     - --
     - --
     - 7,825
     - `Placed timing`_
   * - channels16
     - a71b1cc
     - placement
     - 45,734
     - +9.4
     - 0
     - 20.5
     - --
     - --
     - 7,841
     - `Placed timing`_
   * - ci, clean checkout, pin channels kept free
     - cd647a0
     - placement
     - 45,710
     - +14.3
     - 0
     - 20.4
     - --
     - --
     - 7,844
     - `Pin channels`_
   * - whole sign-off, clean checkout
     - 148a80c
     - GDS, sign-off
     - 49,068
     - +38.3
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - 8,180
     - `Whole sign-off runs`_
   * - whole sign-off, core sized for the routed cells
     - e4869f4
     - GDS, sign-off
     - 47,530
     - +26.5
     - 0
     - +2.2 (FF)
     - 0
     - 3
     - 8,063
     - `Whole sign-off runs`_
   * - whole sign-off, M2 signals, 10.8 um mesh
     - 67479bc
     - GDS, SIGNOFF PASS
     - 47,509
     - +36.7
     - 0
     - +1.8 (FF)
     - 0
     - 0
     - 8,071
     - `Whole sign-off runs`_
   * - i5a, review cases DR-11, DR-14, DR-15 in the RTL
     - baa8052
     - GDS, sign-off of the layout groups
     - 47,574
     - +23.5 (route)
     - 0
     - +4.1 (FF, route)
     - 0
     - 0
     - 8,113
     - `Review cases`_
   * - p2a, delay line written one register a sample, CORDIC gates
     - baa8052 and a scratch patch
     - GDS, power
     - 49,768
     - +30.5 (route)
     - 0
     - +1.7 (FF, route)
     - 0
     - 0
     - 8,292
     - `Partial-load power`_
   * - ctsA, clock tree of x4 and x8 buffers
     - 8c4e0df
     - GDS, power
     - 48,946
     - +19.6 (route)
     - 0
     - +4.1 (FF, route)
     - 0
     - 0
     - 8,182
     - `Partial-load power`_
   * - ctsB, clock tree of x4, x8 and x12 buffers
     - baa8052 and a scratch setting
     - GDS, power
     - 48,222
     - +14.6 (route)
     - 0
     - +4.2 (FF, route)
     - 0
     - 0
     - 8,131
     - `Partial-load power`_
   * - whole sign-off, review cases and x4/x8 clock tree
     - 8c4e0df
     - GDS, views, SIGNOFF PASS
     - 48,946
     - +25.1
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 8,182
     - `Whole sign-off runs`_
   * - outline, fixed die 132.894 x 172.800 um
     - ebf7bc6
     - GDS, slack and electrical
     - 47,573
     - +27.9
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 8,077
     - `Fixed outline`_
   * - t10, fixed outline and 8 ps hold margin
     - ef3dfed and the margin of 2fdf9c9
     - GDS, SIGNOFF PASS
     - 48,414
     - +28.3
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 8,138
     - `Hold at FF`_, `Power by unit`_
   * - p4a, delay-line D pins held off the sample bus
     - t10 and a scratch RTL change
     - GDS, power
     - 49,492
     - +34.3 (route)
     - 0
     - +8.1 (route)
     - 0
     - 0
     - 8,217
     - `Power by unit`_
   * - q1, clock tree with a 60 ps skew limit
     - 2fdf9c9
     - GDS, slack and clocks, power
     - 49,111
     - +27.6
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 8,177
     - `Power by unit`_
   * - release 1.0, whole sign-off
     - d2b65f9
     - GDS, views, SIGNOFF PASS
     - 49,111
     - +27.6
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 8,177
     - `Whole sign-off runs`_
   * - eco, release 1.1 as an ECO on the release 1.0 layout
     - 9f7a054
     - ECO to GDS, views, SIGNOFF PASS
     - 49,602
     - +23.4
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 8,237
     - `Release 1.1 ECO`_

Channel count
-------------

The first synthesis of the full RTL gave 41,782 cells at ``NUM_CHANNELS`` 16
(11,560 flops, 103 clock gates, 10,134 um2 with the SRAMs), against 41,945 at
14 and 39,974 at 12, so each channel costs about 700 cells, fewer than the
plan's 750. Placement adds taps and repair buffers (45,734 cells and 3,292
taps at 16), and the clock tree and hold repair are expected to add several
thousand more. 16 channels therefore come nearest 50,000 placed cells and
``NUM_CHANNELS`` stays at 16.

Placed timing
-------------

The first placement (run lead16) missed by 1,068 ps. Two causes showed in the
reports:

* The worst group was the path-delay bound on the asynchronous inputs::

     test_mode (in) -> rebuffer... -> OA222x2 -> OR5x1 -> ... -> ahb_hrdata[20] (out)
     max_delay 1000.0, output external delay -1800.0, slack -1130.6

  The reset synchronizer's ``test_mode`` bypass had been merged into the
  logic behind it. With ``test_mode`` and ``scan_en`` tied low by case
  analysis in ``func`` the path stayed, because the merged OA222 kept the
  reset pin in a consensus term that case analysis cannot cut. The bypass is
  now an INV and an AO22 of the kit, kept through synthesis, and the only
  path from a reset pin to a port is ``hresetn`` to ``ahb_hreadyout``, which
  has its own bound of one core cycle past the output budget.

* In the ``clk`` group the CORDIC's y register (-378 ps) and the lanes' filter
  and gain products (-374 ps, -319 ps) came out of synthesis as chains of
  FAx1 full adders::

     u_lane1.u_filter.h2[2] -> AO32x2 -> ... 17 x FAx1/MAJx2 ... -> product2_i[24]   slack -374.3

  Synthesis built for the 1,000 ps clock traded speed for area. Built for 800
  ps at high effort (scratch runs at 700 and 800 ps), the ``clk`` group met
  with +18 and +26 ps for 1 to 2% more cells, so the synthesis script now
  builds for 800 ps.

========================  ==========  ==========  ============
run                       WNS (ps)    TNS (ps)    cells
========================  ==========  ==========  ============
lead16                    -1067.9     -97,058     44,540
channels16                +9.4        0           45,734
========================  ==========  ==========  ============

SLVT cells are 3.3% of the placed cells against the cap of 28%. Utilization is
54.25% at the floorplan, counted with scan flops, and 55.14% after placement
with its repair buffers. The clocks are ideal here. Clock tree, hold repair
and routing were not run.

Pin channels
------------

The floorplan check found 2,112 standard cells and taps inside the two SRAM
pin channels (1,103 in the inner one and 1,009 in the edge one), because the
channels were covered by a soft placement blockage only. The rows are now cut
out of the channels and the blockage is hard.

=============================  ==========  ==========
figure                         before      after
=============================  ==========  ==========
cells in pin channels          2,112       0
taps                           3,292       2,742
utilization                    55.14%      55.08%
placed WNS                     +9.4 ps     +14.3 ps
=============================  ==========  ==========

The after figures are from the CI flow run of a clean checkout at cd647a0.

Whole sign-off runs
-------------------

These runs are ``make signoff`` on a clean checkout: synthesis to GDS, the
whole sign-off command with ``--record``, and the project's own checks. The
timing figures in the table are the sign-off command's, with extracted
parasitics, at SS for setup and FF for hold, and the DRC count is of the rules
that stock blocks do not break.

At 148a80c the sign-off command gave SIGNOFF PASS (28 checks). Two of the
project's own checks failed on the same layout::

   utilization: FAIL, 57.64% is off the target 54% by more than 3 points
   power: FAIL, partial/full 62.4% is above the limit of 60%

and the four-state run of the netlist saw ``scan_out`` unknown for one gated
edge of the reset. The floorplan had been sized for 54% of the synthesized
cells, and the clock tree, hold repair and routing repair added 7.0% of cell
area after it (8,179.9 against 7,643.5 um2). The core is now sized for that
growth. The scan outputs are judged from the end of the reset, since a
chain's last register may sit behind a clock gate whose enable register takes
the reset at the same edge, while the functional outputs are still judged
from the edge at which the reset acts.

At e4869f4, with the larger core, utilization was 53.47% and the four-state
and scan shift checks passed, but the sign-off command failed two checks::

   fail drop/VDD: 3.1084 % (at most 3), 21.8 mV at u_est.u_state.u_macro (123.272, 84.24)
   fail drop/VSS: 3.2506 % (at most 3), 22.8 mV at u_est.u_state.u_macro (123.272, 83.856)
   fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 along the
        direction perpendicular to the M1 length' ... stock blocks have none

The drop rose from 2.94% on the smaller core, where the state SRAM lay
nearer the mesh's pins. The V0 markers were router wires on M1 crossing cell
pin stubs over their V0 cuts (an OR2x2's B pin); the earlier run had passed
only because the deck samples 48 of the die's windows. Signals now start on
M2, repair keeps 20% of each slew limit in hand, and the M8 and M9 pitch is
halved to 10.8 um.

At 67479bc the sign-off command gave SIGNOFF PASS (28 checks), and every
own check passed but power::

   power: partial/full 62.6%, limit 60%
   power: FAIL, partial/full 62.6% is above the limit of 60%
   power: idle/full 13.3%, limit 15%

================================  ============  ============  ============  ============
figure                            148a80c       e4869f4       67479bc       limit
================================  ============  ============  ============  ============
die (um)                          130.5x166.3   133.9x172.8   133.9x172.8   1.3 to 1
utilization                       57.64%        53.47%        53.51%        54%
setup slack at SS (ps)            +38.3         +26.5         +36.7         0
hold slack at FF (ps)             +2.7          +2.2          +1.8          0
static IR drop, worst rail        2.94%         3.25%         2.73%         3%
DRC markers beyond stock          0             3             0             0
partial / full power              62.4%         62.4%         62.6%         60%
idle / full power                 12.8%         12.6%         13.3%         15%
clock-gated flops                 95.2%         95.2%         95.2%         90%
================================  ============  ============  ============  ============

Partial load stays above 62% on the routed layouts, against 59.5% on the
placed design with ideal clocks (run pwr6), because the clock tree draws the
same power whichever channels are enabled (1.77 mW of the 8.68 mW in the
partial run). The excerpts of the three power reports are in runs/power, and
the miss stands in signoff/pending. Hold slack at FF is thin (+1.8 ps). The
DRC deck ran on 48 of the die's 238 windows, and other draws (``--seed``)
were not run.

At 8c4e0df, with the review cases DR-11, DR-14 and DR-15 in the RTL and the
clock tree of x4 and x8 buffers, the sign-off command gave SIGNOFF PASS (28
checks) and every own check passed but power::

   power: partial/full 64.9%, limit 60%
   power: FAIL, partial/full 64.9% is above the limit of 60%
   power: idle/full 13.0%, limit 15%

Setup slack at SS was +25.1 ps (``u_lane0.u_filter.h0[2]`` to
``product0_q[24]``), hold slack at FF +2.0 ps, the static drop 2.73% at the
state SRAM, and utilization 54.02%. Coverage was 98.5% of lines and 98.1% of
branches, and the mutants were caught 30 of 30 and 18 of 20 in control, with
the same two survivors as before. ``make views`` wrote the hand-off views in
the same run, and the timing models read back with ``clk`` to ``cx_valid``
at 467.9 ps (SS) and 245.0 ps (FF). The figures are in runs/signoff.csv and
the power excerpts in runs/power.

The DRC deck samples 51 of the die's 252 windows in each run. On the layout of
8c4e0df it ran with the default draw and with ``--seed`` 2, 3, 4 and 5
(``signoff run --only drc``, each with its own ``--out``), and every draw gave
0 markers beyond the rules that stock blocks break (27,657 to 29,829 such
markers, in 12 or 13 rules). The draws can overlap, and how many distinct
windows the five covered was not worked out, so the die is not known to be
checked in full.

Release 1.0 is commit d2b65f9. Its ``make signoff`` (with ``--record``, on a
clean checkout) gave SIGNOFF PASS (28 checks), and the flow reproduced run q1
cell for cell. The view read-backs all passed and each failed on its 22 bad
inputs, and every own check passed but power::

   power: partial/full 64.8%, limit 60%
   power: FAIL, partial/full 64.8% is above the limit of 60%
   power: idle/full 12.7%, limit 15%

Setup slack at SS was +27.6 ps (func) and +134.4 ps (shift), hold slack at FF
+5.7 ps, the static drop 2.54% on ``VSS`` at the state SRAM, and utilization
54.39% of the fixed outline (132.894 x 172.800 um, 22,964 um2). Coverage was
98.5% of lines and 98.1% of branches, and the mutants were caught 30 of 30 and
18 of 20 in control. The five worst hold endpoints at FF are again scan hops
into ``SI`` (+5.7 to +6.7 ps). ``make ci`` on a clean checkout of the same
commit passed all seven steps.

``signoff run --release`` on the same build, with its own ``--out``, gave
SIGNOFF PASS (29 checks, the record among them, since the figures lie within
2% of runs/signoff.csv). The sign-off command judges only its own checks, and
the partial-load row in signoff/pending is the project's own, so the release
run does not cover that miss. The DRC deck ran on the release layout with
the default draw and with ``--seed`` 2, 3, 4 and 5 (``signoff run --only
drc``, each with its own ``--out``), and every draw gave 0 markers beyond the
rules that stock blocks break (27,157 to 29,253 such markers, in 12 to 14
rules). How many distinct windows the five draws covered was not worked out.

Review cases
------------

A second review of the plan after RTL freeze gave five cases (DR-11 to DR-15
in "Design review"). Three held, and their fixes changed the specification,
the model and the RTL: settling rounds after a stream pause, delay-line loads
in the slots of disabled channels, and a record tag of dump number bits
[9:5]. The new cases fail on the RTL of 777b0b1 in the parts that show each
case, for example::

   MISMATCH AHB operations: op 50 (kind 02, addr 4004) started at line 30160: read 406558ff, expected 607deffe under mask ffffffff [DR-11]
   MISMATCH AHB operations: op 3 (kind 02, addr 582c) started at line 8406: read 0ff40000, expected 04ff4000 under mask ffffffff [DR-15]

The two cases that did not hold got tests as well. For DR-13 no access at a
1.0 GHz core clock outlasts the minimum fabric reset, so ``history`` runs with
a 4 ns core clock, where a bridge without its early acknowledge fails::

   MISMATCH AHB operations: op 5 (kind 02, addr 1104) started at line 16565: read 000c00ff, expected 3e81c4a7 under mask ffffffff [DR-13]

Run i5a laid out the fixed RTL with the settings of the earlier sign-off.
Routed setup slack was +23.5 ps and hold +4.1 ps. The sign-off command's
layout, timing and physical groups passed on it. Its ``rtl`` group failed,
because the working RTL had changed under the run (the p2a patch below), so
that result says nothing of the i5a netlist. Bench, coverage and mutants
were run separately. Its power showed two misses::

   power: partial/full 65.8%, limit 60%
   power: idle/full 15.1%, limit 15%

Partial-load power
------------------

The partial-load target (8 of 16 channels, at most 60% of full load) has now
had three attempts. The first, RTL gating of the correlators, read selects
and estimator, is recorded under `Whole sign-off runs`_. It brought the ratio
to 62.6% at 67479bc. The fix of DR-14 then made every disabled channel's delay
line load in its slots, which raised partial load alone.

A breakdown of the 67479bc layout by register group (instance power of
``report_power`` at TT, read per cell in a scratch session) showed where the
partial run keeps power that does not scale with the enabled channels:

======================================  =========  =========  =========
group (mW at TT)                        full       partial    idle
======================================  =========  =========  =========
clock buffers above the clock gates     1.05       1.05       1.05
clock buffers below the clock gates     1.18       0.66       0.00
lane registers                          4.68       2.66       0.12
combinational logic                     5.77       3.24       0.03
slot control registers                  0.29       0.30       0.22
estimator registers                     0.55       0.43       0.18
======================================  =========  =========  =========

The second attempt (run p2a) wrote each sample into one of its channel's two
delay-line registers, ordered at the read, and put the CORDIC operands,
results and step control behind gates. The delay line's register power did
not fall (0.184 against 0.188 mW a lane), because the sample bus reaches the
D pins of every channel's registers in every cycle, and the read ordering
added logic. The change was not kept.

The third attempt changed the clock tree. The i5a tree had nine levels above
the flops, with 49 BUFx16f among its 158 ungated buffers, and drew 1.33 mW at
idle against 1.05 mW in the 67479bc tree. Built from x4 and x8 buffers alone
(run ctsA) the tree has seven levels and the same RTL and placement draw
0.39 mW less in every run. The setting is kept.

==============  ==========  ==========  ==========  ==========  ==========
run             full (mW)   partial     idle        partial %   idle %
==============  ==========  ==========  ==========  ==========  ==========
67479bc         13.870      8.685       1.838       62.6        13.3
i5a             14.154      9.319       2.139       65.8        15.1
p2a             14.162      9.201       1.930       65.0        13.6
ctsB            13.790      8.975       1.829       65.1        13.3
ctsA            13.764      8.931       1.783       64.9        13.0
limit                                               60          15
==============  ==========  ==========  ==========  ==========  ==========

The target stayed missed. The figures of run p2a include a spread of about
0.4 mW from synthesis and placement, which the runs of one netlist (i5a,
ctsA, ctsB) do not have. This record first put the miss down to about 1.8 mW
that does not scale with the enabled channels. That reading was wrong,
because the idle run draws that power as well, and power that every run
draws raises the ratio only a little. The table by unit in `Power by unit`_
finds the cause.

Power by unit
-------------

``make power-units`` shares every standard cell of the routed layout among
the block's units and sums the cell power files that the three power reports
are made from (``signoff/scripts/power_units.py``). A register, clock gate or
SRAM belongs to the unit of its name. A logic cell is shared among the units
of the registers that its output cone reaches, except that logic fed only by
a delay line, a coefficient bank or the register file is counted as that
storage's read side. Clock buffers are split at the clock gates. Each table
adds up to its report's total within 0.1%. ``make power-toggles`` counts the
bit changes of every net in the full and partial windows by the same units.
Both tables of the layout of 8c4e0df are in runs/power
(``units_8c4e0df.txt`` and ``toggles_8c4e0df.txt``).

In the partial run the variable part (full load minus idle) runs at 59.7% of
its full-load value instead of 50%, an excess of 1.158 mW. The largest shares
of it:

==========================  ======  =======  =====  =======  ======  =======
unit (mW at TT, 8c4e0df)    full    partial  idle   share    excess  toggles
==========================  ======  =======  =====  =======  ======  =======
delay lines, both lanes     0.594   0.583    0.000  98.1%    0.286   94.5%
correlators, both lanes     2.844   1.642    0.008  57.6%    0.216   59.2%
output stages, both lanes   0.181   0.218    0.014  122.2%   0.120   126.2%
slot control                0.369   0.419    0.237  137.9%   0.116   141.3%
clock tree below the gates  1.237   0.735    0.027  58.5%    0.103   61.1%
input registers             0.227   0.227    0.078  100.0%   0.075   100.2%
estimator CORDIC            0.304   0.234    0.017  75.6%    0.074   75.4%
code generator              0.129   0.128    0.029  99.0%    0.049   98.5%
port buffers                0.085   0.088    0.000  103.5%   0.045   102.6%
==========================  ======  =======  =====  =======  ======  =======

The last column is the partial run's toggles over full load's. Each candidate
was ruled in or out by these figures. Figures of single register groups below
are sums of the same cell power files by register name.

* Delay lines. Every accepted sample loads its channel's line, enabled or
  not, as DR-14 requires, and the sample bus reaches the D pins of every
  channel's registers in every cycle. The ``prev`` registers draw 0.147 mW a
  lane against 0.070 mW for the ``older`` registers, which load at the same
  edges, so about half of a line's power is the bus at its D pins. Run p4a
  held the bus off each channel's D pins outside its shift cycle with an AND
  gate a bit. The delay lines drew 0.289 and 0.315 mW against 0.296 and 0.306
  mW in run t10 without it, since the 512 gates see the same bus, and the change was
  dropped. Loading a disabled channel's line only while its ``CHAN_EN`` bit is
  set would save an estimated 0.18 mW in the partial run (half the lines' load and
  gated-clock power) and leave the ratio near 63.6%. It would change what
  DR-14 settled, since a channel enabled shortly before a chirp would start
  from stale taps or take its enable a chirp late, and it was not made.
* Output stages. ``cx*`` carry zero for every disabled sample, as "Abeam-CAL
  interface" requires, so in the partial run they change between a sample and
  zero in every cycle. This is the function.
* Slot control. The lane enables and their gate enables change in every cycle
  when enabled and disabled slots alternate, and hold at full load
  (``u_slot.lane0_enable`` 0.025 against 0.007 mW). This is the function.
* Input registers, port buffers and the code generator take every sample or
  round, whichever channels are enabled.
* Correlators. The sums (``sum_state``, ``base_b``, ``term_b``) scale at 52 to
  57%, as the enabled channels' sums are larger. The flags, which count
  every sample, run at 300% but draw 0.013 mW a lane. Logic that feeds the
  ``base_b`` D pins through the sum read select changes when the held
  channel's sums are written (0.046 mW a lane in the partial run). Together
  this is under 0.1 mW, and no change was made.
* Estimator (CORDIC, MAC, register file, SRAM interface, 0.146 mW). This is
  not work on disabled channels: a disabled channel takes the 9-cycle skip
  path, 72 of the pass's 1,976 cycles. The full-load run takes 32
  measurements and 32 predict-only updates in its 4 passes, because the
  chirps' set copies invert the generation (DR-6), while the partial run
  measures all 8 enabled channels. The partial run therefore does more
  estimator work per enabled channel.
* Clock gates (0.017 mW) and the tree below them (0.103 mW). The part in
  excess belongs to the delay lines, output stages, slot control and code
  generator above.
* Clock tree above the gates (0.951 mW in 8c4e0df) and the 582 registers
  without a gate. They draw the same power in all three runs, so they are not
  in the excess. A cut that every run shares moves the partial ratio only 0.4
  times as far as the same cut in the partial run alone, so reaching 60% this
  way would need 1.68 mW.

The units that work on every sample or round whatever the enables (input
registers, delay lines, output stages, port buffers, slot control and code
generator, with their gates and gated trees), the clock tree above the gates
and the units that the enables never reach draw 2.97 mW in the partial run
and 2.90 mW at full load. If every other unit scaled at exactly half its
variable part, the partial run would draw 8.41 mW, 61.1% of full load. The
target of 60% therefore cannot be met by this block as specified, however
the channel units are built, unless the delay lines, output stages and slot
control stay still for disabled channels, which the specification and DR-14
rule out.

The fourth attempt therefore changed the flow, not the RTL. Laid out in the
fixed outline with the 8 ps hold margin (run t10), the same netlist as
8c4e0df drew 0.30 mW more in every run, because the tree builder balanced the
new tree to 14.5 ps of skew with 214 buffers above the gates (1.251 against
0.951 mW). With a skew limit of 60 ps, which the tree builder's report
suggests, it built 103 buffers there (run q1):

==========  ==========  ==========  ==========  ==========  ==========  ==========
run         full (mW)   partial     idle        partial %   idle %      above the
                                                                        gates (mW)
==========  ==========  ==========  ==========  ==========  ==========  ==========
8c4e0df     13.764      8.931       1.783       64.9        13.0        0.951
t10         14.087      9.247       2.081       65.6        14.8        1.251
p4a         13.947      9.055       1.814       64.9        13.0        0.973
q1          13.633      8.831       1.736       64.8        12.7        0.910
limit                                           60          15
==========  ==========  ==========  ==========  ==========  ==========  ==========

The five units with the largest excess stay the same, since the flow change
lowers power that every run draws:

==========================  ============  ============
excess (mW)                 8c4e0df       q1
==========================  ============  ============
delay lines                 0.286         0.288
correlators                 0.216         0.203
output stages               0.120         0.122
slot control                0.116         0.121
clock tree below the gates  0.103         0.091
all units                   1.158         1.146
==========================  ============  ============

The miss stays in signoff/pending with the best figure and this cause.

Fixed outline
-------------

The floorplan used to size the core from the netlist's cell area on every
run, with the ratio 1.3 applied to the core, so the die of 8c4e0df was
133.920 x 172.800 um, 1.290 tall to 1 wide. The die and core corners are now
constants in flow/settings.tcl: the die is 132.894 x 172.800 um (1.3003 to
1, 22,964 um2), 2,461 sites wide at the frozen height, and the core lies 2.16
um inside it. The floorplan only measures utilization, and the floorplan
check holds the placed die and core to the settings, the core to the site and
row grid and the die to 1.3 within one placement step. Its two new failing
cases (the old width and a core half a site off the grid) fail as they
should.

The same netlist laid out in the new outline (run outline, ebf7bc6) kept its
SRAM columns, west pins and straps, and lost 313 taps of the shorter west
rows:

=============================  ===============  ===============
figure                         8c4e0df          outline
=============================  ===============  ===============
die (um)                       133.920x172.800  132.894x172.800
routed utilization             54.02%           53.93%
setup slack, func, SS (ps)     +25.1            +27.9
setup slack, shift, SS (ps)    +235.8           +131.3
hold slack, FF (ps)            +2.0             +3.0
overflow, router DRC           0, 0             0, 0
=============================  ===============  ===============

The sign-off figures of run outline are from ``signoff run --only
slack,electrical``. The shift path from ``rst_n`` to
``u_est.u_seq.meas_count[13]`` under its 1.0 ns bound took a slower reset
buffer tree after the new placement (247 against 169 ps in three stages),
which still meets the bound.

Hold at FF
----------

At 8c4e0df hold slack at FF was +2.0 ps after the 8 ps uncertainty. The five
worst endpoints were all scan hops, launched and captured by ``clk``, from
one register's ``QN`` straight to the ``SI`` pin of the next register of its
chain, which hangs on another clock gate:

===  ==========================================  ===============================================  =======  =======
n    start                                       end (``SI``)                                     capture  slack
                                                                                                  later    (ps)
===  ==========================================  ===============================================  =======  =======
1    ``u_est.kept_gen``                          ``u_history.write_lane[1].stage1_data[120]``     29.8 ps  +2.0
2    ``u_lane0.u_corr.gen_channel[6]``           ``u_lane0.u_corr.gen_channel[2]``                26.4 ps  +2.2
     ``.sum_state[43]``                          ``.sum_state[43]``
3    ``u_lane1.u_corr.gen_channel[7]``           ``u_lane1.u_corr.gen_channel[2]``                26.3 ps  +2.4
     ``.sum_state[46]``                          ``.sum_state[46]``
4    ``u_lane0.u_corr.base_b[45]``               ``u_lane0.u_corr.gen_channel[0].sum_state[45]``  29.7 ps  +2.4
5    ``u_lane0.u_corr.gen_channel[6]``           ``u_lane0.u_corr.gen_channel[1]``                27.8 ps  +2.5
     ``.sum_state[22]``                          ``.sum_state[22]``
===  ==========================================  ===============================================  =======  =======

They share one cause. The hop has no logic, the capture clock arrives 26 to
30 ps after the launch clock, and the routed repair had stopped at its margin
of 4 ps, which sign-off's extraction reads about 2 ps lower. No SRAM path is
among the ten worst at FF, which reach +9.7 ps, and the other five are AHB
write-data inputs from their port. The hops
have hundreds of ps of setup slack in both modes, so both routed repairs now
keep 8 ps in hand (``hold_margin`` and ``hold_margin_routed``). Run t10
then read +6.9 ps at FF, again on scan hops into ``SI``
(``u_lane0.u_corr.gen_channel[0].flag_state[2]`` the worst).

Release 1.1 ECO
---------------

Release 1.1 loads a delay line only while its channel is live and fills the
missing samples of a late enable with zeros (DR-16). It was made as a
functional ECO on the routed database of release 1.0, whose flow rebuilt
that database cell for cell from the locked sources (``final.def`` of the
rebuild equal byte for byte to the release run's). The RTL patch adds 93
registers and removes none, and synthesis of the patched copy gave 43,520
cells against 43,098.

The ECO flow (``make eco-layout``, about 4 minutes) gave these figures at
9f7a054; the timing is the flow's own, on its estimated and then extracted
wires:

=================  ======  =======  =======  =====  ==========  ========  =========
stage              added   removed  resized  moved  nets        setup SS  hold FF
                                                    rerouted    (ps)      (ps)
=================  ======  =======  =======  =====  ==========  ========  =========
logic, 2 rounds    1,028   683      0        0      --          --        --
place              --      --       --       0      --          -166.4    -1.1
repair             146     0        0        0      --          +18.7     +8.1
route              0       0        0        0      3,060       +17.0     +6.3
final              --      --       --       --     --          +16.8     +6.3
=================  ======  =======  =======  =====  ==========  ========  =========

The logic stage found 234 changed and 93 new endpoints, copied 935 gates
and reused 164 nets of the database. Its first round was proved different
from the ECO netlist on ``u_ahb.launch``, ``launch_write`` and ``state``:
their cones take the new decode of address 0x0040, which the random
patterns that match nets never hit, so a net of the old decode was reused.
The second round copied those five cones whole and was proved equal,
register by register. Placement put the new cells at the mean of their pins
and left 166 ps of setup to repair, which repair recovered with buffers and
new cells alone (the "moved" cells of its summary are new cells that it
legalized again).

The sign-off command's whole run of the ECO (``signoff/abeam_cal_eco.toml``)
gave SIGNOFF PASS with 30 checks at 1cbc3de, whose figures ``--record`` wrote
into runs/signoff.csv, and again with 31 checks, its record check included,
in ``make signoff`` of clean checkouts of cab2848 and 9f7a054. From 9f7a054
on, the frozen check also keeps the clock tree, with the 93 added registers
as its exceptions. Both runs rebuilt the same ECO layout (its ``final.def``
equal byte for byte) and gave these figures:

======================================  ================  ================
figure (sign-off command)               release 1.0       release 1.1 ECO
======================================  ================  ================
setup at SS, func / shift (ps)          +27.6 / +134.4    +23.4 / +76.9
hold at FF (ps)                         +5.7              +6.1
static drop, worst rail                 2.54%             2.54%
DRC beyond stock, router violations     0, 0              0, 0
placed cells, cell area (um2)           49,111, 8,177     49,602, 8,237
utilization                             54.39%            54.66%
frozen: added, removed, resized, moved  --                1,174, 683, 0, 0
frozen: nets rerouted                   --                3,966
coverage of lines / branches            98.5% / 98.1%     98.6% / 98.1%
mutants, all / control                  30/30, 18/20      30/30, 18/20
======================================  ================  ================

The DRC deck samples 51 of the die's 252 windows in each run. On the ECO
layout the default draw and four more (``--seed`` 2 to 5, run with ``--only
drc``) gave 0 markers beyond stock. The draws can overlap, so the die is not
known to be checked in full.

The worst setup path is the same kind as in release 1.0, the lane 0 filter's
tap register ``h2`` into its product register. Shift mode's worst path now
runs from ``rst_n`` into the estimator's ``pred_count`` under its 1.0 ns
bound. The worst hold paths are scan hops into ``SI``, as before. The
frozen check counts 3,966 rerouted nets against the 3,060 whose wires the
flow destroyed, since the router also moved wires of neighbouring nets. The
goals on the frozen figures (at most 1,300 cells added, 800 removed, none
resized or moved, 4,500 nets rerouted) were set from the flow's counts
before the sign-off run. A first estimate from the synthesized difference
alone (about 550 cells added and 1,000 nets) was half the size, because the
flow copies a cone whole wherever resynthesis changed its structure.

What failed on the way:

* With a development change, sign-off's equivalence failed on two estimator
  registers. The flow had reused release gates by name, and timing repair
  had put inverting buffers ahead of them. Nets are now reused by their value
  in the database's own netlist.
* Timing repair resized release cells and legalized them again, which moved
  45 of them off their frozen places. Repair now runs with every release
  cell locked and untouchable.
* The first sign-off run found 189 nets without parasitics. The new
  registers had been created with bare brackets in their names, so the DEF
  and the netlist named them apart. They are created with escaped brackets.
* The fault ``release_1_0_rtl`` first named a bench item that does not exist
  (``test=enable`` instead of ``run/test=enable``), and its clean copy lacked
  the case files over 1 MB, so the enable run failed there too. It names the
  item and lists the enable case under ``needs``.

Power of the ECO layout, on the same stimuli as release 1.0 (``make
signoff`` of 9f7a054, standard cells at TT, mW; the tables by unit are in
runs/power, ``units_d2b65f9.txt`` and ``units_eco_9f7a054.txt``, with the
ECO's report excerpts ``eco_workload.txt``, ``eco_partial.txt`` and
``eco_idle.txt``):

==========================  =============  =============  =============  =============
unit                        full           partial        idle           excess
                            1.0 / 1.1      1.0 / 1.1      1.0 / 1.1      1.0 / 1.1
==========================  =============  =============  =============  =============
delay lines                 0.600 / 0.770  0.589 / 0.587  0.000 / 0.057  0.288 / 0.173
output stages               0.183 / 0.199  0.221 / 0.236  0.014 / 0.026  0.122 / 0.123
slot control                0.376 / 0.420  0.427 / 0.460  0.238 / 0.256  0.121 / 0.122
CSR and AHB bridge          0.061 / 0.081  0.060 / 0.080  0.060 / 0.080  0.000 / 0.000
clock tree above the gates  0.910 / 0.950  0.910 / 0.950  0.910 / 0.950  0.000 / 0.000
clock tree below the gates  1.174 / 1.181  0.690 / 0.656  0.024 / 0.025  0.091 / 0.053
correlators                 2.790 / 2.794  1.602 / 1.609  0.007 / 0.007  0.203 / 0.209
all units                   13.633/13.942  8.831 / 8.916  1.736 / 1.884  1.146 / 1.004
==========================  =============  =============  =============  =============

Partial load is 64.0% of full load (64.8% in release 1.0) and idle 13.5%
(12.7%). The ratio fell because full load rose more than partial load did,
not because partial load fell:

* The line registers (``prev`` and ``older``) draw 0.272 mW in the partial
  run against 0.373 mW, since the disabled channels' lines no longer load.
  At full load they draw 0.417 against 0.372 mW. Their internal power is
  unchanged and their switching power rose from 0.027 to 0.072 mW: their
  outputs now drive the copied read logic, which the ECO placed beside the
  old cells rather than by a global placement, over longer wires.
* 91 of the 93 registers that the change adds run on the free-running
  clock, with load enables and no clock gate: the line counts (0.038 mW), the fill
  marks of the lanes (0.031 mW) and correlators (0.002 mW), ``ZERO_FILL``
  (0.020 mW) and the lane shift registers (0.027 mW at full load). They draw
  the same in every run, and their clock load raises the tree above the
  gates by 0.040 mW.
* The copied logic (cells ``eco_*``) draws 0.217 mW at full load and 0.184
  mW in the partial run, in place of the 683 release cells it replaced.

Counting, as for release 1.0, the units that work on every sample or round
whatever the enables (input registers, output stages, port buffers, slot
control, code generator, with their gates and gated trees), the tree above
the gates and the units that the enables never reach, and taking every
other unit at exactly half its variable part, partial load would be 61.3% of
full load for the ECO layout (8.54 of 13.94 mW), with the delay lines now
among the scaled units. Counted the same way, with the delay lines among
the fixed ones, release 1.0 gives 62.1%. The target of 60% is still out of
reach without changing what those units do. Gating the added registers'
clocks would save roughly the 0.12 mW that they draw in every run, which
moves the ratio by about 0.3 points. The miss stays in signoff/pending with
the ECO's figure.
