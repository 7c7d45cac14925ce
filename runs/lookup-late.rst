Late hard-bit lookup and revision 3's clock root
=================================================

Two defects were left after the claim race mend (``runs/claim-race.rst``):
a crc burst whose hard-bit lookup was acknowledged late staged hard bits
that were not its own, and the mean clock arrival of revisions 3 and 4 lay
beyond the re-centre bound. The first is mended in ``rtl/`` (commit
517dafb) with a directed run (fc861d0). Every revision was laid out again
from that RTL, the second and fourth by their changes on the new bases.
Revision 3's layout needed a density screen south of the context RAM to
route (0976ba6), and its clock root is now moved beside the clk pin on the
routed layout (62bcb02), which re-centres its tree. Each revision was
signed off with a ``--record`` run.

Defect and mend
---------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
     - directed run, and its failure on the unmended RTL
   * - A crc burst staged hard bits other than its own set's. With user
       a's set ending a few cycles before a's burst without data words and
       user b's crc burst one cycle behind it, b's window subtracted chips
       from its hard bits shifted by 16 symbols (a's last word first, b's
       sixth word lost). With the four data words of code 3 or code 4
       alone, a's own window was wrong.
     - The hard-bit input acknowledges a lookup of a set whose writes are
       still running only after those writes (``same_set``), so the
       acknowledgement could come after the burst's context words. The
       symbol unit counted the lookup as done at the acknowledgement, not
       when its six words were back, so its fetch ended early. A burst
       without data words then left the unit, and the next burst's start
       cleared ``beats`` while the earlier reads still returned. A burst
       with few data words walked to slots not yet written.
     - ``lookup_done`` holds a lookup that hit until its sixth word comes
       back (``beats`` = 5 with ``lookup_valid``, or 6); a miss is done at
       its acknowledgement as before. No flops.
     - ``mend_lookup_late``: ten cases in five periods, a crc burst whose
       set ends one to six cycles before its header, without data words
       and with code 3 or 4 alone, and another user's crc burst one cycle
       behind. ``BENCH FAIL cycle 14206: residual word 24 (segment 0 word
       24) expected ant 0 sync 0 data f0cce585, got ant 0 sync 0 data
       ef3ce4e3``

Eight of the ten cases stage wrong hard bits on the unmended RTL, as a
monitor of the staged words showed; at five and six cycles the lookup
waits one cycle or none, so those two cannot show the defect. The run
passes with the mend on revisions 1 to 4 and is an extra bench of all five
sign-off configurations. Every other mend run still fails on its own
unmended copy (``make mend-faults``).

The defect's report proposed ``beats`` = 6 alone. That form adds a cycle to
every crc burst whose lookup hit, and puts ``llr_ready`` one cycle over two
bounds of the interface manual's Stream handshake table at ``NUM_TAPS`` =
3. A throwaway monitor of ``llr_ready`` in a copy of the bench, over 15
users and 24 header positions, gave these longest times at 0:

.. list-table::
   :header-rows: 1

   * - set's last word
     - form
     - header to first data word
     - header without data words to the next header
   * - the cycle before the header
     - ``beats`` = 6
     - 16 cycles
     - 17 cycles
   * - the header's own cycle
     - ``beats`` = 6
     - 17 cycles
     - 18 cycles
   * - the cycle before the header
     - as built
     - 15 cycles
     - 16 cycles
   * - the header's own cycle
     - as built
     - 16 cycles
     - 17 cycles
   * - table, ``NUM_TAPS`` 3 / 5
     -
     - 16 / 18 cycles
     - 17 / 19 cycles

Sets that end after the header do not delay the lookup (12 cycles at most).
The built form was measured at ``NUM_TAPS`` = 3 only; the ``beats`` = 6
form gave the same figures at 5. The table's rows now name the hard-bit
set's read and the lookup's wait for a set being written.

Layout
------

Revisions 1, 3 and 5 were laid out from synthesis at eight threads, and
revisions 2 and 4 made by their changes on the new bases.

* Revision 3's first layout ended global routing with six gcell edges over
  the adjusted capacity, where the flow allows four, mostly vertical, 210
  to 330 um from the west edge between 1065 and 1152 um. There the context
  RAM's data wires run down and the estimate bus from the west pins
  crosses them, over cells at 64 to 73% density. A 45% screen from the edge
  to 360 um moved the hotspot to its east side (eight edges at 390 to
  450 um); one to 620 um at 55% left the pool no room for a module within
  reach of the RAM's antenna diode at (563, 1293) um, and placement
  stopped. The band from 150 to 470 um at 55% ends with one edge over after
  repair and two at the first route. Revisions 1 and 5 have none.
* Every detailed route ended with no violation.
* Revision 2's change added 167 cells, the new flop ``ack_scale`` on
  ``clknet_leaf_44__00424_`` with seven sinks.
* Revision 4's change used 13 spares of revision 3's pool, with the new
  register on ``spare_56_flop_0`` between ``u_spreader.cur_fs[7]`` and
  ``cur_fs[8]`` in its chain, and routed 32 nets.
* Revision 3's pool has 112 modules (1,680 cells), revision 5's 88 (1,320
  cells).

Mean clock arrival of revisions 3 and 4
---------------------------------------

The sign-off's mean clock arrival is the mean over every register of
``clk`` (6,106 in revision 3), to which the port budgets count and the top
balances its port registers; the port registers themselves (154) are held
only within 0.5 ns of it. The attempt of ``runs/claim-race.rst`` and the
first try below read it as the port registers' mean.

.. list-table::
   :header-rows: 1

   * - layout (revision 3)
     - slow / typical / fast, ns
     - from 1.737 / 1.108 / 0.745
   * - claim race build, as laid out (d2e58e8)
     - 1.840 / 1.168 / 0.787
     - +0.103 / +0.060 / +0.042
   * - claim race build, root and port-register branches sized in the clock
       tree step (4b4f313, taken out)
     - 1.828 / 1.173 / 0.797
     - +0.091 / +0.065 / +0.052
   * - this RTL, with the screen, as laid out
     - 1.806 / 1.150 / 0.778
     - +0.069 / +0.042 / +0.033
   * - the root and the 33 buffers above the port registers' leaves sized up
       on the routed layout
     - 1.813 / 1.169 / 0.801
     - +0.076 / +0.061 / +0.056
   * - the root a ``buf_16``, which the placer left beside its old place
     - 1.790 / 1.146 / 0.781
     - +0.053 / +0.038 / +0.036
   * - the root a ``buf_16`` beside the clk pin (built)
     - 1.745 / 1.131 / 0.780
     - +0.008 / +0.023 / +0.035

Read on the routed tree with the sign-off's parasitics, every sink is ten
or eleven levels deep and the levels are ``buf_16`` or close to it: sizing
the 180 buffers above the leaves up moved the mean over all registers by
-0.005 ns for 0.6 mW, and sizing only the port registers' branches sped
those registers alone. The tree builder had put the root at (826, 275) um,
430 um from the clk pin at (669, 0) um, because the pin lies between the
sample input's region and the first residual bank's halo. The port's
driver drove that wire and the root's input (117 ps there at slow).

``flow/clock_recentre.tcl`` now runs on revision 3's detailed route
(``CLOCK_RECENTRE_TCL``), before fill. It makes the root a ``buf_16``,
places it beside the pin, in the sample input's group because the placer
keeps that region for its group, and routes its two nets again:

.. code-block:: text

   clock recentre: clkbuf_0_clk joins the group of region sample_input
   clock recentre: clkbuf_0_clk placed at 663.60 11.34 um beside the clk pin
   clock recentre: 0 cells moved aside, 2 nets routed again
   clock recentre: detailed route round 1, 0 violations
   clock recentre: mean arrival at the registers of clk 1.7720 -> 1.6969 ns

(The stage's own figure is derated and on the flow's extraction; the
sign-off's figure is the one compared.) Revision 4 is made on that base and
has the same tree.

Sign-off
--------

Each configuration ran with ``--record`` from its own worktree beside the
checkout, at five threads and at most three runs side by side: revisions 1
and 2 at commit fc861d0, revision 3 at d0cf4e3, revision 4 at 02d89e2 and
revision 5 at 9905e3b. Afterwards revisions 1 to 4 were rebuilt from the
committed flow, and each final DEF and netlist came out bit for bit as
signed off; revision 5's layout with its clock slew stage was built once.

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
     - setup WNS at slow
     - hold at fast
     - power at typical
     - mean arrival, slow / typical / fast
   * - 1
     - SIGNOFF PASS, 29 passed
     - +0.658 ns
     - +0.067 ns
     - 38.78 mW
     - 1.761 / 1.120 / 0.749 ns
   * - 2
     - SIGNOFF PASS, 30 passed
     - +0.658 ns
     - +0.067 ns
     - 38.68 mW
     - 1.761 / 1.120 / 0.749 ns
   * - 3
     - SIGNOFF PASS, 30 passed
     - +0.759 ns
     - +0.092 ns
     - 32.11 mW (goal at most 32.6)
     - 1.745 / 1.131 / 0.780 ns
   * - 4
     - SIGNOFF OPEN, 29 passed, ``equiv`` open
     - +0.759 ns
     - +0.092 ns
     - 32.11 mW (goal at most 32.6)
     - 1.745 / 1.131 / 0.780 ns
   * - 5
     - SIGNOFF PASS, 30 passed
     - +0.735 ns
     - +0.083 ns
     - 31.97 mW (goal at most 32.6)
     - 1.896 / 1.207 / 0.813 ns

.. code-block:: text

   SIGNOFF PASS edch_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS edch_sic_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS edch_sic_lp: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN edch_sic_mo (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS edch_sic_compact: 30 passed; not applicable: rebuilt, levels, faults, record

The ``lock`` check passes in every run, since the worktrees stand beside the
locked copy. Every run's mutants include the extended ``mend_claim_race``
and ``mend_lookup_late``: revision 1 catches 28 of 30 and the others 27,
with 19 of 20 control mutants each. The survivors are the ones that the
README lists as having no port-visible test.

Revision 3's scan shift setup at slow is +3.752 ns, on the sample FIFO's
crossing from ``clk_smp`` into ``clk``, against +5.278 ns on the claim race
build's layout.

Revision 4's ``equiv`` check
----------------------------

Both record runs of revision 4 ended with ``equiv`` undecided, the second at
a load of about 5 on 15 cores:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 306 s
           error registers: 9 of 6435 registers' next states are undecided: u_spreader.weighted_i[10],
           u_spreader.weighted_i[11], u_spreader.weighted_i[12], u_spreader.weighted_i[13],
           u_spreader.weighted_i[5] and 4 more

The registers are the products of the spreader's multiplier. Revision 4's
final netlist keeps revision 3's synthesized multiplier under its
metal-only change, while revision 4's own synthesis, which the check
compares against, maps it anew, and the check's solver stops at a fixed
conflict limit on that slice. The sign-off's ``rtl`` check passed on the
same netlist in the first run, and the project's ``rev4-equivalence-final``
proves the final netlist equal to revision 4's RTL with every compare
point, registers not paired one to one and ``scan_en`` held at 0, its
certificate checked.

A run of the check alone with the tools' time-outs raised from four to
sixteen times (``patience``, in a scratch copy of the configuration) left
the same nine registers undecided, since the solver stops at its conflict
limit, not at a time-out.

The check stands open in ``tb/pending`` with a reason that starts with
``tool:``, so revision 4's verdict is SIGNOFF OPEN, and revision 4 is not
signed off by the requirements' definition.

Revision 5's clock slew
-----------------------

The project's clock slew check failed on revision 5's first layout of this
RTL, whose record run had passed (the sign-off holds clock pins at
typical):

.. code-block:: text

   FAIL slow func: worst 152.8 ps at clkbuf_leaf_0__00451_/A (buffer_in, clk), 2 of 9177 pins over (limit 150 ps)
     over: 152.8 ps at clkbuf_leaf_0__00451_/A (buffer_in, sg13g2_buf_4, clk, level 9, fanout 1)
     over: 152.7 ps at clkbuf_2_0__f__00451_/X (buffer_out, sg13g2_buf_1, clk, level 9, fanout 1)

The flow's extraction put that pin at 144.2 ps. ``flow/clock_slew_eco.tcl``
now runs on revision 5's detailed route (``CLOCK_SLEW_ECO_TCL``, aim 140 ps
on the flow's extraction): the ``sg13g2_buf_1`` became a ``sg13g2_buf_2``,
4 cells moved aside and 14 nets were routed again with no violation, and
the worst clock buffer input went to 135.7 ps. Revision 5 was laid out
again with the stage (commit 2150874) and signed off once more at
9905e3b; the table above holds that run.

Project checks
--------------

The project's checks ran in groups on the same layouts (the first
revision's and second's layouts, revision 3's, revision 4's, revision 5's
and the checks that read the sign-off runs' parasitics and drop), each
logged under its key:

.. code-block:: text

   54 project checks passed, 0 failed, 1 rows open (edch_sic_mo:equiv, the sign-off's)
   PASS func slow clk: mean 1.745 ns, first revision 1.737 ns, difference +0.008 ns (at most 0.05)   (revision 3)
   PASS func typ clk: mean 1.131 ns, first revision 1.108 ns, difference +0.023 ns (at most 0.05)
   PASS func fast clk: mean 0.7803 ns, first revision 0.745 ns, difference +0.0353 ns (at most 0.05)
   PASS slow func: worst 132.2 ps at u_scheduler.u_gate_slot.u_cell/GCLK (gate_out, clk), 0 of 9180 pins over   (revision 3)
   PASS slow func: worst 142.1 ps at clkbuf_4_3__f_clk/A (buffer_in, clk), 0 of 9177 pins over   (revision 5)
   PASS reach: every one of 53614 standard cells within 105.69 um of a module (_64655_), at most 110 um   (revision 3)
   PASS reach: every one of 53570 standard cells within 105.69 um of a module (_76730_), at most 110 um   (revision 5)

Hand-off views
--------------

Written again for all five revisions from the layouts above and their
sign-off runs' parasitics, one revision at a time. The final DEFs of
revisions 1 to 3, rebuilt bit for bit after their runs, were newer than the
runs' SPEF files, which the hand-off then takes for stale; those SPEF files
were marked current by their date before the hand-off, since the layouts
are the ones extracted. Every model passes the project's check at every
corner and mode (six of six in each revision):

.. code-block:: text

   PASS typ_1p20V_25C_func: 200 ports; 276 setup, 274 hold, 100 late and 100 early figures within tolerance   (revision 2)

Pictures
--------

.. image:: lookup-late-rev3.png
   :width: 600

Revision 3's routed layout (``runs/lookup-late-rev3.png``); revisions 1 and
5 are ``runs/lookup-late-rev1.png`` and ``runs/lookup-late-rev5.png``, and
revision 3's global route congestion, with the screen south of the context
RAM in place, ``runs/lookup-late-rev3-congestion.png``.

What was not run: ``make release`` and ``make signoff`` as a whole (the
stages were run one by one), the gate-loop report, the power with the
``hardbits`` run's activity, and the slack with the kit's newer Liberty.
The ``llr_ready`` monitor was a throwaway copy of the bench and is not part
of the project.
