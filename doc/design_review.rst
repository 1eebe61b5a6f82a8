Design review
=============

The plan of ``abeam_cal`` was reviewed against the requirements before any
design work, by engineers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. The plan was then fixed. The table keeps each
finding, its fix and the test or run that covers it. Test names are the runs
of the testbench (``+test=NAME``) described in "Abeam-CAL testbench".
Rows DR-11 to DR-15 come from a second review of the plan after RTL freeze.
The fixes of DR-11, DR-14 and DR-15 changed the specification, the model and
the RTL, and the outline stayed as frozen.
Row DR-16 comes from a review of the release 1.1 change, made before its
patch was written, from the requirements, the specification, the interface,
this table and the proposed change. The change first carried a late enable to
the following chirp. Its findings F1 to F6 turned it into the zero fill that
release 1.1 has. Its tests are runs of the release 1.1 testbench, which make
builds in build/eco/src from the patches in eco/.
Row DR-17 comes from a review of release 2.0's power plan ("Abeam-CAL
specification", section "Power plan, release 2.0"), made before its RTL was written, from
the requirements, the specification, the interface, this table and the plan.
It worked a ``CHAN_EN`` landing in each cycle from k-1 to k+2, a chirp with
one channel enabled and one disabled, a pause, both resets, the estimator
parked and restarted, coefficient accesses with a lane's gates closed, scan
and 12 and 14 channels through the gating and isolation.
Row DR-18 comes from a review of release 2.1's change and its metal-only ECO
on spare cells, made before the ECO was scripted for sign-off, from the
requirements, the specification, the interface, this table, the change, the
spare plan and the ECO's spare netlist with its first trial on the routed
base. It worked a fill mark against both W1C writes, both resets and an
``IRQ_ENABLE`` write with bit 4 set, the ``ID`` read, scan through the two
spare flops, and the new paths at SS and FF from the spares where they stand.
Row DR-19 comes from a review of release 3.0's power plan ("Abeam-CAL
specification", section "Power plan, release 3.0"), made before its RTL was
written, from the requirements, the specification, the interface, this table,
the plan and release 2.1's RTL, with timing and activity read from release
2.1's routed layout. It worked a run of disabled samples between enabled ones
in each lane, a ``CHAN_EN`` write landing in each cycle from k-1 to k+2, a
dump boundary and fill marks after a core reset inside such a run, both
resets in mid-dump, scan with the isolation and gate enables closed, the
isolation enable against the adder's setup at SS, the clock gates' enable
paths with the lanes' gates in one cluster, and the chains stitched again
after the clock tree.
Row DR-20 comes from a review of release 4.0's speed grade plan ("Abeam-CAL
specification", section "Speed grade 1.2 GHz"), made before the release
layout, from the requirements, the specification with the plan, the
interface and this table. It worked the gain multiply and filter stages at
SS with 5% OCV at 833 ps, logic moved across a stage with a clock gate or an
operand hold, the coefficient reload at a chirp boundary and a history write
across the die, the ``pn_*`` and ``cx*`` paths at their new shares and their
hold at FF, scan shift through SLVT cells with hold at FF, the AHB crossing
at a ratio of 4.8, each reset alone and both together at their minimum
lengths in 833 ps cycles, and the drop with the scaled SRAM estimates.

Row DR-21 comes from a review of the 12-channel derivative's plan
("Abeam-CAL specification", section "Derivative: 12 channels"), made before
the derivative's RTL freeze, from the requirements, the specification with
the plan, the estimator chapter, the interface, this table and the RTL. It
worked a round of 6 slots with the wrap from 5 to 0, ``rx_first`` out of turn
and a round cut short, the coefficient reload at a chirp boundary and a
``CHAN_EN`` write just before one, 12 estimator updates inside 6,144 cycles
while AHB reads the history, ``dump_done`` after slot 5 and AHB reads of
slots 6 and 7, the bits and registers of channels 12 to 15, partial load with
6 of 12 channels, the port paths with the west pins at the new pitch, and the
drop with the same SRAM estimates in the smaller core. It recomputed the
outline from the rule of section "Floorplan" and found it right.

Row DR-22 comes from a review of the four-SRAM derivative's plan
("Abeam-CAL specification", section "Derivative: four SRAMs"), made before
its RTL was written, from the requirements, the plan with its limits, the
history unit's RTL, the SRAM wrappers, the floorplan, grid and constraint
scripts, the interface's access rules and the kit's views of both macros. It
worked a dump write, an estimator read and host reads of both halves of one
row meeting in one cycle, the macro placed in R0 and in MY at the edge
column, the SRAM area from the LEF and from the Liberty, the derate on a
macro that no name list holds, the route from the logic to the edge column
through the inner column, the current of the M5 straps over a history macro,
and the time of a fourth CI group. It found no serious fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Predicted phase +0.49 turn, measured -0.49 turn: a saturating
       subtraction gives -0.5 turn instead of +0.02, and a channel with a
       phase rate sticks at +0.5 turn.
     - high
     - Phase, phase rate, the phase innovation and the phase update wrap
       modulo 2^24. Every other estimator result saturates, and each
       narrowing microinstruction selects wrap or saturate.
     - ``limits``: a channel near +-0.5 turn whose rate carries it across
       the wrap, compared with the model.
   * - DR-2
     - The code stepped on a cycle timer. After an idle gap that is not a
       multiple of the round, a chip step falls inside a round and later
       channels correlate one chip off.
     - high
     - The LFSR steps once per received round (``rx_valid`` with
       ``rx_first``), the reference is taken at slot 0 and carried with the
       round, ``CODE_LAG`` counts rounds and ``pn_strobe`` marks rounds.
     - ``gaps``: one-cycle bubbles, a gap that is not a multiple of the
       round, the code enabled at every slot phase.
   * - DR-3
     - Channels 8 to 15 enabled while the estimator works on channel 0 read
       never-written history and state. A channel enabled at round 700 gives
       a partial record that reads as a weak full dump.
     - high
     - Enables take effect at the next chirp boundary in every unit, every
       accumulator restarts every dump, the record carries en_all, and the
       init pass writes all state records.
     - ``enable``: channels 8 to 15 enabled in mid-dump and after a pass has
       started.
   * - DR-4
     - A fabric reset while a table write waits for the port cleared the
       held address and data, and the core wrote zero to table word 0.
     - high
     - The held registers have no reset and load only while the handshake
       is idle. A transfer that the core has taken completes, and the fabric
       side waits for the acknowledge to fall after its reset.
     - ``reset_fabric``: a fabric reset in each cycle of a waiting table
       write, then a read-back of the whole table.
   * - DR-5
     - A chirp on the first round of a dump swapped at P1 before the last
       samples of the previous dump reached the correlator, which recorded
       the new generation.
     - high
     - Each sample carries the generation of the set that corrected it. The
       record takes the last sample's generation and is marked mixed when
       another one occurs in the dump.
     - ``chirp`` at 16 channels, and at 12 channels on the derivative
       ``abeam_cal_12ch``.
   * - DR-6
     - A clean dump was thrown away because the live generation had already
       moved on, so a channel was measured one dump in three.
     - medium
     - The state record keeps the set and generation read in the previous
       pass, and every dump that is not mixed is measured against it.
     - ``workload``: chirps shorter than a dump, measured dumps counted per
       channel, at least one in two.
   * - DR-7
     - With every gate enable from a flop, the active sets load one cycle
       after slot 0 of the chirp round read its operands, so channels 0 and
       1 corrected the chirp's first sample with the old set.
     - high
     - In the chirp round, P1 of slot 0 takes the shadow set when its
       pending bit is set. The copy stays on the edge after P0.
     - ``chirp``: the first sample of a chirp on channels 0 and 1.
   * - DR-8
     - One column of six SRAMs is 231.6 um tall against a core of about
       160 um, and turned SRAMs lose the vias between their M4 pins and the
       M5 straps.
     - high
     - Two columns of three in R0, each with a 10 um pin channel on its
       west side.
     - The floorplan script, the floorplan check in CI, and the sign-off
       checks of macros and power grid.
   * - DR-9
     - A history of the last 258 chips holds lags 0 to 257, so the early
       chip at ``CODE_LAG`` 0 (lag -1) was undefined.
     - low
     - The history holds lags 0 to 256, and the early chip at lag 0 is the
       LFSR's next output.
     - ``gaps``: ``CODE_LAG`` 0 and 255.
   * - DR-10
     - ``fakeram7_128x64`` was said to need a model of the project's own.
     - rejected
     - The kit has its LEF and Liberty, but its Verilog is an empty black
       box, so the project's simulation model stays.
     - The sign-off check of macros, which holds LEF, Liberty and model
       pins together.
   * - DR-11
     - The code steps once per received round. After a pause between
       frames that outlasts the loop delay, ``pn_chip`` holds chip K while
       the next ``CODE_LAG`` rounds are sampled, so with ``CODE_LAG`` 100
       about a tenth of the next dump correlates against the wrong chips and
       its prompt sums read about 10% low on every channel, which the
       estimator takes for a gain drop.
     - high
     - A round start 2S or more cycles after the previous one, or the first
       after a core reset, starts ``CODE_LAG`` + 2 settling rounds that
       belong to no dump and leave the dump state alone.
     - ``gaps``: a front end delayed in time with ``CODE_LAG`` 100 and 20
       and pauses of several loop delays, prompt sums within 1% of a run
       without pauses. The same stimulus read 9.6% low without settling.
   * - DR-12
     - A restarted estimator measures a channel whose set corrects -90
       degrees (g = j, generation 0 after two copies) against the identity
       of the default record. A re-enabled channel was skipped by the
       passes in between.
     - rejected
     - No change. The init pass reads back every channel's live set into
       word 7, and a skipped channel can see at most one copy after its last
       read-back, which the generation shows ("Estimator", section "Kept
       set").
     - ``chirp``: a restart with g = j at generation 0, and a channel
       disabled at the chirp that copies its set, then re-enabled (measure,
       skip, predict only, measure).
   * - DR-13
     - A fabric reset while the core serves a long transfer (a state write
       that waits for the estimator to park) lets a new transfer reload the
       held registers, and the old acknowledge ends it.
     - rejected
     - No change. A state access while the estimator runs gets ERROR at
       once, the core copies the held request when it takes it, and it
       raises the acknowledge as soon as it sees the fabric reset, so the
       subordinate waits for it to fall. At 1.0 GHz no access outlasts the
       minimum reset.
     - ``reset_fabric``: table writes cut by a fabric reset while the core
       serves them, each followed at once by a read. ``history``, run with a
       4 ns core clock: history reads cut the same way, which a bridge
       without the early acknowledge fails.
   * - DR-14
     - A channel enabled again at a chirp filtered its first two samples
       with the samples held from before it was disabled, because only
       enabled samples entered the delay line. With taps 0.25, 0.5 and 0.25
       the first output took three quarters of its weight from old data.
     - medium
     - Every accepted sample enters its channel's delay line, enabled or
       not. The P1 and later stages stay idle for disabled channels.
     - ``enable``: channels 6 and 1 enabled again at a chirp with taps 64,
       128 and 64, the first two outputs checked against the filter on the
       stimulus.
   * - DR-15
     - The record's sequence tag was the dump number modulo 32, the same as
       the history slot, so a monitor that read a record in four words while
       dump d+32 overwrote it saw the same tag before and after, and took
       sums of two dumps 262 us apart.
     - medium
     - The tag is bits [9:5] of the dump number and shares the record's top
       word with the flags. The reader reads that word first and last.
       ``STATUS`` gives the whole dump number.
     - ``history``: 33 dumps, the record of dump 0 read across the overwrite
       by dump 32, tag 0 before and 1 after.
   * - DR-16
     - Release 1.1 loads a delay line only while its channel is live and
       carried an enable that came less than two rounds before its chirp to
       the next chirp. F1: ``CHAN_EN`` written in a pause between frames,
       the next frame starting with a chirp, was carried, so the channels it
       enabled lost the whole chirp. F2: the slot-0 samples of a chirp round
       could take liveness and ``ACTIVE_EN`` from ``CHAN_EN`` of two
       different cycles, which left an active channel with a count of 0.
       F3: software could not tell a carried enable from a waiting one. F4:
       one ``CHAN_EN`` write could take effect in parts. F5: a count set to
       2 by a core reset claimed lines that were undefined, as release 1.0
       used them. F6: zero fill had been rejected without cause.
     - high
     - No carry. An enable takes effect at the next chirp as before, and the
       filter takes x1 and x2 as zero below a count of two loaded samples
       (F1, F4, F6). Slot-0 liveness, the slot-0 enable and ``ACTIVE_EN``
       take ``CHAN_EN`` as held in port cycle k (F2). A core reset clears
       the counts (F5). ``ZERO_FILL`` (W1C) and revision 8'h02 of ``ID``
       show a fill, and a fill-marked sample sets its record's mixed flag
       (F3, F6).
     - ``enable``: channels 0 and 15 enabled 0 to 3 rounds before a chirp, a
       swap of 0x00FF for 0xFF00 landing 3 to 0 rounds before one, an enable
       cleared and set again, enables landing after slot 0 and slot 1 of a
       chirp round, and a chirp at round 0 of a dump (record mixed, then
       predict only). ``gaps``: ``CHAN_EN`` written in a pause, with chirps
       in the first three rounds of the next frame. ``reset_both``: both
       resets with an enable waiting, and taps 64, 128 and 64 at a chirp in
       the first round after a core reset. ``ahb``: ``ZERO_FILL`` and
       ``ID``. Release 1.1's sign-off fault ``release_1_0_rtl`` ran these on the
       release 1.0 RTL, where ``enable`` failed.
   * - DR-17
     - Release 2.0's power plan. R1: the P0 input registers, held when no
       live channel takes a sample, dropped channel 2's sample in slot 1 of
       a chirp round when ``CHAN_EN`` cleared it in k+1. It is enabled there
       from ``CHAN_EN`` as held in k but not live, so the filter took channel
       0's sample with channel 2's set. R2: a sequencer gate enabled by a
       flop of "not parked" opened one cycle after ``est_en`` rose, so the
       init pass ran a cycle late and missed a ``dump_done`` in the cycle
       after it. R3: the tree above the gates cannot fall in proportion to
       its sinks (0.49 mW at best, not 0.45), and three rows claimed
       savings at full load that no change gives. R4: the coefficient
       banks' copy enables take ``rx_chirp`` as it arrives and stay on the
       free-running clock. R5: the gap in 0.4 I + E is 0.528 mW, and a
       saving of the idle run alone does not move the partial ratio.
     - high (R1, R2), medium (R3), low (R4, R5)
     - R1: the P0 registers load when the next value of the lane's P0
       enable or of any of its shift enables is set. R2: the sequencer's
       gate enable is loaded from the next mode and the next ``est_en``, so
       it opens at the edge at which ``est_en`` rises. R3 to R5: the budget
       takes the tree at 0.49 mW as an estimate, restores the three rows
       and states the basis of the full-load cap. The budget sums to 60.6%,
       and the plan says so.
     - R1: ``enable_sweep``, whose channels 2 and 3 wait in ``CHAN_EN`` and
       are cleared by a write landing in k+1 (an RTL copy whose P0 registers
       load only for live samples fails it), and the P0 rule of ``make
       gating-check``. R2: the sequencer wake rule of ``make gating-check``,
       which the copy ``late_wake`` of ``make gating-check-fail`` fails. R3
       to R5: ``make power-units`` on the layouts with their clock trees
       (runs/, "Release 2.0").
   * - DR-18
     - Release 2.1's ECO on spare cells. R1: each new bit lives in a spare
       flop of another name that holds its complement, so a proof that pairs
       registers by name finds no partner, and the search for existing nets
       by 4,096 random patterns cannot tell the ``ID`` read term from one
       that differs only at address 0x0040. R2: the routing stage of the
       retired ECO flow ran timing repair, which adds and resizes cells when
       hold anywhere falls below zero. R3: the ECO's README described the
       retired flow. R4: the spare plan claimed that 20 gates fit two or three
       clusters and that gates tied low serve as NOR2, and substitutes used up
       the cluster's OAI21, so the status flop's next state came from a
       cluster 26 um away. R5: the interface gave no rule for bit 4 after a
       core reset, whose fill-marked first samples set it at once.
     - medium (R1, R2), low (R3 to R5)
     - R1: the sign-off command's equivalence check proves the ECO's netlist
       against the synthesized patched RTL, register by register. R2: the
       touched nets are routed alone with every other wire held, and no stage
       repairs. R3: the README was rewritten. R4: the plan gives the measured
       distances and spread, the stage counts a substitute one pitch farther
       than the cell itself, and its report gives the longest new connection.
       R5: the interface says to clear bit 4 with ``ZERO_FILL`` after a core
       reset.
     - R1: ``equiv`` and ``rtl`` of ``signoff/abeam_cal_eco.toml`` at commit 569daf2, and its
       fault ``swapped_read_select`` (address bit 2 of the read select in the
       wrong polarity), which ``equiv`` fails. R2: ``eco_splice.py --check``
       (components byte for byte) and the frozen check's ``base_layers`` with
       the goals of no cell added, removed, resized or moved. R4: the ECO's
       spare report and per-endpoint timing (runs/, "Release 2.1"). R5:
       ``fill_irq``, whose core reset is followed by fill marks that set bit 4
       again with its enable cleared, while the bench holds ``irq`` low.
   * - DR-19
     - Release 3.0's power plan. R1: an isolation enable taken from
       ``sum_load`` is one cycle early: a disabled sample right behind an
       enabled one zeroes the adder in the enabled sample's write-back cycle,
       so its slot's sums become 0 in place of S+T, and every record of round
       1,023 holds only its own term; an enable from ``term_on`` or the write
       bits zeroes the record of a channel disabled by a mid-dump chirp; a
       hold register loaded in P5 misses the write of a sample one cycle
       ahead in the same slot. R2: no design that the plan allowed met its
       correlator budget (a hold register cost 0.37 mW at full load, gates
       that zero the inputs make the result bus switch twice an add, and even
       a perfect hold leaves 0.07 and 0.06 mW a lane). R3: an enable from
       slot control, about 100 um away, reaches the correlator at 653 ps and
       loses the adder's setup at SS. R4: the hold-cell saving took an
       average cell, and the buffers came from the functional-mode repair,
       not the shift-mode one. R5: the tree step's figures were not derived
       (lanes 100 to 150 um wide, 51 gates outside the lanes, gates that open
       for every sample), and it contradicted "Clocking".
     - high (R1), medium (R2, R3), low (R4, R5)
     - R1: ``sum_loaded``, a flop of the correlator, marks the write-back
       cycle, in which the adder takes exactly release 2.1's operands, and in
       every other cycle it takes the next add's. R2: the budget follows
       runs rel20a and rel20b and the activity of release 2.1, and says that
       it misses the aim. R3: ``sum_loaded`` stands beside ``term_on``, and
       the new read mux sits ahead of the adder. R4: the plan gives the scan
       inputs' hold cells and names the repair. R5: a trial layout (run t1)
       measured the step, which is not taken.
     - R1: ``make lockstep``, release 3.0 against release 2.1 on every
       bench run with every output and every register of the changed
       modules compared in every cycle, and ``make hold-check``, the
       operand assertions of ``tests/power_hold.sv`` (also in the sign-off
       command's extra bench runs), each with the mutants of ``make
       lockstep-fail`` and ``make hold-check-fail`` that it must catch.
       R2: ``make power-units`` on runs f0 and v1 to v3 and on the release
       layout (runs/, "Release 3.0"). R3: the sign-off command's ``slack`` on
       the release layout. R4: the repair counts of the route logs of runs
       b0, f2 and the release layout. R5: run t1.
   * - DR-20
     - Release 4.0's speed grade plan. R1: the drop of 2.73% that the
       specification gives for the mesh, scaled by the clock, is 3.28%,
       over 3%. R2: the plan showed no class closing at sign-off, gave the
       slot control endpoint no fix and the strobe into the P0 load enable
       no budget. R3: the ``pn_*`` wire allowance left out the data path's
       derate, and no step kept the registers near their pins. R4: hold at
       FF on the port paths left out the derates that setup counted, and
       named neither the ``cx*`` output structure nor the ``rx*`` delay
       cell. R5: the leakage of LVT and SLVT was taken from the smallest
       cells, and the grade had no power figures. R6: scan-shift hold with
       faster cells had no repair order or count, and the new chain-end rule
       did not say that synchronizer first stages stay barred. R7: the
       interface had no section on timing, and some figures were wrong
       (32 core cycles are 6.66 ``hclk`` cycles).
     - high (R1), medium (R2 to R4), low (R5 to R7)
     - R1: measured instead of scaled, the trial layout drops 1.68% with
       the scaled SRAM estimates (the 2.73% was an earlier grid's), and
       the plan gives that figure. R2: the plan gives each class at the tree
       and on the sign-off extraction, names the reset path into
       ``u_slot.cx_first`` and gives the strobe's slack. R3, R4: the plan
       gives the measured path, its slack at SS and the hold at FF of each
       port group, names the buffer and the HB4xp67 delay cell, and the
       port registers' offsets are an own check at both corners. R5:
       ``make leakage-vt`` measures the leakage by flavour, and the power
       runs are made at 833 ps. R6: shift-mode hold repair runs after every
       setup repair, and the chain-end rule keeps the barred registers. R7:
       "Abeam-CAL interface" gains section "Timing", and the figures are
       corrected.
     - R1: the sign-off command's ``ir`` at ``abeam_cal_1g2``. R2: its
       ``slack`` and ``make slack-classes SLACK_STAGE=final`` on both grades.
       R3, R4: ``slack`` at SS and FF and ``make port-offsets``. R5: ``make
       power`` and ``make leakage-vt`` of each grade. R6: ``slack`` in
       shift at FF and ``make hold-cells``. R7: none needed.
   * - DR-21
     - The 12-channel derivative's plan. R1: the plan had no verification
       at 12 channels, and cases made for 16 channels (channel 15 and the
       masks of channels 8 to 15 in ``enable``, ``ID`` in ``ahb``) check
       nothing or the wrong value there. R2: its partial load was expected
       at 64% with no pending item of its own, and the per-round work that
       runs a third more often was left out. R3: the power basis named a
       run of the 1.2 GHz grade, and the synthesis settings were not given.
       R4: the rows of the table of cells by unit did not add up to its
       total. R5: the history addresses of slots 6 and 7 read the SRAM's
       power-up contents with OKAY, which the interface did not say. R6: the
       behaviour of ``COEF_STAGE`` for channels 12 to 15, of the read-only
       bits 12 to 15 and of the state words 96 to 127 was not in the
       interface. R7: the pause of 2S cycles, 12 at 12 channels, was not
       named. R8: ``rx_first`` out of turn can make a dump shorter than the
       estimator's pass, and a round 1,023 cut short raises no
       ``dump_done``. R9: the die-area range was 4 um2 looser than its rule,
       and the 16-channel pin span was given as 168 um for 164.8 um.
     - high (R1, R2), low (R3 to R9)
     - R1: the bench takes the design's module and its case folder from
       defines that each design file sets and reads N from ``ID``, and the
       model makes every case at 12 channels with writes to the bits of
       channels 12 to 15. R2: the plan expects 64 to 65% and lists the miss
       as the derivative's own pending item with its measured figure. R3,
       R4, R7, R8, R9: the plan names run rel40c at 1.0 GHz and the
       synthesis settings, lists every unit, the pause, the short dumps, the
       exact range and the span. R5, R6: "Abeam-CAL interface" gains section
       "Twelve channels".
     - R1: the sign-off command's bench, gatesim, coverage and mutants at
       ``abeam_cal_12ch``, and its goal ``bench_dump_cycles`` of exactly
       6,144; ``workload`` expects ``UPDATE_CYC`` 2,856, and ``ahb`` ``ID``
       ``0xCA1B030C``. R2: ``make power GRADE=abeam_cal_12ch``. R5:
       ``workload`` at 12 channels reads the records of slots 6 and 7 and
       judges only their responses, and ``history`` steps through all 8
       slots. R6: every case writes ``CHAN_EN`` and ``ZERO_FILL`` with bits
       12 to 15 set and reads them back as zero, and ``workload`` reads the
       count words of channels 12 to 15. ``ahb`` stages a set for channels
       12 to 15 while parked (OKAY, ``PENDING`` zero, channels 0 to 11
       unchanged after a chirp) and gets ERROR while the estimator runs.
       R7: ``gaps`` at 12 channels, whose 7-cycle gap after a round is a
       pause there and none at 16. R8: ``gaps`` at both channel counts, a
       dump of rounds of two samples whose round 1,023 is cut short (no
       ``dump_done``, no record for the missing slots) and a dump of 2,060
       cycles at 12 channels (2,066 at 16) that ends inside a pass, whose
       ``dump_done`` is dropped with the overrun. R3, R4, R9: ``make
       unit-cells``, none needed otherwise.
   * - DR-22
     - The four-SRAM derivative's plan. Q-1: the plan allowed the SRAMs in
       R0 or MY, and MY puts all 267 pins of an edge-column macro on its
       east side, 0.4 um from the core edge and inside its halo, where no
       route reaches them. Q-2: the macro was called two banks stacked, at
       1,376 um2, which is its Liberty area; the floorplan counts the LEF,
       1,404.5 um2, and the LEF is one bank. Q-3: the 10% derate on SRAMs
       with only a typical view was applied by a list of macro names, which
       matches no history macro of the derivative, which would then be timed
       at 5%. Q-4: the edge column's history macro was said to be reached
       past the inner column's free end, but the columns span the core's
       height, and the route is the gap of about 42 um between the inner
       column's macros, or over them on M6, carrying the read bus, address
       and controls as well as the write bus. Q-5: the straps to the history
       macros were said to carry twice a bank's current. Q-6: a fourth CI
       group had no time estimate.
     - low (Q-1 to Q-6)
     - Q-1: R0 only, in the base plan too. Q-2: the plan gives the LEF area,
       exactly twice the 256x64's, so the SRAM area and the outline are
       unchanged. Q-3: the constraints select every SRAM by query, as the
       instances whose Liberty cell is a memory, so one file serves all four
       levels. Q-4: the plan names the gap and counts about 405 nets there,
       against 416 in ``abeam_cal``'s edge channel. Q-5: the plan says that
       the density is unchanged (8 mW over 1,404.5 um2 is 4 mW over 702
       um2, and the M5 straps tie to M6 every 5.4 um) and still asks for the
       drop near each history macro. Q-6: the plan expects 2 to 4 minutes
       more, measured at the first landing.
     - Q-1: the floorplan check's orientation rule at every level, with its
       bad input ``sram_mirrored`` (``u_state`` in MY), and the sign-off
       command's ``macros`` and ``grid``. Q-2: the utilization of the floorplan
       check and of ``make utilization`` at the derivative, which count
       3,521.2 um2 of SRAMs from the LEF (53.97% in the flow's summary of the
       first routed pass). Q-3: the sign-off command's ``sdc`` check
       of the derates at ``abeam_cal_4ram``, and ``make derate-report``,
       whose timing report gives each history macro's 218.0 ps read arc at
       239.8 ps late and 196.2 ps early at SS. Q-4: ``make congestion-map``
       at placement, which counts 405 nets on the edge column's SRAMs
       against 416 and the track use in the gap and the channel. Q-5: ``make
       ir-near``, the drop at and around each history macro against
       ``abeam_cal``'s. Q-6: the time of CI at the first landing (runs,
       "Release 6.0").
