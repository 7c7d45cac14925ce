Release 1.2.1
=============

Release 1.2.1 is commit ebb4e5e. ``make release`` in the checkout cloned it
beside the checkout and ran the whole procedure in the clone from that one
commit: the four revisions rebuilt (the first and third from synthesis to
GDS, the third with the spare pool that keeps every clock wire, the second
by its ECO on the first and the fourth by its metal-only change on the
third), a ``--record`` run and then a ``--release`` run of each sign-off
configuration on that build, every project check with the release bars on
the pending list, the base record of the third revision compared with the
rebuild, the four revisions' hand-off views, the pictures, the gate-loop
report, the power with the hard-bit run's activity and the third revision's
slack with both copies of the cell Liberty. Every configuration ran with
four times the tools' time-outs (``patience = 4``, ``runs/rtl-check.rst``).
The record runs rewrote ``runs/signoff.csv``, which was then committed from
the clone. The procedure took 2 hours 33 minutes and ended with exit status
2, because one project check failed on a fault of its own test cases
(below). Every sign-off run passed.

Verdicts
--------

.. code-block:: text

   build/release/record_rev1.log: SIGNOFF PASS edch_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   build/release/record_rev2.log: SIGNOFF PASS edch_sic_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   build/release/record_rev3.log: SIGNOFF PASS edch_sic_lp: 30 passed; not applicable: rebuilt, levels, faults, record
   build/release/record_rev4.log: SIGNOFF PASS edch_sic_mo: 30 passed; not applicable: rebuilt, levels, faults, record
   build/release/release_rev1.log: SIGNOFF PASS edch_sic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   build/release/release_rev2.log: SIGNOFF PASS edch_sic_eco: 31 passed; not applicable: rebuilt, levels, faults
   build/release/release_rev3.log: SIGNOFF PASS edch_sic_lp: 31 passed; not applicable: rebuilt, levels, faults
   build/release/release_rev4.log: SIGNOFF PASS edch_sic_mo: 31 passed; not applicable: rebuilt, levels, faults

Revisions 1 and 2 came out with their released figures (setup +0.836 ns at
slow, hold +0.063 ns at fast, 38.94 and 38.85 mW), as their RTL, settings
and scripts did not change. Revision 3 passed every check with the new pool,
its frozen table against revision 1 and its power goal (32.51 mW). Revision 4
passed every check on the new base, its frozen table against revision 3
(base layers, pins, pin order, outline and TopMetal1 unchanged; 0 cells
added, removed, resized or moved; 34 nets rerouted) and the same power goal
(32.51 mW). Revision 4 is signed off in this release.

The ``rtl`` check
-----------------

The ``rtl`` check passed in all eight runs, in 1,190 to 1,536 s, with
6,214 to 6,217 registers proved and the rest of the compare points on the
random runs (``runs/rtl-check.rst``, which gives each run). The runs of
release 1.2 that failed it fell back to an optimised reading of the RTL;
none of these did.

Project checks
--------------

``scripts/pending_check.py`` on the release's check log, with the release
bars: 41 project checks passed and 1 failed, with no row open:

.. code-block:: text

   FAIL clock-report failed and has no row in tb/pending
   41 project checks passed, 1 failed, 0 rows open

The first revision's ``clock-report`` check runs the clock report and then
each case of ``tests/cases/clock_*``, all but the clock slew cases. The new
cases of the pool's clock-wire comparison were named
``tests/cases/clock_wires_*``, so the clock report read them as its own
cases and stopped on their files. The clock report itself passed. Commit
c0f4f09 renames those cases to ``tests/cases/pool_clock_wires_*``. With
that commit checked out in the release clone, ``make clock-report
clock-report-cases`` on the release build passed
(``build/release/clock_report_c0f4f09.log``)::

   PASS clk: 6033 sinks (12 macro pins, 3750 gated), insertion max 1.693 ns, mean 1.613 ns, register mean 1.614 ns, skew 0.186 ns
   PASS case tests/cases/clock_macro_late: the checks fail as expected

The whole procedure was not run again from that commit. Every project
check was then run again on the release build with commit 71296c3 checked
out (the code of c0f4f09 and later records), into a check log of its own,
and ``scripts/pending_check.py`` with the release bars passed on it::

   42 project checks passed, 0 failed, 0 rows open

The other checks of the release run, with lines of the new ones:

.. code-block:: text

   PASS rev3-spare-check, base-record-check, rev3-mean-arrival, rev4-base-record-check,
        rev4-mask-layers, rev4-tail-state, rev4-cur-ok-fault, rev4-clock-slew, rev4-mean-arrival
   PASS reach: every one of 52981 standard cells within 109.45 um of a module (rebuffer11365), at most 110 um
   PASS base record: 139328 instances and 11 layers as recorded, base e9bc65d779bdf339b49212bce89daeec237f25332dba8252498ff18501eff27e
   PASS func slow clk: mean 1.781 ns, first revision 1.737 ns, difference +0.044 ns (at most 0.05)
   PASS 9 layers differ, all in the metal and via stack
   tail_state     FAIL   0.07 s  BENCH FAIL cycle 4890: run of user 0 contributes without a valid scrambling state

The last line is the faulty copy of ``rev4-cur-ok-fault``, which must fail.
The pool stage's own clock comparison ran inside the rebuild of revision 3
(``clock wires PASS: 0 of 1296 clock nets changed``).

Figures of revisions 3 and 4
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - revision 3, with the pool
     - revision 4
   * - setup WNS, func, slow
     - +0.713 ns
     - +0.713 ns
   * - hold WNS, func, fast / typical / slow
     - +0.061 / +0.177 / +0.290 ns
     - +0.061 / +0.177 / +0.290 ns
   * - setup and hold WNS, shift
     - +5.464 ns, +0.061 ns
     - +5.464 ns, +0.061 ns
   * - mean clock arrival of ``clk``, slow / typical / fast (sign-off)
     - 1.781 / 1.126 / 0.754 ns (+0.044 / +0.018 / +0.009)
     - 1.781 / 1.126 / 0.754 ns (+0.044 / +0.018 / +0.009)
   * - insertion, skew (clock report)
     - 1.780, 0.204 ns over 6,034 sinks
     - 1.780, 0.204 ns over 6,035 sinks
   * - worst clock slew, slow; at the new flop
     - 135.2 ps
     - 135.2 ps; 91.9 ps at ``spare_43_flop_0/CLK``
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
     - 44,013, 6,350, and 1,470 spare cells in 98 modules
     - 44,166 and 6,351 in its RTL; revision 3's cells in the layout
   * - utilization (cells and macros over the core)
     - 55.17%
     - 55.17%
   * - frozen
     - pins, pin order, outline, TopMetal1 against revision 1
     - base layers, pins, pin order, outline, TopMetal1 against revision 3;
       0 cells added, removed, resized or moved, 34 nets rerouted
   * - base
     - ``e9bc65d7...``, 139,328 instances
     - the same base

Pictures: ``release-1.2.1-rev3.png`` and ``release-1.2.1-rev4.png`` (routed
layouts), ``spares-rev3.png`` (the pool) and ``eco-rev4-change.png`` (the
change's nets).
