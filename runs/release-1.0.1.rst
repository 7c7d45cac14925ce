Release 1.0.1
=============

Release 1.0.1 is commit a6c94fe. ``make release`` in the checkout cloned it
beside the checkout and ran the whole procedure in the clone from one
commit: both revisions rebuilt from synthesis to GDS (the second by the ECO
on the first one's routed database), a ``--record`` run and then a
``--release`` run of each sign-off configuration on that build, every
project check with the release bars on the pending list, both revisions'
hand-off views, the pictures and the gate-loop report. The record runs
rewrote ``runs/signoff.csv``, which was then committed from the clone.

A first attempt from commit 54843bb ended with both configurations at
SIGNOFF PASS under the release bars but the procedure failing twice: the
second revision's strict antenna and density decks wrote their reports
relative to the deck's folder and found none (the ``decks`` check failed,
and the pending check with it, since no row may stand at a release), and the
picture of the change stopped on a top-level ``return`` in
``flow/picture.tcl``. Both were fixed (8d6fc40, a6c94fe) and the release was
run again from the start.

Verdicts
--------

Revision 1, ``signoff run signoff/edch_sic.toml --release``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  slack        39 of 39 items passed, 238 s
   PASS  clocks       16 of 16 items passed, 448 s
   PASS  drc          3 of 3 items passed, 978 s
   PASS  gatesim      24 of 24 items passed, 1060 s
   PASS  ir           2 of 2 items passed, 1115 s
   PASS  rtl          7 of 7 items passed, 1150 s
   PASS  lvs          13 of 13 items passed, 1219 s
   PASS  mutants      2 of 2 items passed, 1256 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS edch_sic: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision 2, ``signoff run signoff/edch_sic_eco.toml --release``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  slack        39 of 39 items passed, 149 s
   PASS  frozen       5 of 5 items passed, 229 s
   PASS  exceptions   3 of 3 items passed, 264 s
   PASS  lvs          13 of 13 items passed, 841 s
   PASS  drc          3 of 3 items passed, 957 s
   PASS  ir           2 of 2 items passed, 963 s
   PASS  rtl          7 of 7 items passed, 1090 s
           note: not a full proof: 303 of 21242 compare points rest on 20000 random cycles (u_front.u_symbol.s2_product[0][4], ...)
   PASS  mutants      2 of 2 items passed, 1104 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS edch_sic_eco: 31 passed; not applicable: rebuilt, levels, faults

Both record runs ended SIGNOFF PASS as well. The ``rtl`` check of revision 1
leaves 303 of 21,239 compare points, and that of revision 2 303 of 21,242,
to 64 random runs of 20,000 cycles: the bits of the symbol unit's
``s2_product`` multiplier. The equivalence checker's proofs of the final
netlists compare every output and memory pin of both revisions (2,021
points, registers not paired one to one) with nothing left open, which
covers those bits through the logic that they drive; their verdict lines
are in ``tools/logs/equivalence-1.0.1.txt``.

Project checks
--------------

``scripts/pending_check.py`` on the release's check log, with the release
bars:

.. code-block:: text

   PASS check-floorplan
   PASS clock-report
   PASS decks
   PASS equivalence-final
   PASS ir-report
   PASS reset-x
   PASS rev2-clock-report
   PASS rev2-eco-count
   PASS rev2-equivalence-final
   PASS rev2-ir-report
   PASS rev2-mcp-fault
   PASS rev2-reset-x
   PASS rev2-scan-shift
   PASS scan-shift
   PASS supply-check
   15 project checks passed, 0 failed, 0 rows open

Lines from the checks, revision 1 then revision 2 where both run:

.. code-block:: text

   RESET-X PASS (4000 cycles checked)
   PASS clk: 6033 sinks (12 macro pins, 3750 gated), insertion max 1.693 ns, mean 1.613 ns, skew 0.186 ns
   PASS clk: 6034 sinks (12 macro pins, 3751 gated), insertion max 1.693 ns, mean 1.614 ns, skew 0.186 ns
   PASS utilization: scan netlist 764249 um2 and macros 861017 um2 fill 52.20% of the 2161.92 x 1440.18 um core
   PASS utilization: scan netlist 766394 um2 and macros 861017 um2 fill 52.27% of the 2161.92 x 1440.18 um core
   SCAN PASS chain 0: 860 flip-flops in order, read 31 times, 925 bits compared   (8 chains each)
   SCAN PASS chain 7: 328 flip-flops in order, read 31 times, 1457 bits compared
   PASS VDD: worst drop 0.411 mV (0.0342% of 1.2 V) at (1314.24, 393.12) um, FILLER_100_2715 on Metal1
   PASS VSS: worst drop 0.467 mV (0.0389% of 1.2 V) at (1339.23, 374.06) um, _41293_ on Metal1
   PASS antenna: no marker in 31 of 31 rules   (both GDS)
   estimate: 167 gates against the planned under 100, 1.67 times, over it
   PASS gates: 167, ceiling under 200
   PASS flops: 1, limit 2

The density deck lists every metal layer and Activ under its minimum on
both GDS, as in release 1.0; the block has no fill, which the top level adds.
Both hand-off checks and timing-model checks passed, and both final
netlists were proved equal to their RTL by the equivalence checker.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1
     - revision 2
   * - setup WNS, func, slow / typical / fast
     - +0.836 / +2.465 / +3.097 ns
     - +0.836 / +2.465 / +3.097 ns
   * - hold WNS, func, fast / typical / slow
     - +0.063 / +0.156 / +0.247 ns
     - +0.063 / +0.157 / +0.248 ns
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
     - 54.84%
   * - coverage, lines and branches
     - 99.33%, 98.57%
     - 99.33%, 98.57%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - cells added, moved, removed, resized; nets rerouted
     - none
     - 168, 0, 0, 0; 274
   * - gate loop slack; budget load slack, slow corner
     - +0.914 ns; +4.928 ns in one cycle
     - +0.893 ns; +4.416 ns in two cycles

The surviving mutants are the same four in both revisions: ``stream_due``
held at 1, a clock gate's ``scan_en`` inverted, the hard-bit RAM's read
enable held high and, among the control mutants, the spreader's
``rd_fire`` held at 1 (``tb/README.rst``).

Before and after this release
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (565fb83)
     - release 1.0.1 (a6c94fe)
   * - revision 2, gates and flops added
     - 188 and 1, failing the limit of under 100
     - 167 and 1, within the ceiling of under 200, over the estimate
   * - revision 2, nets routed again
     - 293
     - 274
   * - revision 1, mutants caught, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - revision 2, mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - revision 2, exceptions and excepted endpoints
     - 14 and 236 (register names with the tool's suffixes)
     - 14 and 236 (RTL names and clock pins)
   * - final netlists proved equal to the RTL by the equivalence checker
     - not run
     - both revisions
   * - release bars on the project's checks
     - not applied (the gate count failed with an empty pending list)
     - applied, nothing open

Revision 1's layout and figures are unchanged from release 1.0: its RTL and
layout scripts did not change, and the rebuild gave the same figures.

Pictures: ``release-1.0.1-units.png`` (units, macros and pins, with the
legend below), ``release-1.0.1-rev1.png``, ``release-1.0.1-rev2.png`` and
``release-1.0.1-change.png`` (the change's cells marked).

The legend, as ``flow/unit_picture.py`` wrote it from the first revision's
routed DEF and netlist:

Standard cells are coloured by the unit they belong to. Registers and clock gates keep their
RTL names, which give the unit, and so do the tie cells named after a register. Every other
cell (logic, buffers, clock tree, hold and repair cells) is assigned by a breadth-first
search over the netlist that starts from all named cells at once, in which a cell reached in
a step takes the unit that most of its assigned neighbours have. Nets of more than 32 pins
are not followed, and the search does not cross the memories. Fill, tap and antenna diode
cells are not drawn.

.. list-table::
   :header-rows: 1

   * - colour
     - unit
     - cells named in the RTL
     - cells drawn
   * - olive ``#bcbd22``
     - sample input
     - 441
     - 1202
   * - brown ``#8c564b``
     - time base and scheduler
     - 650
     - 4020
   * - purple ``#9467bd``
     - packet decoder
     - 627
     - 3329
   * - red ``#d62728``
     - symbol unit
     - 1054
     - 6906
   * - pink ``#e377c2``
     - hard-bit input
     - 399
     - 2199
   * - orange ``#ff7f0e``
     - context arbiter
     - 130
     - 661
   * - black ``#000000``
     - status
     - 4
     - 12
   * - indigo ``#393b79``
     - staging control
     - 108
     - 377
   * - green ``#2ca02c``
     - spreader
     - 872
     - 5180
   * - blue ``#1f77b4``
     - combiner
     - 2055
     - 25038
   * - cyan ``#17becf``
     - residual unit
     - 883
     - 3273
   * - gold ``#e7ba52``
     - reset synchronizers
     - 5
     - 20
   * - grey ``#a0a0a0``
     - no named register reached (the memories' tie cells)
     - 0
     - 1466

.. list-table::
   :header-rows: 1

   * - colour
     - interface
     - pins
     - edge
   * - magenta ``#c51b8a``
     - decoder streams (LLR and hard bits)
     - 70
     - north
   * - dark orange ``#d95f02``
     - estimate stream and status
     - 39
     - west
   * - dark green ``#1b7837``
     - sample stream
     - 35
     - south
   * - dark blue ``#08519c``
     - residual stream
     - 35
     - east
   * - black ``#000000``
     - clocks, reset and scan
     - 21
     - south


Not run here: the detailed timing of the scan shift simulation (it has no
delays), and a proof for the mutant survivors, whose cases are worked
through in ``tb/README.rst``.
