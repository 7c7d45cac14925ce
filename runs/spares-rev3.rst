Spare pool of revision 3
========================

The third revision's routed layout carries a pool of spare cells for
metal-only changes. ``flow/spare_pool.tcl`` adds it to the detailed route
before fill, keeps the route without the pool as ``5_2_route_base.odb``, and
then fill, the final report and the GDS run as before. Nothing before the
detailed route changes: placement, the clock tree and the global route are
those of release 1.1. This is the pool of release 1.2.1. It replaces the
pool of release 1.2, which moved clock wires. Figures come from the
checkout's build of the release 1.2.1 sources and the sign-off's layout
checks on it. The release run of commit ebb4e5e rebuilt the same layout (its
base record matched) and gave the same sign-off figures
(``runs/release-1.2.1.rst``).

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
which dropped 52 points, all in or beside the SRAMs. Module cells keep
clear of the supply straps and their via stacks by 0.5 um, and of every
clock net's Metal1 and Metal2 wire and via by the stage's route margin of
1 um (29,538 shapes of 1,296 clock nets). Where that keep-out left a cell
out of reach, the stage would add a module at the farthest cell. None was
needed.

.. list-table::
   :header-rows: 1

   * - cell
     - per module
     - in the pool
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - 196 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xor2_1``, ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``,
       ``sg13g2_sdfrbpq_1``, ``sg13g2_antennanp``, ``sg13g2_tielo``
     - 1 each
     - 98 each
   * - all
     - 15
     - 1,470 in 98 modules

The pool check (``make rev3-spare-check``) on the final layout:

.. code-block:: text

   PASS modules: 98 modules of 15 cells, 98 sg13g2_a21oi_1, 98 sg13g2_antennanp, ...
   PASS flop type: sg13g2_sdfrbpq_1, as 6160 of the design's 6350 scan flops
   PASS places: 1470 cells on row sites in the rows' orientation, clear of macros and placement blockages
   PASS reach: every one of 52981 standard cells within 109.45 um of a module (rebuffer11365), at most 110 um
   PASS connections: 2842 inputs each on its module's tie net, 1274 outputs on no net, tie nets with nothing else
   PASS flops: 98 spare flops with CLK, SCD and SCE on tie nets and Q open, on no clock net and in no chain order

The reach is checked on the final layout, which is frozen once released, so
no margin is kept. The keep-out moved module cells to other sites, and the
drop pass then kept 98 modules where release 1.2 kept 97.

Modules off their grid points
-----------------------------

.. list-table::
   :header-rows: 1

   * - module
     - moved
     - why
   * - ``spare_10``, ``spare_11``, ``spare_12``
     - 70, 68, 74 um
     - point in ``u_res_a0_even``
   * - ``spare_13``, ``spare_14``, ``spare_15``
     - 74, 69, 73 um
     - point in ``u_res_a1_even``
   * - ``spare_34``
     - 100 um
     - point in ``u_res_a0_odd``
   * - ``spare_35``
     - 92 um
     - point in ``u_res_a1_odd``
   * - ``spare_89``, ``spare_90``
     - 75, 79 um
     - point in ``u_stage_0``
   * - ``spare_95``
     - 72 um
     - point in ``u_stage_1``
   * - ``spare_74``, ``spare_87``
     - 47, 83 um
     - point in the partial blockage under the context RAM's buses
   * - ``spare_88``, ``spare_91``, ``spare_96``
     - 91, 36, 34 um
     - point in the hard blockage at ``u_stage_0``'s pin side
   * - ``spare_24``, ``spare_71``
     - 11, 11 um
     - rows at the point full

Routing
-------

The stage ties every spare input to its module's tie-low cell and routes
again every net with Metal1 or Metal2 wire within 1 um of a new cell: 1,962
signal nets and the 98 tie nets, and no clock net. One round of detailed
routing ended with 0 violations, the router's check found 0 and the
antenna check 0. Before it starts, the stage writes every clock net's wires
and vias, one line each, and after routing it compares them with
``scripts/clock_wires.py``, which fails on any change and is seen to fail on
a moved wire, a removed wire and an unreadable line (``make
clock-wires-cases``):

.. code-block:: text

   clock nets 1296, their Metal1 and Metal2 shapes kept clear by 1.00 um: 29538
   farthest cell rebuffer11365 109.45 um from its nearest module (reach 110.00 um)
   nets rerouted 1962 and tie nets 98
   router round 1 violations 0
   router check violations 0
   clock wires PASS: 0 of 1296 clock nets changed

What moved the clock in release 1.2
-----------------------------------

Release 1.2's stage cleared every net near a new cell, clock nets included.
Its kept route and the route before the stage were compared net by net
(``make rev3-clock-wires`` on both databases): 76 clock nets were cleared
(75 of ``clk``, one of ``clk_smp``), 52 of them came back with other wires,
and no other clock net's wires changed. The late arrival of ``clk`` at every
pin of its tree was then measured on both routes at each corner on the
flow's extraction (``make rev3-clock-nets``, ``flow/clock_nets.tcl``), and
``scripts/clock_shift.py`` splits the shift of the mean into what each clock
net's stage (its driver and its wires) added:

.. list-table::
   :header-rows: 1

   * - slow corner, flow's extraction
     - release 1.2 pool
     - release 1.2.1 pool
   * - mean over 6,022 registers
     - +3.28 ps
     - +1.38 ps
   * - from the clock nets routed again
     - +0.67 ps (75 nets)
     - 0 (no net)
   * - from the clock nets kept
     - +2.60 ps
     - +1.38 ps
   * - kept clock nets whose capacitance changed by 0.01 fF or more
     - 549 of 1,126, +90 fF in all
     - 619 of 1,201, +117 fF in all
   * - mean over the 103 registers that face a port
     - +2.72 ps
     - +0.67 ps

So about four fifths of release 1.2's shift came from signal and tie nets
routed again beside clock wires, whose capacitance they raise, and a fifth
from the clock nets themselves. In release 1.2 the largest parts were on
the trunk: ``clknet_1_0_0_clk`` (kept, +0.74 ps) and ``clknet_0_clk``
(routed again, +0.60 ps). The typical and fast corners split the same way.
The sign-off measures the mean over its own 150 port registers on its own
extraction, and its shifts are larger than the flow's: +11 ps for release
1.2 and +2 ps for release 1.2.1 at slow. With the clock wires held, the
signal reroutes alone leave the mean inside the re-centre bound, so the tree
was not re-centred.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (no pool)
     - release 1.2 (first pool)
     - release 1.2.1
   * - modules, cells
     - none
     - 97, 1,455
     - 98, 1,470
   * - clock nets changed by the stage
     - not applicable
     - 52 of 76 cleared
     - 0 of 1,296
   * - largest distance to a module
     - not applicable
     - 109.45 um
     - 109.45 um
   * - mean clock arrival, slow (sign-off)
     - 1.779 ns (+0.042)
     - 1.790 ns (+0.053)
     - 1.781 ns (+0.044)
   * - mean clock arrival, typical (sign-off)
     - 1.125 ns (+0.017)
     - 1.135 ns (+0.027)
     - 1.126 ns (+0.018)
   * - mean clock arrival, fast (sign-off)
     - 0.753 ns (+0.008)
     - 0.761 ns (+0.016)
     - 0.754 ns (+0.009)
   * - power, typical, workload (sign-off)
     - 32.50 mW
     - 32.51 mW
     - 32.51 mW (goal 32.6)
   * - setup, slow / hold, fast (sign-off)
     - +0.712 / +0.070 ns
     - +0.712 / +0.061 ns
     - +0.713 / +0.061 ns
   * - shift setup, slow / hold, fast
     - +5.563 / +0.070 ns
     - +5.549 / +0.061 ns
     - +5.464 / +0.061 ns
   * - insertion, skew (clock report)
     - 1.779, 0.204 ns
     - 1.782, 0.205 ns
     - 1.780, 0.204 ns
   * - worst clock slew at every pin, slow (project's check)
     - 135.1 ps
     - 135.6 ps
     - 135.2 ps
   * - final utilization (clock report)
     - 54.5%
     - 55.2%
     - 55.2%
   * - wire length (sign-off)
     - 3,238,504 um
     - 3,247,149 um
     - 3,247,550 um
   * - DRC (sign-off), LVS
     - 0, matched
     - 0, matched
     - 0, matched

The differences in brackets are against revision 1's 1.737, 1.108 and
0.745 ns. The mean-arrival check (``make rev3-mean-arrival``) now fails
above the re-centre bound of 0.05 ns, inside the band of 0.1 ns, and it
fails on release 1.2's report (``tests/cases/mean_arrival_release_1_2``).
The worst hold at fast is still on the residual RAM's address path
(``u_residual.even_read_addr[8]`` to ``u_res_a1_even``), whose net the stage
routes again beside a module, as in release 1.2.

Weaknesses
----------

* Signal and tie nets routed again beside clock wires still move the mean
  (+2 ps at slow by the sign-off). The keep-out holds the clock wires, not
  their neighbours on Metal3 to Metal5.
* The reach of 110 um is met with 0.55 um to spare on a layout that is
  frozen once released. A placement change of revision 3 would need the
  pool to be laid again.
* The base record's layer digest goes cell by cell, so a GDS merge that
  renamed or flattened cells would read as a difference with the same
  geometry.
