Design review
=============

The plan was reviewed before any design work by reading it against the
requirements, and again after the specification was written. Each finding
below was shown with a worked case. The plan and the specification carry the
fixes. The last column names the bench run (``+test=NAME``) or the flow run
that covers the finding; runs that do not exist yet are marked as planned.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With timing offsets in 256-chip steps and path delays of 0 to 31
       samples, a handset 1 km away arrives 51 samples late, beyond the delay
       line, and is not cancelled.
     - high
     - Each user has a sample offset ``D``, and each run covers the user's own
       128-sample window. Runs are ordered by decreasing ``D``.
     - ``+test=delays``; RTL assertion on a read with a write pending
   * - R2
     - The 260 um residual channel cannot hold the combiner: its multipliers,
       delay lines and tap selects need over 85% of the channel's rows.
     - high
     - Only the residual unit and the hold cells stay in the channel. The
       combiner sits in the centre band above the odd banks, and its two
       contributions pass down an 80 um gap between the columns.
     - ``runs/place-b2e344c.rst`` and ``runs/route-taps3.png`` show the channel;
       which units' cells lie in it is not measured
   * - R3
     - Eight multipliers cannot serve ``NUM_TAPS`` = 5, which needs ten tap
       products a cycle (800 user-samples per 1000 cycles).
     - medium
     - The combiner has 2 x ``NUM_TAPS`` complex multipliers.
     - ``+test=workload`` figure ``user_samples_per_kcycle``
   * - R4
     - The die was to be fixed before ``NUM_TAPS`` was chosen, and one tap
       moves about 3,000 cells.
     - medium
     - ``NUM_TAPS`` is chosen at the first synthesis, and the die is then sized
       from the scan-inserted netlist.
     - synthesis record with the cell count per ``NUM_TAPS``; floorplan
       utilization report
   * - R5
     - Macros clocked 0.4 ns early use up the 0.6 ns skew limit, and the macro
       input hold (1.03 ns on the residual banks, 1.08 ns on the context RAM
       at the slow corner) was understated.
     - medium
     - Macros are clocked at the register mean within about 0.1 ns. About
       0.85 ns of delay cells sit on each macro data and address pin, outside
       the halos.
     - ``runs/signoff-clean.rst``: macros 0.064 ns before the register mean,
       skew 0.194 ns by the clock report, hold met at both corners in both
       modes
   * - R6
     - Unused ECO hooks (a spare flag and flop) would be removed by synthesis,
       and the ECO would exceed 100 gates.
     - medium
     - No unused logic. One context word per burst holds threshold, budget,
       HS-DPCCH offset and a reserved bit. The symbol unit tracks the live
       subframe position for the gain set, and the budget enters the loop at
       one operand.
     - The fix held for the hooks but not for the estimate: the change's
       module maps to 159 cells on its own and the ECO adds 167 gates and one
       flop, against the planned under 100 (late change review, L1;
       ``runs/eco-rev2.rst``)
   * - R7
     - For sample ``2c`` with delay 31, the chip ``c - 16`` has already left a
       16-entry delay line.
     - medium
     - The delay line holds the current chip and a 16-chip tail.
     - ``+test=delays`` with delay 31 on even and odd window starts
   * - R8
     - After a reset during an estimate packet, the next word accepted is
       payload, read as a header.
     - medium
     - ``llr_first``, ``hb_first`` and ``est_first`` mark the first word, and
       after a reset each stream drops words until one.
     - ``+test=reset_words``: a reset after every word of a packet;
       ``+test=reset_traffic``: a burst cut by a reset
   * - R9
     - A late or missing burst leaves stale staging data to be subtracted.
     - medium
     - A staged flag per user and buffer, set by a complete burst. A run
       without one contributes nothing and sets ``stat_late``. Late bursts
       are dropped. The same holds for hard bits.
     - ``+test=late``, ``+test=hardbits``; four-state reset check (``make reset-x``)

Specification review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a CRC pass the soft mean was deducted from the hard symbol
       although no earlier run had subtracted it from those samples, so 40 of
       a symbol's 60 stayed in the residual.
     - high
     - The LLR header carries ``replay``. Without it a CRC pass stages the
       full hard symbol, with it the hard symbol less the gated soft mean.
     - ``+test=hardbits``
   * - S2
     - ``D`` up to 127 samples reaches only about 2.5 km of round trip, while
       four ring segments are unused.
     - high
     - ``D`` spans 0 to 639 samples. Runs of period ``p`` start in segment
       ``p-6``, and segment ``s`` is streamed in period ``s+7``. The eight
       segments are exactly used: one arriving, six being cancelled, one
       streaming out.
     - ``+test=delays``
   * - S3
     - One copy of format and gains served the symbol unit and the spreader,
       which work on different periods, so a format change corrupted chips
       whichever time the packet came.
     - high
     - The burst header carries the code mask. The gain set in force is
       stored with each staged burst and with the saved tail, and the spreader
       uses those.
     - ``+test=config``: mask change between windows, GAINS switch;
       ``+test=hardbits``: a new mask in every period
   * - S4
     - A run after a missing burst saved the stale buffer's last chips as the
       next tail, and after reset the first run primed from random context.
     - medium
     - The tail stores the staged values as the run used them (zero without a
       burst). Tail-valid and scrambling-valid flags are cleared by reset,
       restart, disable and a ring error. A user is active only after a
       USER_CONFIG and a CHANNEL packet.
     - ``+test=late``; ``+test=reset_traffic``; ``+test=config``: restart
       and disable; ``tests/mend_ring_state``: ring error
   * - S5
     - A burst for period ``p`` that arrives early in period ``p-1`` was
       staged into the buffer of period ``p``, 64 chips late, and bursts
       straddling a period boundary were split between the buffers.
     - medium
     - Each burst carries a target tag. It is processed only in the period
       that fills its buffer. Early bursts are held with ``llr_ready`` low,
       late or incomplete ones are dropped whole and set ``stat_late``.
     - ``+test=late``
   * - S6
     - A USER_CONFIG committed while the symbol unit held the same user's
       budget word would be overwritten by the write-back.
     - medium
     - A commit for a user and a burst of that user never overlap. The commit
       waits while the burst is in progress.
     - ``+test=workload``: commits ending either side of a burst header
   * - S7
     - A CHANNEL commit during a run's preload could be seen partly.
     - medium
     - The preload and commits for one user exclude each other.
     - ``+test=workload``: commits ending either side of a preload start
   * - S8
     - With saturation, two runs of one period that cover one sample give a
       result that depends on their order.
     - low
     - The order is part of the function: decreasing ``D``, equal ``D`` by
       increasing user index.
     - ``+test=delays``
   * - S9
     - The long-code state of an arbitrary window cannot be formed without a
       jump of up to 38,400 chips.
     - low
     - A newly active user is cancelled from its next frame start (at most
       10 ms). The state then runs on in the context RAM.
     - ``+test=workload``
   * - S10
     - The stored budget state holds the slot in frame only, so a user without
       bursts for a whole number of frames resumes with an old remainder.
     - low
     - None. The case needs a user with no burst for 10 ms while enabled, and
       costs at most one slot of budget.
     - stated in the interface manual (Gate)
   * - S11
     - With all 15 slots active and every ``D`` one to three samples lower in
       the next period, the first run of that period reads words that the
       last run of this one has not yet written.
     - high
     - The residual unit forwards its last three writes to reads of the same
       word and suppresses a read that meets a write to that word in one
       cycle. The pending-write assertion covers reads within a period.
     - ``+test=delays``: every ``D`` equal, then one to three samples
       lower in the next period; RTL assertion on a read with a write pending

Revised schedule review
-----------------------

The schedule of the first revision (``D`` up to 639, six periods of
cancellation, tags, replays and stored gain sets) was reviewed against the
specification and the interface manual. Each case below was built as a
bench case and run on the RTL of the first revision, unless the row says
otherwise. ``+test=review`` holds the directed cases one after another, each
from its own reset, because the sign-off allows at most twelve bench runs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - With 15 users, user 0 runs in slot 14 of one period and in slot 0 of
       the next, so the preload of its second run falls in the first, which
       stores its tail and scrambling state only at its end.
     - high
     - None in the design. The preload of such a run continues the running
       delay line, code generator, gain set and mask, and reads no tail. The
       specification and the interface manual now state it.
     - ``+test=review``, first case: user 0 goes from the smallest ``D`` to
       the largest twice, the second time with no burst in its last-slot
       window. It passed on the first revision's RTL and model.
   * - V2
     - A CHANNEL packet moves ``D`` from 100 to 116 and tap 0 from 20 to 4
       after ``D`` was sampled. The next run placed its window with
       ``D`` = 100 and took tap 0 at 4, 16 samples early.
     - high
     - The decoder stores the packet's ``D`` with the delays (context word
       4), and the preload moves every tap by the difference to the run's
       sorted ``D``. A run whose taps would then leave 0 to 31 contributes
       nothing and keeps its scrambling state, and like any run sets
       ``stat_late`` only when it has no staged burst.
     - ``+test=review``, second case: three moves, one of them out of range.
       The first revision's RTL fails at the first moved window.
       ``+test=delays`` moves the taps with ``D``.
   * - V3
     - The sync of slot 1 is missing and the samples stop in slot 1. When
       they return in time at slot 2 (segment 80), the block realigned to
       segment 40, so every frame position and scrambling phase stayed 40
       segments off and no later sync showed it.
     - high
     - The period counter runs on through a ring error, and the realigning
       sync takes the slot start nearest to the running count. A misplaced
       sync is itself the error, and the sync after it realigns.
     - ``+test=review``, third case: the missing sync, then an outage over
       all of slot 3, with frame starts at segments 80 and 160. The first
       revision's RTL fails at the first segment after the realignment.
       ``+test=ring`` and ``+test=budget`` realign on the running count.
   * - V4
     - A new gain set is pending and the burst for the window at ``sp`` = 0
       is late, or has ``crc`` = 1 and no hard bits. The set then waited for
       the next subframe, and 119 windows were spread with the old gains.
     - high
     - A pending set is taken by the first staged burst in another subframe
       than the user's last staged burst, whose subframe is kept in context
       word 1 ``[44:41]``. After a restart the first switch waits for
       ``sp`` = 0. The manual gives the sender's window for a GAINS packet.
     - ``+test=review``, fourth case: a late burst, a burst without hard
       bits, a cut burst, a staged one and a set that comes mid-subframe.
       The first revision's RTL fails. The test of ``sp`` = 0 now matters
       only for the first staged burst after a restart. The mutant of its
       compare at ``fp - 4 hs_off`` = 480 is caught by the last part of
       ``+test=budget``, which runs 488 periods from a frame start.
   * - V5
     - A replacement for the window at ``sp`` = 0 comes after a newer GAINS
       packet and took that set for its whole subframe. A replacement also
       starts from the budget that the replaced burst left.
     - medium to high
     - A replacement takes no pending set, from the staged flag of the fill
       buffer. The budget use is kept and stated in the manual: the replaced
       burst's energy stays charged to the slot, which costs at most one
       burst's budget and subtracts nothing wrong.
     - ``+test=review``, fifth case: user 2's gain set and user 1's budget.
       The first revision's RTL fails on the gain set.
   * - V6
     - With the largest ``D`` of a period three below the smallest of the
       one before, a read and a write meet on one word in one cycle. The
       documents spoke of forwarding the last three writes and of every
       ``D`` falling.
     - medium
     - None in the design. The residual unit already suppresses that read
       and takes the newest matching write at the subtraction. The
       documents now describe this and the trigger.
     - ``+test=delays``: drops of two, three and one sample with 15 users;
       RTL assertion on a read with a write pending
   * - V7
     - An early burst with ``crc`` = 1 and ``r`` = 2 could find no hard bits,
       because its set is stored only in the next period.
     - medium
     - None in the design. The set is looked up when the burst's processing
       starts, in the period in which ``r`` becomes 0. The manual now says so
       and that an early set holds ``hb_ready`` at 0.
     - read from the RTL, not run: the model leaves a set stored after its
       burst's header open, so no bench case sends one
   * - V8
     - An early burst holds ``llr_ready`` at 0, so the in-time bursts of
       other users behind it become late, and ``stg_clear`` read as issued
       at the early header.
     - medium
     - Sender rule in the manual: no early burst while bursts for the
       current fill tag remain. The blocked bursts are dropped as late with
       ``stat_late``. ``stg_clear`` comes when processing starts, as the
       specification now says.
     - ``+test=late`` and ``+test=budget`` hold the stream with early bursts
   * - V9
     - A burst eight periods late has ``r`` = 0 and is spread with the code
       of a window eight segments later.
     - medium
     - Open. A wider tag changes the burst and hard-bit header formats and
       needs the decoder. The manual bounds the sender's lateness to four
       periods, beyond which the result is wrong.
     - none
   * - V10
     - A run with a valid tail and no staged burst contributes nothing, so
       the first ``d_t`` samples of its window keep the echo of the window
       before.
     - medium
     - Closed in revision 4 and open in revisions 1 to 3. In revision 4 the
       run subtracts its tail chips alone and still sets ``stat_late``
       (interface manual, section Tail-only runs (revision 4)). In revisions
       1 to 3 the loss is at most 31 samples of one window's echo and
       subtracts nothing wrong, and the manual states it.
     - Revision 4: its bench (``make rev4-bench``) and ``make
       rev4-tail-runs`` against revision 3's model. ``+test=late`` has 7
       tail-only runs, 3 of which change 8 samples (16 residual words),
       ``+test=hardbits`` 5 runs, 2 changing 43 samples, ``+test=budget``
       1471 runs (most with zero tails), 4 changing 66 samples, and
       ``+test=review`` 26 runs, 2 changing 58 samples. No word differs
       outside the first 31 samples of a tail-only run. Revisions 1 to 3:
       ``+test=late`` (runs without bursts).
   * - V11
     - A preload held by a commit that itself waits for a burst could end
       after its run has started, with no defined outcome.
     - medium
     - None in the design. A commit that waits for a burst has not claimed
       the context RAM, and a preload waits only for the writes of a commit
       that has, at most six. The manual defines when a commit has begun.
     - ``+test=workload``: commits ending either side of a preload start and
       a burst header
   * - V12
     - Whether a run without a valid scrambling state stores a tail was
       ambiguous.
     - low
     - None in the design. Such a run stores nothing, and a tail serves only
       the window that directly follows it. The manual now says so.
     - ``+test=config``: restart and disable; ``+test=ring``: runs cut by a
       ring error
   * - V13
     - A replay reproduces the earlier pass only when the same bursts are
       gated in the same order with the same gain sets.
     - low
     - Sender rule in the manual: every burst of the slot is replayed in
       order.
     - ``+test=hardbits``: replay with and without a CRC pass
   * - V14
     - Three wordings: windows that start in segment ``p-6``, two figures for
       the start of period 0, and a segment being streamed at a ring error.
     - low
     - Reworded. The windows of segment ``p-6`` lie in segments ``p-6`` to
       ``p-1``, period 0 begins 70 to 84 cycles after the sync's capture,
       and a segment being streamed at a ring error is cut off.
     - ``+test=ring`` (``stat_aligned`` checkpoints); the cut stream is read
       from the RTL, not run

Late change review
------------------

The plan for the second revision (the ACK/NACK half-slot budget) was
reviewed against the requirements and the specification before its RTL was
written. The rule kept is the one in the interface manual, *ACK/NACK
half-slot budget (revision 2)*. The bench cases are in ``+test=budget`` of
the patched copy, after a reset, because the sign-off allows at most twelve
bench runs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The plan's estimate of 60 to 100 cells does not hold. The limit
       ``budget - floor(budget / 4)`` is a 16-bit borrow chain, the compare
       with the stored budget another, the half-slot test a subtraction and a
       range test, and the select 16 bits wide.
     - medium
     - Measured: the estimate does not hold. SG13G2 has no adder cells, and
       the rule needs three 16-bit operations on the budget load (the limit,
       the compare and the select) besides the half-slot test. Seven
       structures of the same rule were tried on the module alone: the
       plan's operands (215 cells), a stored budget above the limit falling
       back to the fresh operand (180), a gated subtrahend (180), ripple
       chains written out (178), ``sp`` from a 10-bit modulo (185) and an
       area goal (180); only rules that differ from the requirement came
       under 100. The eighth is the structure an ECO tries first, reuse of
       logic that the layout already has: the symbol unit forms
       ``fp - 4 hs_off`` for its subframe start, and its bits 10 to 2 are
       the half-slot test's group difference. At trial synthesis the module
       fell from 183 to 159 cells, the routed netlist carries all nine bits
       (three as they are, six inverted), and the ECO with six tap inverters
       adds 167 gates and one flop, against 188 before, with equivalence
       proved and setup, hold and the gate loop unchanged (+0.836, +0.063 and
       +0.893 ns). It was adopted. The specification now plans the change at
       its measured size, and the project holds it to twice the estimate.
     - ``make rev2-eco-count`` (part of ``make signoff``): under 200 gates and
       at most two flops, printed against the estimate of under 100, and
       seen to fail at 200 gates and at 3 flops (``tests/cases``)
   * - L2
     - The limited remaining budget is stored, so the quarter that the limit
       removed is not given back after the half-slot: with ``hs_off`` = 6
       and a budget of 1000, the windows at ``fp`` = 44 to 79 share 510
       instead of 760. A burst with no data words in the half-slot still
       stores the limit.
     - medium
     - None in the design. A reserve that is given back needs a second
       flop, a saturating subtraction and an adder on the store path, which
       adds to L1. The manual states the rule with this case.
     - ``+test=budget``: a half-slot across the slot boundary
       (``hs_off`` = 6), stored budgets above and below the limit
   * - L3
     - "With the bit at 0 the second revision is the first" fails after a
       USER_CONFIG clears the bit in the middle of a slot, because the
       limited budget stays stored.
     - medium
     - The manual states the exact condition: every burst of the slot read
       ``ack_scale`` = 0.
     - ``+test=budget``: the bit set and cleared between two bursts of one
       slot (users 4 and 9)
   * - L4
     - "The half-slot carrying the ACK/NACK" can be read as the first half of
       the HS-DPCCH's ACK slot, the whole ACK slot, or the E-DPDCH half-slot
       in which the ACK field starts.
     - low
     - The requirement names a half-slot. The manual defines it as the first
       1280 chips of the HS-DPCCH subframe (``sp`` = 0 to 19) and works
       ``hs_off`` = 6 through.
     - ``+test=budget``: ``sp`` = 19 and 20, 0 and 119, ``hs_off`` = 29
       across the frame start
   * - L5
     - The plan's "an odd budget rounds up" is wrong: every budget that is
       not a multiple of four rounds up, and budgets 1 to 3 are never
       reduced.
     - low
     - The manual gives the formula and a table (0, 1, 2, 3, 4, 5, 6, 1000
       and 65535).
     - model self-checks; ``+test=budget``: budgets 5, 1, 3 and 65535
   * - L6
     - After a mid-slot change of ``budget`` the limit uses the new budget,
       while the first revision keeps using the stored remaining budget.
     - low
     - The manual states that the limit uses the budget read with the burst.
     - the model's rule only; no bench case changes the budget inside a slot
   * - L7
     - Software written for the first revision may set bit 26, which turns
       the limit on in the second.
     - low
     - The manual says that bit 26 should be written 0 by software that may
       meet either revision. The block has no revision register.
     - not testable in the block
   * - L8
     - The first revision might have dropped bit 26 of the context word, so
       that a second flop beside the context RAM would be needed.
     - open in the plan
     - The arbiter's read-data register keeps bit 26 in the first revision,
       so one new flop in the symbol unit serves.
     - the ECO's log and the sign-off's equivalence of the second revision
   * - L9
     - The limit adds up to 10 ns to the load path at the slow corner, more
       than the cycle leaves.
     - open in the plan
     - The operands settle at least two cycles before the load. An assertion
       in the symbol unit checks it, and ``flow/edch_sic_rev2.sdc`` times the
       operands' paths into the loop register over two cycles. The one-cycle
       loop itself is unchanged.
     - ``make rev2-mcp-fault`` (the assertion fails on a load that meets a
       context read); sign-off timing of the second revision
   * - L10
     - About 1,500 um2 of new cells beside the gate loop could push loop
       cells aside.
     - open in the plan
     - Each new cell is placed at the mean of the cells it connects to, on
       the load path, and only new cells are legalized, so no cell of the
       first revision moves.
     - sign-off of the second revision: ``cells_moved``
   * - L11
     - "Two flops" may mean fewer than two.
     - low
     - The change has one flop, which meets either reading.
     - ``make rev2-eco-count``

Power recovery review
---------------------

The plan for the third revision was reviewed against the requirements, the
released records and the kit's models before its goal was set (P1 to P4).
Its section of the specification was then read by a reviewer who had only
the requirements and the specification (P5 to P12). The counts and the trial
that cover the findings are in ``runs/power-rev2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A goal of 34.0 mW does not close on the levers named by estimate.
       Leaves of eight instead of six save about 1.5 mW at most, because the
       sink pins' own load stays. The SRAMs' selects are driven only on
       accesses, sizing gives about 0.5 mW, and the rest would fall to clock
       gating while the workload keeps every user busy.
     - high
     - The goal is set from a count of each lever on the release build and
       a trial of the clock tree: 1.11 mW from the tree, 5.41 mW from gates
       on the load enables of 48 groups, 0.05 mW from sizing (not taken),
       none from the SRAMs. The count is in the sign-off's terms, which
       charge a flop 42.85 fJ a cycle, both of its clock pin's power groups.
       The goal proposed is 32.6 mW.
     - ``runs/power-rev2.rst``: power by class, unit, flop and gate; the
       per-lever table (``make gating-count``, ``sizing-count``); the trial
       (``make rev3-clock-trial``)
   * - P2
     - The kit's clock gate ``sg13g2_slgcp_1`` has a 1x output: at eight
       sinks and 100 um it gives about 163 ps of slew at typical, over the
       150 ps limit, so gated leaves would stay at six sinks.
     - medium
     - Every gate sits at the root of its branch and drives one buffer (so
       in both released revisions, 37 gates); the tree's leaves are buffers.
     - the trial's clock network: every gate drives one buffer, worst
       clock-pin slew 93.5 ps at typical, largest fanout 8; the released
       layout's 67.5 ps
   * - P3
     - The top balances its port registers to the block's mean clock
       arrival (1.737, 1.108 and 0.745 ns). A tree one level shorter arrives
       earlier and takes hold at the top while the block passes its own
       sign-off; the die-area window admits another outline.
     - medium
     - The mean arrival must stay within 0.1 ns of the first revision's at
       each corner; outline, pins and pin order are held by a frozen table
       against the first revision's layout. The tried tree is not shorter:
       with its trunk held to 150 ps it is +0.048, +0.029 and +0.019 ns from
       the first revision at the same stage.
     - the trial's arrival at each corner from the clock report; revision
       3's sign-off with its frozen table (release 1.1 and 1.2)
   * - P4
     - Leaves of eight in the shared configuration make the second
       revision unbuildable: its ECO joins its new flop to an existing leaf
       and stops at a leaf of eight.
     - medium
     - The third revision has its own flow variant (``flow/rev3.mk``,
       ``build/rev3``); ``flow/config.mk`` keeps six-sink leaves.
     - ``make release`` at 3d56717 rebuilt revisions 1 and 2 with their
       released figures; CI builds ``rev3-cts`` beside the first revision's
       placement
   * - P5
     - The first trial drove the leaves at 150 ps and left the trunk free:
       its trunk nets reached 227 ps at typical and 248 ps at slow, and its
       clock pins 196 ps at slow, so its saving (1.41 mW) and arrival
       (+0.075 to +0.088 ns) came from a tree that the plan forbids.
     - high
     - The SDC of the third revision holds every clock net to 150 ps at
       slow, and the flow measures every pin of the trees at each corner.
       The trial was run again: 139.2 ps worst at slow, 1.18 mW at the clock
       tree stage (1.11 mW counted), eleven levels.
     - ``make rev3-clock-trial``; the slew of every clock pin at each
       corner and mode on the third revision's sign-off parasitics
       (``make rev3-clock-slew``, release 1.1 and 1.2)
   * - P6
     - Against the 0.1 ns band the first trial left 12 to 25 ps, before
       routing and before the new gates; a tree late by up to 0.1 ns takes
       that from hold at the top's input registers, which the block's own
       sign-off cannot see.
     - high
     - The trial of record is within 0.05 ns at every corner. A routed tree
       more than 0.05 ns from the reference is re-centred before sign-off.
     - the trial's clock report per corner; revision 3's sign-off figures
       against revision 1's (``make rev3-mean-arrival``): +0.042 ns at slow
       in release 1.1, +0.053 ns with the spare pool in release 1.2, and
       +0.044 ns with the pool of release 1.2.1, which keeps every clock
       wire; the check now fails above 0.05 ns (S8)
   * - P7
     - The band's reference, 1.737 ns at slow, exceeds the 1.68 ns of
       insertion delay that the specification gave for the same tree, so
       the two figures cannot be the same quantity.
     - medium
     - The reference is the sign-off's mean arrival on the first revision,
       compared only with the same figure of the third. The clock report's
       own mean on that layout is 1.613 ns; the specification now gives the
       release's figures (1.693 ns insertion, 0.186 ns skew).
     - revision 1's sign-off record; the specification's *Clock tree and
       hold*
   * - P8
     - The named gating groups summed to 896 flops against the 866 counted,
       and the 95% floor of the counted groups makes their saving a bound:
       at the floor it would be 5.09 mW, not 5.35 mW.
     - medium
     - The list now names the 48 counted groups by unit (866 flops); the
       context arbiter's write data, at 0.945, is not among them. The count
       takes each group's measured hold share (most above 0.99), and each
       gate's enable duty is to be measured on the third revision.
     - ``build/power/rev2/gating.tsv``; the third revision's workload run
       (``runs/power-rev3.rst``)
   * - P9
     - Gates inside the symbol unit's and the spreader's gated branches
       would count cycles that the existing gates already stop.
     - medium
     - None needed: every counted group is ungated in the second revision
       (the symbol unit's stream skid and the spreader's 200 counted flops
       are outside its gates). The specification says so.
     - ``make hold-share``: the gate column of every counted group is empty
   * - P10
     - A flow variant that takes only the first revision's settings would
       time the budget load's operands in one cycle, not over the two of the
       second revision's constraints.
     - medium
     - ``flow/edch_sic_rev3.sdc`` sources the second revision's
       constraints, exception and reason included; the specification now
       says so.
     - ``make rev3-cts``: setup WNS +0.777 ns at slow with the exception
   * - P11
     - A sizing margin of 1.0 ns is only 0.16 ns above the worst setup slack
       of +0.84 ns, less than the 0.3 ns by which the two copies of the cell
       Liberty disagree.
     - low
     - The margin is 1.2 ns. No recovery step runs, because the count gives
       at most 0.05 mW.
     - ``make sizing-count``
   * - P12
     - A gate at the root of its branch is clocked earlier than its
       registers by the branch's delay, about 0.9 ns at slow for four
       levels, more than the block's worst setup slack.
     - low
     - An enable with less slack than its branch's delay comes from a
       register, or its gate moves down to the leaves.
     - the sign-off's gating checks on the third revision (release 1.1,
       ``runs/release-1.1.rst``)
   * - P13
     - Synthesis and the project's power and timing scripts read the kit's
       cell Liberty 0.1.4, the layout flow and the sign-off the flow's copy
       0.1.3. The tables differ in 75 of 84 cells, and the worst setup
       slack at slow is +0.533 ns with the first against +0.836 ns with the
       second, so a path judged by one is closed by the other.
     - medium
     - Every step of the third revision reads the sign-off's copy
       (``STDCELL_LIB_DIR`` in ``flow/rev3.mk``: synthesis, equivalence,
       floorplan, stage reports, clock measurements, power reports, hand-off
       views). The final layout is also timed at slow with the kit's
       revision, as a recorded figure.
     - ``make rev3-liberty-slack``; ``runs/power-rev3.rst``
   * - P14
     - The workload carries no hard-bit words, so the hard-bit input's 248
       flops hold in every cycle and give 1.72 of the 5.69 mW gated. In the
       field they load for every user that passes its CRC.
     - medium
     - The goal stays on the locked workload. The second and third
       revisions are also measured with the activity of the ``hardbits``
       run (``signoff/edch_sic_eco_hardbits.toml`` and
       ``signoff/edch_sic_lp_hardbits.toml``, power check only).
     - ``make power-hardbits``; ``runs/power-rev3.rst``
   * - P15
     - The run that the goal is judged on was set only by a default, so a
       configuration could judge ``power_mw`` at another corner or over a
       quiet window.
     - medium
     - The locked limits of the third revision fix ``[power]`` to the whole
       ``test=workload`` run at the typical corner, and the configuration
       sets none. The third revision's copy of the bench names its runs by
       ``+test=`` alone, so that its workload run has that name.
     - ``signoff validate``; the third revision's sign-off run

Spare pool and revision 4 review
--------------------------------

The plan for the pool of spare cells and the fourth revision (specification,
section Spare cells and revision 4) was reviewed against the requirements and
the specification. The covers name the runs of release 1.2 (commit bca7709).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The pool was to be sized by a stand-alone count of the change. The fix
       of V10 needs a term in the spreader's contribution decision, likely a
       flop, and a net to the residual unit's run control 0.7 to 1 mm away,
       and the nets that it can tap depend on revision 3's mapping. A circle
       of 200 um holds about 5.6 modules in open rows but 2 or 3 in a
       residual channel. A shortfall found after the base ships costs a mask
       set.
     - high
     - Revision 4 is made on the pooled base in the same release, and
       revision 3's base is released only once revision 4 passes on it.
       Otherwise the pool is revised and revision 3 is laid out again.
     - release 1.2: revision 4 made on revision 3's rebuilt base, both from
       one commit, with 13 of the pool's 1,455 spares; every sign-off check
       but ``rtl`` passes on it, and that check's fault stands open in
       ``tb/pending``; release 1.2.1 remade revision 4 on a new base and
       signed off both (S6 to S9)
   * - S2
     - The frozen check would compare revision 4 with a rebuild, not with the
       released base. Routed databases and GDS are not committed, so the
       frozen start is a fresh layout of revision 3. A change of tool,
       thread count or script that moves one cell or fill cell still passes
       ``base_layers``, because both sides move together.
     - high
     - The base record in ``runs/``: every instance with its master,
       orientation and place, fill included, and a digest of each GDS layer
       below Metal1. ``make release`` fails unless the rebuilt base
       reproduces it.
     - the base-record comparison in ``make release`` and in CI, on revision
       3's rebuild and on revision 4's layout; ``make base-record-cases``,
       which expects the comparison to fail on a record with one fill cell
       moved
   * - S3
     - A used spare flop's clock was to come from any leaf with a free slot.
       4,847 of the 6,034 ``clk`` sinks are behind clock gates, so the
       nearest free slot usually has an unrelated enable, and the flop would
       load only when that gate opens. Scan hides this, because shift opens
       every gate. 100 um of spur and the flop's pin (about 17 fF) add 25 to
       50 ps of slew at slow, against a worst of 135.1 ps and a limit of
       150 ps.
     - high
     - The leaf is chosen by the enable that the function needs, a free slot
       under the fanout limit of 8 and the extracted slew after the spur.
       Otherwise a spare ``buf_4`` makes a new leaf on an ungated net. Slew,
       skew and hold are timed again.
     - revision 4's bench on its netlists, its clock-slew and mean-arrival
       checks, and the sign-off's clocks and slack. The change script picks
       the leaf by its free slot and the shortest spur, and the extracted
       slew is proved after routing by the clock-slew check
   * - S4
     - Splicing a flop into the nearest chain breaks shift hold. A scan hop
       is ``Q`` to scan input with no logic, and shift hold is +0.070 ns at
       fast. A flop on another leaf or behind a spare buffer can be clocked
       0.05 to 0.15 ns apart from its neighbours, and the pool had no delay
       cell.
     - medium
     - The flop is spliced between two flops of its own leaf, and shift hold
       is timed before routing. Each module carries a ``dlygate4sd3``. The
       hand-off's chain order is updated.
     - the change script's timing of both hops before routing (+0.224 and
       +0.282 ns at fast), the sign-off's shift-mode hold and the project's
       scan shift simulation on revision 4's chain order
   * - S5
     - A metal-only route has no way to fix an antenna. The ECO script
       repaired antennas by placing diodes, which ``base_layers`` refuses,
       and an earlier layout already reached 197 of 200 on one scan input.
       The pool stage itself rerouted only the tie nets, although cells
       placed after routing had once broken Metal1 spacing.
     - medium
     - Each module carries an ``antennanp`` diode to be joined by metal.
       Revision 4 is routed with diode insertion off. The pool stage routes
       the nets next to each module again until the router's check is
       clean.
     - the strict antenna deck and DRC on revision 3's and revision 4's GDS;
       the router found no antenna on revision 4, so no pool diode is joined

Because unused spare flops sit on no chain, the specification now states
full scan for every flop that carries function. It also states that no fill
is placed before the pool stage, that signals route on Metal2 to Metal5, and
that revision 4's frozen table keeps the TopMetal1 straps. The count and
spacing of the pool (80 modules put every standard cell within about 106 um
of one), its power (under 1 uW of leakage, about 8 uW for a used flop) and
the sign-off's treatment of dangling spares were found sound. On the layout
the reach of 110 um needed 97 modules in release 1.2 and 98 in release
1.2.1, because cells beside the SRAMs lie farther from a 150 um grid than
cells in open rows (``runs/spares-rev3.rst``).

Release 1.2.1 review
--------------------

The amendment for release 1.2.1 (specification, section Spare cells and
revision 4) was read against the requirements, release 1.2's records and the
committed base record. Numbering goes on from S5. The covers name the runs
of release 1.2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S6
     - The released base would be overwritten without a trace. Release 1.2
       handed off revision 3 with 97 modules and 139,263 instances. A new
       pool under the same revision name moves and renumbers modules with
       the same LEF, pins and outline, so a netlist that names a spare
       points to another place in each base, and nothing describes the base
       that shipped.
     - high
     - Release 1.2's base is superseded and marked as not for masks in the
       integration notes. The new base is named by the digest of its record,
       and release 1.2's commit still rebuilds the old one.
     - the integration notes and ``runs/release-1.2.1.rst``; the base record
       comparison in the release and in CI
   * - S7
     - A reach margin of 5 um cannot be met on a 150 um grid. With every
       module on its point, a cell at the centre of a grid square is
       106.07 um from all four, and in release 1.2 50 cells lie beyond
       105 um.
     - medium
     - No margin is asked. The reach stays 110 um and is checked on the
       final layout, which is frozen once released. The pool stage adds a
       module at the farthest cell wherever the clock keep-out pushes a
       module away and leaves a cell out of reach.
     - the pool check on revision 3's final layout (``make
       rev3-spare-check``)
   * - S8
     - Nothing held the clock wires, and the check let the fault pass. The
       mean-arrival check passed release 1.2 at +0.053 ns because it failed
       only at 0.1 ns. The pool stage cleared 76 clock nets that ran within
       1 um of a new cell, and the shift was not traced to clock or signal
       reroutes.
     - high
     - The cause is found first (``runs/spares-rev3.rst``). Module cells
       take only sites with no clock wire or via on Metal1 or Metal2 within
       the stage's route margin, the stage saves every clock net's wires and
       fails if any changes, and the mean-arrival check fails above the
       re-centre bound of 0.05 ns.
     - the pool stage's clock comparison (``scripts/clock_wires.py``, with
       ``make clock-wires-cases``); the mean-arrival check of revisions 3
       and 4 at every corner, which fails on release 1.2's report
       (``tests/cases/mean_arrival_release_1_2``)
   * - S9
     - The ``rtl`` item assumed a cause that the records do not show.
       Revision 4 failed in five runs on one build and passed once before;
       a passing run of revision 2 spent longer in the same phase than a
       failing run of revision 1, so a plain time-out does not fit.
     - high
     - The full inputs of a passing and a failing run are compared, the
       sign-off's setting for a large design is tried, and the check is
       repeated on one build until a fix can be told from chance. If only a
       fault of the command remains, the release lists it with the
       equivalence checker's proof.
     - ``runs/rtl-check.rst``: every run of the check with its revision,
       setting, load, phase times and verdict

Revision 5 review
-----------------

The plan of revision 5, the fourth revision's function in a compact outline
(specification, section Revision 5: a compact derivative), was read against
the requirements and the whole plan before work began. Numbering starts at
D1. The covers name the runs in ``runs/floorplan-rev5.rst``,
``runs/route-rev5.rst`` and ``runs/release-1.3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A 62% start differs from the requirements' 52%. At 52% revision 4's
       netlist needs 3.12 mm2 of core, more than the released one, so any
       smaller die breaks the figure, and a checker that holds every layout
       to 52% fails revision 5.
     - high
     - Not a fault of the derivative: the 52% outline is the first
       stepping's, which revisions 1 to 4 keep. The floorplan checker and
       the clock report read each revision's own target
       (``FLOORPLAN_UTILIZATION`` with ``FLOORPLAN_UTILIZATION_RULE =
       at_least`` in ``flow/rev5.mk``), and the README gives revision 5's
       start beside the 52% and says why.
     - ``make rev5-check-floorplan`` in CI (62.08%, at least 62%), which
       fails on revision 5's floorplan judged at the released outline
       (``tests/cases/compact_at_released_outline``); the README's targets
       table
   * - D2
     - Shared floorplan scripts would move revisions 1 to 4: a channel cut
       from 260 to 150 um in a shared script moves both odd banks in every
       revision, and revision 3's rebuilt base no longer matches its record.
     - high
     - Every value that revision 5 changes stands in ``flow/rev5.mk``
       (outline, channel, context screen, placement density, pins, pool
       stage, supply file, checker targets); the shared scripts read the
       settings and keep their defaults. A base record of revision 1's final
       layout is committed beside revision 3's, and ``make release``
       compares both rebuilt bases with their records before it builds
       revision 5 and stops on a difference.
     - ``make rev1-base-record-check base-record-check`` in the release:
       both bases reproduced in release 1.3 (``5f713056...``,
       ``e9bc65d7...``), and revisions 1 to 4 kept their released figures;
       revision 3's base record check in CI
   * - D3
     - The release would rest on the unsettled rtl check, and release 1.3
       adds a fifth design to the same run.
     - medium
     - Settled by release 1.2.1: ``patience = 4`` in every configuration,
       revision 5's too. A run that falls back to the optimised reading is
       listed.
     - the ten ``rtl`` verdicts of release 1.3, all passing (999 to 1,244 s),
       none on the optimised reading, and revision 5's first sign-off run
       (966 s)
   * - D4
     - The plan's first outline was off the site grid, and the area goal
       admits any shape.
     - medium
     - The plan's outline is 4,131 sites by 349 rows. Revision 5's own
       synthesis fills it to 61.99%, under the target, so the outline is
       4,125 sites by 349 rows (core 1980.00 by 1319.22 um, die 2000.16 by
       1341.90 um, 2,684,015 um2, 62.08%). The checker holds 1.5:1 within
       one row (``FLOORPLAN_ASPECT_ROWS``).
     - ``make rev5-check-floorplan`` (0.21 rows from 1.5:1), which fails on
       a core four rows off (``tests/cases/compact_aspect_off``); the
       sign-off's die area against the goal, 2,684,015 um2 in release 1.3
   * - D5
     - Revision 4's pin order was promised and not checked: a rewritten
       pin script for the shorter edges could swap two buses in one gap and
       pass every check that reads only sides.
     - medium
     - The pin script is written from revision 4's pins by
       ``flow/outline_pins.py``, which fails if an edge's order would
       change. The floorplan checker compares the order along each edge
       with the released pin script, and revision 5's ``frozen`` table keeps
       ``pin_order`` alone against revision 4's routed layout.
     - revision 5's sign-off, frozen check, passed in both runs of release
       1.3; ``make rev5-check-floorplan`` (pins: every edge in the released
       pin order), which fails on two north pins traded
       (``tests/cases/compact_pins_swapped``)
