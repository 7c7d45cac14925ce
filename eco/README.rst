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

Third revision
==============

The third revision has the function of the second, with clock gates on the
load enables of the 48 register groups that hold in at least 95% of the
workload's cycles (specification, section *Revision 3: power recovery*), and
of the groups that hold in 50% to 95% of them. ``rev3.patch`` applies with
``patch -p1`` to the second revision's copy of ``rtl/`` and adds no file.

The routed layout with the first 31 gates drew 32.91 mW against the goal of
32.6 mW, because the clock network saved about 0.7 mW less than counted. The
groups that hold in 50% to 95% of the workload's cycles were therefore gated
as well, except the sample FIFO's read data and crossing pointers, which
belong to the crossing.

Change
------

Each gate is an ``edch_sic_clock_gate`` enabled by the load enable of its
registers, with ``scan_en`` at its test enable so that it is open in shift.
Registers loaded under one enable share a gate, and the smaller registers
loaded under the same enable are clocked by it too (``set_tag``,
``burst_tag``, ``crc``, ``replay``, ``pending``, ``replacing``,
``budget_valid``, ``retire_tag``, ``retire_crc``, ``cur_user``,
``run_buf``, ``next_buf`` and the ``regen_sign`` flops). The registers are
clocked by the gate in an ``always_ff`` of their own, without the load
condition where every branch then loads, and keep their reset.
``edch_sic_hb_input``, ``edch_sic_stream_input``, ``edch_sic_ctx_arbiter``
and ``edch_sic_scrambler`` get a ``scan_en`` port. A scrambler's gate opens
on either LFSR's load or a step, and ``x`` and ``y`` keep their own load
conditions inside it.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - flops
     - enable
   * - ``u_front.u_hard_bit_input.u_gate_hbm_addr``
     - ``hbm_addr``
     - 8
     - ``lookup_read | write_issue``
   * - ``u_front.u_hard_bit_input.u_gate_hbm_din``
     - ``hbm_din``
     - 16
     - ``write_issue``
   * - ``u_front.u_hard_bit_input.u_gate_held_word``
     - ``held_word``
     - 64
     - ``buffer_word``
   * - ``u_front.u_hard_bit_input.u_gate_set_stored_tag``
     - ``set_stored_tag``
     - 90
     - ``write_last``
   * - ``u_front.u_hard_bit_input.u_gate_set_user``
     - ``set_user``, ``set_tag``
     - 7
     - ``header_taken``
   * - ``u_stream.u_gate_entry`` (hard-bit input, decoder, symbol unit)
     - ``entry``
     - 66, 66, 50
     - ``push``
   * - ``u_front.u_decoder.u_gate_usr_d``
     - ``usr_d``
     - 150
     - ``commit_done && packet_type == CHANNEL``
   * - ``u_front.u_decoder.u_gate_packet``
     - ``packet_type``, ``packet_user``
     - 8
     - ``header_accepted``
   * - ``u_front.u_decoder.u_gate_word_count``
     - ``word_count``
     - 4
     - ``header_accepted | (payload_taken & ~payload_drop & ~payload_last)``
   * - ``u_front.u_symbol.u_gate_header``
     - ``user``, ``mask``, ``fill_fs`` and the burst's flags
     - 26
     - ``start``
   * - ``u_front.u_symbol.u_gate_retire_user``
     - ``retire_user``, ``retire_tag``, ``retire_crc``
     - 8
     - ``(state == WALK) & walk_step & walk_side``
   * - ``u_scheduler.u_gate_fs_now``
     - ``fs_now``
     - 10
     - ``align_now || cycle == LAST_CYCLE``
   * - ``u_scheduler.u_gate_fill_run``
     - ``fs_fill``, ``fs_run``
     - 20
     - ``align_now || (period_end && !error)``
   * - ``u_scheduler.u_gate_pos_segment``
     - ``pos_segment``
     - 6
     - ``align_now``, or a sample of antenna 1 that wraps ``pos_index``
   * - ``u_scheduler.u_gate_sort_pass``
     - ``sort_pass``
     - 4
     - ``!error && (sort_load || sort_busy)``
   * - ``u_scheduler.u_gate_slot``
     - ``run_*`` and ``next_*`` of the slot
     - 50
     - ``slot_start``
   * - ``u_spreader.u_gate_cur_fs``
     - ``cur_fs``, ``cur_user``
     - 14
     - ``run_start``
   * - ``u_spreader.u_gate_gains``
     - ``gains``, ``enables``
     - 24
     - ``running && pos == LOAD_SIDE``
   * - ``u_spreader.u_gate_run_sym34``
     - ``run_sym3``, ``run_sym4``
     - 16
     - ``run_p1 && chip_index[1:0] == 0``
   * - ``u_spreader.u_gate_preload``
     - ``pl_user``, ``pl_fs``, ``pl_d``
     - 24
     - ``pl_state == PL_IDLE``
   * - ``u_spreader.u_gate_tail_read``
     - ``tail_word``
     - 4
     - ``pl_go || (rd_fire && rd_tail)``
   * - ``u_spreader.u_gate_coef_word``
     - ``coef_word``
     - 4
     - ``pl_go || (rd_fire && rd_coef && !rd_tail)``
   * - ``u_spreader.u_gate_regen_gains``
     - ``regen_gains``
     - 20
     - ``pl_go || (rd_back && rd_back_word == WORD_STATE_X)``
   * - ``u_spreader.u_gate_regen_enables``
     - ``regen_enables``
     - 4
     - ``pl_go || (rd_back && rd_back_word == WORD_STATE_Y)``
   * - ``u_spreader.u_gate_regen_sym``
     - ``regen_sym1`` to ``regen_sym4`` and their signs
     - 35
     - ``regen_p1``
   * - ``u_spreader.u_gate_store``
     - ``st_user``, ``st_fs``
     - 14
     - ``running && pos == STORE_LOW``
   * - ``u_spreader.u_gate_ctxb_wdata``
     - ``ctxb_wdata``
     - 48
     - ``wb_fire``
   * - ``u_stage_ctrl.u_gate_flags0``, ``u_gate_flags1``
     - ``flags0``, ``flags1``
     - 15, 15
     - ``tb_realign`` or the buffer's fill phase with ``flags_change``
   * - ``u_front.u_context_arbiter.u_gate_ctx_din``
     - ``ctx_din``, ``ctx_addr``
     - 56
     - ``grant_any``
   * - ``u_spreader.u_run_code.u_gate_state``
     - ``x``, ``y``, ``c2_even``
     - 51
     - ``run_load | run_p1``
   * - ``u_spreader.u_tail_code.u_gate_state``
     - ``x``, ``y``, ``c2_even``
     - 51
     - ``regen_load_x | regen_load_y | regen_p1``
   * - ``u_spreader.u_gate_run_sym12``
     - ``run_sym1``, ``run_sym2``
     - 16
     - ``run_p1 && !chip_index[0]``
   * - ``u_spreader.u_gate_ctxb_addr``
     - ``ctxb_addr``
     - 8
     - ``wb_fire || rd_fire``
   * - ``u_spreader.u_gate_wb_pend``
     - ``wb_pend``
     - 6
     - ``store_start || wb_abort || wb_fire || store_high``
   * - ``u_spreader.u_gate_regen_index``
     - ``regen_index``
     - 4
     - ``(pl_go || regen_p1) && !(run_start || run_stop)``
   * - ``u_scheduler.u_gate_pos_index``
     - ``pos_index``
     - 7
     - ``align_now``, or a sample of antenna 1
   * - ``u_residual.u_gate_stream_index``
     - ``stream_index``
     - 7
     - ``tb_period_start || stream_cycle == 4'd14``

The 40 gates clock 1,096 flops, the 866 of the counted groups among them.
The tail word's gate is ``u_gate_tail_read``, because ``u_gate_tail_word``
already clocks the tail data.

Two enables are narrower than the condition under which the second
revision assigns the register, where that assignment only keeps the held
value. A buffer's staged flags are assigned in every cycle of its fill
phase but change only on a period start, a clear or a done
(``flags_change``). ``fs_now`` is assigned in every unaligned cycle but
changes only in the last cycle of a period or on alignment.

No enable is taken from a register. The deepest ones are the staged
flags' (through the symbol unit's ``start``), the hard-bit input's stored
tags, skid and RAM operands (through ``lookup_read``), and the symbol
unit's skid and header registers, with up to 18 cells and 3.5 ns at the
slow corner in the synthesized netlist before layout, which leaves more
than 3.9 ns after the 0.9 ns by which a gate's clock comes early. The
sign-off times every gate's enable (its gating check).

Building
--------

``make rev3`` writes ``build/rev3/`` from the second revision's copy with
the patch applied, and ``make rev3-bench`` runs the locked bench on it. The
function is the second revision's, so the bench, its vectors and the model
are taken unchanged. Only the copy's default vector folder is set to its
own, and its runs carry no ``+vectors`` argument, because the locked limits
judge power on the run named ``test=workload`` and the sign-off names a run
after all its plusargs. ``make rev3-equivalence-rtl`` proves the synthesized
third revision equal to the second revision's RTL, with the clock gates
taken as load enables and ``scan_en`` at 0.

Fourth revision
===============

The fourth revision has the function of the third, except that a run with a
valid tail and no staged burst subtracts its tail chips (design review, V10).
Such a run still sets ``stat_late``. The change is made on the third
revision's routed layout with the spare cells and the metal and via layers
alone, so it is held to one flop and a few gates, every input of the new
logic is a register output or the enable of an existing clock gate, and
each changed register takes its old next state OR'ed with one added term.
``rev4.patch`` applies with ``patch -p1`` to the third revision's copy of
``rtl/``, ``model/`` and ``tb/``, and leaves ``tb/`` as it is.

Change
------

A run has a tail when its preload took one: either the preload regenerated
it from the context RAM into the combiner's second delay line (``pl_tail``,
the user's scrambling state and tail valid and the run not continuing the
one before), or the run continues the previous run of its user, whose last
16 chips stay in the delay line (``pl_cont``, ``chip_copy`` at 0). A stored
tail of a window that does not directly precede the run is regenerated as
zero chips, as in the third revision. Without a staged burst the gain set
and the code enables are still loaded as zero, so the run's own chips are
zero and the run subtracts exactly its tail chips. These reach only the
samples ``n < d_t`` of its window.

The start of the run captures whether it has a tail in the new flop
``cur_tail``, and the residual unit arms its reads for it.

.. list-table::
   :header-rows: 1

   * - register
     - clock and reset
     - next state
   * - ``u_spreader.cur_tail`` (new)
     - ``u_spreader.u_gate_cur_fs`` (enable ``run_start``), reset to 0
     - ``run_tail``
   * - ``u_spreader.cur_contrib``
     - ``clk``
     - old next state OR (``gains_enable & !run_start & !run_stop & cur_ok
       & cur_tail & !cur_skewed``)
   * - ``u_residual.run_armed``
     - ``clk``
     - old next state OR (``run_start & !run_stop & run_tail``)

``run_tail`` is ``pl_ready & (pl_tail | pl_cont)``, formed in the spreader
and taken to the residual unit as a new port. ``gains_enable`` is the
enable of ``u_spreader.u_gate_gains`` (``running && pos == LOAD_SIDE``), and
``run_start`` and ``run_stop`` are the scheduler's registers. A run whose
taps leave 0 to 31 (``cur_skewed``) still subtracts nothing.

The layout change takes the added terms from ``rev4_change.sv``, written
against the two registers' present next states, which synthesis maps into
12 cells of the spare modules' types (two a21oi, four inverters, two nand2,
three nor2 and one o21ai). ``flow/eco_spares.tcl`` puts them and the new
flop on spares of revision 3's pool, with the bindings of
``flow/rev4_bindings.tcl`` (``runs/eco-rev4.rst``).

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/edch_sic_tail_run.sv``
     - new module: ``run_tail`` and the term of ``cur_contrib`` without its
       load condition
   * - ``rtl/edch_sic_spreader.sv``
     - flop ``cur_tail`` on the gated clock of ``cur_user``, the new
       module, the output ``run_tail`` and the term in ``cur_contrib``
   * - ``rtl/edch_sic_residual.sv``
     - input ``run_tail`` and the term in ``run_armed``
   * - ``rtl/edch_sic.sv``
     - the net ``run_tail``
   * - ``model/edch_sic_model.py``
     - ``run_source``, the rule in one function, its self-checks, and zero
       chips for a run that subtracts its tail alone
   * - ``model/scenarios.py``
     - two cases in the ``review`` run, and the tail-only runs in each
       run's summary

Tests
-----

The ``late``, ``hardbits`` and ``budget`` runs already hold runs without a
burst after a run that contributed, so their vectors change. Two cases of
the ``review`` run are changed so that the bench reaches the rest of the
rule:

* in the case of a user that runs last in one period and first in the next,
  its first run of the first pair has no burst and subtracts the chips that
  the run before left in the delay line;
* in the case of ``D`` and taps moved by CHANNEL, user 5 has small gains so
  that its budget lasts, and its second run with taps outside 0 to 31 has no
  burst but a tail, and subtracts nothing.

``scripts/tail_runs.py`` builds the fourth revision's scenarios, runs them
through the third and the fourth revision's models, and counts the runs
that subtract their tail alone and the residual words that differ. It fails
when the fourth revision's model does not give the vectors of the copy, or
when a word differs outside the first 31 samples of such a run's window.
``make rev4-tail-runs`` gave:

.. list-table::
   :header-rows: 1

   * - run
     - runs without a burst, with a tail
     - of them changing a sample
     - samples changed
     - words changed
   * - ``hardbits``
     - 5
     - 2
     - 43
     - 86
   * - ``late``
     - 7
     - 3
     - 8
     - 16
   * - ``ring``
     - 1
     - 0
     - 0
     - 0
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

The other runs have no such run, and no word differs outside a tail. In the
model every run with a valid scrambling state leaves a tail, of zero chips
where it had no burst, so the runs of the second column are the runs that
set ``stat_late``, and most of their tails are zero. One run of ``review``
continues the run before. ``make tail-runs-cases`` runs the script on the
case of ``tests/cases/tail_runs_other_change`` and expects it to fail.

Building
--------

``make rev4`` writes ``build/rev4/`` from the third revision's copy with the
patch applied, its vectors made again by the patched model, the new module
in its ``design.json`` ahead of the spreader, and its flow settings in
``flow/rev4.mk``. As in the third revision, the copy's bench reads its own
vectors by default and its runs carry no ``+vectors`` argument.
``make rev4-bench`` runs the locked bench on it, and
``make rev4-signoff-function`` runs the sign-off's lock, design, bench,
mutant and coverage checks with ``signoff/edch_sic_mo.toml``. The make rules
stand in ``rev4.mk``, and those of the layout change in
``flow/rev4_layout.mk`` (``make rev4-change``, ``rev4-eco``).
