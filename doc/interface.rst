Abeam-CAL interface
===================

This is what you see at the ports and registers of ``abeam_cal``. The
datapath and the estimator behind them are described in "Abeam-CAL
specification". N is ``NUM_CHANNELS``.

Ports
-----

The west edge is ordered from north to south as listed, MSB first within each
bus. Lane 0 takes the northern half and lane 1 the southern half, with the
strobes at the south end.

======= ==================== ===== ===== ==================================================
edge    port                 dir   clock meaning
======= ==================== ===== ===== ==================================================
west    ``rx0_i[15:0]``      in    clk   lane 0 sample, I, S.15
west    ``rx0_q[15:0]``      in    clk   lane 0 sample, Q
west    ``cx0_i[15:0]``      out   clk   lane 0 corrected sample, I
west    ``cx0_q[15:0]``      out   clk   lane 0 corrected sample, Q
west    ``rx1_i``, ``rx1_q`` in    clk   lane 1 sample
west    ``cx1_i``, ``cx1_q`` out   clk   lane 1 corrected sample
west    ``rx_valid``         in    clk   both lanes carry a sample
west    ``rx_first``         in    clk   slot 0 of a round
west    ``rx_chirp``         in    clk   first round of a chirp (only with ``rx_first``)
west    ``cx_valid``         out   clk   ``rx_valid`` delayed by the correction latency
west    ``cx_first``         out   clk   ``rx_first`` delayed
west    ``cx_chirp``         out   clk   ``rx_chirp`` delayed
north   ``hclk``             in    --    fabric clock, 250 MHz
north   ``hresetn``          in    async fabric reset, active low
north   ``ahb_hsel``         in    hclk  AHB-Lite subordinate select
north   ``ahb_haddr[15:0]``  in    hclk  byte address
north   ``ahb_htrans[1:0]``  in    hclk  transfer type
north   ``ahb_hwrite``       in    hclk  write
north   ``ahb_hsize[2:0]``   in    hclk  transfer size, only 3'b010 (word) is served
north   ``ahb_hwdata[31:0]`` in    hclk  write data
north   ``ahb_hready``       in    hclk  previous transfer done
north   ``ahb_hrdata[31:0]`` out   hclk  read data
north   ``ahb_hreadyout``    out   hclk  transfer done
north   ``ahb_hresp``        out   hclk  ERROR response
north   ``irq``              out   hclk  level interrupt
south   ``clk``              in    --    core clock, 1.0 GHz (1.2 GHz in ``abeam_cal_1g2``)
south   ``rst_n``            in    async core reset, active low
south   ``pn_chip``          out   clk   code chip of the current round
south   ``pn_strobe``        out   clk   one-cycle pulse when a chip starts
south   ``scan_en``          in    --    scan shift enable, test enable of every clock gate
south   ``test_mode``        in    --    bypasses the reset synchronizers
south   ``scan_in[15:0]``    in    clk   scan chain inputs (chain 15 on hclk)
south   ``scan_out[15:0]``   out   clk   scan chain outputs (chain 15 on hclk), low until
                                         the chains are stitched
======= ==================== ===== ===== ==================================================

In functional use, tie ``scan_en``, ``test_mode`` and ``scan_in`` low.

AHB-Lite transfers
------------------

Only word transfers (``ahb_hsize`` 3'b010) to word-aligned addresses are
served. IDLE and BUSY transfers get a zero-wait OKAY. Every other transfer
with ``ahb_hsel`` high is one of these:

* served by the core: wait states until the core has made the access, then
  OKAY, or ERROR where the table below says so;
* refused at once by the subordinate with a two-cycle ERROR: a size other
  than a word, an unaligned or unmapped address, a write to a read-only
  register or to the history window, and any transfer while the core domain
  is in reset.

An ERROR response is two cycles: ``ahb_hreadyout`` low with ``ahb_hresp``
high, then both high. A read that ends with ERROR returns zero data.

Timing
------

``abeam_cal`` runs ``clk`` at 1.0 GHz and its speed grade ``abeam_cal_1g2`` at
1.2 GHz (833 ps). Both grades run ``hclk`` at 250 MHz and shift the scan
chains at 100 MHz, and both meet the same port budgets. Input and output
delays count from the mean clock arrival at the block's registers, with
inputs driven by a ``BUFx2_ASAP7_75t_R``:

================= ====== ====== =========== ==================================
ports             clock  load   input delay output delay, min to max
================= ====== ====== =========== ==================================
``rx*``           clk    --     0 to 400 ps --
``cx*``           clk    4 fF   --          0 to 450 ps
``pn_*``          clk    10 fF  --          0 to 550 ps
``ahb_*``         hclk   4 fF   0 to 1.6 ns 0 to 1.8 ns
``irq``           hclk   4 fF   --          0 to 1.8 ns
================= ====== ====== =========== ==================================

The block's own share of a ``clk`` port path is the period less the delay
outside, for example 283 ps from a ``pn_*`` register to its pin at 1.2 GHz.

Memory map
----------

============== ============== ===== =======================================================
address        name           type  content
============== ============== ===== =======================================================
0x0000         ``ID``         RO    ``{16'hCA1B, 8'h03, N[7:0]}``, bits [15:8] the revision of the map
0x0004         ``CTRL``       RW    [0] code_en, [1] corr_en, [2] est_en
0x0008         ``CHAN_EN``    RW    [N-1:0] channel enables, taken at the next chirp
0x000C         ``CODE_LAG``   RW    [7:0] prompt lag in rounds
0x0010         ``STATUS``     RO    [0] est_busy, [1] est_parked, [17:8] number of the last dump that raised ``dump_done``
0x0014         ``ACTIVE_EN``  RO    [N-1:0] channel enables in force
0x0018         ``IRQ_STATUS`` W1C   [0] dump_done, [1] update_done, [2] overrun, [3] clamp, [4] zero_fill
0x001C         ``IRQ_ENABLE`` RW    [4:0] enables of the bits of ``IRQ_STATUS``
0x0020         ``UPDATE_CYC`` RO    [15:0] longest cycles from a dump's end to its last staged set
0x0024         ``MEAS_COUNT`` RO    [15:0] measurement updates since the init pass started
0x0028         ``PRED_COUNT`` RO    [15:0] predict-only updates since the init pass started
0x002C         ``COEF_SET0``  RW    set bits [31:0] for manual staging
0x0030         ``COEF_SET1``  RW    [29:0] set bits [61:32] for manual staging
0x0034         ``COEF_STAGE`` WO    [3:0] channel; a write stages ``COEF_SET1:COEF_SET0``, a read ends with OKAY and returns zero
0x0038         ``PENDING``    RO    [N-1:0] pending bits
0x003C         ``GENERATION`` RO    [N-1:0] generation bits
0x0040         ``ZERO_FILL``  W1C   [N-1:0] channels that had a sample filtered with zeros in place of x1 or x2
0x1000-0x13FC  ``TABLE``      RW    delay table, word i at 0x1000 + 4i
0x2000-0x23FC  ``STATE``      RW    state memory, word w bits [31:0] at 0x2000 + 8w, [63:32] at +4
0x4000-0x5FFC  ``HISTORY``    RO    history bank b, address a: 0x4000 + 0x800b + 8a, [63:32] at +4
============== ============== ===== =======================================================

Reset values: ``CTRL`` 0, ``CHAN_EN`` and ``ACTIVE_EN`` all ones in [N-1:0],
``CODE_LAG`` 0, ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``ZERO_FILL`` 0, ``COEF_SET0`` and
``COEF_SET1`` 0, counters 0. Unused bits read as zero and ignore writes.
``STATUS`` bit 1 is high when ``est_en`` is low and the estimator is idle.
``UPDATE_CYC``, ``MEAS_COUNT`` and ``PRED_COUNT`` restart from zero when the
init pass starts. ``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not
zero, after the synchronizer into ``hclk``.

``ZERO_FILL`` bit c is set by every sample of an enabled channel c that the
filter takes with a zero in place of x1 or x2. That happens when an enable
reaches the core less than two rounds before the chirp that takes it, and to
the first two samples of every channel after a core reset ("Abeam-CAL
specification", section "Fractional-delay filter"). Clear it after a core
reset, and read it after the chirp that takes an enable.

``IRQ_STATUS`` bit 4 (zero_fill) is set in each cycle in which a fill-marked
sample sets a ``ZERO_FILL`` bit, on the same ``clk`` edge, whichever channel
it is and whether or not that bit was already set. A fill-marked sample of
port cycle k sets both at the end of cycle k+2, its stage P1 ("Abeam-CAL
specification", section "Datapath"). A write of 1 to bit 4
clears it, and in a cycle that has both the fill mark wins, as for bits 0 to
3. ``IRQ_ENABLE`` bit 4 puts it onto ``irq``. A write to ``ZERO_FILL`` does
not change ``IRQ_STATUS``. Both bits clear on the core reset, as the other
interrupt bits do, and the fabric reset alone changes neither. The first two
samples of every enabled channel after a core reset are fill-marked, so bit 4
is set again within a few cycles of the first round. After a core reset,
clear bit 4 together with ``ZERO_FILL`` before you enable it.

The map has changed with the releases:

======= ======== ================================================================
release revision change
======= ======== ================================================================
1.0     8'h01    first map; a transfer to 0x0040 gets ERROR, as any unmapped address
1.1     8'h02    ``ZERO_FILL`` added
2.0     8'h02    no change to the map
2.1     8'h03    ``IRQ_STATUS`` bit 4 and ``IRQ_ENABLE`` bit 4 added
======= ======== ================================================================

Release 2.1's function is made by a metal-only ECO on a base layout whose
function is release 2.0's, so the base layout reads revision 8'h02 and has
no bit 4 in either register.

The history, the table and the state memory are SRAMs without reset. Their
contents survive both resets.

Twelve channels
~~~~~~~~~~~~~~~

The derivative ``abeam_cal_12ch`` has this map at N = 12. ``ID`` reads
``0xCA1B030C``. Bits [15:12] of ``CHAN_EN`` and ``ZERO_FILL`` read as zero
and ignore writes, and the same bits of ``ACTIVE_EN``, ``PENDING`` and
``GENERATION`` read as zero (a write to these read-only registers gets ERROR
at any N). A ``COEF_STAGE`` write for channel 12 to 15 ends with OKAY while
the estimator is parked and stages nothing, and with ERROR otherwise, as for
any channel. The state words of channels 12 to 15 (words 96 to 127) and the
table keep their size. The estimator never reads or writes those state words,
and its init pass writes only the words of channels 0 to 11, so they hold what
AHB last wrote, or the SRAM's power-up contents. In each history bank the
addresses of slots 6 and 7 (``{q, s}`` with s of 6 or 7, 64 words a bank) are
never written. A read there ends with OKAY and returns the SRAM's power-up
contents, whose tag can be any value, so the check of word 3 in "Reading a
record" does not show it: read only the records of channels 0 to 11.

Where requests meet
-------------------

====================================== ==================================================================
requests that meet                     outcome
====================================== ==================================================================
dump write and estimator read, a bank  the dump write goes first, the read waits for the next free cycle
dump write and AHB read, a bank        the dump write goes first, then the estimator, then AHB
dump write during a record read        read word 3 first and last, see "Reading a record"
estimator and AHB, delay table         the estimator goes first, the AHB access waits
estimator and AHB, state memory        AHB gets ERROR unless ``STATUS.est_parked`` is high
hardware event and ``IRQ_STATUS`` W1C  in one cycle the event wins, the bit stays set
fill mark and ``IRQ_STATUS`` W1C       in one cycle the fill mark wins, bit 4 stays set
fill mark and ``ZERO_FILL`` W1C        in one cycle the fill mark wins, the bit stays set
``COEF_STAGE`` while not parked        ERROR, nothing is staged
shadow write at the chirp copy edge    the copy takes the old shadow, the new set stays pending
``CHAN_EN`` write                      takes effect at the next chirp boundary, in every unit at once
``CTRL.est_en`` cleared during a pass  the channel in progress finishes, then the estimator parks
two AHB transfers                      served in order, one at a time
====================================== ==================================================================

An AHB write to half of a state word is a read-modify-write of the 64-bit
word inside the core, so the other half is kept.

Reading a record
----------------

``STATUS`` [17:8] holds the number d of the last dump that raised
``dump_done``, whose records were all written, modulo 1,024. It reads 0 before
the first dump as well. Its bits [12:8] are the dump's slot in the history and
bits [17:13] the tag that its records carry. The record of channel c (lane l =
c mod 2, slot s = c / 2) in slot q has four words:

====== ========================================== ==========================
word   address                                    content
====== ========================================== ==========================
0      0x4000 + 0x1000 l + 8 {q, s}               record bits [31:0]
1      word 0 + 4                                 record bits [63:32]
2      0x4000 + 0x1000 l + 0x800 + 8 {q, s}       record bits [95:64]
3      word 2 + 4                                 bits [127:96], flags and tag
====== ========================================== ==========================

A dump writes each record in one cycle, but a reader over AHB needs four
transfers, and the record can be overwritten between them by the dump 32
dumps later. Read word 3 first and last. If its tag changed, the record was
overwritten during the read and must be read again.

Resets
------

Both resets are active low and may change at any time. Each passes through
its own synchronizer of two flops, so the logic behind it sees the reset
asserted and released on the second rising edge of its clock after the port
changes. The minimum lengths make every synchronizer on the other side see the
reset: ``rst_n`` must stay low for at least 32 ``clk`` cycles and ``hresetn``
for at least 4 ``hclk`` cycles, with both clocks running.

Core reset alone
~~~~~~~~~~~~~~~~

Let ``rst_n`` fall after edge E0 of ``clk`` and before E1. Samples presented
for E1 and E2 are still taken into the pipeline, and at E3 the reset acts:
every control register takes its reset value, the valid pipeline is cleared,
so every sample still in it is lost, and the ``cx*`` port registers are
cleared. From the cycle after E3, ``cx_valid``, ``cx_first``, ``cx_chirp`` and
the ``cx*`` data are low, ``pn_chip`` and ``pn_strobe`` are low, the estimator
is parked, and the active sets hold the identity. No sample is accepted while
the reset acts.

Let ``rst_n`` rise after edge R0 and before R1. The reset acts for the last
time at R2, and the sample presented for R3 is the first one accepted.

The subordinate's synchronizer takes the synchronized core reset, so from the
second rising edge of ``hclk`` after E2 every new transfer, and every transfer
still waiting for the core, gets ERROR (a write in it may or may not have been
made, and none is made after the edge at which the reset acts). AHB transfers
whose address phase falls within four ``hclk`` cycles after ``rst_n`` rises
may still get ERROR, and later ones are served.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``ahb_hreadyout`` follows the ``hresetn`` pin itself and is high from the
moment the pin falls. The logic behind the port is reset two ``hclk`` edges
later, and from then on ``ahb_hresp``, the read data and ``irq`` are low as
well. The core keeps running and sees no new request. A transfer that the
core has already taken is completed by the core (a write takes effect, read
data is dropped), because the held address and data have no reset. A write
whose address phase is sampled in the cycle in which ``hresetn`` falls may or
may not be made.

After ``hresetn`` rises, ``ahb_hreadyout`` stays low until the synchronized
reset has released, which is at the second rising edge of ``hclk``, so an
address phase in those cycles is stalled and not lost. The subordinate then
holds a new transfer that the core serves in wait states until it sees the
acknowledge of the old one low, and serves it normally. A transfer that the
subordinate refuses gets its ERROR at once. A transfer in the first cycle
after the release is therefore served, with more wait states.

Both resets
~~~~~~~~~~~

With both resets low together, each side resets as above. Released in either
order, the block serves transfers once both are released and the
synchronizers have passed the release.
