Revision 4: V10 fixed by a metal-only change
============================================

The fourth revision is the third with a run that has a valid tail and no
staged burst subtracting its tail chips (specification, section Spare cells
and revision 4). ``make rev4-eco`` makes it on the third revision's final
database, pool and fill included, with ``flow/eco_spares.tcl``: the change's
cells take spares of the pool, the touched nets are routed again, and no
cell is added, removed, moved or resized. This is revision 4 of release
1.2.1, made by the same script and the same change on the base whose pool
keeps every clock wire (``runs/spares-rev3.rst``). Figures come from the
checkout's build of the release 1.2.1 sources and the sign-off's layout
checks on it. The release run of commit ebb4e5e gave the same figures
(``runs/release-1.2.1.rst``).
Release 1.2's revision 4, on the superseded base, used spares of other
numbers in nearly the same places.

.. image:: eco-rev4-change.png
   :width: 640

The picture shows the part of the layout between the spreader (upper left)
and the residual unit's run control (lower right) with the nets that the
change routed in yellow, the long one being ``run_tail``'s term on its way to
``run_armed``.

Cells against spares
--------------------

``eco/rev4_change.sv`` writes the added terms against the present next
states of ``cur_contrib`` and ``run_armed``, and synthesis maps them into the
pool's cell types alone (``make rev4-change``).

.. list-table::
   :header-rows: 1

   * - type
     - change's cells
     - spares used
     - free after the change
   * - ``sg13g2_inv_1``
     - 4
     - 4
     - 192
   * - ``sg13g2_nor2_1``
     - 3
     - 3
     - 193
   * - ``sg13g2_nand2_1``
     - 2
     - 2
     - 194
   * - ``sg13g2_a21oi_1``
     - 2
     - 2
     - 96
   * - ``sg13g2_o21ai_1``
     - 1
     - 1
     - 97
   * - ``sg13g2_sdfrbpq_1`` (``cur_tail``)
     - 1
     - 1
     - 97
   * - other types, diodes
     - 0
     - 0
     - all

Each cell takes the free spare of its type nearest the places its nets lead
to. A cell on a changed register's present next state or D pin sits by that
register, because the old next-state logic already takes most of the
cycle: a first placement by the mean of every net put ``run_armed``'s
``a21oi`` half-way to the scheduler and left +0.403 ns at slow on that
path, which this rule brought back to the block's worst of +0.712 ns.

.. list-table::
   :header-rows: 1

   * - spare
     - module
     - drives
     - distance to its loads
   * - ``spare_58_o21ai_0``
     - 58
     - ``pl_ready & (pl_tail | pl_cont)``, inverted
     - 5 um (``spare_58_inverter_0``), 140 um (``spare_43_nor2_0``)
   * - ``spare_58_inverter_0``
     - 58
     - ``run_tail``
     - 166 um (``spare_43_flop_0/D``)
   * - ``spare_43_nor2_0``
     - 43
     - the term of ``run_armed``
     - 1,061 um (``spare_21_a21oi_0``), the net that crosses to the
       residual unit
   * - ``spare_21_a21oi_0``, ``spare_21_inverter_0``
     - 21
     - ``run_armed``'s new next state
     - 5 um, then 40 um to ``u_residual.run_armed/D``
   * - ``spare_74_nand2_0``, ``spare_74_inverter_0``, ``spare_74_nand2_1``
     - 74
     - ``cur_ok & load_side & cur_tail``
     - 18, 57 and 192 um
   * - ``spare_39_nor2_1``
     - 39
     - ``!(run_start | run_stop)``
     - 323 um
   * - ``spare_59_nor2_1``, ``spare_59_a21oi_0``, ``spare_59_inverter_0``
     - 59
     - ``cur_contrib``'s new next state
     - 19, 18, then 83 um to ``u_spreader.cur_contrib/D``
   * - ``spare_43_flop_0``
     - 43
     - ``cur_tail``
     - 383 um (``spare_74_nand2_1``), 111 um (the next scan flop)

Clock leaf and chain
--------------------

``cur_tail`` is loaded at ``run_start``, so its flop takes a leaf of
``u_spreader.u_gate_cur_fs``, whose enable is ``run_start``. The gate drives
two leaves, of 8 and 6 sinks; the flop joins ``clknet_leaf_1__00452_``,
which then drives 7, and its spur from the leaf buffer is 131 um. Its reset
is that of ``u_spreader.cur_ok``, and its scan enable that of the leaf's
flops. The extracted slew at its clock pin is 91.9 ps at slow, against a
worst of 135.2 ps over every clock pin and the limit of 150 ps (``make
rev4-clock-slew``).

The flop is spliced into chain 6 between ``u_spreader.cur_fs[8]`` and
``u_spreader.cur_fs[9]``, both on the same leaf, at position 114, and chain
6 grows from 860 to 861 flops. The change script times both hops in shift at
the fast corner on the global route's estimate before routing: +0.207 ns
into the spare and +0.289 ns out of it. On the sign-off's parasitics after
routing they are +0.203 and +0.267 ns.

Nets and layers
---------------

33 nets were routed: the 14 new ones (``eco_*``), the 6 tie nets of the
modules used, the clock leaf, the scan net after ``cur_fs[8]``, the two
registers' old next-state nets and the register outputs and gate enable
that the change reads (``run_start``, ``run_stop``, ``pl_ready``,
``pl_tail``, ``pl_cont``, ``cur_ok``, ``cur_skewed``). The sign-off's
``frozen`` check counts 34 nets rerouted and no cell added, removed,
resized or moved; the router found no antenna violation, so no pool diode
was joined.

``make rev4-mask-layers`` compares every layer of the two GDS files by cell
and placement:

.. code-block:: text

   8/0      Metal1.drawing       differs  shapes 8006577 -> 8006590
   10/0     Metal2.drawing       differs  shapes 4723184 -> 4723279
   19/0     Via1.drawing         differs  shapes 2949182 -> 2949195
   29/0     Via2.drawing         differs  shapes 1519993 -> 1520037
   30/0     Metal3.drawing       differs  shapes 1970639 -> 1970800
   49/0     Via3.drawing         differs  shapes 818959 -> 819011
   50/0     Metal4.drawing       differs  shapes 223482 -> 223658
   66/0     Via4.drawing         differs  shapes 343187 -> 343221
   67/0     Metal5.drawing       differs  shapes 83599 -> 83668
   PASS 9 layers differ, all in the metal and via stack

Activ, GatPoly, Cont, the implants, NWell, TopVia1, TopMetal1 and every
marker layer are the same. Metal1 gains 13 shapes, the enclosures of the 13
new Via1 cuts on the spares' pins. The base record of revision 3 holds on
revision 4's layout (``make rev4-base-record-check``: 139,328 instances and
11 layers as recorded, base ``e9bc65d7``).

Timing of the changed paths
---------------------------

``make rev4-change-timing`` on the sign-off's parasitics, each corner in a
session of its own, without the sign-off's derates:

.. code-block:: text

   corner slow_1p08V_125C
   u_residual.run_armed$_DFFE_PP0P_/D   max  2.834 ns from u_scheduler.run_start$_DFF_PP0_/Q
   u_spreader.cur_contrib$_DFFE_PP0P_/D max  3.510 ns from u_scheduler.period[0]$_DFFE_PP0P_/Q
   spare_43_flop_0/D                    max  6.505 ns from u_spreader.pl_cont$_DFFE_PP0P_/Q
   corner fast_1p32V_m40C
   u_residual.run_armed$_DFFE_PP0P_/D   min  0.501 ns
   u_spreader.cur_contrib$_DFFE_PP0P_/D min  0.374 ns
   spare_43_flop_0/D                    min  0.440 ns
   shift spare_43_flop_0/SCD            min  0.203 ns from u_spreader.cur_fs[8]$_DFF_P_/Q
   shift u_spreader.cur_fs[9]$_DFF_P_/SCD min 0.267 ns from spare_43_flop_0/Q

The new term of ``run_armed`` is now that register's latest path, 2.8 ns of
slack with 1 mm of wire driven by a ``nor2``. No setup or hold repair was
needed, so no spare buffer or delay cell is used.

V10 in the bench
----------------

The locked bench passes all twelve runs on revision 4's RTL and on its
synthesized and final netlists (sign-off ``bench`` and ``gatesim``), with
the vectors of the fixed model. Both sign-off runs of release 1.2.1 pass every check on revision 4
(``runs/release-1.2.1.rst``). ``make rev4-tail-runs`` runs revision 4's
scenarios through both models:

.. list-table::
   :header-rows: 1

   * - run
     - runs with a tail and no burst
     - changing a sample
     - samples changed
     - words changed
   * - ``late``
     - 7
     - 3
     - 8
     - 16
   * - ``hardbits``
     - 5
     - 2
     - 43
     - 86
   * - ``budget``
     - 1471
     - 4
     - 66
     - 132
   * - ``review``
     - 26
     - 2
     - 58
     - 112
   * - ``ring``
     - 1
     - 0
     - 0
     - 0

No word differs outside the first 31 samples of such a run. ``make
rev4-cross-bench`` runs each revision's RTL on the other's vectors of the
``late`` run, and both fail at the first word that the fix changes:

.. code-block:: text

   BENCH FAIL cycle 16096: residual word 288 (segment 1 word 32) expected ant 0 sync 0 data 1352e8cf, got ant 0 sync 0 data 116fea39
   BENCH FAIL cycle 16096: residual word 288 (segment 1 word 32) expected ant 0 sync 0 data 116fea39, got ant 0 sync 0 data 1352e8cf

Not run or not settled
----------------------

* The leaf is chosen by its free slot and the shortest spur, not by its
  extracted slew; the slew at the new clock pin is checked after routing by
  the clock slew check of every pin (``make rev4-clock-slew``).
* ``eco_spares.tcl`` has no path for a leaf built from a spare ``buf_4``; it
  stops when the needed gate has no leaf with room.
* The change script's placement of a cell is by the mean of its nets'
  places, so a change with many cells on one long path can spread them
  thinly; this change had one such net.
