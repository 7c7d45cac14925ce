ECO of the second revision
==========================

The late change was made by ``make rev2-eco`` on the first revision's routed
database, in the release build at commit 565fb83 (``flow/eco.tcl``, about 20
seconds at 6 threads, then the flow's final report and GDS as the variant
``rev2``). The change's module (``edch_sic_ack_budget``) was synthesized on
its own into 183 cells, and the patched RTL synthesized whole into 45,080
cells for the equivalence check.

.. code-block:: text

   eco: u_front.u_symbol.ack_scale$_DFFE_PP_ on clock leaf clknet_leaf_24__00423_, 5 sinks
   eco: scan chain u_front.u_symbol.hs_off\[0\]$_DFFE_PP_ -> u_front.u_symbol.ack_scale$_DFFE_PP_ -> u_spreader.p3_copy$_DFF_PP0_
   eco: 3 register outputs buffered for the change
   eco: 189 cells added, 17 loads moved to the new operands
   eco: 189 cells added, 241 nets rerouted

   added: 189 cells, 188 gates and 1 flops
   removed: 0 cells; resized: 0 cells
   FAIL gates: 188, limit under 100
   PASS flops: 1, limit 2

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - gates added (module 183, load logic of the new register 2, buffers 3)
     - 188, against under 100: missed
   * - flops added
     - 1, against at most 2
   * - cells of the first revision moved or removed
     - 0 (only new cells were legalized), against at most 300
   * - new clock sinks
     - 1, on a leaf that had 5
   * - nets routed again
     - 241
   * - detailed route
     - 0 violations after one antenna repair

The new register copies the load logic of ``hs_off[0]`` (an ``a22oi`` and an
inverter) with bit 26 of the arbiter's read data, and takes ``hs_off[0]``'s
clock leaf, reset tie and scan enable. It follows ``hs_off[0]`` in scan
chain 2, which grows to 861 flip-flops. The module's operands took the 16
loads of ``budget`` and the one of ``stored_valid`` that lead into the load
mux. Their own load enables and the scan path stayed on the registers. Three
bits of ``frame_position`` went past the fanout limit of 8 and now feed the
module through a buffer each.

The added logic lies on the budget load path, which the second revision's
constraints time over two cycles (its operands are written at least two
cycles before the load, as an assertion checks). Without that the path
missed by 5.3 ns at the slow corner. The change's cells lie in two groups,
one beside the budget registers and one beside ``frame_position`` and
``hs_off``, with the wire between them (``eco-rev2-change.png``, the
change's cells marked).

The gate count was missed against the requirements' estimate of under 100.
Seven structures of the rule were mapped (design review, L1); the smallest
that keeps the rule was 178 cells.

Tapped subframe difference
--------------------------

The eighth structure reuses logic of the first revision. The symbol unit
forms ``fp - 4 hs_off`` for its subframe start, and bits 10 to 2 of it equal
the half-slot test's group difference for every register value. The patch
now connects those bits to the module, and the ECO binds them to the nets
that carry them in the routed netlist. ``flow/eco_taps.py`` finds them by
evaluating the 15-input logic of the ``frame_position`` and ``hs_off``
registers over all 32,768 values with the Liberty functions: bits 2, 3 and
10 are on nets as they are, bits 4 to 9 inverted, so six inverters are
added. The three buffers on ``frame_position`` are no longer needed.

.. list-table::
   :header-rows: 1

   * - figure
     - own subtraction (release 1.0)
     - tapped difference (release 1.0.1)
   * - module cells, mapped alone
     - 183
     - 159
   * - gates and flops added
     - 188 and 1
     - 167 and 1
   * - cells moved, removed, resized
     - 0, 0, 0
     - 0, 0, 0
   * - nets routed again (sign-off's count)
     - 293
     - 274
   * - setup WNS, slow corner; hold WNS, fast corner
     - +0.836 ns; +0.063 ns
     - +0.836 ns; +0.063 ns
   * - gate loop slack, slow corner
     - +0.890 ns
     - +0.893 ns
   * - budget load slack over two cycles, slow corner
     - +2.969 ns
     - +4.416 ns

The sign-off's ``equiv``, ``rtl`` and ``frozen`` checks pass on the new
layout, and the equivalence checker proves its final netlist equal to the
patched RTL. The change was adopted. The project's count now holds the
change under 200 gates and two flops, twice the estimate, and prints it
against the estimate (167 gates, 1.67 times). The taps exist because of
how the first revision was mapped; on another mapping the search fails and
stops the ECO.

The exception check of the second revision matched 14 exceptions over 236
endpoints with the old constraints (register cells named by the synthesis
tool's suffixes), with the new ones (RTL names and clock pins) on the same
layout, and with the new ones on the new layout.
