Design review
=============

The plan of ``abeam_cal`` was reviewed against the requirements before any
design work, by engineers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. The plan was then fixed. The table keeps each
finding, its fix and the test or run that covers it. Test names are the runs
of the testbench (``+test=NAME``) described in "Abeam-CAL testbench".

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
     - ``chirp`` at 16 channels. The same case at 12 channels runs in the
       model alone, since the bench cannot change ``NUM_CHANNELS``.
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
