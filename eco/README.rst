Abeam-CAL ECO flow
==================

An ECO changes the function of a released, routed ``abeam_cal`` without a
new implementation. The RTL, model and bench changes are kept as patches in
this folder, make applies them to a copy of the sources, and scripted stages
change the routed database of the release to the copy's synthesized netlist.
The release's own sources stay as they are, so make still rebuilds the
database that the ECO starts from.

Release 1.1 was made this way on the routed layout of release 1.0. Release
2.0 took its three patches into ``rtl/``, ``model/`` and ``tb/`` and was laid
out again from synthesis, so this folder now holds no patch. The ECO of
release 1.1, with its patches, its sign-off configuration
(``signoff/abeam_cal_eco.toml``) and its records, rebuilds from the commit
tagged ``v1.1`` (see the README's section on earlier releases). The scripts
serve a later ECO on the routed database of release 2.0 in the same way.

Making an ECO
-------------

1. Write the change as patches for ``patch -p1`` from the repository's root,
   for example ``git diff -- rtl/ > eco/rtl.patch``, and restore the files.
   Every ``*.patch`` here is applied, in name order.
2. ``make eco-src`` copies ``rtl/``, ``tb/``, ``model/`` and the own test
   benches of ``tests/`` to ``build/eco/src``, applies the patches and makes
   every case with the patched model in ``build/eco/src/tests/cases``, where
   the bench reads its cases.
3. ``make eco-layout`` synthesizes the copy into ``build/flow/eco`` and
   changes the routed database of the release
   (``build/flow/channels16/9_final.odb``, made first if it is missing).
4. Write the ECO's sign-off configuration from release 1.1's: it includes
   ``signoff/abeam_cal_eco.limits.toml`` and
   ``signoff/abeam_cal_common.toml``, reads the copy through a design file of
   its own, and holds a ``[frozen]`` table whose start is the release's routed
   DEF. ``make eco-except`` writes the frozen check's exceptions into it from
   the logic report, and ``make eco-except-check`` compares them with it.

Stages
------

============ ==================================================================
stage        what it does
============ ==================================================================
logic        Compares the release's synthesized netlist with the ECO's, and
             finds the register, clock-gate, macro and port inputs whose
             fan-in changed. Registers keep their names, gates do not, so
             nets are matched by their values over random patterns and by
             structure. The new cones are copied in, new registers are
             clocked from the nearest leaf of their clock gate or root, and
             cells left without loads are swept. The edited netlist is then
             proved equal to the ECO's, register by register, and cones that
             the proof finds different are copied whole, with no net of the
             database reused, in another round (at most four).
place        Removes the fill, starts each new cell at the mean of its pins
             and legalizes the new cells with every other cell locked.
repair       Repairs slew, setup and hold in both modes, with the release's
             cells locked and untouchable, so that only new cells are sized
             and buffers are added.
route        Destroys the wires of every net whose pins changed or moved,
             routes them globally and in detail, and checks DRC and antennas.
final        Fills, joins the supplies, checks the scan chains and writes
             ``9_final.odb``, ``final.def`` and ``final.v``, as the release's
             finish step does, then the GDS and the picture.
============ ==================================================================

New registers stay off the scan chains, and the logic report says so. An ECO
that adds registers therefore leaves the block short of full scan until its
chains are stitched again, which the release 1.1 ECO did not do. The report
of the change, with every endpoint, cell added and cell removed, is
``build/flow/eco/reports/eco_logic.rpt``.

Metal-only ECOs
---------------

A metal-only ECO joins spare cells into the logic and moves no cell, so only
the wires of the nets whose pins changed may change. The router may move the
wires of other nets to make way, FIXED and ``dont_touch`` ones included, so
``flow/eco_route.tcl`` routes the changed nets alone and holds every other
wire.

You make the change yourself, in the layout tool or in OpenROAD, and write
two files from it:

* the patched DEF, which is the routed DEF with the new connections. Wires of
  the changed nets may be destroyed or left, since the stage clears them.
* the net list, with the name of every net whose pins changed, one a line,
  as the DEF writes it (``_00119_`` or ``ahb_haddr[0]``, for example).

Then run::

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
