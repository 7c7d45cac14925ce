Integration notes
=================

``edch_sic`` is placed six times on the chip, once per sector-carrier. Each
copy is a flat hard block of 2182.08 um by 1462.86 um (RTL at 567426f; the
outline follows the netlist until it is frozen as a limit). This page lists
what the top level must provide and what it can rely on. The ports and their
protocols are defined in the interface manual (*Interface of edch_sic*).

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``llr_*`` between staging 0 and the hard-bit RAM, ``hb_*`` between the
       hard-bit RAM and staging 1
   * - west
     - ``est_*`` and ``stat_*``, below the context RAM
   * - south
     - ``smp_*``, ``clk_smp``, ``clk``, ``rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, west of the residual banks
   * - east
     - ``res_*``, beside antenna 1's residual channel

Signal pins and wires use Metal1 to Metal5. The supply pins ``VDD`` and
``VSS`` are the block's TopMetal1 straps (4 um wide at a 60 um pitch).
TopMetal2 is free over the whole block for the top level's grid and routing.

Clocks and timing
-----------------

Every port is registered inside the block. The port budgets of the
specification count from the mean clock arrival at the block's registers,
which the routed layout puts at 1.746 ns after ``clk`` at the slow corner
(sign-off's figure). The top level balances its own port registers on
``clk`` to that arrival. ``clk_smp`` is asynchronous to ``clk`` and enters
only the sample FIFO's write side.

The decoder, despreader and DSP ports are flopped at the top on ``clk``. The
residual stream has no backpressure: the despreader must accept a word in any
cycle in which ``res_valid`` is 1.

Reset and test
--------------

``rst_n`` must be low for at least four cycles of ``clk_smp`` (130 ns), with
both clocks running, and is synchronized inside the block. During scan shift
the tester holds ``test_mode`` and ``scan_en`` at 1 and ``rst_n`` at 1. The
eight scan chains have 856 flip-flops each on ``clk`` (chains 0 to 6) and 328
on ``clk_smp`` (chain 7).

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are its TopMetal1 straps: 36 of
each net, 4 um wide and vertical, each net every 60 um (``VSS`` from
x = 30.08 um, ``VDD`` from x = 60.08 um), over the whole height of the core.
Metal1 rails under them are joined by via stacks at every crossing, and the
SRAMs by Metal5 straps over their Metal4 supply pins.

The top level supplies each copy by its own grid on TopMetal2, which the
block leaves free:

.. list-table::
   :header-rows: 1

   * - item
     - requirement on the top level
   * - straps
     - TopMetal2, horizontal, 10 um wide, across the whole block
   * - pitch
     - each net every 100 um, ``VDD`` and ``VSS`` alternating 50 um apart
   * - offset
     - first ``VDD`` strap centred 45 um and first ``VSS`` strap 95 um above
       the block's bottom edge, so 15 ``VDD`` and 14 ``VSS`` straps cross it
   * - joins
     - a TopVia2 array at every crossing with a block strap of the same net,
       2 x 5 cuts (0.9 um cuts at 1.96 um pitch, 0.5 um enclosure) in the
       4 um by 10 um overlap: 540 arrays on ``VDD`` and 504 on ``VSS``

The sign-off run feeds the block at the centre of each of these joins
(``signoff/edch_sic_supply.toml``, written by ``make supply-points`` from the
floorplan's straps and the figures above). The specification allows 2% of
static drop per rail. The block keeps 0.5% of it, and leaves 1.5% for the
top's TopMetal2 grid, bumps or pads, and the vias above the joins. The block
drew 38.5 mW at the typical corner on the bench's sustained workload (15
users, every code), about 32 mA, so six copies draw about 0.2 A.

Its drop per rail, with its worst place, is written by ``make ir-report``
from the sign-off run, with a map of the worst drop per 25 um tile. The
figures of the current layout are in the README. Density fill is left to the
top level (see Hand-off).

Hand-off
--------

``make handoff`` writes the block's views into ``build/edch_sic/handoff``.
The GDS and netlist are those of the routed layout. The LEF abstract has the
block's outline, its 200 signal pins on the edges and the supply straps,
with Metal1 to TopMetal1 blocked over the whole block. The Liberty timing
models and SPEF files are given for the slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C) corners, and the SDC files for the
functional and the shift mode.

Each model is written with only its own corner loaded and without the
board's driving cell, so the top level adds its own input drive. The
clock-to-output time of ``res_data[0]`` is 2.65 ns at the slow corner,
1.68 ns at the typical and 1.12 ns at the fast one. The models leave out the
one-period bounds on the clock crossings. In the SDC files the port
budgets refer to the clock pin of one register at the mean arrival, and
the clocks are propagated.
