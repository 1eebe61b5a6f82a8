Runs
====

Each row is a run of the flow that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) in mode ``func`` with 5% OCV, the specification's
uncertainty and ideal clocks, after detailed placement, unless the stage says
otherwise. Area is the standard-cell area without taps and SRAMs. Overflow
and DRC count stay empty until a run reaches global and detailed routing.
Each record named in the last column gives the paths, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, channels 12, 14, 16
     - 21c5dd8
     - synthesis
     - 39,974 / 41,945 / 41,782
     - --
     - --
     - --
     - --
     - --
     - 9,662 / 9,954 / 10,134
     - `Channel count`_
   * - lead16, synthesis built for 1000 ps
     - 21c5dd8
     - placement
     - 44,540
     - -1067.9
     - -97,058
     - 20.5
     - --
     - --
     - 7,754
     - `Placed timing`_
   * - p800, synthesis built for 800 ps
     - 21c5dd8 and a scratch script
     - placement
     - 45,362
     - -1130.6 (clk: +26.3)
     - -39,070
     - 20.4
     - --
     - --
     - 7,825
     - `Placed timing`_
   * - channels16
     - a71b1cc
     - placement
     - 45,734
     - +9.4
     - 0
     - 20.5
     - --
     - --
     - 7,841
     - `Placed timing`_
   * - ci, clean checkout, pin channels kept free
     - cd647a0
     - placement
     - 45,710
     - +14.3
     - 0
     - 20.4
     - --
     - --
     - 7,844
     - `Pin channels`_

Channel count
-------------

The first synthesis of the full RTL gave 41,782 cells at ``NUM_CHANNELS`` 16
(11,560 flops, 103 clock gates, 10,134 um2 with the SRAMs), against 41,945 at
14 and 39,974 at 12, so each channel costs about 700 cells, fewer than the
plan's 750. Placement adds taps and repair buffers (45,734 cells and 3,292
taps at 16), and the clock tree and hold repair are expected to add several
thousand more. 16 channels therefore come nearest 50,000 placed cells and
``NUM_CHANNELS`` stays at 16.

Placed timing
-------------

The first placement (run lead16) missed by 1,068 ps. Two causes showed in the
reports:

* The worst group was the path-delay bound on the asynchronous inputs::

     test_mode (in) -> rebuffer... -> OA222x2 -> OR5x1 -> ... -> ahb_hrdata[20] (out)
     max_delay 1000.0, output external delay -1800.0, slack -1130.6

  The reset synchronizer's ``test_mode`` bypass had been merged into the
  logic behind it. With ``test_mode`` and ``scan_en`` tied low by case
  analysis in ``func`` the path stayed, because the merged OA222 kept the
  reset pin in a consensus term that case analysis cannot cut. The bypass is
  now an INV and an AO22 of the kit, kept through synthesis, and the only
  path from a reset pin to a port is ``hresetn`` to ``ahb_hreadyout``, which
  has its own bound of one core cycle past the output budget.

* In the ``clk`` group the CORDIC's y register (-378 ps) and the lanes' filter
  and gain products (-374 ps, -319 ps) came out of synthesis as chains of
  FAx1 full adders::

     u_lane1.u_filter.h2[2] -> AO32x2 -> ... 17 x FAx1/MAJx2 ... -> product2_i[24]   slack -374.3

  Synthesis built for the 1,000 ps clock traded speed for area. Built for 800
  ps at high effort (scratch runs at 700 and 800 ps), the ``clk`` group met
  with +18 and +26 ps for 1 to 2% more cells, so the synthesis script now
  builds for 800 ps.

========================  ==========  ==========  ============
run                       WNS (ps)    TNS (ps)    cells
========================  ==========  ==========  ============
lead16                    -1067.9     -97,058     44,540
channels16                +9.4        0           45,734
========================  ==========  ==========  ============

SLVT cells are 3.3% of the placed cells against the cap of 28%. Utilization is
54.25% at the floorplan, counted with scan flops, and 55.14% after placement
with its repair buffers. The clocks are ideal here. Clock tree, hold repair
and routing were not run.

Pin channels
------------

The floorplan check found 2,112 standard cells and taps inside the two SRAM
pin channels (1,103 in the inner one and 1,009 in the edge one), because the
channels were covered by a soft placement blockage only. The rows are now cut
out of the channels and the blockage is hard.

=============================  ==========  ==========
figure                         before      after
=============================  ==========  ==========
cells in pin channels          2,112       0
taps                           3,292       2,742
utilization                    55.14%      55.08%
placed WNS                     +9.4 ps     +14.3 ps
=============================  ==========  ==========

The after figures are from the CI flow run of a clean checkout at cd647a0.
