Abeam-CAL integration notes
===========================

``abeam_cal`` is delivered as a hard macro with its GDS, LEF, Liberty models
at the slow and fast corners, the parasitics, the final netlists, the pin file,
the SDC of each mode and its power reports. This note says what you must
provide around it and how far the views have been read back. Ports and
registers are given in "Abeam-CAL interface". Section "Release 6.2" gives
the figures of the present layouts of all four levels. The other sections'
figures come from the layout of release 1.0 (commit d2b65f9, flow run
``channels16``) and the read-back of its views, except where the sections
"Release 4.0 and the 1.2 GHz grade", "Release 3.0", "Release 2.1" and
"Release 2.0" give later releases', and sections "The 12-channel derivative"
and "The four-SRAM derivative" give the derivatives'.

Placement and pins
------------------

The west edge abuts the front-end DSP cluster. Its 134 pins are ordered from
north to south as the DSP cluster expects: lane 0 input I, input Q, output I,
output Q, then lane 1 in the same order, MSB first within each bus, and the
six strobes at the south end. The AHB-Lite port, ``hclk``, ``hresetn`` and
``irq`` are on the north edge (93 pins). ``clk``, ``rst_n``, the code outputs
and the scan ports are on the south edge (38 pins), where the code injector's
route starts. The east edge has no pins. Signal pins are on M4 (west) and M5
(north and south).

Signals use M2 to M7 inside the block, within the M1 to M7 that the
specification allows, and the LEF obstructs M1 to M7 over the whole block.

Supply
------

The supply pins ``VDD`` and ``VSS`` are the M8 and M9 straps of the block's
mesh, 1.6 um wide at a pitch of 10.8 um (27 shapes of ``VDD`` and 28 of
``VSS`` in the LEF). Connect your grid to them from M9 and above.
Above M7 the block holds only these straps, so M8 and M9 are open between
them.

The static IR drop inside the block, 2.54% of the supply on ``VSS`` at the
state SRAM, is counted against the 3% budget of the specification, so your
grid's drop down to the block's pins adds to it. The SRAMs have no power view,
so the drop analysis draws a fixed power from each of them
(``signoff/abeam_cal.limits.toml``):

=================== ===== ==============================
SRAM                power instances
=================== ===== ==============================
``fakeram_256x64``  4 mW  ``u_hist0`` to ``u_hist3``
``fakeram7_128x64`` 3 mW  ``u_state``
``fakeram7_256x32`` 2 mW  ``u_table``
=================== ===== ==============================

If your SRAMs draw more, run the drop analysis again with their figures.

Clocks
------

=========== ========== ======= ================================================
clock       period     pin     notes
=========== ========== ======= ================================================
``clk``     1.0 ns     south   drive with a balanced tree
``hclk``    4.0 ns     north   asynchronous to ``clk``
=========== ========== ======= ================================================

The port budgets of the specification are met inside the block: 400 ps input
delay on ``rx*``, 450 ps output delay on ``cx*``, 550 ps on ``pn_*`` with a
10 fF load, and 1.6 ns in and 1.8 ns out on the AHB-Lite port and ``irq``.
Inputs are assumed driven by a ``BUFx2_ASAP7_75t_R`` and outputs loaded with
4 fF except ``pn_*``. The budgets count from the mean clock arrival at the
block's registers, which the SDC views name as one register's clock pin. Its
arrival after the clock pin is the insertion delay that your tree must
balance against:

===== ====== ======================== ============ ============ ==============
clock corner reference register       early (ps)   late (ps)    registers and
                                                                SRAMs (ps)
===== ====== ======================== ============ ============ ==============
clk   SS     ``u_pn.history[106]``    274.9        320.3        184.0 to 349.8
clk   FF     ``u_pn.history[106]``    155.0        178.8        105.3 to 198.0
hclk  SS     ``u_ahb.hwdata_held[0]`` 116.6        138.3        113.8 to 138.9
hclk  FF     ``u_ahb.hwdata_held[0]`` 61.5         72.2         59.4 to 73.5
===== ====== ======================== ============ ============ ==============

The figures are from the netlist with the SPEF and SDC views, early
and late with the 5% derates, and the last column spans the earliest to the
latest clock pin of a register or SRAM.

Time the models with propagated clocks, and count the budgets from the
reference register's arrival as above. With an ideal clock a timer takes the
block's insertion from the models' clock tree path tables instead, early for
one edge and late for the other, which is not where the budgets count from.

Clock-domain crossings
----------------------

Every crossing between ``clk`` and ``hclk`` is inside the block, so you need
no constraint between the clocks other than declaring them asynchronous:

* each reset pin into its own domain's two-flop synchronizer, and each
  synchronized reset into the other domain's handshake;
* the four-phase request and acknowledge of the AHB bridge, each through two
  flops;
* the held AHB request and the held response, which load only while the
  handshake keeps them stable;
* the level interrupt into ``hclk``, through two flops and a register.

The constraints bound these paths to one core cycle (1000 ps,
``set_max_delay -ignore_clock_latency``) and leave them without hold checks.

Resets
------

Both resets are active low, may be asserted at any time and are synchronized
inside the block. Hold ``rst_n`` low for at least 32 ``clk`` cycles and
``hresetn`` for at least 4 ``hclk`` cycles, with both clocks running. Either
may be reset alone. A fabric reset does not disturb the datapath or a
register access that the core has already taken. ``ahb_hreadyout`` follows
the ``hresetn`` pin through logic, and you must keep the 2.8 ns bound from
``hresetn`` to ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata`` and ``irq``
in your constraints. The models carry the path to ``ahb_hreadyout`` as a
combinational arc, with 884.4 ps (SS) and 945.1 ps (FF) of slack to that
bound after the 1.8 ns output budget.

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

The block has sixteen scan chains (``scan_in[15:0]``, ``scan_out[15:0]``).
Chains 0 to 14 are on ``clk`` with 769 or 770 flops each, and chain 15 is on
``hclk`` with 110. Each scan flop passes its inverted output on, so
a chain of odd length inverts.

========== =============== ============ ========================================
mode       ``scan_en``,    clocks       scan port budgets
           ``test_mode``
========== =============== ============ ========================================
``func``   low             1.0 and      400 ps in and 550 ps out, on each
                           4.0 ns       chain's clock
``shift``  high            10 ns both   4 ns in and out
========== =============== ============ ========================================

In functional use tie ``scan_en``, ``test_mode`` and ``scan_in`` low. In shift
mode ``test_mode`` bypasses the reset synchronizers, so the resets are
controlled from the pins, and ``scan_en`` opens every clock gate.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/flow/channels16/views/`` and reads each of them back. ``make layout``
writes the GDS and ``make signoff`` the power reports. The LEF, the Liberty
models, the pin file and the SDC views of each level are also committed in
``views/`` of the repository, one folder a level, and the sign-off command
compares them with the ones just built. The netlists, the SPEF and the GDS are
built only, since the repository holds no netlists, parasitics or layouts.

===================== ======================================= ======= ======== =================================
view                  file in ``build/``                      target  corner,  rests on
                                                                      mode
===================== ======================================= ======= ======== =================================
GDS                   ``flow/channels16/final.gds``           layout  --       the kit's cell layouts; the SRAMs
                                                                               are empty cells for you to fill
LEF abstract          ``flow/channels16/views/abeam_cal.lef`` views   --
pin file              ``.../views/abeam_cal_pins.txt``        views   --
netlist               ``.../views/abeam_cal.v``               views   --       no fill and tap cells
netlist with supplies ``.../views/abeam_cal_pg.v``            views   --       no fill and tap cells
Liberty model         ``.../views/abeam_cal_SS.lib``          views   SS, func SS cells (0.63 V, 100 C), typical
                                                                               SRAM views with 10% derates
Liberty model         ``.../views/abeam_cal_FF.lib``          views   FF, func FF cells (0.77 V, 0 C), typical
                                                                               SRAM views with 10% derates
SPEF                  ``.../views/abeam_cal_SS.spef``,        views   SS, FF   the kit's one RC model, so both
                      ``.../views/abeam_cal_FF.spef``                          hold the same parasitics
SDC                   ``.../views/abeam_cal_func.sdc``        views   func
SDC                   ``.../views/abeam_cal_shift.sdc``       views   shift
power, full load      ``own/channels16/power/workload.rpt``   signoff TT, func activity ``workload.vcd``
power, partial load   ``own/channels16/power/partial.rpt``    signoff TT, func activity ``partial.vcd``
power, idle           ``own/channels16/power/idle.rpt``       signoff TT, func activity ``idle.vcd``
===================== ======================================= ======= ======== =================================

The power reports count the standard cells at TT with the sign-off command's
TT parasitics and the activity of a bench run on the netlist. They list the
SRAMs (16.9 mW at full load) but leave them out of the totals, and
every SRAM figure, in timing and power, rests on the kit's typical-only SRAM
views, so it is an estimate.

The models are written without input drivers, so your timer adds the delay of
the cell that drives each pin, and the hold margins at the inputs depend on
it. The SDC views keep ``BUFx2_ASAP7_75t_R`` on every input, clocks included,
as the block was signed off, and name no library for it, so they read at
either corner. The models leave out the exceptions that name an end point
(``-to`` and ``-through``), which end at the block's own registers except the
reset bound above. ``ahb_htrans[0]`` is not read, since NONSEQ and SEQ
transfers are served alike, so it has no arc.

Read-backs
----------

Each view is read back as the top will use it, each corner in a session of
its own, and ``make views`` fails on a mismatch or on a view that does not
read. ``make views-checks-fail`` runs each read-back on bad inputs derived
from the good views and passes only if each fails with its own message.

================ ==============================================================
read-back        what must agree
================ ==============================================================
pins             the LEF with the kit's technology LEF and each model: pin
                 names, directions, edges, layers and order against the pin
                 file and the port table of "Abeam-CAL interface", supply pins
                 on M8 and M9, obstructions up to M7, and the SIZE against the
                 die of the final DEF
netlist          the netlist linked with the kit's cells and the SRAM views at
                 each corner, with no unresolved cell and the LEF's ports; the
                 SPEF of the corner on every driver with a load; the SDC view
                 of each mode read without warnings, with the clocks, budgets,
                 drivers, loads, case values, derates and port exceptions of
                 the constraints
models           every port's arcs on the clock that the interface gives it,
                 and every budget of the constraints met on the model, counted
                 from the reference register's arrival in the netlist
GDS              one top cell ``abeam_cal`` of the LEF's size, every layer in
                 the kit's layer map, M1 to M9 drawn, and a pin shape and
                 label for each LEF pin
================ ==============================================================

On release 1.0 every read-back passed. The thinnest budget on the models is
hold at FF: 8.1 ps at ``ahb_hwdata``, 9.1 ps at ``scan_in`` and 9.6 ps at
``rx0_i``, behind ``BUFx2_ASAP7_75t_R`` drivers. At the same budgets the
models show up to 16.4 ps more setup slack and 15.6 ps more hold slack than
the netlist with its SPEF at SS, and 8.5 and 8.3 ps at FF, all at
``scan_out[3]``. Keep that margin, or time the netlist where hold is thin.
The GDS holds 44 layers, all in the kit's map. The GDS read-back of 8c4e0df
had found two boxes on layer 31/0, the placement blockages of the SRAM pin
channels, and the GDS step now leaves placement blockages out.

Release 6.3
-----------

Release 6.3 (commit 715e64e, run rel63) lays each level out again with a
new clock tree step, from release 6.2's RTL. Take each level's views from its
own flow run, as before. For the SoC:

* Ports, pins, outlines, clocks, port budgets, the register map, ``ID``, the
  latency, the estimator's timing and the function at every port are release
  6.2's, and so are the LEFs and pin files, byte for byte.
* Every port register of every level is within 10 ps of its level's mean
  clock arrival at SS and FF again, lane 1's ``cx1_*`` registers of
  ``abeam_cal`` among them, so the port budgets hold from the mean arrival.
* The clock tree of ``abeam_cal`` and ``abeam_cal_4ram`` is built to 70 ps of
  slew at SS, and the block's insertion delay grew with it: the reference
  register's late arrival at SS is 356.0 ps at ``abeam_cal`` and 400.1 ps at
  ``abeam_cal_4ram``, against 327.3 and 322.7 ps in release 6.2. Balance the
  block's clock pin to the figures below.

These are the figures of the new views, from the read-back of each level's
views:

================================= ============== ============== ============== ==============
item                              ``abeam_cal``  ``abeam_cal_`` ``abeam_cal_`` ``abeam_cal_``
                                                 ``1g2``        ``12ch``       ``4ram``
================================= ============== ============== ============== ==============
``clk`` to ``cx_valid``, SS       513.5 /        565.2 /        534.5 /        627.4 /
(late / early)                    484.3 ps       529.2 ps       500.0 ps       595.8 ps
``clk`` to ``cx_valid``, FF       275.0 /        295.3 /        279.1 /        338.8 /
(late / early)                    261.6 ps       281.3 ps       264.4 ps       325.2 ps
``clk`` at the reference          305.8 /        290.0 /        289.6 /        340.2 /
register, SS (early / late)       356.0 ps       338.8 ps       338.0 ps       400.1 ps
``clk`` at the reference          171.9 /        158.7 /        157.6 /        202.8 /
register, FF (early / late)       198.9 ps       183.4 ps       182.1 ps       237.3 ps
``clk`` at every register and     138.0 to       210.7 to       196.0 to       163.9 to
SRAM, SS                          388.5 ps       383.3 ps       360.8 ps       433.9 ps
``hclk`` at the reference         150.2 /        153.1 /        137.5 /        135.9 /
register, SS (early / late)       171.3 ps       178.3 ps       156.7 ps       157.6 ps
port registers from the mean      5.6 / 5.1 ps   6.8 / 5.7 ps   7.6 / 8.0 ps   8.7 / 6.8 ps
arrival, SS / FF
model above netlist, setup /      13.0 /         14.6 /         16.1 /         14.7 /
hold slack at SS                  11.8 ps        12.6 ps        14.9 ps        13.8 ps
full, partial and idle power      13.271,        16.287,        12.849,        13.242,
at TT (mW)                        8.467, 1.282   10.382, 1.493  8.270, 1.193   8.432, 1.140
static drop, worst rail           1.42%          1.68%          1.32%          1.60%
cells, placed                     48,707         49,978         45,056         48,291
================================= ============== ============== ============== ==============

The reference registers are ``u_lane1.u_corr.flags_b[0]`` at ``abeam_cal``,
``u_lane1.u_filter.filtered_i[3]`` at ``abeam_cal_1g2``,
``u_cal.u_history.u_hist3.rdata[17]`` at ``abeam_cal_12ch`` and
``u_cal.u_csr.chan_en[0]`` at ``abeam_cal_4ram``, each the register nearest
its level's mean arrival. The models show more slack than the netlists at
most by the figures above, at a scan or ``cx`` output, so keep that margin or
time the netlist where a budget is thin. All nine read-backs of each level's
views passed, and each failed on its bad inputs in the release run.

Release 6.2
-----------

Release 6.2 (commit ece59b8, run rel62) mends two function defects of
release 6.1 at every level and lays each level out again from synthesis.
Take each level's views from its own flow run, as before. For the SoC:

* Ports, pins, outlines, clocks, port budgets, the register map, ``ID``,
  the latency and the estimator's timing are release 6.1's at every level,
  and so are the LEFs and pin files, byte for byte.
* Records differ only where release 6.1 was wrong. A record also reads mixed
  when the channel's set was copied after the estimator last kept it (word 7)
  and up to the channel's first sample of the dump, so the estimator predicts
  only from such a dump ("Abeam-CAL specification", section "Generation and
  enable of a sample"). Records of dumps while the estimator is parked are
  unchanged. Software that reads records needs no change.
* From any power-up state, the register block's control registers take their
  reset values at E3 and the estimator is parked from the cycle after it
  ("Abeam-CAL interface", section "Core reset alone"), no longer one edge
  later.

The Liberty models, SDC views, netlists and parasitics change with the
layouts. These are their figures, from the read-back of each level's views:

================================= ============== ============== ============== ==============
item                              ``abeam_cal``  ``abeam_cal_`` ``abeam_cal_`` ``abeam_cal_``
                                                 ``1g2``        ``12ch``       ``4ram``
================================= ============== ============== ============== ==============
``clk`` to ``cx_valid``, SS       507.2 /        533.5 /        549.6 /        484.4 /
(late / early)                    481.9 ps       494.1 ps       515.1 ps       459.9 ps
``clk`` to ``cx_valid``, FF       268.2 /        278.5 /        284.3 /        259.0 /
(late / early)                    258.1 ps       265.1 ps       270.0 ps       249.1 ps
``clk`` at the reference          282.4 /        294.6 /        289.8 /        277.5 /
register, SS (early / late)       327.3 ps       344.4 ps       337.8 ps       322.7 ps
``clk`` at the reference          160.4 /        161.5 /        157.7 /        155.9 /
register, FF (early / late)       184.2 ps       187.0 ps       182.0 ps       179.5 ps
``clk`` at every register and     232.7 to       210.5 to       196.1 to       238.3 to
SRAM, SS                          356.8 ps       378.6 ps       355.2 ps       373.9 ps
``hclk`` at the reference         153.7 /        153.0 /        136.6 /        139.4 /
register, SS (early / late)       178.9 ps       178.2 ps       155.8 ps       163.6 ps
port registers from the mean      24.2 / 6.9 ps  8.0 / 7.1 ps   9.8 / 8.4 ps   6.7 / 8.0 ps
arrival, SS / FF
model above netlist, setup /      16.6 /         14.5 /         15.3 /         16.6 /
hold slack at SS                  15.8 ps        13.1 ps        14.1 ps        15.7 ps
full, partial and idle power      13.587,        16.395,        12.861,        13.549,
at TT (mW)                        8.721, 1.411   10.482, 1.584  8.278, 1.223   8.715, 1.387
static drop, worst rail           1.42%          1.68%          1.32%          1.60%
cells, placed                     48,403         50,051         44,921         47,664
================================= ============== ============== ============== ==============

The reference registers are ``u_cw_manual.out_data[10]`` at ``abeam_cal``,
``u_lane1.u_coef.gen_channel[5].active_set[0]`` at ``abeam_cal_1g2``,
``u_cal.u_history.u_hist3.rdata[15]`` at ``abeam_cal_12ch`` and
``u_cal.u_lane0.u_corr.gen_channel[7].sum_state[101]`` at
``abeam_cal_4ram``, each the register nearest its level's mean arrival.
At ``abeam_cal`` the 32 ``cx1_*`` registers arrive 24.2 ps after the mean at
SS, over the 10 ps that release 6.1 kept; release 6.3 brings them within
10 ps again. The models show more slack than the netlists at most by the figures
above, at a scan, ``pn_chip`` or ``cx`` output, so keep that margin or time
the netlist where a budget is thin. All nine read-backs of each level's views
passed, and each failed on its bad inputs in the release run.

Release 6.1
-----------

Release 6.1 (commit 97d0c72, run rel61) mends four function defects of
release 6.0 at every level and lays each level out again from synthesis.
Take each level's views from its own flow run, as before. For the SoC:

* Ports, pins, outlines, clocks, port budgets, the register map, ``ID``,
  the latency and the estimator's timing are release 6.0's at every level,
  and so are the LEFs and pin files, byte for byte.
* Records differ only where release 6.0 was wrong. A channel that a short
  round 0 left out starts its sums and flags with its first counted sample
  of the dump, and a record reads mixed after any copy of the channel's set
  between its first and last sample of the dump, so the estimator predicts
  only from such a dump ("Abeam-CAL specification", section "Correlator and
  records"). Software that reads records needs no change.
* From any power-up state, the ``cx*`` data and every gated register with a
  reset take their reset values at E3 ("Abeam-CAL interface", section "Core
  reset alone"), and no longer one edge later.
* Each scan chain starts with a delay cell (``HB4xp67_ASAP7_75t_R``) behind
  its scan input buffer, which keeps hold at ``scan_in`` at FF. Take the
  chain order from each run's ``scan_chains.tsv``.

The Liberty models, SDC views, netlists and parasitics change with the
layouts. These are their figures, from the read-back of each level's views:

================================= ============== ============== ============== ==============
item                              ``abeam_cal``  ``abeam_cal_`` ``abeam_cal_`` ``abeam_cal_``
                                                 ``1g2``        ``12ch``       ``4ram``
================================= ============== ============== ============== ==============
``clk`` to ``cx_valid``, SS       568.0 /        560.6 /        495.6 /        501.9 /
(late / early)                    539.3 ps       529.7 ps       469.8 ps       481.1 ps
``clk`` to ``cx_valid``, FF       302.8 /        289.0 /        266.5 /        261.6 /
(late / early)                    289.7 ps       277.6 ps       255.7 ps       252.0 ps
``clk`` at the reference          273.7 /        283.9 /        266.2 /        306.2 /
register, SS (early / late)       318.6 ps       330.4 ps       310.4 ps       355.2 ps
``clk`` at the reference          149.4 /        163.1 /        149.5 /        168.3 /
register, FF (early / late)       172.2 ps       187.9 ps       172.8 ps       193.8 ps
``clk`` at every register and     179.0 to       237.7 to       211.2 to       202.6 to
SRAM, SS                          360.9 ps       366.7 ps       330.1 ps       378.4 ps
``hclk`` at the reference         124.9 /        140.8 /        160.1 /        121.4 /
register, SS (early / late)       144.6 ps       163.9 ps       186.1 ps       148.0 ps
port registers from the mean      7.2 / 9.3 ps   7.4 / 7.1 ps   8.3 / 6.3 ps   5.8 / 6.7 ps
arrival, SS / FF
model above netlist, setup /      17.5 /         15.3 /         16.2 /         19.2 /
hold slack at SS                  16.3 ps        13.9 ps        15.7 ps        20.0 ps
full, partial and idle power      13.332,        16.299,        12.935,        13.498,
at TT (mW)                        8.513, 1.310   10.492, 1.716  8.326, 1.236   8.659, 1.429
static drop, worst rail           1.42%          1.69%          1.32%          1.60%
cells, placed                     48,371         49,260         44,598         48,822
================================= ============== ============== ============== ==============

The reference registers are ``u_lane1.u_filter.filtered_q[0]`` at
``abeam_cal``, ``u_lane1.u_filter.h1[9]`` at ``abeam_cal_1g2``,
``u_cal.u_history.u_hist0.rdata[16]`` at ``abeam_cal_12ch`` and
``u_cal.u_lane0.u_corr.gen_channel[0].sum_state[32]`` at
``abeam_cal_4ram``, each the register nearest its level's mean arrival.
The models show more slack than the netlists at most by the figures above,
at a scan or ``cx`` output, so keep that margin or time the netlist where a
budget is thin. All nine read-backs of each level's views passed, and each
failed on its bad inputs in the release run.

Release 4.0 and the 1.2 GHz grade
---------------------------------

Release 4.0 comes in two grades built from the same RTL and constraints
(run rel40e, commit 0de19ee). ``abeam_cal`` runs ``clk`` at 1.0 GHz, and
``abeam_cal_1g2`` at 1.2 GHz (833 ps). Take each grade's views from its own
flow run, written by ``make signoff``: ``build/flow/channels16/views/`` for
``abeam_cal`` and ``build/flow/channels16_1g2/views/`` for ``abeam_cal_1g2``.
The cell is ``abeam_cal`` in both, so you swap one grade for the other by
its views alone.

These are the same in both grades:

* the function at every port in every cycle, ``ID`` (revision 8'h03), the
  register map and the correction latency of 7 cycles;
* the outline, the LEF's pin shapes and order, and the pin file (release
  1.0's, ``pins-kept``), the SRAMs and the scan ports;
* ``hclk`` at 250 MHz, scan shift at 100 MHz, and every port budget in
  picoseconds ("Abeam-CAL interface", section "Timing").

These differ:

================================= ========================= =========================
item                              ``abeam_cal``             ``abeam_cal_1g2``
================================= ========================= =========================
``clk`` in the Liberty and SDC    1000 ps                   833 ps
one-cycle bounds in the SDC       1000 ps                   833 ps
``clk`` to ``cx_valid``, SS       509.6 / 479.5 ps          535.2 / 505.8 ps
(late / early)
``clk`` to ``cx_valid``, FF       267.5 / 257.1 ps          285.3 / 274.3 ps
(late / early)
port registers from the mean      6.7 / 7.7 ps              5.0 / 7.0 ps
arrival, SS / FF
full, partial and idle power      13.355, 8.526,            16.304, 10.365,
at TT                             1.313 mW                  1.619 mW
standard-cell leakage at TT       39.7 uW                   31.6 uW
static drop per rail              1.42%                     1.68%
SRAM power in the drop analysis   4, 3 and 2 mW             4.8, 3.6 and 2.4 mW
cells                             47,433                    49,915
LVT, RVT and SLVT share of cells  18.0%, 77.1%, 4.9%        18.0%, 79.4%, 2.6%
================================= ========================= =========================

The grade's output registers and their buffers are mostly RVT after its
Vt recovery, so its outputs come later after ``clk`` than the 1.0 GHz
grade's (``cx_valid`` 25.6 ps later at SS), within the same budgets. The
grade's Liberty views give ``clk`` 833 ps, and its SDC views set the
one-cycle bounds of the crossings and of the reset pins to 833 ps (2,633 ps
for ``hresetn`` to the AHB outputs). Time the grade with its own views at
both corners. Its chains hold the same flops in another order: take the
order from its flow run's ``scan_chains.tsv``.

All nine read-backs of each grade's views passed, and ``make signoff`` ran
each on its bad inputs for both grades. The grade's views were not compared
with the 1.0 GHz grade's beyond these read-backs.

Release 3.0
-----------

Release 3.0 has release 2.1's function at every port and register (``ID``
revision 8'h03, bit 4 of ``IRQ_STATUS`` and ``IRQ_ENABLE``) and is laid out
again from synthesis (run rel30a, commit 28cf53b). Take its views from
``build/flow/channels16/views/``, written by ``make signoff``. There is no
ECO layout. What changes for you against release 2.1:

* The outline, the LEF's pin shapes and the pin file are those of release
  1.0 (``pins-kept``).
* The chains hold 11,584 flops, 11,473 on ``clk`` in chains of 763 to 766
  and 111 on ``hclk``, the 27 spare flops included. They are ordered along
  the clock tree, so a chain's flops no longer follow each other by place.
  Take the order from the flow run's ``scan_chains.tsv``, since the order of
  release 2.1 no longer holds.
* The clock reaches the ports earlier than in release 2.1. On the models,
  ``clk`` to ``cx_valid`` is 518.1 and 490.2 ps late and early at SS
  (531.4 and 497.4 ps in release 2.1), and 277.0 and 266.1 ps at FF (298.4
  and 283.9 ps). The port budgets of "Abeam-CAL interface" hold, and the
  read-back of each model checks them.
* The static drop is 1.42%, as in release 2.1.

All nine read-backs of the views passed, and ``make signoff`` runs each on
its bad inputs. The views were not compared with release 2.1's beyond these
read-backs.

Release 2.1
-----------

Release 2.1 is the metal-only ECO of a base layout with spare cells
(run rel21a, commit 569daf2). Take its views from ``build/flow/eco/views/``,
written by ``make signoff`` (``make views FLOW_RUN=eco``); the base's views
in ``build/flow/channels16/views/`` have release 2.0's function and serve
only to compare. What changes for you against release 2.0:

* ``ID`` reads revision 8'h03, and ``IRQ_STATUS`` and ``IRQ_ENABLE`` have
  bit 4, the zero-fill interrupt ("Abeam-CAL interface", section "Memory
  map"). After a core reset, clear it with ``ZERO_FILL`` before you enable
  it.
* The outline, the LEF's pin shapes and the pin file are unchanged
  (``pins-kept`` on the base, the frozen check on the ECO).
* The 27 spare flops are on the chains, so the chains hold 11,564 flops
  (11,453 on ``clk`` and 111 on ``hclk``). Take their order from the ECO
  run's ``scan_chains.tsv``, which equals the base's.
* The clock reaches the ports later than in release 2.0, since the tree was
  built again with the spare cells in place. On the models, ``clk`` to
  ``cx_valid`` is 531.4 and 497.4 ps late and early at SS (477.5 and
  445.7 ps in release 2.0), and 298.4 and 283.9 ps at FF (257.9 and
  247.6 ps). The port budgets of "Abeam-CAL interface" hold, and the read-back
  of each model checks them.
* The static drop is 1.42%, as in release 2.0.

Every read-back of the ECO's views and of the base's passed (nine each), and
``make signoff`` runs each on its bad inputs for the base. The ECO's and the
base's views were not compared with each other beyond these read-backs.

Release 2.0
-----------

Release 2.0 has release 1.1's function and register map (``ID`` revision
8'h02, ``ZERO_FILL``) and is laid out again from synthesis. Its views are
written by ``make views`` into ``build/flow/channels16/views/`` as before,
and they replace those of both earlier releases. The sections above give
release 1.0's figures, and these are release 2.0's (run rel20e, commit
5e3d876):

* The outline, the LEF's pin shapes and the pin file are those of release
  1.0. The floorplan reads the north and south pins from release 1.0's pin
  file, and the own check ``pins-kept`` compares the finished layout's pin
  file with it line by line.
* Every register is on one of the sixteen scan chains, the 93 that release
  1.1 added included, so the chains are longer than in release 1.0
  (11,427 flops on ``clk`` and 110 on ``hclk``). Take their lengths and
  order from the chain list of the flow run (``scan_chains.tsv``).
* Each SRAM is clocked through its own clock gate, only in cycles in which it
  is selected. The fixed SRAM power of the drop analysis is unchanged, and
  the static drop is 1.42% on ``VSS``.
* The SDC views name ``u_est.u_seq.long_field[1][0]`` as the reference register of ``clk``,
  at 293.8 and 339.8 ps early and late at SS and 164.9 and 189.6 ps at FF, and
  ``u_ahb.haddr_held[10]`` for ``hclk``, at 118.0 and 139.2 ps at SS.
* On the models, ``clk`` to ``cx_valid`` is 477.5 and 445.7 ps late and early at SS,
  and 257.9 and 247.6 ps at FF.

Every read-back of the views passed, and ``make signoff`` runs each on its
bad inputs.

Release 1.1
-----------

Release 1.1 is release 1.0 changed by a functional ECO on its routed layout
("Abeam-CAL ECO flow"), rebuilt from commit 9f7a054. ``make eco-views`` writes its views in the
same way into ``build/flow/eco/views/``, ``make eco-layout`` its GDS
(``build/flow/eco/final.gds``) and ``make signoff`` its power reports
(``build/own/eco/power``). The views of release 1.0 are kept beside them, so
you take one set or the other, never a mix.

The outline, the pin shapes and their order are those of release 1.0, and
the sign-off command's frozen check holds them and every release cell's
place. The ECO edits no supply wire, and the drop stays at 2.54%. What
changes for you:

* The register map gains ``ZERO_FILL`` at 0x0040, and ``ID`` reads revision
  8'h02, so that your software can tell the two releases apart ("Abeam-CAL
  interface").
* The 93 registers that the ECO adds are not on the scan chains, whose
  lengths and order stay as in release 1.0. Scan test does not reach them.
* The clock reaches the ports about as in release 1.0. On the models,
  ``clk`` to ``cx_valid`` is 487.6 ps late and 463.1 ps early at SS (483.3
  and 458.6 ps in release 1.0), and 252.0 and 241.9 ps at FF (249.9 and
  239.8 ps).

Every read-back of the ECO's views passed, and ``make signoff`` runs each on
its bad inputs for the ECO too. The models show up to 15.9 ps more setup
slack and 14.7 ps more hold slack than the netlist at SS, and 8.1 and 7.7 ps
at FF, all at ``scan_out[4]``.

The 12-channel derivative
-------------------------

``abeam_cal_12ch`` is ``abeam_cal`` at 12 channels ("Abeam-CAL
specification", section "Derivative: 12 channels"), a macro of its own for an
SoC with twelve receive channels, in release 5.0 (run rel50d). You use it
in place of ``abeam_cal`` with the same ports, clocks, port budgets,
register map and bring-up. Its cell is
``abeam_cal_12ch``, so its views stand in one library beside those of
``abeam_cal``. Inside it, ``abeam_cal`` is the instance ``u_cal``, so every
register path of this note gains that prefix.

These differ from ``abeam_cal``:

================================= ========================= =========================
item                              ``abeam_cal``             ``abeam_cal_12ch``
================================= ========================= =========================
channels, slots of a round        16, 8                     12, 6
sample rate of a channel          125 MS/s                  166.7 MS/s
dump of 1,024 rounds              8,192 cycles              6,144 cycles
``ID``                            ``0xCA1B0310``            ``0xCA1B030C``
outline                           132.894 x 172.800 um      129.600 x 168.480 um
``clk`` to ``cx_valid``, SS       509.6 / 479.5 ps          483.3 / 452.2 ps
(late / early)
``clk`` to ``cx_valid``, FF       267.5 / 257.1 ps          255.7 / 245.4 ps
(late / early)
full, partial and idle power      13.355, 8.526,            12.960, 8.350,
at TT                             1.313 mW                  1.317 mW
standard-cell leakage at TT       39.7 uW                   37.9 uW
static drop                       1.42%                     1.32%
cells                             47,433                    44,311
================================= ========================= =========================

Channels 12 to 15 do not exist. Bits [15:12] of ``CHAN_EN`` and
``ZERO_FILL`` read as zero and ignore writes, and the same bits of
``ACTIVE_EN``, ``PENDING`` and ``GENERATION`` read as zero. A ``COEF_STAGE``
write for one of these channels ends with OKAY while the estimator is parked
and stages nothing. Their state words (96 to 127) keep what AHB last wrote,
since the estimator never touches them. History slots 6 and 7 of each bank are
never written, so a read there returns the SRAM's power-up contents with a tag
that can take any value. Read only the records of channels 0 to 11
("Abeam-CAL interface", section "Twelve channels").

The west, north and south edges hold the pins of ``abeam_cal`` in the same
order, on the same layers (M4 west, M5 north and south). The west pins stand
about 1.2 um apart on the M4 tracks, so that the 134 pins fit the shorter
edge, and the north and south pins keep the centres of release 1.0's pin
file, which all lie inside the narrower edges. ``make pin-order`` holds the
layout to release 1.0's edges, layers and order, and fails on a DEF with two
west pins swapped. The supply straps are those of ``abeam_cal``, 26 shapes of
``VDD`` and 27 of ``VSS`` on M8 and M9. Take the pin centres from the
derivative's own pin file, never from that of ``abeam_cal``.

The clock insertion to the reference register, which the derivative's SDC
views name, is:

===== ====== ================================== ============ ============ ==============
clock corner reference register                 early (ps)   late (ps)    registers and
                                                                          SRAMs (ps)
===== ====== ================================== ============ ============ ==============
clk   SS     ``u_cal.u_lane1.u_filter.h0[4]``   268.1        314.1        162.0 to 338.3
clk   FF     ``u_cal.u_lane1.u_filter.h0[4]``   152.8        177.1        83.0 to 192.5
hclk  SS     ``u_cal.u_ahb.hwdata_held[0]``     154.3        179.9        150.5 to 180.0
hclk  FF     ``u_cal.u_ahb.hwdata_held[0]``     82.2         95.2         80.3 to 95.3
===== ====== ================================== ============ ============ ==============

The port budgets count from these arrivals, as they do in ``abeam_cal``
(section "Clocks"). On the models the
thinnest budget is hold at FF, 12.7 ps at ``scan_in`` and 12.8 ps at
``ahb_hwdata``, and the worst setup at SS is 100.7 ps at ``rx_valid``. The
models show up to 16.7 ps more setup slack and 15.3 ps more hold slack than
the netlist with its SPEF at SS, and 9.1 and 8.5 ps at FF, at
``scan_out[9]``.

The static drop inside the block is 1.32% of the supply, with the SRAM powers
of the table in section "Supply". The power reports give 12.960 mW at full
load, 8.350 mW with 6 of the 12 channels enabled (64.4% of full load, above
the specification's 60%) and 1.317 mW idle (10.2%), for the standard cells at
TT without the SRAMs.

The derivative's views are built by ``make signoff`` (``make views
GRADE=abeam_cal_12ch``) into ``build/flow/channels12/views/``, with the GDS
in ``build/flow/channels12/final.gds`` and the power reports in
``build/own/channels12/power/``. The files are named ``abeam_cal_12ch.lef``,
``abeam_cal_12ch_SS.lib`` and so on, as in section "Views". Its LEF, Liberty
models, pin file and SDC views are also committed in ``views/abeam_cal_12ch/``
of the repository, and the sign-off command compares them with the ones just
built. Every read-back of section "Read-backs" passes on them, and each fails
on bad inputs derived from the derivative's own views. The GDS read-back
finds one top cell ``abeam_cal_12ch`` of the LEF's size with 44 layers, all in
the kit's map.

The derivative's scan chains hold 10,263 flops on 16 chains, ordered along
its clock tree. Take the order from ``build/flow/channels12/scan_chains.tsv``.

The four-SRAM derivative
------------------------

``abeam_cal_4ram`` is ``abeam_cal`` with the history in two
``fakeram_256x128`` macros, one a lane, in place of the four
``fakeram_256x64`` banks ("Abeam-CAL specification", section "Derivative:
four SRAMs"), in release 6.0. Use it where your SoC's memory set has the
256x128 macro and not the 256x64. It is a drop-in for ``abeam_cal`` at 1.0
GHz, so you swap one for the other by the cell name and its views alone.

These stay as in ``abeam_cal``: the function at every port in every cycle,
``ID`` (``0xCA1B0310``), the 16 channels and the dump of 8,192 cycles, the
latency of 7 cycles, the register map and the AHB history map, the bring-up,
the clocks, uncertainties and derates, every port budget, the outline of
132.894 x 172.800 um, the pins with their order, edges and layers, the supply
straps on M8 and M9, and the 16 scan chains on the same ports. ``make
lef-compare`` finds the derivative's LEF equal to ``abeam_cal``'s in its
SIZE, its 267 pins with their 320 shapes and its obstructions (the six implant
layers and M1 to M7, none above), so a top that routes over ``abeam_cal``
routes over the derivative. The two committed LEFs differ in these lines
alone: the first comment, which names the level, the ``MACRO`` and
``FOREIGN`` names and the ``END`` line. The pin files differ only in their
comment lines, and ``pins-kept`` holds the layout to release 1.0's pin file.

These change:

================================= ========================= =========================
item                              ``abeam_cal``             ``abeam_cal_4ram``
================================= ========================= =========================
cell and views                    ``abeam_cal``             ``abeam_cal_4ram``
SRAMs                             ``u_hist0`` to            ``u_cal.u_history.``
                                  ``u_hist3``               ``u_hist_lane0``, ``_lane1``
                                  (``fakeram_256x64``),     (``fakeram_256x128``),
                                  ``u_table``, ``u_state``  ``u_cal.u_est.u_table``,
                                                            ``u_cal.u_est.u_state``
register paths                    at the top                under ``u_cal``
``clk`` to ``cx_valid``, SS       509.6 / 479.5 ps          522.3 / 506.2 ps
(late / early)
``clk`` to ``cx_valid``, FF       267.5 / 257.1 ps          267.2 / 259.2 ps
(late / early)
full, partial and idle power      13.355, 8.526,            13.299, 8.496,
at TT                             1.313 mW                  1.412 mW
SRAMs at full load, TT            0.927 mW                  0.660 mW
standard-cell leakage at TT       39.7 uW                   42.9 uW
static drop, worst rail           1.42%                     1.60%
cells                             47,433                    48,473
================================= ========================= =========================

The SRAM powers for the drop analysis are those of ``abeam_cal`` with each
history macro at 8 mW (two banks' worth), 21 mW in all. The drop at each
history macro's supply pins is what the bank in its place dropped: 0.60% on
VDD and 0.59% on VSS at ``u_hist_lane0`` (``u_hist0`` 0.62% and 0.60%), and
1.06% and 1.18% at ``u_hist_lane1`` (``u_hist3`` 1.06% and 1.18%). The
worst drop moves to ``u_state``, now at the north end of the edge column,
1.60% on VDD against 1.28% in the middle of it. Partial load is 63.9% of full
load, above the specification's 60%, for ``abeam_cal``'s cause.

The clock insertion to the reference register, which the derivative's SDC
views name, is:

===== ====== ========================================== ============ ============ ==============
clock corner reference register                         early (ps)   late (ps)    registers and
                                                                                  SRAMs (ps)
===== ====== ========================================== ============ ============ ==============
clk   SS     ``u_cal.u_est.u_seq.channel[0]``           283.4        329.4        226.2 to 404.8
clk   FF     ``u_cal.u_est.u_seq.channel[0]``           154.8        178.1        118.1 to 220.1
hclk  SS     ``u_cal.u_ahb.haddr_held[10]``             127.8        150.1        127.7 to 152.5
hclk  FF     ``u_cal.u_ahb.haddr_held[10]``             68.9         80.0         68.8 to 83.2
===== ====== ========================================== ============ ============ ==============

``abeam_cal``'s reference register is ``u_lane1.u_corr.add_slot[0]``, at
290.0 / 338.3 ps at SS and 160.4 / 185.2 ps at FF. The port budgets count
from these arrivals as in ``abeam_cal``, so the port timing that your top
sees changes only by the figures below. On the models the thinnest budget is
hold at FF, 6.5 ps at ``ahb_haddr`` and 8.2 ps at ``ahb_hwdata`` (``abeam_cal``:
4.7 ps at ``scan_in``), and the worst setup at SS is 95.8 ps at ``rx_first``.
The models show up to 15.3 ps more setup slack and 14.0 ps more hold slack
than the netlist with its SPEF at SS, and 9.0 and 8.6 ps at FF. Keep that
margin, or time the netlist where hold is thin.

The derivative's views are built by ``make signoff`` (``make views
GRADE=abeam_cal_4ram``) into ``build/flow/channels16_4ram/views/``, with the
GDS in ``build/flow/channels16_4ram/final.gds`` and the power reports in
``build/own/channels16_4ram/power/``, and its LEF, Liberty models, pin file and
SDC views are committed in ``views/abeam_cal_4ram/``. Every read-back passes
on them, and each fails on bad inputs derived from them. Take the scan order
from ``build/flow/channels16_4ram/scan_chains.tsv``, since the chains hold
other flops than ``abeam_cal``'s (11,562 scan flops against 11,584).

Each figure of this section is from the derivative's first pass (run
first4ram), repeated by release run rel60 (runs, "Release 6.0").

What was not checked
--------------------

* The GDS against the netlist, which is left to the sign-off command.
* The SRAMs' layouts, which the GDS leaves empty, and their power and timing
  beyond the typical views.
* The values of the parasitics, only that every driven net has them.
* The netlist with supplies beyond its ports.
* The models' capacitances, slew limits, power and area (the Liberty area is
  the cells' 11,617 um2, not the outline's 22,964 um2).
* The reset bounds of 1000 ps from ``rst_n`` and ``hresetn``, which the models
  cannot carry with their clock latency left out. Take them from the SDC
  views.
* Timing of the ``shift`` mode on a model. Only its SDC view is read back.
* That the estimator is parked and the active sets hold the identity from
  the cycle after E3. No port shows them, and the power-up check judges the
  ports alone.
* The 12-channel derivative's views against those of ``abeam_cal`` beyond
  the read-backs, which check each level's views on their own. The four-SRAM
  derivative's LEF is compared with ``abeam_cal``'s (``make lef-compare``),
  its models and SDC views are not.
* The four-SRAM derivative's SRAMs at any corner but the typical one, as for
  ``abeam_cal``: the history macros' timing and power rest on the kit's
  typical view, derated by 10%, and their drop on the plan's 8 mW.
