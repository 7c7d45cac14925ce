Release 1.0
===========

Release 1.0 is commit 565fb83. A clean clone of it was made beside the
checkout, so that the locked files are found, and ``make signoff`` rebuilt
both revisions there from synthesis to GDS: the first revision by the flow,
the second by the ECO on the first one's routed database. The build took
about 15 minutes at 8 threads.

The first call passed ``--release --record`` to the sign-off command, which
refuses to record in a release run. It stopped there, after the rebuild and
the project's own checks, which all passed but the second revision's gate
count. The record was then written by ``--record`` runs of their own on both
configurations (``runs/signoff.csv``), and ``make signoff
SIGNOFF_ARGS=--release`` was run again on the same build. The first
revision passed. The second failed only ``record``, because the record runs
had left out the check that gives ``timed_endpoints``; after a record run of
that check, its release run was repeated alone, followed by
``make rev2-checks``.

Revision 1
----------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  slack        39 of 39 items passed, 165 s
   PASS  clocks       16 of 16 items passed, 248 s
   PASS  gatesim      24 of 24 items passed, 399 s
   PASS  ir           2 of 2 items passed, 663 s
   PASS  mutants      2 of 2 items passed, 696 s
   PASS  rtl          7 of 7 items passed, 741 s
   PASS  lvs          13 of 13 items passed, 813 s
   PASS  drc          3 of 3 items passed, 826 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=44885 die_area_um2=3.1921e+06 cell_area_um2=8.4505e+05 wire_length_um=3.1122e+06 power_mw=38.939 setup_slack_ns=0.83595 hold_slack_ns=0.062648
   SIGNOFF PASS edch_sic: 30 passed; not applicable: frozen, rebuilt, levels, faults

   RESET-X PASS (4000 cycles checked)
   PASS clk: 6033 sinks (12 macro pins, 3750 gated), insertion max 1.693 ns, mean 1.613 ns, skew 0.186 ns
   PASS clk_smp: 328 sinks (0 macro pins, 272 gated), insertion max 1.064 ns, mean 1.042 ns, skew 0.044 ns
   PASS utilization: scan netlist 764249 um2 and macros 861017 um2 fill 52.20% of the 2161.92 x 1440.18 um core
   SCAN PASS chain 0: 860 flip-flops in order, read 31 times, 925 bits compared   (chains 1, 2, 4 to 6 alike, chain 3 861)
   SCAN PASS chain 7: 328 flip-flops in order, read 31 times, 1457 bits compared
   PASS VDD: worst drop 0.411 mV (0.0342% of 1.2 V) at (1314.24, 393.12) um, FILLER_100_2715 on Metal1, 139738 nodes
   PASS VSS: worst drop 0.467 mV (0.0389% of 1.2 V) at (1339.23, 374.06) um, _41293_ on Metal1, 139730 nodes

Revision 2
----------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        39 of 39 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  frozen       5 of 5 items passed, 228 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  clocks       16 of 16 items passed, 228 s
   PASS  ir           2 of 2 items passed, 664 s
   PASS  rtl          7 of 7 items passed, 739 s
   PASS  lvs          13 of 13 items passed, 884 s
   PASS  drc          3 of 3 items passed, 895 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS edch_sic_eco: 31 passed; not applicable: rebuilt, levels, faults

   RESET-X PASS (4000 cycles checked)
   PASS clk: 6034 sinks (12 macro pins, 3751 gated), insertion max 1.693 ns, mean 1.614 ns, skew 0.185 ns
   PASS utilization: scan netlist 766394 um2 and macros 861017 um2 fill 52.27% of the 2161.92 x 1440.18 um core
   SCAN PASS chain 2: 861 flip-flops in order, read 31 times, 924 bits compared
   PASS VDD: worst drop 0.411 mV (0.0342% of 1.2 V) at (1312.11, 392.79) um, _40934_ on Metal1, 139828 nodes
   PASS VSS: worst drop 0.467 mV (0.0389% of 1.2 V) at (1339.23, 374.06) um, _41293_ on Metal1, 139820 nodes
   FAIL gates: 188, limit under 100
   PASS flops: 1, limit 2

The sign-off command passes the second revision, with ``cells_moved`` = 0
against its goal of 300, but the project's gate count fails, so the second
revision is released with that miss listed and is not signed off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1
     - revision 2
   * - setup WNS, func, slow / typical / fast
     - +0.836 / +2.465 / +3.097 ns
     - +0.836 ns at the slow corner
   * - hold WNS, func, fast / typical / slow
     - +0.063 / +0.156 / +0.247 ns
     - +0.063 ns at the fast corner
   * - setup and hold WNS, shift
     - +5.783 ns, +0.063 ns
     - +5.783 ns, +0.063 ns
   * - clock latency and skew (sign-off's figures)
     - 1.737 ns, 0.166 ns
     - 1.737 ns, 0.166 ns
   * - power, typical corner, workload
     - 38.94 mW
     - 38.85 mW
   * - utilization (cells and macros over the core)
     - 54.79%
     - 54.85%
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - cells added, moved, removed, resized; nets rerouted
     - none
     - 189, 0, 0, 0; 293

The layout pictures are ``release-1.0-rev1.png`` and
``release-1.0-rev2.png``, the first revision's congestion map
``release-1.0-rev1-congestion.png``, and the change's cells
``eco-rev2-change.png``.

The hand-off views of both revisions were written from this build with
``make handoff``. For the second revision the timing-model check first
failed on one arc whose difference equalled its 0.03 ps allowance, a binary
rounding fault of the check; the views were made with the fix of 9eb79fd,
which is newer than the release commit.

Not run here: the kit's stricter antenna deck and the density deck, run on
the same GDS separately (``antenna-density.rst``).
