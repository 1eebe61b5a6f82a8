Abeam-CAL integration notes
===========================

``abeam_cal`` is delivered as a hard macro with its GDS, LEF, Liberty models
at the slow and fast corners, the final netlist, the pin file and the SDC of
each mode. This note says what you must provide around it. Ports and
registers are given in "Abeam-CAL interface".

Placement and pins
------------------

The west edge abuts the front-end DSP cluster. Its 134 pins are ordered from
north to south as the DSP cluster expects: lane 0 input I, input Q, output I,
output Q, then lane 1 in the same order, MSB first within each bus, and the
six strobes at the south end. The AHB-Lite port, ``hclk``, ``hresetn`` and
``irq`` are on the north edge. ``clk``, ``rst_n``, the code outputs and the
scan ports are on the south edge, where the code injector's route starts.

Signals use M2 to M7 inside the block, within the M1 to M7 that the specification allows. The supply pins are the M8 and M9
straps of the block's mesh (VDD and VSS), at a pitch of 10.8 um, and you
connect your grid to them from M9 and above. The block's own static IR drop
is counted against the 3% budget of the specification, so your grid's drop
down to the block's pins adds to it.

Clocks
------

=========== ========== =====================================================
clock       period     notes
=========== ========== =====================================================
``clk``     1.0 ns     drive with a balanced tree; port budgets count from the
                       mean clock arrival at the block's registers
``hclk``    4.0 ns     asynchronous to ``clk``; every crossing is inside
                       the block
=========== ========== =====================================================

The port budgets of the specification are met inside the block: 400 ps input
delay on ``rx*``, 450 ps output delay on ``cx*``, 550 ps on ``pn_*`` with a
10 fF load, and 1.6 ns in and 1.8 ns out on the AHB-Lite port and ``irq``.
Inputs are assumed driven by a ``BUFx2_ASAP7_75t_R`` and outputs loaded with
4 fF except ``pn_*``.

Resets
------

Both resets are active low, may be asserted at any time and are synchronized
inside the block. Hold ``rst_n`` low for at least 32 ``clk`` cycles and
``hresetn`` for at least 4 ``hclk`` cycles, with both clocks running. Either
may be reset alone. A fabric reset does not disturb the datapath or a
register access that the core has already taken.

Bring-up
--------

A typical start from reset:

#. Write the delay table (256 words at ``TABLE``).
#. Write ``CHAN_EN`` with the channels in use, if not all.
#. Set ``CTRL.code_en`` to drive the code, then ``CTRL.corr_en`` to start the
   dumps, then ``CTRL.est_en`` to start the estimator. The estimator first
   writes a default state for every channel.
#. Set ``IRQ_ENABLE`` for the events you want.

Corrected output equals input until the estimator's first sets reach the
datapath at a chirp boundary. To change a constant of the filter, clear
``CTRL.est_en``, wait for ``STATUS.est_parked``, write the state memory, and
set ``CTRL.est_en`` again.

Test
----

The block has sixteen scan chains (``scan_in[15:0]``, ``scan_out[15:0]``),
fifteen on ``clk`` and one on ``hclk``. Tie ``scan_en``, ``test_mode`` and
``scan_in`` low in functional use. In shift mode both clocks run at 100 MHz
with ``scan_en`` and ``test_mode`` high. ``test_mode`` bypasses the reset
synchronizers so that the resets are controlled from the pins during test.
