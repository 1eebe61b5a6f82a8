Abeam-CAL release 1.1 ECO
=========================

Release 1.1 of ``abeam_cal`` changes the function of release 1.0 by a
functional ECO on its routed layout. A channel's delay line now loads only
while the channel is live, and an enable that reaches the core less than two
rounds before its chirp is filtered with zeros in place of the missing
samples, which ``ZERO_FILL`` shows (DR-16 in "Design review", and the section
"Fractional-delay filter" of "Abeam-CAL specification"). The RTL,
constraints and testbench of release 1.0 stay as they are, and its flow
still rebuilds the routed database that the ECO starts from.

Patches
-------

The change is kept as three patches for ``patch -p1``, which make applies to
a copy of the sources in ``build/eco/src``:

=================== ==========================================================
patch               content
=================== ==========================================================
``rtl.patch``       slot control, delay lines, lanes, correlators, registers
                    and AHB decode of the change (93 registers added, none
                    removed or renamed)
``model.patch``     the reference model and the DR-16 scenarios of its cases
``bench.patch``     the testbench: its case folder, the ``ID`` revision and
                    the ``[DR-16]`` names of its checks
=================== ==========================================================

``make eco-src`` copies ``rtl/``, ``tb/``, ``model/`` and the own test
benches of ``tests/``, applies the patches and makes every case with the
patched model in ``build/eco/src/tests/cases``. The copy is made again when a
source or a patch changes. ``make eco-src ECO_RTL_PATCH=`` leaves the RTL of
release 1.0 in the copy, which the sign-off fault ``release_1_0_rtl`` uses to
show that the DR-16 cases fail on it.

To change the patches, edit a checkout of the files, then write each patch
with ``git diff`` from the repository's root, for example
``git diff -- rtl/ > eco/rtl.patch``, and restore the files.

Layout
------

``make eco-layout`` synthesizes the copy's RTL into ``build/flow/eco`` with
the release's synthesis script, then changes the routed database of release
1.0 (``build/flow/channels16/9_final.odb``, made first if it is missing) in
these stages, each saving a database:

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

New registers stay off the scan chains, and the logic report says so.
``make eco-views`` writes the hand-off views of the ECO layout in
``build/flow/eco/views``. The report of the change, with every endpoint,
cell added and cell removed, is ``build/flow/eco/reports/eco_logic.rpt``.

Sign-off
--------

``signoff/abeam_cal_eco.toml`` judges the ECO. It includes the locked limits
of the ECO and the implementation settings that it shares with release 1.0,
reads the patched copy through ``designs/abeam_cal_eco.json``, and holds a
``[frozen]`` table whose start is the routed DEF of release 1.0. It keeps
ports, pin shapes, pin order, outline, placement and the clock tree. Its
exceptions are the cells that the logic stage swept and the registers that it
added, which are new sinks of the tree. ``make eco-except`` writes them from
the logic report, and ``make eco-except-check`` compares them with it. Its
goals bound the frozen check's figures.

``make signoff`` signs off release 1.0 and then the ECO, each with the
sign-off command, the view read-backs and the own checks.
