Abeam-CAL specification
=======================

Abeam-CAL (block ``abeam_cal``) corrects the gain, phase and fractional delay
of every receive channel of the radar front end in line, and tracks those
errors with a Kalman filter per channel. It drives a 15-bit maximal-length
code out to an injector that couples it into every channel, correlates the
corrected samples against the same code over dumps of 1,024 samples, and once
per dump updates each channel's estimate and stages a new set of correction
coefficients. The datapath takes a staged set at the next chirp boundary.

The block is a flat macro in ASAP7 with a 1.0 GHz core clock ``clk`` and a
250 MHz AHB-Lite fabric clock ``hclk``. The ports, registers and reset
behaviour are given in "Abeam-CAL interface", the estimator in the chapter
"Estimator" of this specification.

.. contents::
   :local:
   :depth: 1

Parameters and numbering
------------------------

``NUM_CHANNELS`` (written N below) is even, from 12 to 16. Each of the two
lanes carries N/2 channels, written S below, in a fixed round of slots. Lane
``l`` in slot ``s`` carries channel ``2s + l``. A channel's sample rate is
2,000/N MS/s.

In this document "cycle k" is a ``clk`` cycle, and a sample "of port cycle k"
is the sample on the ``rx*`` ports during cycle k. A register that is loaded
"at the end of cycle k" holds its new value from cycle k+1.

Slots, rounds and dumps
-----------------------

A sample is accepted in port cycle k when ``rx_valid`` is high and the core is
not held in reset (see "Abeam-CAL interface", section "Resets"). Its slot is 0
when ``rx_first`` is high, else the slot of the previous accepted sample plus
one, wrapping from S-1 to 0. After a core reset the previous slot counts as
S-1. An accepted sample with ``rx_first`` high starts a round. ``rx_chirp`` is
read only together with ``rx_first``: a round that starts with ``rx_chirp``
high is a chirp round, and its start is a chirp boundary. Both lanes always
share slot, round and strobes. A round holds at most S samples: the front end
raises ``rx_first`` at least once every S accepted samples.

A dump is 1,024 rounds. Dumps run back to back once the correlators are
enabled (``CTRL.corr_en``): the first counted round that starts while
``corr_en`` is high begins dump 0, round 0, and every later counted round
advances the round number, so round 1,023 is followed by round 0 of the next
dump. The dump number counts dumps from 0 and wraps at 1,024. Its bits [4:0]
are the dump's slot in the history memory, and its bits [9:5] are the tag
that the dump's records carry. Whether a round belongs to a dump is decided
by ``corr_en`` in port cycle k of its slot-0 sample: a round that starts
while ``corr_en`` is low is not counted and
resets the dump state, so the next enable starts at dump 0 again. A dump that
is cut short by clearing ``corr_en`` leaves no record. Chirps do not restart
dumps. At full rate a dump lasts 512 x N cycles (8,192 at 16 channels).

Pauses and settling rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~

The code reaches the samples through the front end, so a sample carries the
chip that ``pn_chip`` showed about ``CODE_LAG`` rounds before the sample
arrived. While the stream pauses, ``pn_chip`` holds its chip, and the first
rounds after the pause were sampled with that one chip. They are therefore
left out of the dumps.

A round starts after a pause when at least 2S cycles have passed since the
previous round start (at full rate the distance is S), and the first round
start after a core reset counts as one after a pause. That round and the next
``CODE_LAG`` + 1 round starts are settling rounds, ``CODE_LAG`` + 2 rounds in
all, with ``CODE_LAG`` as it stands in port cycle k of the slot-0 sample of
the round after the pause. A later pause during settling starts the count
again. A settling round belongs to no dump and leaves the round number and
every correlator sum as they are. While ``corr_en`` is high it does not reset
the dump state, so a dump that a pause interrupts goes on after the settling
rounds with its next round. A round that starts while ``corr_en`` is low
resets the dump state, settling or not. The code generator steps in settling
rounds as in any other round.

Note that the rest of a round that a pause interrupts stays in its dump. The
front end is expected to pause only between rounds.

Datapath
--------

Each lane has the same pipeline. A sample of port cycle k is in stage Pn in
cycle k+n+1, and appears on the ``cx*`` ports in cycle k+7, so the correction
latency is 7 cycles on every channel.

========  ==========================================================
stage     work
========  ==========================================================
P0        input port registers, slot and round decode
P1        operands: the sample, x[n-1], x[n-2] and the channel's set
P2, P3    six 16x10 products, sum, round and saturate
P4, P5    four 16x12 products, complex sum, round and saturate
P6        output port registers
========  ==========================================================

Fractional-delay filter
~~~~~~~~~~~~~~~~~~~~~~~

The filter computes, on I and on Q with the same taps::

   y = sat16((h0*x0 + h1*x1 + h2*x2 + 2^7) >>> 8)

where x0 is the sample (S.15), x1 and x2 are the same channel's two previous
accepted samples, and h0 to h2 are S1.8 taps. ``>>>`` is an arithmetic shift
right and ``sat16`` clamps to [-32768, 32767].

A channel is live in a port cycle when its bit of ``ACTIVE_EN`` or of
``CHAN_EN`` is set in that cycle, that is from the cycle in which its enable
reaches the core up to the chirp boundary that disables it. For the slot-0
samples of a chirp round a channel is live when its bit of ``CHAN_EN`` as held
in that port cycle is set, the value that takes effect at the chirp. An
accepted sample of a live channel shifts the channel's delay line at the end
of the P0 cycle (x2 takes x1, x1 takes x0). Nothing else loads the line, and
the line has no reset.

Each channel counts its consecutive loaded samples, up to 2. An accepted
sample that loads the line adds one, and an accepted sample of the channel
that does not load it clears the count, as a core reset does. Cycles without a
sample of the channel leave the count alone, so pauses and settling rounds do
not change it. The filter takes x1 as zero while the count is 0 and x2 as
zero while it is below 2, counted before the sample's own load. Such a
sample of an enabled channel is fill-marked.

An enable that reaches the core at least two of the channel's samples ahead
of its chirp round's sample, which is two rounds before the chirp boundary,
therefore filters the channel's first outputs with the samples that arrived
just before. An enable that reaches the core later still takes effect at that
chirp, and the first one or two outputs are filtered with zeros in place of
the missing samples. ``ZERO_FILL`` and the record's mixed flag show it. After
a core reset the first two samples of every channel are fill-marked. They fall
in the settling rounds that follow every core reset, and the identity set
that the reset loads has h1 and h2 at zero.

Release 1.0 shifted every accepted sample into its channel's line, enabled or
not (DR-14), and had no count. From release 1.1 on the line loads only while
its channel is live (DR-16), which saves the lines' power in the slots of
disabled channels.

Complex gain
~~~~~~~~~~~~

With y_i and y_q from the filter and the S1.10 coefficients g_re and g_im::

   o_i = sat16((y_i*g_re - y_q*g_im + 2^9) >>> 10)
   o_q = sat16((y_i*g_im + y_q*g_re + 2^9) >>> 10)

Every intermediate sum is exact before the rounding.

Output
~~~~~~

In cycle k+7 ``cx_valid`` shows whether a sample was accepted in port cycle k,
``cx_first`` is ``cx_valid`` and that sample's ``rx_first``, and ``cx_chirp``
is ``cx_first`` and its ``rx_chirp``. ``cx0_*`` and ``cx1_*`` carry o_i and
o_q of lanes 0 and 1. They are zero while ``cx_valid`` is low and for a
sample of a disabled channel.

Clock gating and operand isolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The P1 and P3 operand registers load only for a valid sample of an enabled
channel, so the multipliers see no new operands otherwise. Per-channel
registers (delay line, coefficient sets, correlator sums) load only in their
channel's slot, and the delay line only while its channel is live. Every
clock-gate enable comes from a flop: the valid pipeline
runs one stage ahead of the data that it gates. A gate in front of registers
with a reset also opens on the synchronized core reset, so that they take
their reset values at E3 ("Abeam-CAL interface", section "Core reset alone")
whatever their enable flop powered up with.

Each lane's correlator adder works on the operands of an add in two cycles,
and in no other. ``sum_loaded``, a flop of the correlator, marks the cycle
after each sum load, in which the sums and the record are written. In that
cycle the adder takes the loaded slot, zero and term, as in release 2.1. In
any other cycle it takes the slot, zero and term of the sample that loads
next, so that it does not follow the write-back of the sums that it has just
summed, and no register takes its result there. Each lane's delay-line read
select is a register of slot control (``lane0_line_select``,
``lane1_line_select``). It takes the lane's select with a sample that loads
the P1 operands, and moves on to the slot after a sample that does not, so
that the read mux leaves the line that the last load read before that line
shifts.

Power plan, release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 keeps the function of release 1.1 at every port and register of
the register map, and lowers the power that does not follow the enabled
channels. The starting point is the folded release 1.1 RTL laid out to the
clock tree (run ``base``, estimated parasitics), which drew 14.158 mW at full
load, 9.023 mW in the partial run (63.7%) and 1.856 mW idle (13.1%).

Write the three runs as full = I + V and partial = I + V/2 + E, where I is
the idle power, V the variable part and E the excess of the partial run over
half of V. The partial target of 60% then holds when 0.4 I + E <= 0.1 V.
In the base run I is 1.856 mW, V is 12.302 mW and E is 1.016 mW, so
0.4 I + E must fall by 0.528 mW. Note that a saving that only the idle run
sees lowers I and raises E by half as much, which leaves the partial ratio
where it was. The gates that stay open whenever samples flow therefore help
the idle target alone, and the partial ratio needs cuts in the power that
every run draws or in the partial run's excess.

Five classes of change follow from the table by unit:

* Free-running registers go behind gates. Of the 11,751 flops, 643 on
  ``clk`` and 28 on ``hclk`` have no gate. Those that change only while a
  sample is in P0 to P6 (valid, round and chirp strobes after P0, tags,
  reference chips, correlator selects, slots of P4 and P5, fill marks and
  delay-line counts) share gates whose enables are flops set by an accepted
  sample and held until the pipeline has emptied. The staged ``CHAN_EN``
  copy loads only in the cycle after a ``CHAN_EN`` write. The sequencer's
  fetch, mode and step registers rest while the estimator is parked, the
  history's capture registers and dump number load only on their request,
  and the register block's strobes and status load only around a bus
  request or an event. Every enable is a flop that is high through reset.
  A gate that must open in the cycle in which a registered event arrives
  takes its enable from that event's next value, so that it opens at the
  same edge. The sequencer's gate is set by the next mode and by the next
  value of ``CTRL.est_en`` (a ``CTRL`` write in flight), so that an
  ``est_en`` that rises while parked starts the init pass in the same cycle
  as in release 1.1 (DR-17, R2).
* The SRAM clocks go behind gates. Each macro is clocked only in a cycle in
  which its chip enable is set, and the chip enable is already a flop. The
  six clock buffers of the macros then sit below gates.
* The P0 input registers hold over a sample that neither loads a delay line
  nor loads the P1 operands, and over cycles without a sample. They load
  when the D input of the lane's P0 enable or of any of its shift enables is
  set, since in slot 1 of a chirp round a channel can be enabled without
  being live (DR-17, R1). The enable comes from the port strobes, so it is a
  load enable and not a clock gate. The sample bus, which reaches the D pins
  of every delay-line register and the filter's operand registers, then
  changes only with the samples that are used.
* Registers that take a port strobe in the cycle in which it arrives (the P0
  strobes, the P0 slot, the round and dump counters, the lane enables and
  selects of P0, the delay-line shift enables and the code generator) stay on
  the free-running clock, since no flop knows a cycle ahead whether a sample
  will arrive. So do the coefficient banks' copy enables, which take
  ``rx_chirp`` as it arrives, the reset synchronizers and the crossings'
  first stages. About 300 flops remain there.
* The tree above the gates is built for the smaller sink count (about 420
  sinks in place of 779), with x4 and x8 buffers and a skew bound of 60 ps as
  in release 1.0. Gates stay beside the registers they drive. The tree's
  power will not fall in proportion to its sinks, since its trunk and upper
  levels still reach the whole block, so its figure below is an estimate
  and an upper bound on the saving.

The correlators and the estimator already see no new operands for disabled
channels: term and base registers load only for enabled samples, and a
disabled channel takes the skip path. The output stages cannot save more
without changing a port value, since ``cx*`` must show zero for every
disabled sample. The code generator steps with every round start, as
specified.

Expected figures by unit, in mW at TT, from the base run to the plan. Both
columns are for the layout with its clock tree and estimated wires. On the
routed layout with extracted wires the same RTL drew about 0.2 mW less at
full load (13.942 against 14.158 mW for release 1.1), which is the basis
on which full load is held to release 1.0's 13.633 mW.

===================================  ======================  ======================
unit                                 base (full/part./idle)  plan (full/part./idle)
===================================  ======================  ======================
clock tree above the gates           0.906 / 0.906 / 0.906   0.49 / 0.49 / 0.49
clock gates                          0.087 / 0.081 / 0.047   0.10 / 0.09 / 0.06
clock tree below the gates           1.294 / 0.730 / 0.030   1.34 / 0.78 / 0.03
slot control                         0.404 / 0.446 / 0.257   0.38 / 0.42 / 0.13
input registers                      0.240 / 0.241 / 0.078   0.24 / 0.16 / 0.078
delay lines                          0.689 / 0.534 / 0.058   0.689 / 0.40 / 0.025
filters                              3.764 / 1.909 / 0.006   3.76 / 1.88 / 0.006
complex gain                         2.247 / 1.088 / 0.002   2.247 / 1.088 / 0.002
output stages                        0.218 / 0.264 / 0.026   0.215 / 0.26 / 0.016
correlators                          2.855 / 1.641 / 0.010   2.855 / 1.641 / 0.010
coefficient banks                    0.152 / 0.083 / 0.022   0.152 / 0.083 / 0.022
code generator                       0.130 / 0.129 / 0.030   0.130 / 0.129 / 0.030
estimator sequencer                  0.183 / 0.156 / 0.144   0.183 / 0.14 / 0.03
estimator MAC, CORDIC, register      0.695 / 0.517 / 0.043   0.69 / 0.51 / 0.025
file and SRAM interface
history                              0.112 / 0.115 / 0.100   0.07 / 0.07 / 0.055
CSR and AHB bridge                   0.082 / 0.083 / 0.080   0.06 / 0.06 / 0.055
crossings and reset synchronizers    0.018 / 0.017 / 0.016   0.018 / 0.017 / 0.016
port buffers                         0.082 / 0.085 / 0.000   0.082 / 0.085 / 0.000
standard cells                       14.158 / 9.023 / 1.856  13.70 / 8.30 / 1.08
partial / full, idle / full          63.7%, 13.1%            60.6%, 7.9%
===================================  ======================  ======================

The budget does not reach the 58% that would leave two points for the
layout. With these changes E stays at about 0.98 mW, and most of it is work
that the function fixes: the lane enables, which change at every border
between enabled and disabled slots (0.17 mW in slot control), zero
outputs after sample outputs on ``cx*`` (0.15 mW), the estimator's measured
updates, which the partial run makes for every enabled channel while full
load makes half of its updates predict-only (0.15 mW), and the code generator
and port buffers (0.09 mW). At that excess the 60% target needs I at or
below 0.8 mW. The plan therefore has a further step for the tree above the
gates, taken only if the measured figures leave the ratio above 60%: the
lanes' stage gates are placed together near the tree's trunk in each lane, so
that the tree above the gates reaches a few clusters, and its wire moves
below the gates, where it switches only with enabled samples. To reach 60%
that step must move at least 0.19 mW of the tree's power below the lanes'
stage gates, about 40% of it, and it leaves full load unchanged. Full load
must stay at or below release 1.0's 13.633 mW on the routed layout in every
step. If the ratio stays above 60% after these steps, the miss stands in
signoff/pending with its best figure and the unit that limits it.

The measured figures of every step, against this budget, are in runs/,
section "Release 2.0".

Power plan, release 3.0
~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 keeps release 2.1's function at every port and register and
cuts three costs that release 2.1's base layout carries (run rel21a, routed
and extracted): 13.299 mW at full load, 8.636 mW in the partial run (64.9%)
and 1.169 mW idle (8.8%). In the terms of release 2.0's plan, I is
1.169 mW, V is 12.130 mW and E is 1.402 mW. A partial ratio of 58%, which
leaves two points for the layout, needs partial load at or below 7.71 mW at
that full load, a cut of 0.92 mW. The requirement of 60% needs 7.98 mW, a
cut of 0.66 mW. Both are met by less partial and idle power, never by more
full load, and full load stays at or below release 1.0's 13.633 mW.

The changes, each measured alone on a placed layout with its clock tree
before the next is made:

* Correlators. Between two adds of a lane the adder reads the sum that the
  last add has just written, and the term falls to zero with the next
  counted sample, so the adder's inputs and inner nodes switch once more
  after every enabled sample that a disabled one follows. At full load the
  next add comes anyway, so this costs only the partial run. A register that
  holds the old sum stops it, but release 2.0's base register of 120 flops a
  lane cost 0.37 mW at full load against 0.12 mW saved in the partial run
  (runs rel20a and rel20b), and gates that force the adder's inputs to zero
  make its result bus, which reaches 1,088 flop inputs a lane, switch twice
  an add. The adder therefore takes the next add's operands in every cycle
  that writes nothing, selected by ``sum_loaded``, a flop beside ``term_on``
  that marks the cycle after each sum load (section "Clock gating and
  operand isolation"). ``sum_load`` itself would be one cycle early, and
  would zero the write-back and the records of round 1,023. The adder's
  logic accounts for 0.160 and 0.126 mW of the lanes' excess, and the flags,
  which change with every counted sample, for 0.026 mW a lane. With the
  adder's inputs at the 57% share that a perfect hold gives, about 0.07 and
  0.06 mW a lane remain, above the aim of 0.05 mW. Full load rises by the
  read mux on the next slot, planned at 0.03 mW a lane.
* Delay lines. The lane's select holds over a skipped sample on the slot of
  the last operand load, whose line shifts at the end of that load, so the
  read mux into the filter's operand registers changes a second time in the
  next cycle. A read select that moves past a skipped sample (section "Clock
  gating and operand isolation") removes it. The per-channel sample counts
  stay, since every accepted sample must step or clear them. The plan counts
  0.05 mW off the partial run.
* Scan-input hold buffers. Release 2.1's global route put 3,490 hold buffers
  on scan inputs. They came from the functional-mode hold repair, whose
  timer checks the scan inputs' hold with ``scan_en`` at 0 too, and the
  shift-mode repair after it found nothing left. The 3,309 hold cells that
  end at scan inputs drew 0.103, 0.075 and 0.001 mW in the three runs, since
  each scan input follows a register's output in the functional mode too.
  Every such buffer sat on a hop between flops on different clock nets,
  where the 5% derates apply to the whole unshared part of both clock paths.
  The chains are stitched again after the clock tree, in the order of a walk
  down each clock's tree (section "Test"). The plan counts 3,000 fewer
  buffers, 0.093 mW off full load and 0.068 mW off the partial run.
* Tree above the gates. It drew 0.661 mW in every run, against 0.49 mW
  planned for release 2.0, because its 76 buffers reach 155 gates spread
  over the lanes and about 330 free registers. Placing each lane's 46 gates
  in one cluster at the centre of its registers leaves 51 other gates and
  the free registers for the tree to reach, and the lanes are 100 to 150 um
  wide, so the wire that moves below the gates is as long as the wire that
  leaves the tree above them. Some of the gates it moves (pipe, correlator
  load, delay-line count, output) open for every sample, and a slot gate
  then needs its own net from the cluster. A trial on release 2.1's folded
  netlist (run t1, runs/ section "Release 3.0") lowered the tree above the
  gates by 0.051 mW and raised the tree below them by 0.122 mW at full load
  and 0.099 mW in the partial run. The step is therefore not taken, and the
  gates stay with the registers they drive (section "Clocking").

Expected figures by unit, in mW at TT, from release 2.1's base to the plan.
The hold cells are shown apart, the row of every other unit is the rest of
the total, and the units that the changes do not touch keep release 2.1's
figures.

=============================  ============================  ========================
unit                           2.1 base (full/part./idle)    plan (full/part./idle)
=============================  ============================  ========================
correlators, both lanes        2.301 / 1.568 / 0.009         2.36 / 1.29 / 0.009
delay lines, both lanes        0.719 / 0.460 / 0.001         0.72 / 0.41 / 0.001
hold cells                     0.193 / 0.163 / 0.001         0.10 / 0.095 / 0.001
clock tree above the gates     0.661 / 0.661 / 0.661         0.661 / 0.661 / 0.661
clock tree below the gates     1.277 / 0.794 / 0.003         1.277 / 0.794 / 0.003
every other unit               8.148 / 4.990 / 0.494         8.148 / 4.990 / 0.494
standard cells                 13.299 / 8.636 / 1.169        13.27 / 8.24 / 1.169
partial / full, idle / full    64.9%, 8.8%                   62.1%, 8.8%
=============================  ============================  ========================

The budget reaches neither 58% nor 60%. The excess that stays is work that the
function fixes or that no enable reaches: slot control (0.180 mW, the lane
enables change at every border between enabled and disabled slots), the output
stages (0.142 mW, zero outputs after sample outputs on ``cx*``), the input
registers (0.119 mW, which load with every sample that any lane uses), the
gated trees of those units (part of the 0.154 mW below the gates), the
estimator's measured updates (0.152 mW over the sequencer, MAC, CORDIC,
register file and SRAM interface), the correlators' flags (0.05 mW), and the
code generator and port buffers (0.103 mW). The units whose share in the
partial run is above 55%, with their cause, are listed in runs/, section
"Release 3.0", with the measured figures of every step against this budget.

Coefficient sets and chirps
---------------------------

Each channel has an active set, a shadow set, a pending bit and a generation
bit. A set is 62 bits:

======== ======= ==================================
bits     field   format
======== ======= ==================================
[7:0]    phase   delay-table index, i/256 sample
[17:8]   h0      S1.8
[27:18]  h1      S1.8
[37:28]  h2      S1.8
[49:38]  g_re    S1.10
[61:50]  g_im    S1.10
======== ======= ==================================

A core reset loads the identity set into every active set (phase 0, h0 = 256,
h1 = h2 = 0, g_re = 1024, g_im = 0), so corrected output equals input, and
clears every pending and generation bit. Shadow sets have no reset.

Staging
~~~~~~~

A set is staged over the coefficient bus, either by the estimator or, while
the estimator is parked, through the registers ``COEF_SET0``, ``COEF_SET1``
and ``COEF_STAGE``. When the estimator drives ``cw_valid`` in cycle t (see
"Estimator"), the channel's shadow set and pending bit are written at the end
of cycle t+3. A ``COEF_STAGE`` write has reached the shadow when its transfer
ends with OKAY.

The estimator also reads a channel's live active set and generation bit
back. A read-back requested in cycle t returns, in cycle t+4, the active set
and generation bit as they stand in cycle t+1, so a copy at the end of cycle
t or earlier is seen and a later one is not.

Chirp boundary
~~~~~~~~~~~~~~

Let the chirp round's slot-0 sample be of port cycle k. At the end of cycle
k+1, every channel whose pending bit is set copies its shadow set to its
active set, clears its pending bit and inverts its generation bit. At the same
edge the active channel enables (``ACTIVE_EN``) take the value that
``CHAN_EN`` held in cycle k.
A shadow write at that same edge lands after the copy: the copy takes the old
shadow, and the shadow then holds the new set with its pending bit set.

The slot-0 samples of the chirp round (channels 0 and 1) take their operands
in cycle k+1, before that edge. For them, and only for them, the datapath
takes the shadow set and the inverted generation bit when the pending bit is
set, and takes the channel enable from ``CHAN_EN`` as held in cycle k.
Every sample of a chirp,
on every channel, is therefore corrected with the new set.

Generation and enable of a sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sample carries, down the pipeline, the generation bit of the set that
corrected it, its channel's enable, its fill mark, all as defined above, a
copy mark and a read-back mark. The copy mark is set when the channel's set
was copied since the channel's previous counted sample. The read-back mark
concerns the set that the estimator keeps for the channel (section "Kept set"
of "Estimator"): it is set when the estimator kept the channel's set before
the channel's first counted sample of the dump, the set was copied after that
keep and up to that sample, and no later keep has come. The keep is the cycle
in which ``STK`` writes word 7, and it counts before a copy or a sample of the
same cycle. A skipped channel is read back but not kept. In every cycle in
which the estimator is parked, the read-back mark and the copies counted for
it clear. The correlator reads all five.

Code generator
--------------

The code is a Fibonacci LFSR of 15 bits for x^15 + x^14 + 1. A step computes
``fb = lfsr[14] ^ lfsr[13]`` and sets ``lfsr = {lfsr[13:0], fb}``. The chip
emitted by a step is ``fb``. Chip 0 counts as +1 and chip 1 as -1.

While ``CTRL.code_en`` is low the LFSR holds all ones, the chip history holds
zeros, and ``pn_chip`` and ``pn_strobe`` are low. While it is high, the LFSR
steps at the end of every port cycle k that has an accepted sample with
``rx_first``. At the same edge the chip history (lags 0 to 256, 257 bits)
shifts in ``fb`` at lag 0, ``pn_chip`` takes ``fb`` and ``pn_strobe`` is set;
``pn_strobe`` is low in every other cycle. Chip m of the sequence thus
belongs to the m-th round after the enable, whatever gaps the stream has. The
first chip after an enable is 0.

The correlators' reference is taken once per round, at the end of cycle k+1,
when the round's slot-0 sample enters P1. With ``lag = CODE_LAG`` in that
cycle and ``hist[j]`` the chip history (``hist[0]`` is the current round's
chip):

========= ===================================================
chip      value
========= ===================================================
prompt    hist[lag]
late      hist[lag+1]
early     hist[lag-1], or ``lfsr[14] ^ lfsr[13]`` when lag is 0
========= ===================================================

The three chips apply to every sample of the round in both lanes. They are
carried down the pipeline with the samples and reset to zero.

Correlator and records
----------------------

The correlator of each lane reads the corrected sample at P5, exactly as it
appears on ``cx*`` (zero for a disabled channel), and takes its bits [15:6]
as a signed 10-bit value x. For each of the six sums (early, prompt and late,
on I and on Q) the term is ``x`` for chip 0 and ``-x`` for chip 1. The
channel's first counted sample of a dump sets the sum to the term and starts
the channel's flags. That is its sample in round 0, or its first sample of a
later round when a short round 0 left the channel out. Every later counted
sample makes the sum ``sat20(sum + term)``, clamped to [-524288, 524287].
Samples of rounds that belong to no dump change nothing.

With the channel's sample in round 1,023 the correlator emits the channel's
record. gen is that sample's generation bit. en_all is set when every sample
of the channel in the dump was enabled. mixed is set when the channel's set
was copied between its first and its last sample of the dump, some sample was
fill-marked, en_all is clear, or the sample in round 1,023 carries the
read-back mark. Each copy counts, so two copies between two samples of the
channel, or between a keep and the channel's first sample, also set it.
The copy at a chirp boundary falls before the chirp round's own slot-0 sample,
which takes the new set. A fill-marked sample can fall in a dump with en_all
set only when the chirp that enables the channel starts the dump or falls in
the round before it, and the estimator then predicts only, as for a dump in
which the set changed. The fill mark counts from release 1.1 on.

============ ====== ========================================================
record bits  field  meaning
============ ====== ========================================================
[19:0]       EI     early sum, I
[39:20]      EQ     early sum, Q
[59:40]      PI     prompt sum, I
[79:60]      PQ     prompt sum, Q
[99:80]      LI     late sum, I
[119:100]    LQ     late sum, Q
[120]        gen    generation of the dump's last sample
[121]        mixed  set copied in the dump or after the last keep, a sample fill-marked, or not enabled throughout
[122]        en_all channel enabled for every sample of the dump
[127:123]    tag    bits [9:5] of the dump number
============ ====== ========================================================

The flags and the tag share the record's top 32-bit word (bits [127:96]),
which a reader over AHB can read before and after the other three words. A
record is overwritten only by a dump 32 dumps later, whose tag differs, so a
tag that changed between the two reads shows a record that was overwritten
during the read (see "Abeam-CAL interface", section "Reading a record"). The
tag repeats after 1,024 dumps, about 8.4 ms at 16 channels and 6.3 ms at 12. Because the dump
number starts again at 0 when the correlators are enabled again, a tag can
repeat in the same slot across a restart of ``corr_en``.

History memory
--------------

Four 256x64 banks keep the records of the last 32 dumps. The record of lane
l's slot s in dump d is at address ``{d[4:0], s[2:0]}``, bits
[63:0] in bank 2l and bits [127:64] in bank 2l+1. Each lane therefore writes
only its own two banks, one record per cycle, and a whole round of records is
written without buffering. Addresses with s of S or more are never written.

The record of a sample of port cycle k is written at the end of cycle k+11.
The history unit raises ``dump_done`` for one cycle in cycle k+12 after the
records of the dump's last round (slot S-1), with the dump's slot
``d[4:0]``.

Dump writes always win a bank, since the sample stream cannot stall. The
estimator comes next and AHB reads last. A read that loses waits for the next
free cycle of that bank. A record read requested with ``hist_req`` in cycle r
uses the lane's banks at the end of cycle r+2, or at the end of the first
later cycle in which the lane writes no record, and ``hist_rvalid`` follows
two cycles after that access.

Estimator
---------

Triggered by ``dump_done``, the estimator processes the channels in order,
reads each record, the channel's live active set and its state, and stages a
new set over the coefficient bus. It owns the state memory and the delay
table. The chapter "Estimator" gives the algorithm, the microcode and the
exact cycle timing.

Register block and AHB bridge
-----------------------------

The registers live in the core domain. The AHB-Lite subordinate runs on
``hclk`` and passes each transfer to the core over a four-phase
request and acknowledge handshake with held address, data and direction. The
held registers have no reset and load only while the handshake is idle, so a
fabric reset cannot change a request that the core may still be serving. The
core copies the held request when it takes it. When it sees the fabric reset
while it serves a request, it raises the acknowledge at once and keeps it high
until the access has ended and the request is low. The subordinate, once out
of its reset, launches no request and loads no held register until it sees
both the request and the acknowledge low, so a new transfer waits for the old
one. The
request and acknowledge cross through two-flop synchronizers, and each side
sees the other side's reset through a synchronizer.

An AHB transfer that the core serves takes several ``hclk`` wait states: the
request is synchronized into ``clk``, the core makes the access (waiting for
a bank or the table where the design gives another user priority), and the
acknowledge is synchronized back. The order of transfers is kept, since only
one is in flight.

Clocks and resets
-----------------

``clk`` clocks everything except the AHB subordinate, which runs on ``hclk``.
The two are asynchronous. Control flops (valid pipeline, counters, state
machines, handshake, status, coefficient sets) take a synchronous reset from a
reset synchronizer per domain, since the kit's scan flops have no asynchronous
reset. The synchronizer is two flops in series and nothing else,
so the logic sees the reset asserted and released on the second clock edge
after the port changes, and the raw reset reaches no other flop.
``test_mode`` bypasses the synchronizers, so scan controls the resets.
Datapath and storage flops have no reset, except the ``cx*`` output port
registers, which clear with the valid pipeline.

``irq`` is the OR of the enabled interrupt status bits, synchronized into
``hclk`` and registered there.

Release 2.1 adds interrupt status bit 4, which is set in each cycle in which
a fill-marked sample sets a ``ZERO_FILL`` bit, and its enable ("Abeam-CAL
interface", section "Memory map"). Status bit 4 is set by the OR of the N
fill events that set ``ZERO_FILL``, on the same edge, and follows the
set-over-clear rule of bits 0 to 3. Both new bits are flops on the free
``clk`` with the synchronous core reset, since they are made from spare
cells by a metal-only ECO and a spare flop has no clock gate. Their values
reach ``irq_core`` one cycle later, as the other bits' do.

Test
----

Every flop is a mux-D scan flop. Sixteen chains are stitched after placement,
fifteen on ``clk`` and one on ``hclk``, none crossing a domain and none ending
on a synchronizer's first stage. Once the clock tree is built, each domain's
flops are chained again in the order of a walk down its tree, so that
neighbours on a chain share their clock path as far as possible. Every clock
gate is an ICG cell whose test enable is ``scan_en``. In shift mode
``scan_en`` and ``test_mode`` are high and both clocks run at 100 MHz.

Floorplan
---------

The block is a rectangle 1.3 tall to 1 wide at 54% utilization, counted as
standard cells, taps and SRAMs over the core of the finished layout. The
outline is fixed from RTL freeze on, because integration takes it from the
block's LEF, and flow/settings.tcl gives the die and core corners as numbers.
They were derived from the synthesis of the frozen RTL at 16 channels, with
every flop counted at the size of its scan twin (run of commit 67479bc in
"Runs").

=============================== ====================
item                            value
=============================== ====================
standard cells with scan flops  7,643.5 um2
added by clock tree and repair  7.0%, 8,178.5 um2 in all
SRAMs (4 x 702.2, 361.2, 351.1) 3,521.2 um2
taps                            83.2 um2
core needed at 54%              21,820 um2
die                             132.894 x 172.800 um, 22,964 um2
die ratio                       1.3003 tall to 1 wide
core (2.16 um margin)           128.574 x 168.480 um, 21,662 um2
utilization with these cells    54.39%
=============================== ====================

The clock tree, hold repair and routing repair add about 7% of cell area
after the floorplan, so the area needed is counted with the routed cells.
The die keeps the frozen height of 172.800 um (640 rows of 0.270 um), so the
SRAM columns, the west pins and the horizontal straps stay where they were.
Its width, 172.800 / 1.3 = 132.923 um, is rounded down to whole sites of
0.054 um (2,461 sites). The core lies 2.16 um (40 sites and 8 rows) inside the
die on every side, which gives 2,381 sites by 624 rows. That core is 0.7%
smaller than the area needed at 54%, so the frozen cells fill 54.39% of it.

The floorplan measures utilization with the synthesized cells and stops when
it is off 54% by more than 3 points, since the netlist then no longer fits the
outline. The placed design is held to the same utilization and to the outline.
Its die and core corners must equal the settings, the core corners must lie on
the site and row grid of the die, and the die's height must be within one
placement step of 1.3 times its width (one row plus 1.3 sites, 0.340 um).

The data flow runs from the west edge to the SRAMs at the east edge and back.
Lane 0 sits in the north-west beside its pins and lane 1 in the south-west,
each with its correlator just east of it. The six SRAMs stand in two columns
at the east edge, all in R0 so that their M4 pins face west and their supply
stripes keep their direction under the M5 straps. The inner column holds
``u_hist0``, ``u_table`` and ``u_hist2`` from north to south, and the column
on the edge ``u_hist1``, ``u_state`` and ``u_hist3``. Each lane's banks are in
its own half, so the record write path does not cross the block. Each column
has a pin channel of 10 um on its west side, which opens toward the logic,
and a halo of 2 um. The estimator sits between the lanes and the SRAMs, the
AHB subordinate and bridge below their pins at the north, and slot control
and the code generator at the south-west near the strobes and ``pn_*``.

The west edge carries 134 pins in the order of "Abeam-CAL interface", section
"Ports", over 164.8 um, 1.239 um apart. The 93 north and 38 south pins stand where release 1.0
put them: the floorplan reads their edges, layers and centres from release
1.0's pin file, kept as ``flow/pins_release_1_0.txt``, so that integration
keeps one pin file for every release. Signals are routed on M2 to M7 and reach the cells' M1 pins by vias, with clocks on M4 to
M7. The grid has M1 and M2 rails, M5 and M6 straps at a pitch of 5.4 um that
also reach the SRAMs' M4 supply pins, an M7 layer at 21.6 um, and an M8 and
M9 mesh at 10.8 um whose straps are the block's supply pins. At 21.6 um the
mesh left 3.25% of static drop at the state SRAM, and at 10.8 um 2.73%.

Spare cells
~~~~~~~~~~~

The layout carries 513 spare cells (53.9 um2, 1% of the placed cells), so
that a later function change can be made in the metal layers alone. They
are created after global placement, in 27 clusters of 19 cells:

=================== ====== =====================================================
cell (RVT)          number reason
=================== ====== =====================================================
``INVx1``           2      the most used gate; polarity fixes and hold delay
``BUFx2``           2      the most used buffer; hold and load repair
``NAND2x1``         2      universal two-input gates, for any small function
``NOR2x1``          2
``AND2x2``          1      the most used two-input gates of synthesis
``OR2x2``           1
``AOI21x1``         1      inverting complex gates; with an input tied low they
``OAI21x1``         1      also serve as a NAND2, and the OAI21 with one tied
                           high as a NOR2
``AOI22x1``         1
``AO22x1``          1      the two-input multiplexer, with an inverted select
``AO32x1``          1      the most used complex gate (register read muxes)
``XOR2x2``          1      parity and counter fixes; B on the high tie, so it
                           also serves as an inverter
``SDFHx1``          1      the only register type, so a new register keeps full scan
``TIELOx1``         1      ties every input of the cluster low
``TIEHIx1``         1      a constant 1 for a change that needs one
=================== ====== =====================================================

A cluster's gates and ties are kept from repair and removal, with every
input on the cluster's low tie but the XOR's B, which the high tie holds so
that the high tie has a load from the start, and the outputs open. Its flop runs on the
free clock of its domain, with D tied low and ``scan_en`` on its scan enable,
and is stitched into that domain's chains with the other registers, so a
register that an ECO takes from the spares is already on a chain and a sink
of the clock tree. Flops on the free clock cost about 2 uW each in every run.

The clusters follow the logic: 26 are placed at the centres of a k-means
partition of the logic cells after global placement, so each serves about
the same number of cells (208 to 487 of a sample of every fifth cell), and
the last one sits at the centre of the ``hclk`` registers, with its flop on
``hclk``. Over the logic area of about 14,000 um2 that is one cluster per
540 um2, and neighbouring clusters lie 21 to 41 um apart (median 25 um).
The nearest spare of a kind lies within 11 um of half the logic cells, within
20 um of 95% of them, and within 38 um of every one (``make spare-distance``
on the routed base). A cluster holds one flop and one of each complex gate,
so an ECO of about 20 gates and 2 registers spreads over five or six
neighbouring clusters, with connections of up to about 40 um. The spare
cells themselves add about 0.25 points of utilization. Release 2.1's base
came out at 55.02%, since the placement that they moved gave the clock tree
more skew and hold repair more buffers ("Runs", section "Release 2.1").

Clocking
--------

``clk`` enters at the south edge and ``hclk`` at the north. Each clock gate
is an ICG cell with ``scan_en`` on its test enable, and the gates are placed
with the registers they drive. The clock tree is built after placement, with
the SRAM clock pins on the register tree. Its leaves aim at 70 ps of clock
slew at SS, about 48 ps at TT against the sign-off limit of 60 ps; the
1.2 GHz grade and the 12-channel derivative keep 50 ps, for the reasons given
in their sections. A tree buffer that feeds one or two nearby gates and
nothing else is moved below them, one copy a gate, so that it clocks only
while its gate is open. The port budgets of "Abeam-CAL
interface" count from the mean clock arrival, so the registers on the paths
of ``rx*``, ``cx*`` and ``pn_*`` are brought near it once the tree is built.
Each leaf's group takes the best of the moves that add no cell: a nearer
leaf behind the same gate, or, where one buffer or gate clocks the group
alone, that cell's clock input on a net above it or nearby, with another
size or Vt flavour for the buffer. Only where none of these brings it within
5 ps does it take new buffers from its leaf or a net up to three levels
above. Each candidate is timed at SS and FF with the port registers already
on its net, and buffers that the moves leave without a load are removed.
Each ``rx*`` data bit passes one delay
cell ahead of its P0 load mux, since the data path alone is short against
its minimum input delay of 0, and hold buffers at the register would also
delay the load enable, the block's longest path. The crossings between ``clk``
and ``hclk`` are bounded to one core cycle with ``set_max_delay
-ignore_clock_latency`` and have no hold check, since their synchronizers and
handshake make the arrival time irrelevant within that bound.

Speed grade 1.2 GHz
-------------------

``abeam_cal_1g2`` is a faster grade of the same block for 150 MS/s a channel
at 16 channels. It closes ``clk`` at 833 ps and drops into the slot of
``abeam_cal``: the function at every port in every cycle, ``ID``, the
correction latency of 7 cycles, the outline, the pins and their order, the
SRAMs and the scan ports stay as they are. So do ``hclk``, scan shift at
100 MHz, the clock uncertainties of 30 ps for setup and 8 ps for hold, the
5% derates and every port budget in picoseconds ("Abeam-CAL interface",
section "Timing"). The block's share of each port path therefore shrinks by
167 ps, to 283 ps from the ``pn_*`` registers to their pins, 383 ps for
``cx*`` and 433 ps for ``rx*``.

Both grades are built from the same RTL and constraints. The constraints
read the core period from ``CORE_PERIOD_PS`` (1000 or 833), and every bound
of one core cycle is that period. make selects the grade with ``GRADE``, and
the grade's flow settings are in ``flow/settings_1g2.tcl``. Its clock tree
leaves keep the aim of 50 ps at SS: at 70 ps the grade's layout took 739 more
repair buffers, most of them for hold, and drew 16.474 mW at full load, and
at 60 ps it drew 16.327 mW with 0.998 mW above the gates, against 16.287 and
0.877 mW at 50 ps ("Runs", section "Release 6.3"). No class of path
needs a change of the RTL or of the estimator's cycle timing, so release
3.0's RTL is release 4.0's.

Release 3.0's netlist at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0's synthesized netlist, laid out with release 3.0's flow at
833 ps to the clock tree with scan, clock gates, OCV and uncertainty in
(run m0), misses setup at SS by up to 133 ps on 518 endpoints. ``make
slack-classes`` sorts the endpoints by the class of their worst path:

======================================== ======= ======== =========================================
class                                    failing worst ps where the time goes
======================================== ======= ======== =========================================
port paths                               97      -132.9   chain ends 200 um from ``scan_out``;
                                                          ``rx_first`` into slot control 100 to
                                                          216 um away; ``pn_chip`` 143 um from its pin
filter products and gain multiply        121     -58.1    620 to 680 ps of logic in the 16x10 and
                                                          16x12 products and their sums
correlator adders                        195     -37.7    ``term_on`` of lane 1 fans out to eight
                                                          channels: 165 ps of wire over 148 um
coefficient bus, history writes, code    3       -28.8    ``CODE_LAG`` into the reference chips
estimator MAC, CORDIC and SRAM reads     101     -67.4    sequencer decode into the MAC, CORDIC and
                                                          register file: 142 ps of buffers and
                                                          181 ps of wire with a detour of 2.3
clock-gate enables                       0       >150
slot control and other                   1       -17.0    the synchronized core reset into
                                                          ``u_slot.cx_first``: 480 ps of buffers
======================================== ======= ======== =========================================

Launch and capture clocks also differ by 15 to 60 ps on these paths, since
release 3.0 bounds the tree's skew at 60 ps to save tree power.

Timing plan
~~~~~~~~~~~

Each fix was measured alone at the clock tree on estimated wires before it
was taken (runs/, "Release 4.0"). The last column is the trial layout of
the grade routed and timed on the sign-off command's extraction at SS
(``make slack-classes SLACK_STAGE=final``, run g1):

======================================== ===================================== ========= ========= =========
class                                    fix                                   expected  at tree   signed
======================================== ===================================== ========= ========= =========
port paths                               chains end on the flop nearest        +10 ps    +29.1 ps  +16.4 ps
                                         ``scan_out``; setup repair sizes and            (a5)
                                         buffers the ``rx_first`` fan-out
filter products and gain multiply        setup repair rebuilds the late        +15 ps    +22.5 ps  +29.7 ps
                                         cones and gives their cells SLVT                (s1)
correlator adders                        setup repair buffers ``term_on``;     +25 ps    +46.3 ps  +30.8 ps
                                         placement timed at 833 ps keeps                 (s1)
                                         lane 1's sums beside its adders
coefficient bus, history writes, code    setup repair                          +25 ps    +40.5 ps  +71.7 ps
estimator MAC, CORDIC and SRAM reads     setup repair splits the decode        +15 ps    +30.6 ps  +33.2 ps
                                         fan-out and gives it SLVT
clock-gate enables                       none                                  >100 ps   >150 ps   >150 ps
slot control and other                   setup repair buffers the reset        >50 ps    >150 ps   >150 ps
======================================== ===================================== ========= ========= =========

Setup repair after the tree and on the global routes may rebuild logic
cones and copy gates, where release 3.0 lets it change only a few cells at
a time. That alone met every class at the tree (run a3). Chains that end at
their ``scan_out`` pin gave the port paths another 10 ps (run a5), and each
chain still ends on a register with a synchronous reset and never on a
synchronizer's first stage ("Test"). A tree bounded at 30 ps of skew met the
correlators without repair (run a4), but drew 0.23 mW more above the gates
at TT and is not taken. The margin that every repair keeps is 10 ps.

The thinnest port path is the strobe into the P0 load enable: ``rx_first``
and ``rx_valid`` decide in slot control whether each lane's 64 data
registers load, within the 433 ps share less 30 ps of uncertainty. On the
trial layout ``rx_valid`` into lane 1's sample registers has 17.3 ps of
slack at SS, the block's worst setup path.

The grade's cells are LVT, and SLVT is a choice of setup repair, not a
stock setting. Synthesis maps the logic and the registers to LVT alone, the
tree is built of LVT buffers, and every repair of the layout is barred from
RVT. Setup repair gives SLVT only to cells of paths that miss the margin of
10 ps, which are those of the classes above, 5 to 10% of the cells against
the limit of 28%. Shift-mode hold repair runs after every setup repair, so
scan hops through faster cells are repaired too.

Once the layout is routed, the Vt recovery gives the slower flavour back
where the timing on the extracted wires allows it: each LVT cell whose
paths keep the repairs' margin of 10 ps at SS takes its RVT twin, and each
SLVT cell that can its LVT twin. Hold at FF may not fall below the routed
hold margin of 8 ps in functional mode or in scan shift, and no endpoint
may fall below the setup margin, or below its own slack where that was
already less, by more than 1 ps, which covers the clock arrivals that a
register's lighter clock pin moves on its leaf. The tree's buffers, the
clock gates and the cells that the flow keeps untouched keep their flavour,
and so do XOR2 and XNOR2, since the fast Liberty of their RVT cells has a
non-unate timing group from A to Y that the slow one lacks, which the timer
passes by at FF; its delays repeat those of the unate groups. A flavour
keeps the footprint and pins, so no wire moves. On release 4.0's release
layout 38,949 of 45,409 LVT cells take RVT and 619 of 1,914 SLVT cells
LVT, and full load falls by 0.70 mW, from 17.002 mW (run rel40e; runs/,
"Release 4.0"). The classes of the plan then end 10.9 to 13.0 ps above
zero on the sign-off extraction, where the repairs alone left them 17.8 to
48.7 ps (run rel40c), and SLVT is 2.6% of the cells. ``make leakage-vt`` gives the leakage by
flavour at TT. RVT registers and an RVT tree built at the clock tree stage
saved 0.56 mW at the tree but 0.02 mW once routed (runs x9 and g2), since
the repairs after the tree spent it again, and an RVT tree left the
``cx*`` registers behind their clock gate 20 ps late, so the tree stays
LVT.

The ``pn_*`` registers drive their pins through an inverter and an output
buffer. At SS with 10 fF on the pin the path from the clock pin takes 149 ps
(66 ps to ``QN`` in an LVT SDFHx1, 28 ps through the inverter and 55 ps
through a BUFx2), with the registers 18 um from their pins. Against the
283 ps share, 30 ps of uncertainty, the clock derates and the register's
offset from the mean, the sign-off timing reads 102.6 ps of slack at SS, so
the registers may lie about 100 um further from their pins at about 1 ps
an um. Hold at FF needs the path to exceed the register's early offset, the
clock derates and 8 ps. The sign-off timing reads at least 54.8 ps on
``pn_*``, 38.8 ps on ``cx*``, whose registers drive their pins through
one buffer, and 18.4 ps on the ``rx*`` data, each of which passes an LVT
HB4xp67 delay cell ahead of its P0 load mux (run g1).

Both grades keep every port register within 10 ps of the mean arrival at
SS and at FF, which ``make port-offsets`` checks on the sign-off
parasitics. Release 3.0 left 85 slot control registers at the west edge
11 to 16 ps late at FF, because they sit on long clock wires, whose delay
does not shrink at FF as the cells' does. The tree stage now tries LVT
buffers alone and in pairs from up to three levels above a late leaf, and
after routing, on the extracted wires, each group still more than 7 ps off
takes the Vt flavour of its clock buffers that brings it nearest. A flavour
keeps the footprint and pins, so no wire moves. On release 3.0's netlist
this gave 6.6 ps at SS and 7.2 ps at FF (run o5).

Release 3.0's layout placed 253 of lane 1's 1,000 correlator sum registers
and 38 of its 128 record data registers in the east column, between
``u_state`` and ``u_hist3``. The record data registers feed ``u_hist3``,
whose pins face west at the foot of that gap, and the sums are read into
the records, so the placement, timed at 1000 ps where these paths had slack,
let density spread them into the free gap. At 833 ps the sums' adders and
``term_on`` bind, and the timed placement keeps every one of them within
72 um of the west edge (run s1 and later), beside the adders and the lane's
data. The gap then holds the SRAMs' own read and write registers.

The AHB crossing does not change. ``hclk`` is 4.8 core cycles at 1.2 GHz,
and the request, acknowledge and interrupt pass two-flop synchronizers
whose first stages, and the held request and response, are bounded to one
core cycle, now 833 ps. The held request is stable from the ``hclk`` edge
that loads it until the acknowledge returns, which takes at least two core
cycles and two ``hclk`` cycles, so a bound of one core cycle holds at any
ratio. The minimum reset lengths are 32 ``clk`` cycles for ``rst_n``
(26.66 ns at 833 ps, 6.66 ``hclk`` cycles, against the 3 that the fabric's
synchronizer needs) and 4 ``hclk`` cycles for ``hresetn`` (16 ns, 19.2 core
cycles, against 3). The bench applies them in cycles of its own clock.

The drop analysis takes the SRAMs at 4.8, 3.6 and 2.4 mW, their 1.0 GHz
estimates scaled by the clock. The trial layout drops 1.68% (run g1),
against 1.42% for release 3.0 at 1.0 GHz.

Release 3.0's routed layout drew 13.396 mW at full load at TT, so at
1.2 GHz the same cells would draw 16.08 mW, and the grade may spend
0.29 mW on closing 833 ps before it reaches the bar of 16.36 mW (release
1.0's 13.633 mW scaled by the clock). Closing costs more than that. The
grade's first routed layout drew 17.05 mW (run g1), 0.52 mW of the excess
in the filters and complex gains, whose products setup repair speeds up
with larger and rebuilt cells, and 0.34 mW in the LVT registers. RVT
registers and tree, power recovery, other synthesis periods and Vt
mixes saved at most 0.02 mW once routed, and a slower clock edge that saved
0.3 to 0.4 mW broke the clock slew limit, setup or the port offsets
(runs/, "Release 4.0"). The Vt recovery after routing takes back most of
the Vt cost: the release layout without it drew 17.002 mW (run rel40c),
and with it on the same routed wires 16.304 mW (run rel40e), under the
bar.

Derivative: 12 channels
-----------------------

``abeam_cal_12ch`` is the block at N = 12, laid out as a macro of its own
for an SoC with twelve receive channels. Its top,
``rtl/derivative/abeam_cal_12ch.v``, has the ports of ``abeam_cal`` and
instantiates ``abeam_cal`` with ``NUM_CHANNELS`` 12 as ``u_cal``, so every
register of the netlist carries that instance name. The macro, its netlist,
GDS, LEF and Liberty are all named ``abeam_cal_12ch``, so the derivative and
the 16-channel block can stand in one library. Its function is the one of
this specification at N = 12 in every cycle: 6 slots, 166.7 MS/s a channel,
a dump of 6,144 cycles, and 2,856 estimator cycles a dump (46%). The
latency of 7 cycles, the register map with revision 03, the pins, their
order and edges, the six SRAMs, the scan ports, the clocks, the
uncertainties, the derates and every port budget are those of ``abeam_cal``
at 1.0 GHz. ``ID`` reads ``0xCA1B030C``.

Changes by unit
~~~~~~~~~~~~~~~

Synthesis of the frozen RTL at both channel counts, each for 800 ps with
all three Vt flavours as for ``abeam_cal``, gives these cells and areas by
unit. Each logic cell counts with the unit that most of the cells it drives
belong to (run channels12 against release 4.0's ``abeam_cal``, run rel40e,
``make unit-cells``). The area ratio of the last row includes the SRAMs.

================================= ================================================ ======== ======== =========
unit                              change at N = 12                                 cells 16 cells 12 area 12/16
================================= ================================================ ======== ======== =========
slot control                      slot counter and selects of 6 slots; the slot    872      781      0.89
                                  wraps from 5 to 0, after a core reset the
                                  previous slot counts as 5, and a pause is 12
                                  cycles (2S) without a round start
coefficient banks, both lanes     6 active and 6 shadow sets a lane, 6 pending     5,930    4,506    0.76
                                  and generation bits; a ``COEF_STAGE`` write
                                  for channel 12 to 15 matches no set and
                                  stages nothing
delay lines, both lanes           6 channels a lane                                1,745    1,309    0.75
correlators, both lanes           6 sets of six sums a lane                        5,147    4,339    0.82
filters and complex gain          none, one sample a cycle a lane                  10,535   10,430   0.99
estimator                         channels 0 to 11 a pass, 2,856 cycles of the     12,878   13,097   1.01
                                  6,144-cycle dump; the state and table memories
                                  keep their size, and the init pass writes the
                                  state words of channels 0 to 11 alone
history                           records at ``{d[4:0], s[2:0]}`` with s 0 to 5;   2,342    2,339    1.00
                                  addresses of slots 6 and 7 are never written,
                                  and ``dump_done`` follows the records of slot 5
register block                    bits 12 to 15 of ``CHAN_EN``, ``ACTIVE_EN``,     661      635      0.96
                                  ``PENDING``, ``GENERATION`` and ``ZERO_FILL``
                                  read as zero ("Abeam-CAL interface", section
                                  "Twelve channels")
code generator                    none; it steps once a round, every 6 cycles      1,073    1,072    1.00
                                  at full rate
AHB subordinate and bridge        none                                             410      411      1.00
coefficient bus and read-back     none                                             793      803      1.01
pipes
lane control, resets, port logic  none                                             819      778      0.96
SRAMs                             none                                             6        6        1.00
all                                                                                43,211   40,506   0.95
================================= ================================================ ======== ======== =========

Without the SRAMs the standard-cell area falls from 6,787.7 to 6,248.1 um2
(8%). Only the per-channel storage shrinks: the datapath takes one sample
a cycle in each lane at any N, and the estimator's schedule and memories do
not depend on N.

Two cases hold at any N and matter more at 12. A ``rx_first`` out of turn
starts a round early, so a stream with short rounds ends a dump sooner: with
rounds of 2 cycles a dump can last 2,052 cycles, less than the estimator's
pass of 2,856, and the next ``dump_done`` is dropped with ``ev_overrun``. A
dump whose round 1,023 is cut short before its slot S-1 writes no record for
the missing slots and raises no ``dump_done``.

Outline
~~~~~~~

The outline follows the rule of section `Floorplan`_ from the synthesis of
the derivative's frozen RTL (run channels12). ``flow/settings_12ch.tcl``
gives its die and core corners, and ``signoff/abeam_cal_12ch.limits.toml``
its limits:

=============================== ====================
item                            value
=============================== ====================
standard cells with scan flops  6,994.4 um2
added by clock tree and repair  7.0%, 7,484.0 um2 in all
SRAMs                           3,521.2 um2
taps                            80.0 um2
core needed at 54%              20,528 um2
die                             129.600 x 168.480 um, 21,835 um2
die ratio                       1.3000 tall to 1 wide
die in sites and rows           2,400 sites by 624 rows
core (2.16 um margin)           125.280 x 164.160 um, 2,320 sites by 608 rows, 20,566 um2
utilization with these cells    53.90%
=============================== ====================

The height is the first whole row count whose core holds the area needed,
624 rows of 0.270 um, and the width is that height over 1.3, which is a whole
2,400 sites of 0.054 um. The core lies 40 sites and 8 rows inside the die on
every side, as in ``abeam_cal``, and the taps stand 25 um apart in every
row. The die-area range for the derivative's limits is 21,584 to 22,012
um2, the same fractions around 21,835 um2 as the 16-channel block's 22,700
to 23,150 um2 around 22,964 um2.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan keeps the flow of ``abeam_cal`` from the west pins to the SRAM
columns at the east edge and back, laid out for the smaller core:

* SRAM columns. The same two columns in R0 with the same order, each with its
  10 um pin channel and 2 um halo, stand at the east edge of the shorter core.
  The inner column's west edge moves from 86.832 to 83.808 um and the edge
  column's from 113.616 to 110.592 um. The gaps between the SRAMs of a
  column shrink from 21.2 to 19.1 um (inner) and from 31.4 to 29.3 um (edge).
* Lanes. Lane 0 lies in the north-west and lane 1 in the south-west beside
  their pins, each with its correlator east of it. The logic area west of the
  channels is 71.6 um wide against 74.7 um, and each lane's coefficient bank,
  delay line and correlator take about 20% less area.
* Estimator. It sits between the lanes and the SRAMs, in the same place,
  since its logic and memories keep their size.
* Pins. The 134 west pins keep their order over 160.5 um, 1.207 um apart
  against 1.239 um, so a west pin moves by at most 4.3 um. The shorter edges
  keep the 93 north and 38 south pins at release 1.0's centres, layers and
  pitch, since all of them lie between 6.8 and 79.7 um from the west corner,
  inside the derivative's 129.6 um edge, over the AHB subordinate and slot
  control as in ``abeam_cal``. A neighbour that joins the west pins by order
  keeps its wiring, and one that joins them by place must follow the new
  pitch. ``pins-kept`` cannot
  apply to the moved west pins, so a check of each pin's edge and order
  against ``abeam_cal``'s pin file stands in.
* Supply mesh. The layers, widths, pitches and offsets of ``abeam_cal``'s
  grid, from M1 rails to the M8 and M9 mesh at 10.8 um.
* Spare cells. 24 clusters of the 16-channel mix, 456 cells, about 1% of the
  45,000 planned cells: 23 at the centres of a k-means partition of the logic
  and one at the ``hclk`` registers.

The clock tree, the port clock steps, the chains along the tree and every
other step of the flow are those of ``abeam_cal``, but the tree's leaves
keep the aim of 50 ps. At 70 ps the derivative's tree reached the code
generator's and slot control's port registers, beside the clock pin, only
from a net 75 um away, and ``make port-offsets`` read them 16.1 ps early at
SS on the sign-off extraction; at 50 ps they came within 7.6 ps at SS and
8.0 ps at FF ("Runs", section "Release 6.3"). The SRAM estimates of the
drop analysis stay at 4.0, 3.0 and 2.0 mW, now over a core 5% smaller, with
about the same standard-cell power, so the static drop should stay near
``abeam_cal``'s 1.42%, within the 3% limit.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

At TT the derivative draws about what ``abeam_cal`` draws, since the
datapath, the estimator and the history do the same work a cycle. A round
is 6 cycles, so the code generator, slot control and the correlators'
per-round steps run a third more often, which offsets the smaller
coefficient banks, delay lines and tree. Expected, from ``abeam_cal``'s
power by unit at 1.0 GHz (run rel40c, 13.355 mW at full load):

=================================== ========= ====================================================
run                                 expected  reason
=================================== ========= ====================================================
full load, 12 channels              13.2 mW   the tree above the gates and the leakage fall with
                                              the 11% fewer flops, about 0.15 mW
partial load, 6 of 12 channels      8.5 mW    64 to 65% of full load: the share that has kept
                                              ``abeam_cal`` above 60% in every release, and
                                              0.06 to 0.09 mW more for the per-round work
idle                                1.2 mW    9% of full load, the tree above the gates
=================================== ========= ====================================================

Partial load is expected to miss the limit of 60% for the cause that the
16-channel block misses it: the tree above the gates, slot control, the
input and output stages, the code generator and the port buffers draw alike
in both loaded runs. The derivative lists the miss as a pending item of its
own, with its measured figure and its cause by unit.

Derivative: four SRAMs
----------------------

``abeam_cal_4ram`` is ``abeam_cal`` for an SoC whose memory set has a 256x128
macro. It keeps the history in two ``fakeram_256x128`` macros, one a lane, in
place of the four 256x64 banks, so the block has four SRAMs. It is a drop-in
for ``abeam_cal`` at 1.0 GHz: the function at every port in every cycle
(``ID`` included, ``0xCA1B0310``), 16 channels, the dump of 8,192 cycles, the
latency of 7 cycles, the register map and AHB history map, the pins with
their order, edges and layers, the outline of 132.894 x 172.800 um, the scan
ports and chains, the clocks, uncertainties, derates and port budgets are
those of ``abeam_cal``. The macro, its netlists, GDS, LEF and Liberty are
named ``abeam_cal_4ram``.

Its top, ``rtl/derivative/abeam_cal_4ram.v``, has the ports of ``abeam_cal``
and instantiates ``abeam_cal`` with 16 channels as ``u_cal``. Its file list
takes the history unit and the macro wrapper from
``rtl/derivative/four_sram/`` in place of ``rtl/cal_history.v`` and
``rtl/cal_sram_256x64.v``. The derivative's ``cal_history`` differs from the
four-bank unit only in its macro input registers, its macros and the source
of the dump number. A shared unit with a parameter would have renamed the
registers of the three released levels inside a generate block and changed
their netlists, so the released files are left as they are and the two
history units stand side by side.

History organisation
~~~~~~~~~~~~~~~~~~~~

The record of lane l's slot s in dump d is the 128-bit word at address
``{d[4:0], s[2:0]}`` of ``u_history.u_hist_lane<l>``. A dump write and an
estimator read take the whole word, as they took both banks of the lane
before. The AHB history map is unchanged. AHB bank b is bits
``[64(b mod 2) +: 64]`` of lane b/2's word, so a host read of either half
reads the whole word and the unit returns the half that the address selects.

=============== ================== =========================================
AHB bank        four-bank block    four-SRAM derivative
=============== ================== =========================================
0               ``u_hist0``        ``u_hist_lane0`` bits [63:0]
1               ``u_hist1``        ``u_hist_lane0`` bits [127:64]
2               ``u_hist2``        ``u_hist_lane1`` bits [63:0]
3               ``u_hist3``        ``u_hist_lane1`` bits [127:64]
=============== ================== =========================================

Arbitration
~~~~~~~~~~~

The four-bank unit already arbitrates by lane. A dump write of lane l holds
off the estimator's read of lane l and a host read of either of its banks,
and an estimator read waiting for lane l holds off host reads of both its
banks. So in any cycle a lane's banks serve at most one of a dump write, an
estimator read and a host read, and they serve it in both banks at once or
in one of them. One single-port macro a lane therefore serves the same
request in the same cycle, and every outcome of "Abeam-CAL interface",
section "Where requests meet", keeps its order and its cycles. Only the
second bank's read register loads on a host read where it did not before,
and nothing reads it until the next read of that lane.

The lockstep run of the derivative against ``abeam_cal`` compares every
output port in every cycle of every bench case, of ``record_wait`` and of
``row_halves``, in which host reads of both halves of one row meet a dump
write and an estimator read of that lane in the same cycle.

Wrapper and model
~~~~~~~~~~~~~~~~~

``cal_sram_256x128`` is ``cal_sram_256x64`` at 128 bits. The macro's clock
passes an ICG whose enable is the chip enable flop, the read data register
loads through a second ICG only in the cycle after a read, and both gates
take ``scan_en`` as their test enable, so shift clocks both registers and
the macro as in ``cal_sram_256x64``. The kit's simulation model of
``fakeram_256x128`` ORs a written word into the old one, as the 256x64's
does. The project's own simulations take a copy in which a write replaces
the word (``make sram-model-check``). The sign-off command's bench makes the
same correction to the kit's models itself, as it does at the other levels.

The kit's Liberty of the macro has only a typical view, with the 256x64's
clock to output of 218 ps. The constraints select the SRAMs by query, as the
instances whose Liberty cell is a memory, so the 10% derate reaches both
history macros: ``make derate-report`` shows their read arc at 239.8 ps late
and 196.2 ps early at SS.

Floorplan, grid and drop
~~~~~~~~~~~~~~~~~~~~~~~~

The outline, the core, the pins and the grid are those of ``abeam_cal``. The
macro's LEF is 16.72 x 84 um (1,404.5 um2), exactly twice the 256x64's, so
the SRAM area stays 3,521.2 um2. Its 267 pins all lie on its west edge on M4,
from the bottom to 83.6 um.

The SRAMs stand in two columns at the east edge in R0, each with its 10 um
pin channel on the west side and a halo of 2 um. MY would turn an edge
macro's pins toward the core edge, where no route reaches them. Each column
holds one history macro in its lane's half:

======== ================ ============= ====================================
column   SRAM             position      reason
======== ================ ============= ====================================
inner    ``u_hist_lane0`` north         lane 0's records come from the north-west
inner    ``u_table``      south         read by the estimator
edge     ``u_state``      north         read by the estimator and the AHB bridge
edge     ``u_hist_lane1`` south         lane 1's records come from the south-west
======== ================ ============= ====================================

The inner column is 126 um tall, so a gap of 42.5 um opens between its
macros, and lane 1's 405 nets to the edge column pass through it, or over
the inner macros on M5 to M7, against the 416 nets of ``abeam_cal``'s edge
channel. The other arrangement, with ``u_table`` over ``u_hist_lane1`` in the
inner column, was tried at placement and dropped (runs, "Release 6.0").

The grid's M5 straps tie to the macros' M4 supply pins as before. The drop
analysis takes each history macro at 8 mW, since dump writes and estimator
reads reach both halves of a lane together. That is the density of a 256x64
bank at 4 mW (8 mW over 1,404.5 um2), and the M5 straps over a macro tie to
M6 every 5.4 um, so each strap segment carries what it did and the drop near
the history macros should stay near ``abeam_cal``'s.

Cells and power
~~~~~~~~~~~~~~~

The plan expects the cells of ``abeam_cal`` (43,210 synthesized and 47,433
placed in release 5.0). The history loses 22 flops (the ``ce``, ``we``,
``addr`` and read flags of two banks) and 6 clock gates. The first synthesis
of the derivative gave 43,764 cells, 554 more: the history has 98 fewer, and
synthesis mapped the estimator's register file into 521 more, smaller cells
(``make unit-cells``, area 1.026 times ``abeam_cal``'s), while the total
standard-cell area is within 0.1%.

The SRAMs draw about what they drew. A dump write or an estimator read
clocked both banks of a lane and now clocks one macro of the same clock
energy, but such accesses come a few dozen times a dump. Full load, idle
and partial load are expected at ``abeam_cal``'s figures, 13.355 mW, 9.8%
and 63.8%, so partial load misses its limit of 60% for ``abeam_cal``'s cause
and joins the pending row with its own figure.
