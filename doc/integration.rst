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

Pause the sample stream only between rounds. After a pause of a round or
more, and after a core reset, the block leaves the next ``CODE_LAG`` + 2
rounds out of the dumps, because their samples carry the chip that was held
during the pause. A dump that spans a pause takes those rounds longer.

A safety monitor that reads a history record over AHB reads its top word,
which holds the flags and the tag, first and last, and reads the record again
if the tag changed (see "Abeam-CAL interface", section "Reading a record").

Test
----

The block has sixteen scan chains (``scan_in[15:0]``, ``scan_out[15:0]``),
fifteen on ``clk`` and one on ``hclk``. Tie ``scan_en``, ``test_mode`` and
``scan_in`` low in functional use. In shift mode both clocks run at 100 MHz
with ``scan_en`` and ``test_mode`` high. ``test_mode`` bypasses the reset
synchronizers so that the resets are controlled from the pins during test.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/flow/channels16/views/`` in about half a minute. A target fails when
its file is missing or empty.

========================== ===================================================
file                       content
========================== ===================================================
``abeam_cal.lef``          abstract of the block: signal pins on M4 (west
                           edge) and M5 (north and south edges), ``VDD`` and
                           ``VSS`` on the M8 and M9 straps, M1 to M7
                           obstructed over the whole block
``abeam_cal_pins.txt``     every signal pin with its direction, edge, layer
                           and centre, the west edge first from north to south
``abeam_cal_SS.lib``,      timing models at SS (0.63 V, 100 C) and FF
``abeam_cal_FF.lib``       (0.77 V, 0 C), in mode ``func`` with the clock tree
                           propagated
``abeam_cal_SS.spef``,     parasitics of the routed signal nets
``abeam_cal_FF.spef``
``abeam_cal_func.sdc``,    constraints of each mode as the timer holds them on
``abeam_cal_shift.sdc``    the final layout, with the reference pins of the
                           port budgets resolved
``abeam_cal.v``,           final netlist without and with the supply
``abeam_cal_pg.v``         connections, without fill and tap cells
========================== ===================================================

The LEF abstract is read back when it is written, and each pin's edge and
layer must match the pin file. The supply pins must lie on M8 and M9 and no
obstruction may reach above M7. Above M7 the block holds only its supply
straps, so the abstract leaves M8 and M9 open between them.

Each timing model is written in a session of its own, with only that
corner's libraries and the parasitics of its SPEF file loaded, and is then
read back in a fresh session. Its clock-to-output arc from ``clk`` to
``cx_valid`` must be faster at FF than at SS, or the target fails.

The models are written without input drivers, so your timer adds the delay
of the cell that drives each pin. The SDC views keep ``BUFx2_ASAP7_75t_R`` on
every input, as the block was signed off, and name no library for it, so they
read at either corner. Note that the hold margin of the AHB-Lite write data
depends on that driver. At FF with an ideal driver, ``ahb_hwdata[31]`` misses
hold by 3.9 ps at zero input delay, and behind the buffer it holds with
5.2 ps to spare.

The models leave out the exceptions that name an end point (``-to`` and
``-through``). In this block they end at its own registers, except the
2.8 ns bound from ``hresetn`` to ``ahb_hreadyout``, ``ahb_hresp``,
``ahb_hrdata`` and ``irq``, which you must keep in your constraints. It is in
the SDC views.

The ASAP7 platform has one RC model, so the two SPEF files hold the same
parasitics and the corners differ in the cells alone.
