Release 1.3
===========

Release 1.3 is commit a5b84e0. ``make release`` in the checkout cloned it
beside the checkout and ran the whole procedure in the clone from that one
commit, with no change in between:

- the four released revisions rebuilt (the first and third from synthesis
  to GDS, the third with its spare pool, the second by its ECO on the first
  and the fourth by its metal-only change on the third);
- the rebuilt bases of revisions 1 and 3 compared with their committed
  records, before revision 5 was built (``build/release/base_records.log``);
- revision 5 laid out from synthesis under ``flow/rev5.mk``;
- a ``--record`` run and then a ``--release`` run of each of the five
  sign-off configurations, each release run beside the next revision's
  record run, six threads each;
- every project check, with the release bars on the pending list;
- the five revisions' hand-off views, the pictures, the gate-loop report,
  the power with the hard-bit run's activity and the slack of revisions 3
  and 5 with both copies of the cell Liberty.

Every configuration ran with ``patience = 4``. The record runs added
revision 5's rows to ``runs/signoff.csv``, which was then committed from the
clone (882d840); the rows of revisions 1 to 4 did not change. The procedure
took 2 hours 28 minutes and exited 0.

Base records
------------

.. code-block:: text

   PASS base record: 139730 instances and 11 layers as recorded, base 5f713056fbce276824d4ce81a0ec27f0a8f6678a1b3ef41e0491afe58343d4f0
   PASS base record: 139328 instances and 11 layers as recorded, base e9bc65d779bdf339b49212bce89daeec237f25332dba8252498ff18501eff27e

Revision 5's rebuild matched its own record (``rev5-base-record-check``,
base ``8f377701825d325cbce53ad9b6532cfb11afa57943db507e62b78bad5be3b0ca``,
106,688 instances), so the release rebuilt the layout of
``runs/route-rev5.rst`` exactly, and its sign-off figures are those of that
run.

Verdicts
--------

.. code-block:: text

   build/release/record_rev1.log: SIGNOFF PASS edch_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   build/release/record_rev2.log: SIGNOFF PASS edch_sic_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   build/release/record_rev3.log: SIGNOFF PASS edch_sic_lp: 30 passed; not applicable: rebuilt, levels, faults, record
   build/release/record_rev4.log: SIGNOFF PASS edch_sic_mo: 30 passed; not applicable: rebuilt, levels, faults, record
   build/release/record_rev5.log: SIGNOFF PASS edch_sic_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   build/release/release_rev1.log: SIGNOFF PASS edch_sic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   build/release/release_rev2.log: SIGNOFF PASS edch_sic_eco: 31 passed; not applicable: rebuilt, levels, faults
   build/release/release_rev3.log: SIGNOFF PASS edch_sic_lp: 31 passed; not applicable: rebuilt, levels, faults
   build/release/release_rev4.log: SIGNOFF PASS edch_sic_mo: 31 passed; not applicable: rebuilt, levels, faults
   build/release/release_rev5.log: SIGNOFF PASS edch_sic_compact: 31 passed; not applicable: rebuilt, levels, faults

Revisions 1 to 4 came out with their released figures (setup +0.836,
+0.836, +0.713 and +0.713 ns at slow, hold +0.063, +0.063, +0.061 and
+0.061 ns at fast, 38.94, 38.85, 32.51 and 32.51 mW, mean arrival of
revisions 3 and 4 1.781 / 1.126 / 0.754 ns). Revision 5 passed every check,
its ``frozen`` check of ``pin_order`` against revision 4's routed layout, the
die area goal and the power goal among them:

.. list-table::
   :header-rows: 1

   * - figure (release run of revision 5)
     - value
   * - die, core
     - 2000.16 by 1341.90 um (2,684,015 um2, goal at most 2,690,000); 1980.00
       by 1319.22 um (4,125 sites by 349 rows)
   * - starting and final utilization
     - 62.08% and 65.51%
   * - setup at slow, func / shift
     - +0.478 / +5.813 ns
   * - hold at fast, func / shift
     - +0.079 / +0.079 ns
   * - mean clock arrival of ``clk``, slow / typical / fast
     - 1.729 / 1.099 / 0.740 ns
   * - insertion, skew of ``clk`` (project's clock report)
     - 1.693 ns, 0.169 ns (``clk_smp`` 1.187 ns, 0.077 ns)
   * - worst clock pin slew at slow (project's check, both trees, both modes)
     - 142.9 ps (limit 150 ps); typical 91.9 ps
   * - static IR drop, VDD / VSS
     - 0.049% / 0.045% (limit 2%)
   * - power on the workload at typical
     - 32.33 mW (revision 4: 32.51 mW; goal at most 32.6)
   * - DRC (router, kit deck), LVS, strict antenna deck
     - 0, 0, matched, no marker in 31 rules
   * - pool
     - 89 modules, 1,335 cells, every standard cell within 105.44 um of one
   * - mutants (locked bench), coverage
     - 26 of 30 (19 of 20 in control), 99.29% of lines, 98.41% of branches
   * - slack at slow with the kit's newer cell Liberty (recorded)
     - +0.241 ns (+0.478 ns with the flow's copy that every step read)

The ``rtl`` check
-----------------

The ``rtl`` check passed in all ten runs, with the compare points that the
proof left on the random runs listed in each:

=========  ==============  ===============  ===============================
Revision   Record run (s)  Release run (s)  Points on random runs (release)
=========  ==============  ===============  ===============================
1          1,235           1,190            227 of 21,233
2          1,244           1,185            226 of 21,236
3          999             1,016            227 of 21,236
4          1,222           1,081            226 of 21,239
5          1,211           1,109            226 of 21,239
=========  ==============  ===============  ===============================

With ``patience = 4`` the check has now passed in 26 of 26 runs of this
project's recorded releases and studies (8 in release 1.2.1, 8 in its study
at that setting, 10 here). No run fell back to the optimised reading.

Project checks
--------------

``scripts/pending_check.py`` on the release's check log with the release
bars:

.. code-block:: text

   54 project checks passed, 0 failed, 0 rows open

Revision 5's twelve: supply points, floorplan checker with its cases,
overflow, four-state reset, clock report with its cases, scan shift through
all eight chains in the recorded order, final-netlist equivalence, strict
antenna and density decks, pool and reach, base record, IR report and clock
slew. Revisions 1 to 4 keep their 42.

Other outputs of the run
------------------------

- Hand-off views of the five revisions in ``build/<revision>/handoff``;
  revision 5's with its base record, its models checked against its own
  timing at every corner and mode.
- Power with the hard-bit run's activity: revision 2 24.11 mW, revision 3
  17.99 mW.
- Slack at slow with the kit's newer cell Liberty: revision 3 +0.338 ns,
  revision 5 +0.241 ns.
- Pictures: ``release-1.3-rev5.png`` (routed layout) and
  ``release-1.3-rev5-units.png`` (units). The pictures of revisions 1 to 4
  were drawn again in the clone and are not committed again.

CI
--

On a clean clone of a5b84e0, run as root with an empty ``HOME`` beside the
release: ``60 passed, 0 failed`` in 16 minutes 6 seconds. Commits after
a5b84e0 add records and documents, and checker cases of revision 5
(132ce2b); none changes a layout.
