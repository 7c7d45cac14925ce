Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_ARGS=--record`` was run in a fresh clone of 443bd9d
(RTL at 567426f). It rebuilt synthesis, floorplan, placement, the clock
tree, routing and the GDS, ran the whole sign-off in both modes at 8
threads, then the project's own checks. The sign-off took 29 minutes, 16 of
them in the drc check.

The run gave the same layout as the first sign-off run
(``signoff-first.rst``), because the flow repeats exactly at a fixed thread
count, and every check passed:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 134 s
   PASS  clocks       16 of 16 items passed, 215 s
   PASS  gatesim      22 of 22 items passed, 294 s
   PASS  lvs          13 of 13 items passed, 686 s
   PASS  rtl          7 of 7 items passed, 738 s
   PASS  drc          3 of 3 items passed, 1694 s
   figures: synth_cells=44466 die_area_um2=3.1921e+06 cell_area_um2=8.4244e+05 power_mw=38.547 setup_slack_ns=0.95428 hold_slack_ns=0.077915
   SIGNOFF PASS edch_sic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   RESET-X PASS (4000 cycles checked)
   PASS clk: 6004 sinks (12 macro pins, 3743 gated), insertion max 1.680 ns, mean 1.612 ns, skew 0.194 ns
   PASS clk_smp: 328 sinks (0 macro pins, 272 gated), insertion max 1.091 ns, mean 1.055 ns, skew 0.075 ns
   PASS utilization: scan netlist 759478 um2 and macros 861017 um2 fill 52.05% of the 2161.92 x 1440.18 um core
   SCAN PASS chain 0: 856 flip-flops, 200 bits compared   (chains 1 to 6 alike)
   SCAN PASS chain 7: 328 flip-flops, 728 bits compared

The clone lay outside the project's checkout, where the locked files are not
found, so the lock check read not applicable there; ``--only lock`` in the
checkout passes. The recorded figures are in ``runs/signoff.csv``. Density
fill and the kit's stricter antenna deck were not run, and the IR drop is fed
over every TopMetal1 strap (``signoff/pending``).
