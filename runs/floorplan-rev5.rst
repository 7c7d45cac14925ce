Floorplan of revision 5
=======================

Each attempt at revision 5's floorplan (specification, section Revision 5:
a compact derivative), judged at placement and global route before any
detailed route: placed timing at slow (scan flops, clock gates, OCV and
uncertainty in, on the placer's wire estimate), the global route's
congestion, overflow and timing at both corners, and the pictures. The
figures come from ``make rev5-grt`` at commit 40e9d4f (the settings of
``flow/rev5.mk`` there), eight threads; the reference column is revision 3
as built from the same commit (its release layout, reproduced exactly, base
``e9bc65d7...``).

Starting point
--------------

Revision 3's unit picture (``runs/release-1.1-rev3-units.png``) and placed
density show wide empty areas in the south-west corner, west of the context
RAM and in the residual channels, where the residual unit's cells fill about
a third of the 180 um between the banks' halos. Revision 4's final layout
attributes 71,841 um2 of cells to the residual unit (registers, buffers and
hold cells), 341,441 um2 to the combiner and 852,456 um2 in all
(``flow/unit_picture.py``'s attribution, summed by unit). In the compact
core the north row's gaps shrink from 165 to 104 um and the band between
the odd banks' halo and the north row's halo from 469 to 348 um at the
released channel height. The channel is therefore cut first: the residual
unit needs about 50 um of rows at full density over the 1,451 um of both
columns and their gap, and 100 um between the halos (a channel of 180 um)
keep it near half full for its wires and for hold repair on the banks'
inputs, while the centre band gets 80 um back (428 um).

Attempts
--------

A. The plan's outline
~~~~~~~~~~~~~~~~~~~~~

Change: core of 4,131 sites by 349 rows (1982.88 by 1319.22 um), channel
180 um, revision 3's density screens (the context RAM's bus area 250 um
high), placement density 0.74.

Result: stopped at placement, for two reasons read from the stage's own
reports, so no congestion map was made.

- Revision 5's own synthesis fills the core to 61.99% (760,547 um2 of scan
  cells and 861,017 um2 of macros), under the target of at least 62%. The
  plan counted 1.622 mm2 from revision 3's netlist plus 153 cells.
- The pool could not reach the cells of the context RAM's bus area. The
  screen is a blockage at 45% density, where no module may stand (the
  detailed placement rejects a fixed cell under any blockage), and above it
  only 24 um of free rows lie between the context RAM's and staging 0's
  halos (85 um in the released core). A cell legalized against the RAM's
  halo at the screen's middle was 196 um from every module.

B. Six sites narrower, the context screen lowered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Change: 4,125 sites by 349 rows (1980.00 by 1319.22 um, 1.501:1, 0.21 rows
from 1.5:1), so that the netlist fills 62.08%; the context screen keeps its
extent along the RAM (150 um inside its east end to 230 um beyond) and is
90 um high, so that every cell in it is within 108 um of a module below it.
The channel mouths' screens (160 um wide) are unchanged and lie wholly
within reach across the 100 um channel.

Result: placed and routed globally with no overflow and all timing met.

.. list-table::
   :header-rows: 1

   * - figure
     - revision 3 (released outline)
     - attempt B
   * - core
     - 2161.92 by 1440.18 um
     - 1980.00 by 1319.22 um
   * - starting utilization
     - 52.2%
     - 62.08%
   * - utilization after detailed placement
     - 53%
     - 64%
   * - smallest feasible placement density (cells over free area)
     - 0.536
     - 0.714
   * - wire length at global placement (HPWL)
     - 2.764 m
     - 2.312 m (-16%)
   * - worst setup slack at slow, placed
     - (not comparable: that run predates the clock-slew SDC)
     - +0.753 ns (staging 1 to ``u_stage_ctrl.capture1``), the combiner's
       partial sums from +0.825 ns
   * - global route: setup at slow / hold at fast
     - +0.838 / +0.133 ns
     - +0.926 / +0.129 ns
   * - global route: edges over the adjusted capacity (allowed 2), first
       route
     - 2, 2
     - 1, 0
   * - global route: tightest 28.8 um area
     - 92% at (504, 662) um
     - 102% at (922, 893) um, 0.0% of the die over 100%
   * - global route: usage of Metal2 / Metal3 / Metal4 / Metal5
     - 28.5 / 26.7 / 20.7 / 20.5%
     - 31.9 / 29.7 / 24.0 / 20.4%
   * - global route: wire length
     - 4.185 m
     - 3.705 m (-11%)
   * - pool at global placement
     - (added after the detailed route)
     - 89 modules, 1,335 cells, farthest cell 106.72 um (plan 108 um)

Pictures: placement ``floorplan-rev5-b-place.png``, congestion at global
route ``floorplan-rev5-b-congestion.png``, units of the final layout
``floorplan-rev5-b-units.png``.

Reading of the map and the picture: the tightest area lies in the centre
band below staging 0 and the hard-bit RAM, where the symbol unit's and the
combiner's wires cross; it is the only area near full and no edge
overflows. The residual channels fill to about 60% of their rows with the
residual unit alone. The combiner takes the whole band above the odd banks,
the symbol unit has moved west under the context RAM, and the south-west
corner below the sample input is still almost empty (about 500 by 250 um,
held by the sample input's region and the pool), which is where a further
shrink would come from. Attempt B meets every limit and the goal with
5,985 um2 to spare, and was released; study C below measures a smaller
outline.

Attempt B went on to detailed routing unchanged; ``runs/route-rev5.rst``
has the closure and sign-off.

C. A smaller outline, as a study
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Change: attempt B's settings at 4,061 sites by 344 rows (core 1949.28 by
1300.32 um, 1.499:1; die 1969.44 by 1323.00 um, 2,605,569 um2, 2.9% less
than attempt B), to measure how much the empty south-west corner and the
margins of B leave. Built after release 1.3 had started from attempt B, at
four threads in a folder of its own (``build/rev5_c``, a configuration that
includes ``flow/rev5.mk`` and sets only the core), so its layout is not the
one that eight threads give, and it was not released.

.. list-table::
   :header-rows: 1

   * - figure
     - attempt B
     - study C
   * - starting utilization
     - 62.08%
     - 63.97%
   * - smallest feasible placement density
     - 0.714
     - 0.757 (above the setting of 0.74, which the placer raised)
   * - placed setup at slow
     - +0.753 ns
     - +0.898 ns
   * - global route: setup slow / hold fast
     - +0.926 / +0.129 ns
     - +0.777 / +0.136 ns
   * - global route: edges over the adjusted capacity, first route
     - 1, 0
     - 1, 2
   * - global route: tightest area
     - 102% at (922, 893) um
     - 100% at (936, 878) um
   * - detailed route, extracted: setup slow / hold fast
     - +0.769 / +0.089 ns
     - +0.655 / +0.113 ns
   * - sign-off ``--only slack,electrical,clocks,routing``
     - (full run) +0.478 / +0.079 ns
     - +0.378 / +0.054 ns, all four checks passed

Study C closed timing, routing and the clock checks at a die 2.9% smaller,
with less margin on both setup and hold and a placement density at the
placer's feasible limit. It is the starting point if a later derivative
needs more area; its power, decks, IR, pool reach and the rest of the
sign-off were not run.
