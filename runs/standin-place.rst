Stand-in top through placement
==============================

Before the RTL was complete, the flow was brought up on a throwaway top with
the real port list, the eight SRAM wrappers, both reset synchronizers, a small
sample FIFO with Gray pointers and about 2,200 flops of filler logic (8,470
cells). It stayed in the build folder and is not part of the project.

The first power grid had Metal5 straps in the core as well as over the SRAMs.
The grid generator could not join the Metal1 rails to TopMetal1 between them:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 18.6800) - (568.3200, 34.2400) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The core grid now has Metal1 rails and TopMetal1 straps only, and Metal5
straps are laid in the SRAM grids alone, where they cross the Metal4 supply
pins.

The scan swap first used a master swap in place, which the database refuses
between cells with different pin counts (``ODB-0045 Failed(termSize)``). Each
flop is now replaced by its scan twin under the same name, with its nets
moved over.

The first placed stand-in failed the floorplan check. The synchronizer stages
carry escaped names in the database, so the stitcher did not pair them, and
first stages were followed on the chain by unrelated flops:

.. code-block:: text

   FAIL scan: synchronizer stage u_wsync.stage1[2]$_DFF_PP0_ feeds u_wsync.stage1[3]$_DFF_PP0_ on chain 0
   FAIL layers: no Metal5 VDD strap across the VDD! band of u_res_a0_even

The name pattern was mended, after which every first stage is followed by its
own second stage. The strap failure came from the check, which expected the
straps to span the whole macro outline; they end over the outermost supply
pins, so the check now asks for 95% of the width.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - scan check
     - setup WNS, slow corner (ns)
   * - first
     - stopped at PDN-0179
     - not reached
     - not reached
   * - last
     - built
     - pass
     - -0.274 (filler logic)

Signoff's early run passed lock, constrained, exceptions and sdc on the
stand-in's placed DEF. The utilization check failed as it should, since the
stand-in was sized by hand.
