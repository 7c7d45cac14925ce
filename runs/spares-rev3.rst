Spare pool of revision 3
========================

The third revision's routed layout carries a pool of spare cells for
metal-only changes. ``flow/spare_pool.tcl`` adds it to the detailed route
before fill, keeps the route without the pool as ``5_2_route_base.odb``, and
then fill, the final report and the GDS run as before. Nothing before the
detailed route changes: placement, the clock tree and the global route are
those of release 1.1. Figures below come from the release 1.2 run of commit
bca7709 (``runs/release-1.2.rst``), and the layout is the same as that of the
first run of the stage, since the layout tool repeats exactly at a fixed
thread count.

.. image:: spares-rev3.png
   :width: 640

The picture shows the modules (green dots) over the standard cells (grey)
and the SRAMs.

The pool
--------

A grid of 150 um from (0, 62.5) um inside the core corner gives 150 points.
Every point gets a module, and a module whose point falls in a macro, a
halo or a blockage goes to the nearest free sites. Such a module is left out
again when every standard cell still lies within 110 um of another module,
which dropped 53 points, all in or beside the SRAMs. Origins in steps of
12.5 um were tried, and this one meets the reach with the fewest modules.
The design review's estimate of about 80 modules assumed a grid over open
rows; at the SRAMs' edges a 150 um grid needs more.

.. list-table::
   :header-rows: 1

   * - cell
     - per module
     - in the pool
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - 194 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xor2_1``, ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``,
       ``sg13g2_sdfrbpq_1``, ``sg13g2_antennanp``, ``sg13g2_tielo``
     - 1 each
     - 97 each
   * - all
     - 15
     - 1,455 in 97 modules

The pool check (``make rev3-spare-check``) on the final layout:

.. code-block:: text

   PASS modules: 97 modules of 15 cells, 97 sg13g2_a21oi_1, 97 sg13g2_antennanp, ...
   PASS flop type: sg13g2_sdfrbpq_1, as 6160 of the design's 6350 scan flops
   PASS places: 1455 cells on row sites in the rows' orientation, clear of macros and placement blockages
   PASS reach: every one of 52981 standard cells within 109.45 um of a module (rebuffer11365), at most 110 um
   PASS connections: 2813 inputs each on its module's tie net, 1261 outputs on no net, tie nets with nothing else
   PASS flops: 97 spare flops with CLK, SCD and SCE on tie nets and Q open, on no clock net and in no chain order

The largest distance is 0.55 um inside the reach. Dropping modules that sit
on their points as well would meet it with 89 modules, which was not done,
because it leaves the open rows with less than a module per grid point.

Modules off their grid points
-----------------------------

.. list-table::
   :header-rows: 1

   * - module
     - moved
     - why
   * - ``spare_10``, ``spare_11``
     - 68, 74 um
     - point in ``u_res_a0_even``
   * - ``spare_12``, ``spare_13``, ``spare_14``
     - 73, 69, 73 um
     - point in ``u_res_a1_even``
   * - ``spare_34``
     - 92 um
     - point in ``u_res_a1_odd``
   * - ``spare_88``, ``spare_89``
     - 75, 78 um
     - point in ``u_stage_0``
   * - ``spare_94``
     - 72 um
     - point in ``u_stage_1``
   * - ``spare_20``
     - 95 um
     - point in a partial placement blockage beside ``u_res_a0_odd``
   * - ``spare_73``, ``spare_86``
     - 49, 83 um
     - point in the partial blockage under the context RAM's buses
   * - ``spare_87``, ``spare_90``, ``spare_95``
     - 91, 36, 34 um
     - point in the hard blockage at ``u_stage_0``'s pin side
   * - ``spare_70``
     - 10 um
     - rows at the point full

Routing
-------

The stage ties every spare input to its module's tie-low cell and reroutes
every net with Metal1 or Metal2 wire within 1 um of a new cell: 1,954 nets,
75 of them clock nets, and the 97 tie nets. The incremental global route
left an overflow of 20 edges, which its own passes cleared. The router's
repair of the global route's antennas put 5 jumpers on 4 nets and no cell.
One round of detailed routing went from 13 violations to 0, and the
router's check found 0. An early trial let the repair insert a diode on
``smp_data[11]``; the stage now repairs antennas with jumpers only and fails
if the router adds any cell.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (c9a9c90)
     - with the pool
   * - power, typical, workload (sign-off)
     - 32.50 mW
     - 32.51 mW (goal 32.6)
   * - leakage (sign-off)
     - not read
     - 0.0125 mW in all
   * - setup, slow / hold, fast (sign-off)
     - +0.712 / +0.070 ns
     - +0.712 / +0.061 ns
   * - shift setup, slow / hold, fast
     - +5.563 / +0.070 ns
     - +5.549 / +0.061 ns
   * - insertion, skew (clock report)
     - 1.779, 0.204 ns
     - 1.782, 0.205 ns
   * - mean clock arrival, slow / typical / fast (sign-off)
     - 1.779 / 1.125 / 0.753 ns
     - 1.790 / 1.135 / 0.761 ns (+0.053 / +0.027 / +0.016 against revision 1)
   * - worst clock slew, slow
     - 135.1 ps
     - 135.6 ps
   * - final utilization (clock report)
     - 54.5%
     - 55.2%
   * - wire length
     - 3,238,504 um
     - 3,247,149 um
   * - fill cells
     - 86,076
     - 84,819
   * - DRC (router, kit deck), LVS
     - 0, 0, matched
     - 0, 0, matched
   * - strict antenna deck
     - no marker
     - no marker

The worst hold at fast moved from +0.070 to +0.061 ns on the residual RAM's
address path (``u_residual.even_read_addr[8]`` to ``u_res_a1_even``),
whose net the stage rerouted beside a module.

Weaknesses
----------

* The rerouted clock nets put the mean arrival at slow 0.053 ns after
  revision 1's, within the limit of 0.1 ns but over the 0.05 ns at which the
  specification asks for the tree to be re-centred. The tree was not
  re-centred, because the pool was to go in without clocking revision 3
  again. A later pool stage should keep clock wires where they are.
* The reach of 110 um is met with 0.55 um to spare, so a placement change
  of revision 3 can break it.
* The base record's layer digest goes cell by cell, so a GDS merge that
  renamed or flattened cells would read as a difference with the same
  geometry.
