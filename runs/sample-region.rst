Sample-input region
===================

The sample input is kept in a placement region in the south-west corner,
beside its pins. At RTL 567426f the region is 671 x 400 um (268,376 um2,
8.6% of the core). In the routed layout it holds 545 cells of 25,641 um2
(438 of the sample input, the rest repair and fanout buffers), so it is 9.6%
used, against 54.7% for the whole core. The global route's tightest gcell,
west of the combiner at (403, 533) um, is at 91% of what detailed routing can
fill.

The region was cut to 240 x 200 um at the east end of the south pin span,
where the sample pins lie, with the sample pins held to that span. The
sample input then fills it to 54.3%, and the freed area is taken by the other
logic. Each variant was run from synthesis to global route with the same
netlist and judged there.

.. list-table::
   :header-rows: 1

   * - region (um)
     - place density
     - tightest gcell
     - where (um)
     - edges over the adjusted capacity after repair
     - wire length (m)
     - setup WNS slow, after the tree (ns)
     - hold WNS fast, after the tree (ns)
   * - 671 x 400 (567426f)
     - 0.62
     - 91%
     - 403, 533
     - 0
     - 3.933
     - 0.602
     - 0.101
   * - 240 x 200
     - 0.62
     - 94%
     - 893, 979
     - 1
     - 3.947
     - 0.499
     - 0.124
   * - 240 x 200
     - 0.56
     - 90%
     - 418, 58
     - 3
     - 3.932
     - 0.616
     - 0.097
   * - 320 x 240
     - 0.56
     - 95%
     - 187, 274
     - 1
     - 4.030
     - 0.757
     - 0.092
   * - 671 x 400
     - 0.56
     - 91%
     - 403, 1094
     - 6
     - 4.070
     - 0.464
     - 0.108

.. code-block:: text

   [INFO GRT-9011] Tightest area (892.8, 979.2) (921.6, 1008.0) um: 94% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

With the region at 240 x 200 um the logic moves into the corner, as the
congestion map shows (``sample-region-congestion.png``), but the peaks stay
where the logic itself is dense: below staging 0 around the symbol unit, and
at the west end of the south edge, where the clock roots, the reset
synchronizers and the south pins now share a 100 um strip with the region's
edge (72% cell utilization there). A lower placement density spread the core
but left edges above the adjusted capacity in every variant. No variant
lowered the peak gcell use with the project's flow check (no edge above the
adjusted capacity) passing, so the region stays at 671 x 400 um. The headroom
that the late change needs beside the gate loop is given by the gate loop's
own padding, not by this region.

The trial builds were made outside the project's build folder and are not
kept. Not tried: padding the dense clusters of the symbol unit and the
combiner, which is where the peak lies.
