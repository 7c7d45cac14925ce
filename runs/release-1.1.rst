Release 1.1
===========

Release 1.1 is commit c9a9c90. ``make release`` in the checkout cloned it
beside the checkout and ran the whole procedure in the clone from that one
commit: the three revisions rebuilt from synthesis to GDS (the second by the
ECO on the first one's routed database, the third by its own flow variant),
a ``--record`` run and then a ``--release`` run of each sign-off
configuration on that build, every project check with the release bars on
the pending list, the three revisions' hand-off views, the pictures, the
gate-loop report, the power with the hard-bit run's activity and the third
revision's slack with both copies of the cell Liberty. The record runs
rewrote ``runs/signoff.csv``, which was then committed from the clone. The
procedure took about two hours and ended with exit status 0.

Verdicts
--------

.. code-block:: text

   build/release/record_rev1.log: SIGNOFF PASS edch_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   build/release/record_rev2.log: SIGNOFF PASS edch_sic_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   build/release/record_rev3.log: SIGNOFF PASS edch_sic_lp: 30 passed; not applicable: rebuilt, levels, faults, record
   build/release/release_rev1.log: SIGNOFF PASS edch_sic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   build/release/release_rev2.log: SIGNOFF PASS edch_sic_eco: 31 passed; not applicable: rebuilt, levels, faults
   build/release/release_rev3.log: SIGNOFF PASS edch_sic_lp: 31 passed; not applicable: rebuilt, levels, faults

Revision 3, ``signoff run signoff/edch_sic_lp.toml --release``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  slack        39 of 39 items passed, 170 s
   PASS  frozen       4 of 4 items passed, 211 s
   PASS  clocks       16 of 16 items passed, 374 s
   PASS  power        4 of 4 items passed, 476 s
   PASS  lvs          13 of 13 items passed, 762 s
   PASS  drc          3 of 3 items passed, 827 s
   PASS  gatesim      24 of 24 items passed, 827 s
   PASS  ir           2 of 2 items passed, 870 s
   PASS  rtl          7 of 7 items passed, 1009 s
   PASS  mutants      2 of 2 items passed, 1022 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS edch_sic_lp: 31 passed; not applicable: rebuilt, levels, faults

Revisions 1 and 2 came out with their released figures (setup +0.836 ns at
slow, hold +0.063 ns at fast, shift +5.783 ns, 38.94 and 38.85 mW,
insertion 1.693 ns and skew 0.186 ns by the clock report), as their RTL,
settings and scripts did not change.

Project checks
--------------

``scripts/pending_check.py`` on the release's check log, with the release
bars: 27 project checks passed, 0 failed, 0 rows open. The third revision's
twelve, with their lines:

.. code-block:: text

   PASS rev3-supply-check, rev3-check-floorplan, rev3-overflow, rev3-reset-x,
        rev3-clock-report, rev3-scan-shift, rev3-equivalence-final,
        rev3-equivalence-rtl, rev3-decks, rev3-ir-report, rev3-clock-slew,
        rev3-mean-arrival
   PASS clk: 6034 sinks (12 macro pins, 4847 gated), insertion max 1.779 ns, mean 1.673 ns, skew 0.204 ns
   NOTE final cells 837233 um2 and macros 861017 um2 fill 54.54% of the core (fill cells aside)
   overflow: 2 edges over the adjusted capacity after repair (allowed 2), first route 2, edges short of tracks 0
   PASS slow func: worst 135.1 ps at clkbuf_2_0__f__00418_/A (buffer_in, clk), 0 of 8950 pins over (limit 150 ps)
   PASS typ func: worst 97.7 ps at clkbuf_2_0__f__00418_/A (buffer_in, clk), 0 of 8950 pins over (limit 150 ps)
   PASS func slow clk: mean 1.779 ns, first revision 1.737 ns, difference +0.042 ns (at most 0.1)
   PASS func typ clk: mean 1.125 ns, first revision 1.108 ns, difference +0.017 ns (at most 0.1)
   PASS func fast clk: mean 0.7534 ns, first revision 0.745 ns, difference +0.0084 ns (at most 0.1)
   PASS VDD: worst drop 0.781 mV (0.0651% of 1.2 V) at (1292.38, 370.77) um
   PASS VSS: worst drop 0.508 mV (0.0423% of 1.2 V) at (1282.08, 374.22) um
   PASS antenna: no marker in 31 of 31 rules
   SCAN PASS chain 7: 328 flip-flops in order, read 31 times, 1457 bits compared   (8 chains)

The shift mode gives the same clock slews as the functional one. The
density deck lists every metal layer and Activ under its minimum, as for
revisions 1 and 2. The third revision's hand-off check and its timing-model
check passed on all six models.

Figures of revision 3
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - revision 3
   * - setup WNS, func, slow / typical / fast
     - +0.712 / +2.260 / +2.929 ns
   * - hold WNS, func, fast / typical / slow
     - +0.070 / +0.178 / +0.291 ns
   * - setup and hold WNS, shift
     - +5.563 ns, +0.070 ns
   * - mean clock arrival of ``clk``, slow / typical / fast (sign-off)
     - 1.779 / 1.125 / 0.753 ns (revision 1: 1.737 / 1.108 / 0.745)
   * - clock latency and skew (sign-off's figures)
     - 1.779 ns, 0.218 ns
   * - power, typical corner, workload; with the ``hardbits`` activity
     - 32.50 mW (goal 32.6); 17.98 mW
   * - setup WNS at slow with the kit's cell Liberty 0.1.4
     - +0.379 ns (recorded only)
   * - synthesized cells, flops, clock gates
     - 44,013, 6,350, 77
   * - utilization (cells and macros over the core)
     - 54.54%
   * - coverage, lines and branches
     - 99.28%, 98.41%
   * - mutants caught, all and control
     - 26 of 30, 19 of 20

Pictures: ``release-1.1-rev3.png`` (routed layout), ``release-1.1-rev3-units.png``
(units, macros and pins) and ``power-rev3-clock.png`` (the clock buffers).
