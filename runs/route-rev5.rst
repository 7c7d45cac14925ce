Layout and closure of revision 5
================================

Revision 5 laid out from synthesis to GDS under ``flow/rev5.mk`` (floorplan
attempt B of ``runs/floorplan-rev5.rst``), from the flow at commit 40e9d4f
(``make rev5-layout``, eight threads, about two minutes from the floorplan
to GDS), and signed off in full once on that layout
(``signoff run signoff/edch_sic_compact.toml --out build/signoff/rev5 -j 8``,
23 minutes). Release 1.3 rebuilds the same layout from its commit and signs
it off again (``runs/release-1.3.rst``).

Closure by stage
----------------

The flow's own report at each stage, on its wire estimate or extraction, at
both corners (``build/rev5/<stage>/summary.rpt``):

.. list-table::
   :header-rows: 1

   * - stage
     - setup at slow
     - hold at slow
     - setup at fast
     - hold at fast
   * - placement (placer's estimate, ideal clock)
     - +0.753 ns
     - (not judged before the tree)
     -
     -
   * - clock tree and repair
     - +0.853 ns
     - +0.361 ns
     - +2.746 ns
     - +0.143 ns
   * - global route and repair
     - +0.926 ns
     - +0.350 ns
     - +2.934 ns
     - +0.129 ns
   * - detailed route, extracted
     - +0.769 ns
     - +0.271 ns
     - +3.061 ns
     - +0.089 ns

The repair after the tree inserted 836 buffers for setup and 823 hold
buffers (hold margin 0.15 ns); the router ended with 0 violations and 0
antenna violations, and no diode or repair was needed after it. No
violation of any class was left after the detailed route, so no ECO stage
was run on the routed database; ``flow/eco.tcl`` and its scripted stage
remain for a revision that needs one.

Sign-off
--------

``build/signoff/rev5/report.json`` of the run above: every check passed
(lock, design, size, bench, structure, crossings, antenna, placement, equiv,
grid, parasitics, electrical, corners, slack, clocks, constrained, frozen,
exceptions, sdc, coverage, gatesim, power, routing, macros, ir, lvs,
mutants, rtl, drc, goals) except ``record``, because
``runs/signoff.csv`` had no row for ``edch_sic_compact`` before the release's
record run wrote it:

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 176 s
   PASS  power        4 of 4 items passed, 382 s
   PASS  rtl          7 of 7 items passed, 966 s
   PASS  drc          3 of 3 items passed, 1337 s
   PASS  goals        3 of 3 items passed, 0 s
           error run: runs/signoff.csv has no row for edch_sic_compact: run once with --record, and commit it
   figures: bench_user_samples_per_kcycle=1000 synth_cells=44166 die_area_um2=2.684e+06 core_area_um2=2.6121e+06
   cell_area_um2=8.5026e+05 wire_length_um=2.7887e+06 power_mw=32.326 period_ns=8.68 setup_slack_ns=0.47776
   hold_slack_ns=0.078938 ...
   SIGNOFF FAIL edch_sic_compact (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - revision 4 (release 1.2.1)
     - revision 5
   * - die
     - 3,192,087 um2
     - 2,684,015 um2 (goal at most 2,690,000)
   * - setup at slow, func / shift
     - +0.713 / +5.464 ns
     - +0.478 / +5.813 ns
   * - hold at fast, func / shift
     - +0.061 / +0.061 ns
     - +0.079 / +0.079 ns
   * - power on the workload at typical
     - 32.51 mW
     - 32.33 mW (goal at most 32.6)
   * - wire length
     - 3.252 m
     - 2.789 m (-14%)
   * - cell area (final, fill aside)
     - 856,615 um2
     - 850,255 um2
   * - mean clock arrival of clk, slow / typ / fast
     - 1.781 / 1.126 / 0.754 ns
     - 1.729 / 1.099 / 0.740 ns
   * - worst clock slew at slow (project's check, every pin of both trees)
     - 135.2 ps
     - 142.9 ps (limit 150)
   * - insertion / skew of clk (project's clock report)
     - 1.780 / 0.204 ns
     - 1.693 / 0.169 ns
   * - IR drop VDD / VSS
     - 0.065 / 0.042%
     - 0.049 / 0.045%
   * - DRC, LVS, strict antenna deck
     - 0, clean, 0 markers
     - 0, clean, 0 markers
   * - mutants (all / control), coverage lines / branches
     - 86.7 / 95.0%, 99.29 / 98.41%
     - 90.0 / 95.0%, 99.29 / 98.41%

The worst setup path at slow runs inside the residual unit, from
``u_residual.pipe3_addr[0]`` to ``u_residual.fwd1_data[4]`` (8.68 ns clock,
+0.478 ns). Its largest stages are a ``nand3_1`` driving 107 fF with a
1.45 ns slew (1.24 ns) and an ``inv_1`` driving 137 fF to the capture flop
(0.64 ns): the forwarding compare spans the 1,451 um channel. Both stay
within the Liberty's and the SDC's limits, so repair left them; upsizing
them is the first lever if a later change needs margin there. The worst hold
path at fast, +0.079 ns, is met in both modes.

Project checks of this layout (``make rev5-checks-layout rev5-checks-signoff``
into a log of their own): supply points, floorplan (with its cases),
overflow, four-state reset, clock report (with its cases), scan shift
through all eight chains in the recorded order, final-netlist equivalence
with revision 4's RTL (scan_en = 0), strict antenna and density decks, pool
and reach (89 modules, 1,335 cells, farthest cell 105.44 um, limit 110), base
record, IR report and clock slew: 12 passed, 0 failed. The final netlist's
setup slack at slow on the sign-off's parasitics is +0.478 ns with the
flow's copy of the cell Liberty and +0.241 ns with the kit's newer revision
(``make rev5-liberty-slack``, recorded, not a limit).

Pictures: routed layout ``route-rev5.png``, clock trees
``route-rev5-clock.png``.
