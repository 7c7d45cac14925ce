Port-level mends in every revision
==================================

Five defects were found at the ports of the fourth revision's function, at
``NUM_TAPS`` 3 and 5, each with an input that the interface manual allows.
Four are mended in ``rtl/`` and ``model/``, so that every revision's copy
carries them: the locked patches of revisions 2 to 4 apply to the mended
sources unchanged, and revision 5 has revision 4's RTL. The fifth mend
changes the expected residual words of three locked bench runs, so it is
held out of the built revisions as ``eco/d_change.patch`` (below). Every
revision was then laid out again from synthesis, the second and fourth by
their changes on the new bases, and signed off.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
     - directed run, and its failure on the unmended RTL
   * - An in-time burst without code 4, or with few or no data words, was
       dropped with ``stat_late`` up to 12 (code 3 last), 16 (code 2), 24
       (code 1) and 40 cycles (``M`` = 0) before its period ended.
     - The symbol unit ended every burst still in process at the period
       start, and the work after the last word was not bounded: the walk
       visited the staging slots of disabled codes, and the context fetch
       and hard-bit lookup of a short burst ran on after its last word.
     - The walk visits only enabled codes and then the side word. A burst
       with ``M`` = 0 is staged as soon as its hard bits are found, and the
       period start spares only such a staged burst. In cycles 1896 to 1911
       a word is taken only when the burst in process needs it or the unit
       is idle with no commit waiting, so a burst whose last word is
       transferred by cycle 1911 is always staged (8 flops).
     - ``mend_deadline``: last words in 1911 and 1912 for seven masks, ``M``
       = 0 with ``crc`` 0 and 1, back-to-back bursts without data words,
       and late bursts followed by a period without a burst.
       ``checkpoint 0 expected ... late 0 ..., got ... late 1``
   * - A crc burst waited for a newer hard-bit set of its user and parity
       that was still in reception, and the LLR stream stopped, for good if
       the set never completed.
     - The hard-bit input held its lookup while any set of that slot was in
       reception, including the wait for data words that the sender may
       delay without bound. Its burst's end also cleared a newer set written
       after the burst's lookup.
     - The lookup waits only for the writes of a complete set. A per-slot
       bit marks a set that a lookup has read, and a burst's end clears only
       such a set (30 flops).
     - ``mend_hb_stall``: a newer set whose words come a period late, one
       cut off, and one completed during the burst, used by a replacement.
       ``llr word 303 (offered from cycle 6473) not taken by cycle 6513``
   * - An early burst held at a ring error was judged again with the new
       epoch's fill tag and staged for a window of the new epoch; a held
       early hard-bit set survived in the same way.
     - The held header stayed at the head of the input buffer, and a
       realignment cleared nothing there.
     - The LLR and hard-bit input buffers are flushed while the time base
       is not aligned, and each unit drops the rest of the cut burst or set
       without a flag.
     - ``mend_ring_hold``: a held early burst and set at a ring error, and a
       header queued behind a set that is being written.
       ``hb word 4 (offered from cycle 39140) not taken by cycle 39260``
   * - After a ring error and a realignment, the run of window 41 took the
       scrambling state and tail that window 40 stored before the error.
     - The spreader cleared its per-user state and tail valid bits only at
       reset, restart and disable, and accepted a stored state by its frame
       segment alone.
     - ``run_stop``, which the scheduler raises only at a ring error, clears
       both valid bits of every user.
     - ``mend_ring_state``: the defect's input (tau 5, realignment on
       ``fs0`` = 40). ``residual word 10896 (segment 42 word 144) ...``
   * - At a change of ``D`` that keeps the paths in place, a lowered ``D``
       subtracts the user's chips twice at ``k`` samples of each antenna,
       and a raised one leaves ``k`` samples uncancelled.
     - Every window is 128 samples placed ``D`` after its segment.
     - Held out of the build (below).
     - ``d_change``: passes on the patched copy, fails on the built RTL at
       ``residual word 514 (segment 2 word 2) ...``

Each run has vectors written by the model of the revision under test, runs
on every revision (``make mend-bench``) and in each sign-off configuration as
an extra bench, and ``make mend-faults`` runs it on revision 1's RTL with
its own mend taken out (``tests/mend_*/unmended.patch``). A mutant of the
deadline mend (the period-start kill held off) survived the first form of
``mend_deadline``, whose late bursts were replaced in the next period; the
late bursts followed by a period without a burst catch it.

The change of D
---------------

The mend (``eco/d_change.patch``) stores how far each user's windows have
covered and makes the first run after a lowered ``D`` skip the samples
already covered (46 flops). It changes the expected residual words of the
locked runs ``config``, ``delays`` and ``review``, whose vectors were written
by a model that subtracts twice:

.. code-block:: text

   config/res.hex: 60 of 1280 lines differ
   delays/res.hex: 943 of 2048 lines differ
   review/res.hex: 12 of 23808 lines differ

The locked testbench and vectors stay as they are, so the mend waits for
those three files to be written again from the patched model.
``make d-change-check`` (in CI) shows each step: the directed run fails on
the built RTL and passes on the patched copy, the three locked runs fail on
the copy, and all twelve pass on it with vectors from its model. The
interface manual states what the built design does at a change of ``D``.

Layout
------

The mended RTL maps differently, and four steps of the flow that depended
on the old mapping or placement failed on it:

* Revision 2's change found no net for bit 2 of the subframe group, and
  then a capture of ``hs_off[0]`` through an ``a21o`` where it looked for an
  inverter. The group's bits are now kept as nets of their own
  (``subframe_group``), and the change copies whatever cells lie between
  ``hs_off[0]``'s D pin and its sources: an ``a21o``, a ``nor2b`` and a
  ``buf_4`` here. 165 cells added, 1 flop among them.
* Revision 3's pool, added to the routed layout, left cells beyond reach:
  ``fanout14545`` at 112.93 um after 20 added modules, in the channel
  between the context RAM's halo and staging 0's, where the keep-out around
  the clock wires took the free sites, and with that channel blocked, the
  antenna diode ``macro_diode_92`` beside the RAM's pins at 117.70 um. The
  pool now goes in after global placement, as in revision 5, with the
  context RAM's bus screen 90 um tall. A cell that global placement left on
  the seam between two residual halos, which meet edge to edge, counted at
  201.53 um; such a cell is now counted beyond the nearest edge that leads
  out of both.
* With the pool at global placement, revision 3's first global route was 13
  tracks over the adjusted capacity; a hard blockage over the north channel
  brought it to 4 edges, and 1 after repair. The flow's allowance for
  revision 3 is 4 such edges, and its detailed route ends with none.
* Revision 5 at a placement density of 0.74 had 22 tracks over at its first
  route and 10 edges after repair, at the combiner's border with the symbol
  unit; at 0.70 it had none.
* Revision 4's change on the pool laid in at global placement met its
  ``dont_touch`` mark; the change clears it on each spare that it uses.

Sign-off
--------

Each configuration ran once with ``--record`` on the rebuilt layouts, from
its own worktree of the commit named below, five threads each and up to four
runs side by side:

.. list-table::
   :header-rows: 1

   * - revision
     - commit
     - verdict
     - setup WNS at slow
     - hold at fast
     - power
     - time
   * - 1
     - b118f85
     - SIGNOFF PASS, 28 passed
     - +0.900 ns
     - +0.067 ns
     - 38.65 mW
     - 83 min
   * - 2
     - 632a462
     - SIGNOFF PASS, 29 passed
     - +0.900 ns
     - +0.067 ns
     - 38.55 mW
     - 76 min
   * - 3
     - b118f85
     - SIGNOFF PASS, 29 passed
     - +0.677 ns
     - +0.097 ns
     - 32.56 mW (goal 32.6)
     - 88 min
   * - 4
     - 632a462
     - SIGNOFF PASS, 29 passed
     - +0.677 ns
     - +0.097 ns
     - 32.56 mW (goal 32.6)
     - 81 min
   * - 5
     - 9c3fdc6
     - SIGNOFF PASS, 29 passed
     - +0.592 ns
     - +0.072 ns
     - 32.52 mW (goal 32.6)
     - 79 min

.. code-block:: text

   SIGNOFF PASS edch_sic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS edch_sic_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS edch_sic_lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS edch_sic_mo: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS edch_sic_compact: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   mutants (revision 4): all: 90 % (at least 85), 27 of 30 caught
     note: all: 80.0% by the design's own bench alone, which is what binds at a release

``lock`` reads not applicable because the worktrees have no locked copy
beside them; ``signoff lock`` passes in the checkout. The commits between
9c3fdc6 and 632a462 change revision 1's pin source and global-route
allowance (which revision 5's layout does not read), revision 2's change
script and documents; revisions 3 and 5 were not rebuilt after them, and
CI's rebuild of revision 3 matches its base record.

By the locked bench alone, the mutant figures are under the release bar of
26 of 30 in every revision (25 in revisions 1 and 2, 24 in 3 to 5), because
the logic of the mends is tested only by the ``mend_*`` runs. With them every
revision catches 27 of 30 and 19 of 20 in control, and its survivors are the
three known ones of ``tb/README.rst`` (and ``rd_fire`` among the control
mutants).

The project's checks on the same build are logged under their keys in
``build/signoff/checks*.txt``, and ``scripts/pending_check.py`` gives:

.. code-block:: text

   OPEN rev5-clock-slew: 154.6 ps at slow on clkbuf_leaf_0_clk/A (a buf_16 of level 3, fanout 3) against 150 ps
   53 project checks passed, 1 failed, 1 rows open

The checks ran in four groups side by side (revisions 1 to 3, revision 4,
revision 5, and the ones that read the sign-off's parasitics and drop), not
as one ``make project-checks``.

.. image:: mends-rev3.png
   :width: 600

Revision 3's routed layout with its pool (``runs/mends-rev3.png``; revision
1's and 5's are ``runs/mends-rev1.png`` and ``runs/mends-rev5.png``). The
north channel between the context RAM and staging 0 is empty of cells.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - mended RTL
   * - revision 1 setup / hold
     - +0.836 / +0.063 ns
     - +0.900 / +0.067 ns
   * - revision 1 mean arrival at slow (port registers)
     - 1.737 ns
     - 1.884 ns
   * - revision 2 late change
     - 167 gates, 1 flop
     - 166 gates, 1 flop
   * - revision 3 setup / hold, power
     - +0.713 / +0.061 ns, 32.51 mW
     - +0.677 / +0.097 ns, 32.56 mW
   * - revision 3 pool, reach
     - 98 modules, 109.45 um
     - 109 modules, 105.44 um
   * - revision 3 mean arrival at slow
     - 1.781 ns
     - 1.756 ns
   * - revision 5 setup / hold, power
     - +0.478 / +0.079 ns, 32.33 mW
     - +0.592 / +0.072 ns, 32.52 mW
   * - revision 5 worst clock pin at slow
     - 142.9 ps
     - 154.6 ps (open)
   * - revision 5 pool, reach
     - 89 modules, 105.44 um
     - 88 modules, 105.33 um

What was not run: ``make release`` and ``make signoff`` as a whole (the
stages were run one by one), the hand-off views, the power with the
``hardbits`` run's activity, the slack with the kit's newer Liberty, the
gate-loop report, and an ECO stage for revision 5's clock slew.
