Static IR drop from the top level's supply points
=================================================

The drop was first judged with the block fed over every TopMetal1 strap,
which says little about the block in the chip. The supply plan of the
integration notes (TopMetal2 straps 10 um wide, each net every 100 um, a
TopVia2 array at every crossing with a block strap of the same net) gives
540 feed points on ``VDD`` and 504 on ``VSS``, written into
``signoff/edch_sic_supply.toml`` from the floorplan's straps. Sign-off's
power and drop checks were run with them on the routed layout of RTL
567426f, at the typical corner (1.20 V, 25 C), in the functional mode, on
the bench's sustained workload.

.. code-block:: text

   PASS  power        4 of 4 items passed, 125 s
   PASS  ir           2 of 2 items passed, 306 s
           note: static, with ideal supplies: VDD at the 540 points of power.sources; VSS at the 504 points of power.sources
   figures: power_mw=38.547

   PASS VDD: worst drop 0.631 mV (0.0526% of 1.2 V) at (680.40, 567.00) um, FILLER_147_1396 on Metal1, 152097 nodes
   PASS VSS: worst drop 0.491 mV (0.0409% of 1.2 V) at (1336.56, 396.90) um, FILLER_102_2763 on Metal1, 152089 nodes

.. list-table::
   :header-rows: 1

   * - feed
     - VDD drop
     - VSS drop
   * - every TopMetal1 strap (signoff-clean)
     - 0.052%
     - not reported per rail
   * - top level's TopVia2 arrays
     - 0.053% at (680.4, 567.0) um
     - 0.041% at (1336.6, 396.9) um

The worst ``VDD`` node lies at the west mouth of the residual banks'
channel, where the Metal1 rails beside the bank at x = 721 um have no via up
to the strap at x = 720.08 um (the grid builder reports them). The drop is
far below the block's share of 0.5%, so the grid is kept as it is, without
Metal5 straps over the rows. ``ir-supply-vdd.png`` maps the worst ``VDD``
drop per 25 um tile (blue is none, red is the worst figure above).

Not included: the drop in the top level's TopMetal2 grid, bumps and the
TopVia2 arrays themselves, which the top must hold to its 1.5%. The run was
made with ``--only power,ir`` and its own output folder; the whole sign-off
run records the figure again.
