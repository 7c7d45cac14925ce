Release 1.2
===========

Release 1.2 is commit bca7709. ``make release`` in the checkout cloned it
beside the checkout and ran the whole procedure in the clone from that one
commit: the four revisions rebuilt (the first and third from synthesis to
GDS, the third with its spare pool, the second by its ECO on the first and
the fourth by its metal-only change on the third), a ``--record`` run and
then a ``--release`` run of each sign-off configuration on that build, every
project check with the release bars on the pending list, the base record of
the third revision compared with the rebuild, the four revisions' hand-off
views, the pictures, the gate-loop report, the power with the hard-bit
run's activity and the third revision's slack with both copies of the cell
Liberty. The record runs rewrote ``runs/signoff.csv``, which was then
committed from the clone. The procedure took 2 hours 24 minutes and ended
with exit status 2, because both runs of the fourth revision failed the
sign-off's ``rtl`` check (below).

Verdicts
--------

.. code-block:: text

   build/release/record_rev1.log: SIGNOFF PASS edch_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   build/release/record_rev2.log: SIGNOFF PASS edch_sic_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   build/release/record_rev3.log: SIGNOFF PASS edch_sic_lp: 30 passed; not applicable: rebuilt, levels, faults, record
   build/release/record_rev4.log: SIGNOFF FAIL edch_sic_mo (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record
   build/release/release_rev1.log: SIGNOFF PASS edch_sic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   build/release/release_rev2.log: SIGNOFF PASS edch_sic_eco: 31 passed; not applicable: rebuilt, levels, faults
   build/release/release_rev3.log: SIGNOFF PASS edch_sic_lp: 31 passed; not applicable: rebuilt, levels, faults
   build/release/release_rev4.log: SIGNOFF FAIL edch_sic_mo (not signed off): 30 passed; failed: rtl; not applicable: rebuilt, levels, faults

Revisions 1 and 2 came out with their released figures (setup +0.836 ns at
slow, hold +0.063 ns at fast, shift +5.783 ns, 38.94 and 38.85 mW), as their
RTL, settings and scripts did not change. Revision 3 passed every check
with the pool, its frozen table against revision 1 and its power goal.

Revision 4 and the ``rtl`` check
--------------------------------

Revision 4 passed every check of the sign-off but ``rtl``, the comparison of
its final netlist with its RTL, in both of its runs:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 930 s
         fail registers: 65 of 5802 registers' next states differ from the RTL: u_combiner.contrib_a0[0], ...
         note: 549 registers of the RTL have no partner: u_combiner.est_i[1][34], u_combiner.est_i[1][33], ...
         note: 549 registers of the final netlist have no partner: spare_42_flop_0, u_combiner.est_i[0][0][0], ...
         note: every difference comes through those registers

The same check passed on the same final netlist and the same RTL in the
sign-off run of the layout before the release (``build/signoff/rev4`` of the
checkout: 6,146 of 6,445 registers proved, 299 of the symbol unit's
multiplier bits on 64 random runs of 20,000 cycles, as for revision 3). The
netlist that the check writes from the layout (``layout/final.v``) is byte
for byte the same in the passing run and in a failing run, and so are the
RTL files. In every failing run the check went on to a second, optimised
reading of the RTL (``rtl/read_slang-optimised``), which compares 5,802
registers instead of 6,445 and names the combiner's three-dimensional
``est_i`` registers with two indices, so that none of them finds its
partner; the passing run had no such step. Two runs of the check alone
after the release (``--only rtl`` at 8 and at 5 threads, with nothing else
on the machine but one sign-off run) failed the same way. The equivalence checker
proves the same final netlist equal to revision 4's RTL with every compare
point (``rev4-equivalence-final`` below), so the row ``edch_sic_mo:rtl``
stands in ``tb/pending`` with a reason that starts with ``tool:``, and
revision 4 is not signed off in this release.

A further ``--release`` run of the fourth revision's configuration on the
release build, after the procedure had ended, gave the same verdict
(``build/release/release_rev4_retry.log``):

.. code-block:: text

   SIGNOFF FAIL edch_sic_mo (not signed off): 30 passed; failed: rtl; not applicable: rebuilt, levels, faults

Project checks
--------------

``scripts/pending_check.py`` on the release's check log, with the release
bars: 40 project checks passed, 0 failed, 0 rows open. The new ones, with
their lines:

.. code-block:: text

   PASS rev3-spare-check, base-record-check, rev4-supply-check, rev4-reset-x,
        rev4-clock-report, rev4-scan-shift, rev4-equivalence-final, rev4-decks,
        rev4-base-record-check, rev4-mask-layers, rev4-ir-report, rev4-clock-slew,
        rev4-mean-arrival
   PASS reach: every one of 52981 standard cells within 109.45 um of a module (rebuffer11365), at most 110 um
   PASS base record: 139263 instances and 11 layers as recorded
   PASS clk: 6035 sinks (12 macro pins, 4848 gated), insertion max 1.782 ns, mean 1.676 ns, skew 0.205 ns
   PASS slow func: worst 135.6 ps at clkbuf_2_0__f__00418_/A (buffer_in, clk), 0 of 8951 pins over (limit 150 ps)
   PASS func slow clk: mean 1.79 ns, first revision 1.737 ns, difference +0.053 ns (at most 0.1)
   PASS 9 layers differ, all in the metal and via stack: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5
   SCAN PASS chain 6: 861 flip-flops in order (8 chains)
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

The mean arrival check of both revisions passed with its note that the tree
is 0.053 ns from revision 1's at slow, over the 0.05 ns at which the
specification asks for a re-centred tree (``runs/spares-rev3.rst``). The
release run held ``tb/pending`` empty; the ``tool:`` row was added after it.

Figures of revisions 3 and 4
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - revision 3, with the pool
     - revision 4
   * - setup WNS, func, slow / typical / fast
     - +0.712 / +2.259 / +2.928 ns
     - +0.712 / +2.259 / +2.928 ns
   * - hold WNS, func, fast / typical / slow
     - +0.061 / +0.178 / +0.291 ns
     - +0.061 / +0.178 / +0.291 ns
   * - setup and hold WNS, shift
     - +5.549 ns, +0.061 ns
     - +5.549 ns, +0.061 ns
   * - mean clock arrival of ``clk``, slow / typical / fast (sign-off)
     - 1.790 / 1.135 / 0.761 ns
     - 1.790 / 1.135 / 0.761 ns
   * - insertion, skew (clock report)
     - 1.782, 0.205 ns over 6,034 sinks
     - 1.782, 0.205 ns over 6,035 sinks
   * - worst clock slew, slow; at the new flop
     - 135.6 ps
     - 135.6 ps; 94.9 ps at ``spare_42_flop_0/CLK``
   * - power, typical corner, workload; with the ``hardbits`` activity
     - 32.51 mW (goal 32.6); 17.99 mW
     - 32.51 mW (goal 32.6); not run
   * - setup WNS at slow with the kit's cell Liberty 0.1.4
     - +0.338 ns (recorded only; +0.715 ns on the flow's copy)
     - not run
   * - static IR drop, VDD / VSS
     - 0.065% / 0.042%
     - 0.065% / 0.042%
   * - synthesized cells, flops
     - 44,013, 6,350, and 1,455 spare cells
     - 44,166 and 6,351 in its RTL; revision 3's cells in the layout
   * - utilization (cells and macros over the core)
     - 55.16%
     - 55.16%
   * - frozen
     - pins, pin order, outline, TopMetal1 against revision 1
     - base layers, pins, pin order, outline, TopMetal1 against revision 3;
       0 cells added, removed, resized or moved, 35 nets rerouted
   * - coverage, lines and branches
     - 99.28%, 98.41%
     - 99.29%, 98.41%
   * - mutants caught, all and control (locked bench)
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

Pictures: ``release-1.2-rev3.png`` and ``release-1.2-rev4.png`` (routed
layouts), ``spares-rev3.png`` (the pool) and ``eco-rev4-change.png`` (the
change's nets).
