Hand-off views
==============

``make handoff`` cut the hand-off set from the routed layout of the RTL at
567426f (``build/edch_sic/final``) into ``build/edch_sic/handoff`` in 15 s at
4 threads. The SPEF files are the sign-off run's extraction of the same DEF,
copied. Each timing model was written in a session with its own corner's
Liberty alone, from the functional constraints without the board's driving
cell.

.. list-table::
   :header-rows: 1

   * - file
     - size
     - content
   * - ``edch_sic.gds``, ``edch_sic.v``
     - 67.4 MB, 6.6 MB
     - copies of the routed layout and netlist
   * - ``edch_sic.lef``
     - 149 kB
     - abstract, 2182.08 x 1462.86 um, Metal1 to TopMetal1 blocked
   * - ``edch_sic_slow_1p08V_125C.lib``, ``_typ_1p20V_25C``, ``_fast_1p32V_m40C``
     - 660, 669, 676 kB
     - timing models, functional mode
   * - ``edch_sic_*.spef`` (same three corners)
     - 56.2 MB each
     - parasitics
   * - ``edch_sic_func.sdc``, ``edch_sic_shift.sdc``
     - 93 kB each
     - constraints by mode, port budgets tied to a register clock pin

.. code-block:: text

   PASS lef size: 2182.08 x 1462.86 um
   PASS lef pins: 200 ports on the edge (east 35, north 70, south 56, west 39), supplies VDD VSS
   PASS liberty slow pins: 200 ports read back
   PASS liberty typ pins: 200 ports read back
   PASS liberty fast pins: 200 ports read back
   PASS clock-to-output res_data[0]: late (early) ns at zero clock slew and least load, slow 2.651 (2.607), typ 1.675 (1.641), fast 1.122 (1.092)

The check fails on its three cases in ``tests/cases`` (a pin drawn inside the
block, a fast model with a slow early arc, a typical model without
``clk_smp``). The sessions that wrote the models read a worst setup slack of
0.634, 2.534 and 3.109 ns and a worst hold slack of 0.134, 0.071 and 0.019 ns
at the slow, typical and fast corner.

The shift constraints are newer than the layout, so a plain ``make handoff``
starts again from synthesis. The views were made with ``-o`` on the
synthesis netlist, ``floorplan.mk`` and the final GDS.

Not checked: the models against flat timing of the layout, the path
exceptions that the model writer leaves out (those with ``-to``, here the
bounds on the clock crossings), the LEF's pin layers
and shapes against the GDS, the SPEF beyond its source, the written SDC
files in a fresh session, and the shift mode, which has no model.
