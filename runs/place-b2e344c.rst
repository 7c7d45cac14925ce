Placement with per-antenna tap selects
======================================

The RTL at b2e344c registers the selected chip of each tap once per antenna,
so the select no longer fans out into the multipliers of both antennas, and
reads no array outside its range. It was taken from a clean clone through the
CI flow (synthesis, floorplan, scan swap, power grid, global placement, scan
stitching, repair, detailed placement) and timed at the slow corner with
ideal clocks, 5% derates and 0.26 ns of setup uncertainty. The whole of
``make ci`` took 3 minutes.

.. image:: place-b2e344c.png

Synthesis gave 44,474 cells, 6,320 of them flops. Counted with their scan
twins the cells take 0.7595 mm2, so the core is 2161.92 x 1440.18 um at
52.05%, and the die 2182.08 x 1462.86 um. Global placement ended at an
overflow of 0.0997, and the placed cells and macros fill 53.3% of the core.

.. code-block:: text

   Startpoint: u_combiner.est_q[0][1][1]$_DFF_P_
   Endpoint: u_combiner.part_q[0][0][27]$_DFF_P_
                                        7.203   data arrival time
                                        0.849   slack (MET)

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS, ideal clocks (ns)
   * - place-taps3 (ca58b42)
     - +0.311
     - 0.000
     - -0.579
   * - place-b2e344c
     - +0.849
     - 0.000
     - -0.584

The worst path is now the estimate-times-chip product of the combiner
itself, with no buffer chain in front of it. Hold is still missed only at
the SRAM data inputs, which the clock tree stage repairs.
