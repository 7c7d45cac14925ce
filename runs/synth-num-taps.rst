Synthesis at three tap counts
=============================

The RTL at its full size was synthesized at the slow corner with ``NUM_TAPS``
set to 3, 4 and 5, with every register kept and the scan twins left to the
layout flow. The cell count was to be held against the plan's figure of
31,000 cells.

.. list-table::
   :header-rows: 1

   * - ``NUM_TAPS``
     - cells
     - buffers and ties
     - registers
     - cell area (um2, macros aside)
     - slack by the synthesis estimate (ns)
   * - 3
     - 44,407
     - 1,538
     - 6,237
     - 663,022
     - +0.19
   * - 4
     - 51,912
     - 1,653
     - 6,421
     - 741,407
     - +0.13
   * - 5
     - 59,188
     - 1,660
     - 6,717
     - 821,864
     - +0.12

Three taps come nearest 31,000 cells, and the layout runs use that value.
Every count is well above the plan. Each tap adds about 7,400 cells, almost
all of them in the combiner's complex multipliers and tap sums, so the
remaining excess lies in the other units.

With three taps the scan-inserted cell area is 0.754 mm2 against the 0.54 mm2
of the plan, so the core at 52% utilization grows from about 2010 x 1340 um to
2158.56 x 1440.18 um.

Synthesis also reports seven reads past the end of a vector, which the RTL
leaves as ``x``: ``usr_pending`` and ``usr_budget_valid`` (symbol unit, lines
291 and 292), ``hard_bit_vector`` (symbol unit, line 626), ``set_valid`` and
``set_stored_tag`` (hard-bit input, line 136), ``symbol_busy_users`` (packet
decoder, line 297) and ``stg_flags`` (residual unit, line 92). A user index of
15 reads past 15 users. The equivalence check passes only because such an
``x`` may take any value in the netlist.
