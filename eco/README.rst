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
