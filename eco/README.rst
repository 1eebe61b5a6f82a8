Abeam-CAL ECO flow
==================

An ECO changes the function of the routed ``abeam_cal`` in its metal layers
alone. The base layout carries 513 spare cells in 27 clusters ("Abeam-CAL
specification", section "Floorplan"), and the ECO builds its gates and
registers from them, moves no cell and routes only the nets whose pins it
changes. The RTL, model and bench changes are patches in this folder, which
make applies to a copy of the sources, so make still rebuilds the base from
``rtl/``, ``tb/`` and ``model/`` as they stand.

The scripts serve a later ECO on release 3.0's routed base, whose spare
cells are placed by the same method. Release 2.1 was made this way (the
zero-fill interrupt on the base layout of release 2.0's function), and its
patches, change script, signals, sign-off configuration and fault live at
commit 569daf2. Release 3.0 carries that function in its
sources, so this folder holds no patch, and ``make signoff`` signs off the
base alone. A new ECO adds its patches, ``NAME.tcl`` and ``NAME.signals``
here and its configuration as ``signoff/abeam_cal_eco.toml``, on the limits
of ``signoff/abeam_cal_eco.limits.toml``, and is signed off with
``make signoff-eco ECO_NAME=NAME``. Release 1.1's ECO, which added cells,
rebuilds from commit 9f7a054.

No layout of the build needs this flow, since every level of release 6.1 is
a new run from synthesis. Its targets are therefore defined only when make
gets ``ECO=1`` (``make ECO=1 eco-route-trial``, for example), and CI does
not run them. They last ran in CI at commit 1ef9752, where
``eco-splice-fail`` passed.

Files of an ECO
---------------

=============================== ============================================================
file                            content
=============================== ============================================================
``rtl.patch``, ``model.patch``, patches for ``patch -p1`` from the repository's root,
``bench.patch``                 applied in name order by ``make eco-src``
``NAME.signals``                signals of the change that the base already carries, as
                                functions of its registers and ports
``NAME.tcl``                    the change as gates and registers on spare cells
=============================== ============================================================

``make eco-src`` copies ``rtl/``, ``tb/``, ``model/`` and the own test benches
of ``tests/`` to ``build/eco/patched``, applies the patches and makes every
case there with the patched model. ``make eco-layout ECO_NAME=NAME``
synthesizes the copy, which the sign-off command's equivalence check takes as
the reference of the ECO's netlist, and runs the stages below on
``build/flow/channels16``, made first if it is missing. ``make eco-bench``
runs the sign-off command's lock, design and bench checks on the copy, and
``make eco-cases-check`` compares the copy's cases of release 2.0 with
``tests/cases`` ("Bench cases", section "Release 2.1").

A line of ``NAME.signals`` names a function with ``q("register")``,
``qn("register")`` and ``port("name")`` and the operators ``~ & | ^``. A line
that starts with ``let`` defines a part of later lines. ``NAME.tcl`` uses
these commands, whose signals are net names of the change:

=========================================== ==============================================
command                                     what it does
=========================================== ==============================================
``eco_pin SIGNAL INSTANCE PIN``             names the net on a pin of the base; a register
                                            goes by its name without the type suffix
``eco_found SIGNAL ?false?``                names the nets that the search found for a line
                                            of ``NAME.signals``, or for its complement
                                            (``SIGNAL_n``)
``eco_gate SIGNAL FUNCTION INPUTS ?NEAR?``  builds INV, BUF, NAND2, NOR2, AND2, OR2, OAI21,
                                            AO22 or AO32 from the nearest free spare that
                                            can make it; ``LOW`` and ``HIGH`` are the
                                            cluster's ties
``eco_flop SIGNAL NEAR``                    takes the spare flop on ``clk`` nearest to the
                                            instances given; its QN is the signal
``eco_data SIGNAL DATA``                    connects that flop's D
``eco_drive INSTANCE PIN SIGNAL``           moves a pin of the base onto a signal
=========================================== ==============================================

A spare flop's QN is the complement of its D, so a new register bit is
stored as the complement of its next state. A gate is taken from the
nearest cluster; a complex gate stands in for a simple one (an OAI21 with A2
tied low as a NAND2, for example) only when the cell itself lies a cluster
pitch farther. Where a signal has several nets, the one nearest to the spare
is taken.

Stages
------

=========== ================================================================
stage       what it does
=========== ================================================================
find        ``flow/eco_find.py`` simulates the base's routed netlist over
            4,096 random patterns and lists, for each line of
            ``NAME.signals``, the nets with that value or its complement. It
            fails when a line has no net. A match over random patterns is no
            proof: the sign-off command's equivalence check proves the result.
spares      ``flow/eco_spares.tcl`` runs ``NAME.tcl`` on the routed base,
            takes the wires off every touched net, and writes the patched DEF,
            the touched nets (``eco/nets.txt``), the spares taken with their
            places (``reports/eco_spares.rpt``), the longest new connection and
            the setup and hold of each new endpoint at placement estimates.
route       routes the touched nets alone with every other wire held, as
            described below, and compares the result with the base.
final       ``flow/eco_final.tcl`` reads the routed DEF and writes
            ``9_final.odb``, ``final.def`` and ``final.v``, checks the scan
            chains against the base's list and times the layout, as the base's
            finish stage does; then the GDS and the picture.
=========== ================================================================

``make eco-wires FLOW_RUN=eco`` compares ``final.def`` with the base: only the
touched nets may differ in wiring or connections, and every component must be
the same. ``make gds-layers FLOW_RUN=eco`` lists the layers of the GDS that
differ from the base's. Both run in ``make signoff``.

Routing the touched nets
------------------------

The router moves the wires of other nets to make way, FIXED and
``dont_touch`` ones included, so ``flow/eco_route.tcl`` routes the listed nets
alone and holds every other wire. The route stage runs it on the patched DEF
and ``eco/nets.txt``. It can also be run on a change made by hand, from a
patched DEF with the new connections and a list of the nets whose pins
changed, one a line as the DEF writes it (``_00119_`` or ``ahb_haddr[0]``)::

   make eco-route-nets ECO_ROUTE_PATCHED_DEF=patched.def ECO_ROUTE_NETS=nets.txt \
        ECO_ROUTE_BASE_DEF=build/flow/channels16/final.def

========================= ======================================== ====================================
variable                  default                                  content
========================= ======================================== ====================================
``ECO_ROUTE_PATCHED_DEF`` ``build/flow/RUN/eco_route/patched.def`` DEF with the ECO's connections
``ECO_ROUTE_NETS``        ``build/flow/RUN/eco_route/nets.txt``    nets to route
``ECO_ROUTE_BASE_DEF``    ``build/flow/RUN/final.def``             routed DEF that the ECO started from
``ECO_ROUTE_DIR``         ``build/flow/RUN/eco_route``             folder of the results
``ECO_ROUTE_THREADS``     4                                        router threads (``ROUTE_THREADS``)
``ECO_ROUTE_SECONDS``     1800                                     time limit of each step
========================= ======================================== ====================================

The target runs four steps, and each one stops the target when it fails:

1. The stage reads the patched DEF and the kit, turns every other routed net
   into a special net whose shapes are special wires, routes the listed nets
   globally and in detail, and checks the whole layout again. It fails when a
   listed net is not in the DEF or is a supply net, when a listed net of two
   pins or more is left unrouted or open, and when any violation remains.
2. ``flow/eco_splice.py`` writes ``final.def``, which is the patched DEF with
   the entries of the listed nets taken from the stage's DEF. It fails when a
   listed net is missing from either file, when the stage's DEF differs from
   the patched one in its cells, pins, vias or supply nets, or when a listed
   entry has other connections there.
3. ``flow/eco_splice.py --check`` compares ``final.def`` with the base. It
   lists the nets whose wiring differs and fails when an unlisted net, a cell,
   a pin or a supply net differs.
4. ``flow/eco_readback.tcl`` reads ``final.def`` back in the layout tool, and
   fails unless every net of two pins or more is whole, every listed net has
   wires and the router finds no violation.

A net is open when its pins do not all lie on one piece of metal, counting
shapes that touch on the same layer and the shapes of each via as joined.

==================================== ==========================================================
file in ``ECO_ROUTE_DIR``            content
==================================== ==========================================================
``final.def``                        the patched DEF with the routed nets
``routed.def``                       the stage's DEF, with the held nets as special nets, which
                                     is not a layout to stream
``eco_route.log``                    log of the stage
``eco_route_summary.txt``            nets listed, routed, unrouted, open and held, routing time,
                                     violations and antenna nets
``eco_route_drc.rpt``,               violations after routing and on the whole layout
``eco_route_check.rpt``
``eco_route_antenna.rpt``            antenna report of the layout
``check.log``                        comparison with the base
``readback.log``                     read-back of ``final.def``
==================================== ==========================================================

The stage neither times nor repairs the layout, and it reports antenna
violations without failing on them. A rerouted net can be longer than it was,
so run sign-off on ``final.def`` before you stream it. Nets with a non-default
rule keep it. Supply nets cannot be listed, and a listed net that is left
with one pin is counted but not routed.

Trial on a mock change
~~~~~~~~~~~~~~~~~~~~~~

``make eco-route-trial ECO_ROUTE_BASE_DEF=...`` runs the target on a mock
change of a routed DEF, in ``build/flow/RUN/eco_route_trial``.
``tests/cases/own_checks/eco_route_mock.tcl`` destroys the wires of the net
of two to five pins nearest the centre of each tile of a 6 by 4 grid, of
three nets whose loads lie 50 to 90 um apart, of a clock leaf net and of a
tie-off net. It also swaps two logic inputs on different cells within 3 um of
each other between their nets. The trial then streams ``final.def`` to GDS
with ``flow/gds.py`` and fails on any warning of the stream that names a via.
Last, it runs the stage on a list with a net that the DEF lacks, and passes
only when the stage fails on it.

On release 2.0's DEF the mock change took 29 nets, and the trial gave:

====================================== ======================================================
figure                                 value
====================================== ======================================================
nets held                              52,266, with 1,019,652 shapes
violations after routing, whole layout 0, 0
stage on 4 threads                     5.4 to 6.3 s in three runs, 4.0 to 4.8 s of it routing
nets with new wiring                   17, all listed, 2 with new connections
listed nets routed as before           12
nets whole in the read-back            52,295 of 52,295
GDS stream warnings                    2, as in the release's stream
====================================== ======================================================

``make eco-splice-fail`` runs the splice and its comparison on the small DEFs
of ``tests/cases/own_checks/eco_wires``. In ``moved.def`` an unlisted net has
a segment one track off and a cell is one site off, and the splice is given a
net that the routed DEF lacks and a routed DEF cut short. The target passes
only when each of these fails with its message.
