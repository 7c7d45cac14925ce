Second revision
===============

The second revision of ``edch_sic`` is the late functional change: in the
half-slot that carries the HS-DPCCH ACK/NACK, the gate starts a burst with at
most three quarters of the user's budget when the user's configuration asks
for it. It is kept here as a patch against the sources of the first revision,
which stay as they are, because the change is made on the routed layout of
the first revision.

Change
------

USER_CONFIG word 0 bit 26, which the context RAM already keeps, becomes
``ack_scale``. For a burst whose window has ``sp`` below 20 and whose user
has ``ack_scale`` = 1, as read with the burst, the remaining budget loaded at
the start of the burst is the smaller of the first revision's value and
``budget - floor(budget / 4)``. Everything else is unchanged, and with
``ack_scale`` = 0 the block behaves as the first revision.

``rev2.patch`` applies with ``patch -p1`` to a copy of ``rtl/``, ``model/``,
``tb/`` and ``design.json``.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/edch_sic_ack_budget.sv``
     - new module: the half-slot flag and the two operands of the budget load
   * - ``rtl/edch_sic_symbol_unit.sv``
     - flop ``ack_scale``, loaded from context word 0 bit 26 with ``hs_off``,
       and the new module ahead of the unchanged load mux
   * - ``model/edch_sic_model.py``
     - ``ack_budget``, the rule in one function, and its self-checks
   * - ``model/scenarios.py``
     - the ``budget`` run goes on with the cases of the change
   * - ``tb/edch_sic_tb.sv``
     - the vectors' folder as ``+vectors=``
   * - ``tb/bench.mk``
     - a bench of another copy, from its own ``design.json``
   * - ``design.json``
     - the new module in the file list

The module reads register outputs (``ack_scale``, ``budget``,
``stored_remaining`` and ``stored_valid``) and the symbol unit's subframe
difference ``fp - 4 hs_off``, whose bits 10 to 2 are the difference in groups
of four segments. It gives the load mux of the first revision two operands:

* ``budget_operand`` is the three-quarter value in the half-slot and
  ``budget`` elsewhere;
* ``stored_valid_operand`` drops the stored state in the half-slot when the
  stored remaining budget is above the three-quarter value, so the load then
  takes ``budget_operand``.

The three-quarter value is never above ``budget``, so this gives the rule for
a fresh and for a stored budget. The operands are written at least two
cycles before the load takes them, and an assertion beside the module
checks that none of them (nor ``budget_valid``) changed in the cycle before a
load. ``flow/edch_sic_rev2.sdc`` times those paths over two cycles on that
ground, and ``faults/early_load.patch`` (a load while context word 2 is
captured) makes the assertion fail in ``make rev2-mcp-fault``.

The half-slot flag is formed in groups of four segments,
``(fp div 4 - hs_off) mod 30 < 5``, which equals ``sp < 20`` because the two
low bits of ``fp`` add at most 3. The group difference is not formed again:
the first revision already forms ``fp - 4 hs_off`` for its subframe start,
and the ECO takes the nets that carry its bits in the routed netlist
(``flow/eco_taps.py`` finds them by evaluating the logic of the
``frame_position`` and ``hs_off`` registers over all their values). This
saves 24 of the module's 183 cells for 6 inverters on taps that carry a bit
inverted.

Tests
-----

The bench allows twelve runs, so the cases of the change go into the
``budget`` run, each part from a reset:

* 15 users, all in their half-slot in fill periods 40 to 44, with the
  windows at ``sp`` = 119, 0, 19 and 20, fresh and stored budgets above and
  below the limit, a half-slot across an E-DPDCH slot boundary, budgets of 1,
  3, 5 and 65535, and the bit set and cleared between two bursts of one slot;
* the half-slots at the ends of a frame: one that starts before the frame
  start (``hs_off`` = 29), and one of the last subframe, 480 windows after
  the frame start. Two users with bit 26 set join the first revision's last
  part of the run, which takes a gain set there that only ``sp`` = 0 can
  take.

The workload run sets bit 26 for its odd users, so its vectors differ between
the revisions, and four of its bursts are limited in the second. Every other
run keeps bit 26 at 0 and has the first revision's vectors, and ``budget``
starts with the first revision's first part.

Building
--------

``make rev2`` writes ``build/rev2/``: a copy of ``rtl/``, ``model/``, ``tb/``
and ``design.json`` with the patch applied, its vectors made again by the
patched model, and its ``design.json`` naming the copy's files from the
project's root, with ``+vectors=build/rev2/tb/vectors`` on every run
(``eco/copy_design.py``). The copy is made again whenever a source or a file
here changes.

``make rev2-bench`` runs every bench run on the copy, and
``make rev2-signoff-function`` runs sign-off's lock, design, bench, mutant
and coverage checks with ``signoff/edch_sic_eco.toml``. That configuration
names the netlist and layout of the second revision under ``build/rev2/``,
which ``make rev2-eco`` writes: the patched RTL synthesized whole (for
equivalence), the module mapped on its own, and the ECO on the first
revision's routed database (``flow/eco.tcl``).
