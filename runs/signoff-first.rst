First layout and sign-off run
=============================

The RTL at 567426f (three taps, per-antenna tap selects) was taken through
the whole flow to GDS at 8 threads: synthesis, floorplan, scan swap, power
grid, global placement and scan stitching, then the clock tree with setup and
hold repair at both corners, global route with repair and antenna diodes,
detailed route, fill cells, the final report and the GDS merge. From
synthesis to GDS the flow took 67 s (clock tree and repair 6 s, global route
6 s, detailed route 4 s, GDS merge 7 s). The whole of ``make signoff`` took
28 minutes, 27 of them in the drc check.

.. image:: route-taps3.png

The clock tree is built balanced, without timing. A first tree built with
timing clocked the SRAMs 0.29 ns ahead of the register mean, because an early
macro clock shortens their read paths. Built without timing the macro clock
pins sit 0.06 ns ahead of the mean, and every SRAM address and data input
needs hold repair. The repair after the tree keeps 0.15 ns of hold in hand at
both corners and put in 903 hold cells, most of them in the 10 um strips just
outside the halos, and the repair after global routing 305 more.

.. list-table::
   :header-rows: 1

   * - tree
     - macro clock pins (ns)
     - registers (ns)
     - hold misses before repair
   * - with timing
     - 1.42 to 1.58
     - 1.72 to 1.81
     - 270
   * - without timing
     - 1.64 to 1.72
     - 1.65 to 1.76
     - 396

With the placer's layer capacities (0.65 of Metal2, 0.5 of Metal3 and 0.15
above held back) global route ended with one or two gcell edges over
capacity, west of the combiner at about (400, 520) um and near the packet
decoder. The router now holds back 0.6, 0.45 and 0.1 on Metal2 to Metal4 and
ends every pass without overflow. The tightest gcells, at (403, 533) um, are
filled to 91% of what detailed routing can use. The map below is the open
router's route of the same DEF with the placer's capacities; the busiest
areas lie west of the combiner and at the west mouth of the residual channel.

.. image:: route-taps3-congestion.png

A sign-off run that was started by mistake on an earlier layout showed two
faults of the flow. The shift constraints bounded ``rst_n`` by the functional
8.68 ns against a 10 ns input delay, and a clock gate enable in the combiner
was driven at a 2.68 ns slew, which the flow's own extraction read as
2.38 ns. The bound on ``rst_n`` now follows each mode (one shift period in
shift), and the repairs keep 20% of the slew and load limits in hand.

.. code-block:: text

   fail recovery/shift/slow_1p08V_125C | -4.7982 ns (at least 0), rst_n to u_reset_sync_core.stage1$_DFF_PN0_/RESET_B
   fail slew/func/slow_1p08V_125C | 2 pins over; worst u_combiner.g_shadow[0].u_gate_shadow.u_cell/GATE 2.678 ns (at most 2.507)

.. list-table::
   :header-rows: 1

   * - item
     - earlier layout
     - this layout
   * - recovery, shift, slow corner
     - -4.798 ns
     - met
   * - slew, func, slow corner
     - 2 pins over
     - met
   * - setup WNS, func, slow corner
     - +0.862 ns
     - +0.954 ns
   * - hold WNS, func, fast corner
     - +0.033 ns
     - +0.078 ns

On this layout every timing, electrical, layout and deck check passes. TNS is
0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func, slow
     - +0.954
     - +0.276
   * - func, typical
     - +2.385
     - +0.167
   * - func, fast
     - +3.035
     - +0.078
   * - shift, slow
     - +5.663
     - +0.276
   * - shift, typical
     - +6.950
     - +0.167
   * - shift, fast
     - +7.630
     - +0.078

The router and the drc deck report no violation and LVS passes. The cells
and macros fill 54.7% of the core (0.842 mm2 of cells, 0.861 mm2 of macros),
and the scan netlist with the macros 52.05% as the floorplan counts it. The
clock report of the routed layout (slow corner, extracted wires, the mean of
early and late arrival) gives 1.680 ns of insertion at most, 1.612 ns on
average, and 0.194 ns of skew over all 6,004 sinks of ``clk``, the twelve
macro clock pins and 3,743 gated registers included. Sign-off reads a mean
register latency of 1.746 ns and 0.175 ns of skew. Power is 38.5 mW and the
static IR drop 0.05%. The four-state reset check and the scan shift
simulation of all eight chains on the routed netlist pass.

.. code-block:: text

   PASS clk: 6004 sinks (12 macro pins, 3743 gated), insertion max 1.680 ns, mean 1.612 ns, skew 0.194 ns
   NOTE clk: macro clock pins -0.064 ns from the register mean (-0.081 to -0.035)
   PASS utilization: scan netlist 759478 um2 and macros 861017 um2 fill 52.05% of the 2161.92 x 1440.18 um core
   OPEN  structure    5 of 6 items passed, 28 s
   FAIL  rtl          7 of 8 items passed, 1299 s
           fail pending/registers: nothing fails under the pending row edch_sic:rtl:registers: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL edch_sic (not signed off): 27 passed; failed: rtl; open: structure, record

The rtl check had failed on the earlier layout, whose netlist came from an
older synthesis, and was listed as pending. It passes on this layout, and
the run failed only on that stale row, which is now removed. Two items stay
open in the pending file: ``llr_data[31:24]`` is never read by the RTL, and
the record check wants a committed run with ``--record``. The verdict with
the row removed was not run again.

The IR drop is fed over every TopMetal1 strap, so it says little until the
real supply pins are given as power sources. Density fill is not checked,
and the kit's stricter antenna deck was not run. The fast-corner hold of
0.078 ns, at the scan input of a combiner delay-line flop, is the smallest
margin. The input capture flops of the decoder streams follow at 0.09 ns.
