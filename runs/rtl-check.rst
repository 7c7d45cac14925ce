The sign-off's rtl check on the release 1.2 build
==================================================

The sign-off's ``rtl`` check compares the final netlist, which it writes
from the final DEF, with the design's RTL, register by register. In
release 1.2 (commit bca7709) revision 4 failed the check in five runs on
one build after passing once. A second build passed revision 4 twice and
failed revision 1 in its record run. Revisions 2 and 3 passed in every run.
This record covers 27 runs of ``signoff run --only rtl`` (signoff 1.6d) on
copies of the release build of revisions 1 and 4. It shows why the verdict
changes between runs, and gives the setting that makes it repeat.

Every run read the same inputs. The ``inputs`` table of each run's
``report.json`` was identical within each revision. It listed 27 files for
revision 4 and 25 for revision 1, and revision 4's hashes equal those of
the two failing release-day folders (``build/signoff/rev4_rtl`` and
``rev4_rtl2``).

How the check runs
------------------

The check's folder and its processes show these steps. Each external tool
runs in a process group of its own. Once a tool ends, or its time-out
passes, the check sends ``SIGKILL`` to that group.

#. ``layout/``: OpenROAD writes ``final.v`` from the DEF (5 to 9 s). Yosys
   then reads that netlist (6 to 9 s).
#. ``rtl/read_verilog-written`` and ``rtl/read_slang-written``: two Yosys
   readings of the RTL start together. The plain Verilog reader stops at
   ``edch_sic_ram_res.sv`` line 54 within 0.1 s in every run, passing or
   failing. The slang reading exits with status 0 after 9 to 15 s and
   writes ``rtl.json`` (110 MB). The check reads that file and deletes it
   within 5 s, so the folder's time is set a few seconds after the reading
   starts and no ``rtl.json`` is left behind. ``read.log`` stays empty
   because Yosys runs with ``-q``.
#. ``simulator/``: ``run.c`` is compiled for the random runs.
#. ``rtl/abc.*``: ABC proves the compare points in stages. Each stage has
   its own conflict limit and time-out, and ``patience`` multiplies the
   time-out. Stages with ``-C 100`` took under 7 s. A stage with ``-C 3000``
   was killed at 120.0 s at the default setting, and a stage with
   ``-C 5000`` was killed at 225.0 s at 1.25 and at 270.0 s at 1.5, so its
   time-out is 180 s.
#. The 64 random runs of 20,000 cycles take about 130 s inside the check's
   own process.

One run keeps about one core busy. The stages run one after another, and
only the two readings overlap, for about 13 s. The check's own process
peaked at 1.0 to 1.4 GB, the slang reading at 0.6 GB and ABC at 0.1 GB.

Runs
----

Each run had a folder of its own under ``build/signoff`` of the study
clone. A sampler recorded the run's process tree every 5 s
(``ps``, with ``/proc`` limits and peak memory). strace recorded the
process and signal calls, which gives every tool's start, end, CPU time,
and exit or kill. The samples, a table of every run's phase times and the
items' text were kept with the study's build folder and are not committed,
since they are logs. For ``patience``,
copies of ``signoff/edch_sic.toml`` and ``signoff/edch_sic_mo.toml`` got
two top-level lines, ``name`` (the original name, so that the pending list
applies alike) and ``patience``. Nothing else in them changed.

Up to six of these runs ran side by side, next to layout, DRC and other
sign-off runs on the same machine (15 cores). Load is the 1-minute load
average, sampled every 30 s during the run. "Other" counts the study's
other rtl runs that overlapped the run. Stage times are wall seconds.
"Optimised" is the start of ``read_slang-optimised``, counted from the
start of the run.

==========  ====  ========  ===================  =====  ===========  ===========  =========  =====  =========  ========  ====
Run         Rev.  Patience  Load mean (min-max)  Other  -C 3000 (s)  -C 5000 (s)  Optimised  Check  Registers  Unpaired  rtl
==========  ====  ========  ===================  =====  ===========  ===========  =========  =====  =========  ========  ====
r1-def-1    1     1         3.01 (0.99-4.69)     4      120 killed   -            -          308    6443       0         pass
r1-def-2    1     1         10.62 (6.70-14.87)   4      120 killed   -            -          322    6443       0         pass
r1-def-3    1     1         14.44 (10.53-15.41)  5      120 killed   -            -          321    6443       0         pass
r1-def-4    1     1         12.36 (9.86-13.19)   6      120 killed   -            -          338    6443       0         pass
r1-def-5    1     1         12.41 (10.43-13.36)  6      120 killed   -            -          335    6443       0         pass
r1-def-6    1     1         11.28 (5.45-14.68)   2      120 killed   -            -          337    6443       0         pass
r1-p1.25-1  1     1.25      6.68 (5.36-8.61)     7      141 ended    225 killed   606        668    5801       548       fail
r1-p1.5-1   1     1.5       13.30 (9.72-15.49)   5      133 ended    270 killed   642        696    5801       548       fail
r1-p1.5-2   1     1.5       6.71 (5.28-8.36)     9      139 ended    270 killed   639        696    5801       548       fail
r1-p4-1     1     4         9.70 (2.97-15.09)    5      153 ended    277 ended    -          782    6441       0         pass
r1-p4-2     1     4         11.17 (8.35-13.12)   8      149 ended    295 ended    -          810    6441       0         pass
r1-p4-3     1     4         11.08 (8.15-13.19)   10     155 ended    298 ended    -          818    6441       0         pass
r1-p4-4     1     4         9.81 (7.27-13.36)    10     139 ended    292 ended    -          792    6441       0         pass
r1-p4-5     1     4         9.21 (6.55-13.21)    9      139 ended    291 ended    -          783    6441       0         pass
r4-def-1    4     1         2.02 (0.93-3.36)     1      120 killed   -            -          313    6445       0         pass
r4-def-2    4     1         6.70 (3.06-10.83)    5      120 killed   -            -          322    6445       0         pass
r4-def-3    4     1         14.37 (10.14-15.45)  5      120 killed   -            -          328    6445       0         pass
r4-def-4    4     1         5.98 (5.41-6.47)     4      120 killed   -            -          323    6445       0         pass
r4-def-5    4     1         11.03 (5.28-14.11)   3      120 killed   -            -          335    6445       0         pass
r4-p1.25-1  4     1.25      6.79 (5.43-8.26)     8      134 ended    225 killed   597        658    5802       549       fail
r4-p1.25-2  4     1.25      7.47 (5.38-12.74)    7      138 ended    225 killed   600        665    5802       549       fail
r4-p1.5-1   4     1.5       13.22 (9.52-15.49)   5      131 ended    270 killed   646        711    5802       549       fail
r4-p1.5-2   4     1.5       9.41 (7.30-13.03)    8      136 ended    270 killed   635        693    5802       549       fail
r4-p2-1     4     2         12.94 (9.72-15.45)   10     141 ended    288 ended    -          815    6443       0         pass
r4-p4-1     4     4         9.68 (2.97-15.01)    5      149 ended    290 ended    -          776    6443       0         pass
r4-p4-2     4     4         10.66 (6.56-15.12)   9      123 ended    270 ended    -          726    6443       0         pass
r4-p4-3     4     4         11.19 (8.35-13.13)   8      142 ended    294 ended    -          812    6443       0         pass
==========  ====  ========  ===================  =====  ===========  ===========  =========  =====  =========  ========  ====

Revision 4's failures were open rather than failed in the verdict line,
because of the row ``edch_sic_mo:rtl`` that ``tb/pending`` held at the
time. Their items are
the same as those of the release-day folders, word for word:

.. code-block:: text

   fail registers: 65 of 5802 registers' next states differ from the RTL: u_combiner.contrib_a0[0], ...
   note: 549 registers of the RTL have no partner: u_combiner.est_i[1][34], u_combiner.est_i[1][33], ...
   note: 549 registers of the final netlist have no partner: spare_42_flop_0, u_combiner.est_i[0][0][0], ...

Revision 1's failures repeat the failed record run of the second build:
64 of 5,801 registers differ, and 548 registers on each side have no
partner, ``u_combiner.part_q`` and ``u_combiner.est_i`` among them. In
revision 1's default passes, 6,140 of 6,443 registers were proved and 303
points rest on random cycles, as in that build's release run.

Passing and failing runs compared
---------------------------------

The passing runs r4-def-1 and r4-p4-1 were compared with the failing run
r4-p1.5-1 and with the release-day folder ``rev4_rtl``. Only the paths to
the folder and the checkout differ in these files: ``layout/export.tcl``,
every ``*.log.cmd``, ``simulator/run.c``, and the four files of each
reading (``read.ys``, ``cells.v``, ``maps.v`` and ``gates.lib``). The
written ``final.v`` is the same in all four, and the exported
``final.def`` in the three that read today's DEF. The ``abc.aig`` of a
stage is the same from run to run, except for the time stamp that ABC
writes into its comment. The configurations differ only in the
``patience`` and ``name`` lines.

A failing folder differs only in what the check adds after the first
reading. It has ``rtl/read_slang-optimised/``, whose ``read.ys`` runs
``synth -run coarse:fine`` and ``opt -full`` where the written reading runs
``proc -norom``, ``wreduce`` and ``memory_map``. Its ``points.txt`` has
1,249 lines: 1,098 registers without a partner (549 on each side), 65
registers whose next state differs and 86 undecided registers. Its last
ABC stage is a ``-C 100`` stage on the optimised reading, which ends with
counterexamples.

The release-day pass (``build/signoff/rev4``, a whole sign-off run) read an
older final DEF (SHA-256 ``8597104f...``, against ``21ddb309...`` for every
failing run and for every run here). Its ``final.v`` is the same as
today's, and the DEFs differ only in the wiring of some nets.

Cause
-----

The runs show that the verdict follows from which ABC stages end before
their time-outs. It does not follow from the inputs.

* The ``-C 3000`` stage on the first reading needed 117 to 155 s here. At
  the default setting it was killed at 120.0 s in all 11 runs, before it
  gave a result. The check then leaves its points undecided, and 299
  (revision 4) or 303 (revision 1) compare points rest on the random runs,
  which pass.
* When the ``-C 3000`` stage ends, it writes 17,179 bytes of
  counterexamples (``abc.cases``). The check then runs a ``-C 5000`` stage,
  which needed 270 to 298 s.
* If that stage ends (at 2 and 4), the check builds the comparison again
  with two registers fewer (6,443 instead of 6,445 for revision 4). The
  next ``-C 3000`` round finds no counterexample, and the check passes with
  226 or 227 points on random cycles.
* If the ``-C 5000`` stage is killed (225 s at 1.25, 270 s at 1.5), the
  next ``-C 3000`` round writes the same counterexamples. The check then
  gives up the written reading and reads the RTL again, optimised. That
  reading names the combiner's three-dimensional ``est_i`` registers with
  two indices, so none of them pairs, and the check fails. All 7 runs at
  1.25 and 1.5 failed this way.

At the default setting the verdict is therefore a race between the
``-C 3000`` stage and its 120 s time-out. A slow or busy machine kills the
stage and the check passes. A fast or idle machine lets the stage end and
the check fails. This is why the release day's whole sign-off run, with
every check side by side, passed, while the runs of the check alone
failed.

The last step is inferred and was not reproduced here. No run at the
default setting failed in this study, because the ``-C 3000`` stage never
ended within 120 s, not even at a load of 1 to 3. The release-day failing
runs fit the failing path. Their optimised reading started 450 s after the
first reading. On this path, the ``-C 5000`` time-out (180 s) and the
other steps leave about 200 s for the two ``-C 3000`` rounds, so each took
about 100 s on the quieter machine that day. Here each took 117 to 155 s.

A further weakness lies in the check itself. Once it falls back to the
optimised reading it fails on this RTL, whatever the netlist, because the
``est_i`` registers do not pair. The ``-C 3000`` counterexamples were not
decoded, so it is not known which compare points they concern.

Setting
-------

``patience = 4`` makes both stages end well inside their time-outs: 480 s
against at most 155 s, and 720 s against at most 298 s. All 8 runs with it
passed (5 of revision 1, 3 of revision 4). Without it, 11 of 11 passed here
but only by the kill, and the release day had 5 failures of revision 4 out
of 6. With the setting the check also proves more, and it takes about
8 minutes longer:

=========  ====  ====  ========  ===================  =========
Setting    Rev.  Runs  Verdicts  Registers proved     Check (s)
=========  ====  ====  ========  ===================  =========
default    1     6     6 pass    6,140 of 6,443       308-338
default    4     5     5 pass    6,146 of 6,445       313-335
1.25, 1.5  1, 4  7     7 fail    (optimised reading)  658-711
2          4     1     1 pass    6,217 of 6,443       815
4          1     5     5 pass    6,214 of 6,441       782-818
4          4     3     3 pass    6,217 of 6,443       726-812
=========  ====  ====  ========  ===================  =========

At 2, the ``-C 5000`` stage (288 s) came within 72 s of its 360 s
time-out, which is too little margin. The setting is a top-level key, so
it must come before the first table. It goes in every sign-off
configuration (``edch_sic``, ``edch_sic_eco``, ``edch_sic_eco_hardbits``,
``edch_sic_lp``, ``edch_sic_lp_hardbits`` and ``edch_sic_mo``), and never
in the locked limits files::

   patience = 4

It multiplies the time-out of every tool in every check. A tool that truly
hangs is therefore failed four times later. Whole sign-off runs with the
setting were not run.

Not checked
-----------

* A failing run at the default setting was not reproduced. That part of
  the cause is inferred from the release-day times.
* Revisions 2 and 3 were not run.
* ``--release`` runs and whole sign-off runs with ``patience = 4`` were not
  run, so their effect on the other checks' times is not known.
* The load figures include the machine's other work (layout, DRC and other
  sign-off runs), which the study did not control.
* strace was attached to every run, tracing only process and signal calls.
  In r1-def-1 and r4-def-1 it cut the ABC commands at 32 characters, so
  those stages were identified by the sizes of their ``abc.aig``, which
  match the later runs.

In the release 1.2.1 run
------------------------

Every configuration has ``patience = 4`` since commit bf411e4. The release
run of commit ebb4e5e (``runs/release-1.2.1.rst``) ran the check in eight
whole sign-off runs, up to three of them side by side with the project's
checks, and it passed in all eight:

=========  ==============  ===============  ===========================
Revision   Record run (s)  Release run (s)  Registers proved (release)
=========  ==============  ===============  ===========================
1          1,536           1,393            6,214 of 6,441
2          1,371           1,313            6,216 of 6,442
3          1,425           1,360            6,215 of 6,442
4          1,523           1,190            6,217 of 6,443
=========  ==============  ===============  ===========================

With the setting the check has passed in 16 of 16 runs on revisions 1 to 4,
alone and inside whole sign-off runs.

In the release 1.3 run
----------------------

The release run of commit a5b84e0 (``runs/release-1.3.rst``) ran the check
in ten whole sign-off runs, two at a time beside the project's checks, and
it passed in all ten; none fell back to the optimised reading:

=========  ==============  ===============  ===============================
Revision   Record run (s)  Release run (s)  Points on random runs (release)
=========  ==============  ===============  ===============================
1          1,235           1,190            227 of 21,233
2          1,244           1,185            226 of 21,236
3          999             1,016            227 of 21,236
4          1,222           1,081            226 of 21,239
5          1,211           1,109            226 of 21,239
=========  ==============  ===============  ===============================

With the setting the check has passed in 26 of 26 runs recorded here: the
8 of the study, the 8 of release 1.2.1 and these 10.
