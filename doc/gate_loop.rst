How the gate loop closed
========================

The gate of the symbol unit decides, for each staging word of four symbols,
which symbols are accepted against the user's remaining energy budget, and
the decision on the next word needs the budget that this word leaves. The
reference model fixes this loop to one cycle of 8.68 ns, so it had to close
at the slow corner (1.08 V, 125 C) without an added stage.

Structure
---------

The loop register holds the remaining budget ``R`` (16 bits) rather than the
energy used. One stage ahead of the loop, the four energies of the next word
are added into the totals of every accept pattern: four singles, six pairs,
four triples and the quad, held in registers. In the loop cycle:

* sixteen 17-bit subtractions ``R - total`` run in parallel, one for each
  pattern, and their sign bits say which patterns fit;
* a select chain of four two-input steps reads the decisions in code order,
  since symbol ``i`` is tested against itself plus the accepted symbols
  before it;
* the next ``R`` is the difference that the decision pattern selects.

The loop is therefore one subtraction, four mux levels and a 16-to-1 mux. The
budget enters only at its load, at the start of a burst, through the load
mux in front of the register.

Restructuring
-------------

A direct form of the rule adds each accepted energy to a running total and
compares it with the budget, four dependent additions and compares in one
cycle. Holding ``R`` instead of the total removes the compare with the
budget, forming the pattern totals a stage early takes the additions out of
the loop, and computing all sixteen outcomes in parallel leaves only the
select chain in series with one subtraction. Energies, patterns and the select order are bit-exact with the
reference model (bench run ``budget``).

Placement and clock
-------------------

The loop's registers and their combinational fan-in (1,147 cells at global
placement and 1,216 at detailed placement in the first revision's layout)
are padded by one site on each side (``flow/gate_density.tcl``). In the
first placed layout they sat at a local density of 0.43 against 0.52 around
other logic (``runs/place-taps3.rst``), which keeps room beside them. The clock tree is built with leaves of at most six sinks
under the kit's fanout limit of eight, so that later flops can join a leaf
without a new clock cell.

Slack
-----

The figures below are the worst setup path from a loop register to a loop
register, timed with the sign-off run's netlist, extracted parasitics and
constraints at the slow corner (``make gate-loop-report``, which runs
``flow/gate_loop_report.tcl``).

.. list-table::
   :header-rows: 1

   * - revision
     - loop slack, slow corner
     - budget load slack, slow corner
     - run
   * - 1
     - +0.914 ns (``budget[2]`` to ``budget[14]``)
     - +4.928 ns in one cycle (from ``stored_valid``)
     - release 1.0.1, commit a6c94fe
   * - 2
     - +0.893 ns (``budget[1]`` to ``budget[14]``)
     - +4.416 ns in two cycles (from the context ``budget[3]``)
     - release 1.0.1, commit a6c94fe

The loop is within 0.08 ns of the block's worst setup path in both
revisions, which runs from the core reset synchronizer into the spreader
(+0.836 ns at the slow corner).

In the second revision the limit on the budget lies on the load path, ahead
of the unchanged load mux, and adds up to 10 ns there. The operands of that
path are written at least two cycles before the load, which an assertion in
the symbol unit checks and the second revision's constraints rely on. The
loop itself is unchanged.
