Placement with three taps
=========================

The full RTL with ``NUM_TAPS`` = 3 was taken through synthesis, floorplan,
scan swap, power grid, global placement, scan stitching, repair and detailed
placement, and timed at the slow corner with ideal clocks, 5% derates and the
setup uncertainty of 0.26 ns. The whole CI flow took 84 s at 8 threads.

.. image:: place-taps3.png

The die is 2178.72 x 1462.86 um, the core 2158.56 x 1440.18 um, and the
scan-inserted netlist with the macros fills 51.96% of it. After repair the
placed cells and macros fill 53.2%. Global placement ended at an overflow of
0.098.

The first placement, on an earlier revision of the RTL, missed the clock in
the combiner:

.. code-block:: text

   Startpoint: u_combiner.est_i[0][1][2]$_DFF_P_
   Endpoint: u_combiner.part_i[0][0][27]$_DFF_P_
     2    0.086    1.725    1.496    3.542 ^ _54427_/Y (sg13g2_a221oi_1)
                                    -0.269   slack (VIOLATED)

The RTL changes since then, and a region that keeps the sample input in the
south-west corner, left the combiner's tap sums still the latest paths, now
with positive slack:

.. code-block:: text

   Startpoint: u_combiner.sel_i[0][10]$_DFF_P_
   Endpoint: u_combiner.part_i[1][0][27]$_DFF_P_
     8    0.039    0.143    0.320    2.383 ^ rebuffer8392/X (sg13g2_buf_2)
                                     0.311   slack (MET)

The tap select register reaches the multipliers through seven levels of
buffers, 1.9 ns of the path, because it fans out to every partial product. A
copy of the select per antenna, or per tap, would take most of that away. The
staging capture registers follow at 0.72 ns, on 6.4 ns of RAM clock-to-output.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS, ideal clocks (ns)
   * - first
     - -0.269
     - -1.337
     - -0.596
   * - last
     - +0.311
     - 0.000
     - -0.579

The first power grid had Metal5 straps in the core as well as over the SRAMs,
and the grid generator could not join the Metal1 rails to TopMetal1 between
them (``PDN-0179 Unable to repair all channels``). The core grid now has
Metal1 rails and TopMetal1 straps only, and Metal5 straps lie in the SRAM
grids alone, where they cross the Metal4 supply pins.

The hold misses are all on SRAM data inputs, whose hold time at the slow
corner is about 0.9 ns. They are left to hold repair after the clock tree,
in the strips kept free beside the macros' pin sides.

The flow's own checks found every constraint matched, every endpoint
constrained, the macros fixed inside the core and every supply pin on its
net. The floorplan check passed on utilization, macro placement and
orientation, halos, pin edges, layers and the eight scan chains (844 to 845
flops each on ``clk``, 328 on ``clk_smp``). Signoff's early run passed lock,
sdc, constrained and exceptions in both modes. The equivalence check of the
placed netlist with the RTL passed in 15 s.

The gate loop's registers sit at a local density of 0.43, against 0.52
around the other flops. The clock tree, its leaf fanout, hold, routing and
IR drop are not yet run.
