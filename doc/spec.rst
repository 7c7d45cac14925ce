edch_sic specification
======================

``edch_sic`` is the E-DPDCH soft interference canceller of the WCDMA NodeB
uplink baseband. It removes the E-DPDCH of up to 15 users, each with up to two
SF2 and two SF4 codes, from a residual ring of eight 64-chip segments for two
receive antennas, and streams the residual to the second-stage despreaders.
The chip carries six instances, one per sector-carrier. The block is hardened
flat in IHP SG13G2 with eight SRAMs and runs at 115.2 MHz, 30 times the chip
rate.

What is seen at the ports, the packet formats and the arithmetic are defined
in the interface manual (*Interface of edch_sic*). This document is the plan:
schedule, units, memories, clocking, budgets and floorplan.

Schedule
--------

The antenna samples arrive at two samples per chip, so each antenna delivers
one sample every 15 core cycles, and a 64-chip segment (128 sample positions)
arrives in 1920 cycles, one period. A period holds exactly 15 runs of 128
cycles, one per user slot. In each cycle a run handles one sample position for
both antennas, which is one user-sample per antenna per cycle and therefore
real time at 15 users. Runs follow each other without an idle cycle, so every
per-run setup (channel estimates, scrambling state, delay-line tail) is loaded
during the run before. A user that runs last in one period and first in the
next has its preload inside its own run, whose tail is not stored yet, so the
second run continues the delay line and code generator of the first.

A user's timing is a multiple of 256 chips (``tau``) plus a sample offset
``D`` of 0 to 639 samples (320 chips, about 12 km of round trip), and a run
covers the user's own 128-sample window from ``D`` samples after a segment
start. The runs of period ``p`` take the windows of segment ``p-6``, which lie
in segments ``p-6`` to ``p-1``, and segment ``p-1`` is complete by then. The
path delays are stored with the ``D`` of their own packet, and the preload
moves them by the difference to the sorted ``D`` of the run, so a CHANNEL
packet that changes both keeps its alignment from the first run that reads
it. Segment ``s`` is finished by
the runs of period ``s+6`` and streamed out in period ``s+7``. The ring of
eight segments is exactly enough: one segment arriving, six being cancelled
and one streaming out.

A run reads a word and writes it back three cycles later. Two consecutive
runs could collide only if the second window started at least 125 samples
after the first, so the scheduler orders each period's runs by decreasing
``D``, and an assertion in the residual unit checks that no run of a period
reads a word with a write pending. At a period boundary the order alone is
not enough: when the largest ``D`` of the next period lies one to three
samples below the smallest of this one, the next period's first window starts
125 to 127 samples after the last window of this one. The residual unit
therefore compares every read with the writes of the same cycle and the two
before, suppresses the read that meets a write in its own cycle, and takes the
newest matching write at the subtraction.

The core clock and the sample clock come from the same fronthaul-recovered
reference, so their ratio is exactly 3.75 on average. Period 0 begins 70
cycles after the aligning sync sample leaves the sample FIFO, which leaves the
last sample of segment ``p-1`` about 60 cycles of margin before the first run
of period ``p`` may need it. A segment that is late, or a ring that overflows,
sets ``stat_ring_err``. The period counter runs on through the error, and the
time base aligns again at the next sync, on the slot start nearest to the
running count.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - sample input
     - ``edch_sic_smp_input``
     - captures samples on ``clk_smp``, crosses them in an asynchronous FIFO
       (Gray pointers, two-stage synchronizers) and hands them to the ring
       writer
   * - time base and scheduler
     - ``edch_sic_scheduler``
     - alignment, period and frame-segment counters, ring checks, the sorted
       run order and the run sequence
   * - packet decoder
     - ``edch_sic_pkt_decoder``
     - reads typed packets on the estimate stream, keeps the per-user flags and
       ``D``, and commits configuration and estimates to the context RAM
   * - symbol unit
     - ``edch_sic_symbol_unit``, ``edch_sic_gate``
     - turns LLR bursts into staged values, four symbols per cycle, with the
       threshold and the per-slot energy budget
   * - hard-bit input
     - ``edch_sic_hb_input``
     - stores re-encoded hard bits by user and tag parity
   * - context arbiter
     - ``edch_sic_ctx_arbiter``
     - shares the single-port context RAM between the decoder, the symbol unit
       and the run preload
   * - staging control
     - ``edch_sic_stage_ctrl``
     - swaps the two staging buffers by period and keeps their staged flags
   * - spreader
     - ``edch_sic_spreader``
     - forms each user's chips from the staged values, OVSF codes, long
       scrambling code and gain set, and primes the next run's delay line
   * - combiner
     - ``edch_sic_combiner``
     - weights ``NUM_TAPS`` delayed taps of the chip delay line for each
       antenna by the channel estimates
   * - residual unit
     - ``edch_sic_residual``
     - subtracts each contribution by read-modify-write, writes samples into
       the ring and streams finished segments out
   * - status
     - ``edch_sic_status``
     - sticky status flags

The symbol unit is the hardest unit. It handles one staging word (four
symbols in code order) per cycle, and the decision on the next word needs the
remaining budget left by this one. The reference model fixes this loop to one
cycle, and it is closed by restructuring, not by an added stage: the loop
holds the remaining budget ``R`` rather than the total, the energies of the
word and their partial sums for every accept pattern are formed one stage
ahead, all sixteen differences ``R - sum`` are formed in parallel, and the
four decisions are read from their sign bits by a select chain of four
two-input steps. The next ``R`` is the difference that the decision pattern
selects. The loop is one 17-bit subtraction, four mux levels and a 16-to-1
mux.

Internal interfaces
-------------------

The front end (packet decoder, symbol unit, hard-bit input, context arbiter,
status) is gathered in ``edch_sic_front``. The rest is instantiated directly
in ``edch_sic``, which also holds the eight SRAM wrappers. The signals
between them:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``tb_aligned``
     - scheduler
     - time base aligned
   * - ``tb_period_start``
     - scheduler
     - first cycle of a period
   * - ``tb_fill_tag[2:0]``, ``tb_fill_fs[9:0]``
     - scheduler
     - tag and frame segment of the windows being staged, ``fs(p) - 5``
   * - ``tb_fill_buf``
     - scheduler
     - staging buffer being filled, ``(p + 1) mod 2``, for the staging control
   * - ``tb_realign``
     - scheduler
     - pulse on a ring error: staged bursts and hard-bit sets are discarded
   * - ``tb_closing``
     - scheduler
     - cycles 1912 to 1919 of an aligned period, in which a burst's last word
       comes too late
   * - ``next_d[9:0]``
     - scheduler
     - sorted ``D`` of the next run, for the preload's tap move
   * - ``usr_active[14:0]``
     - decoder
     - per-user active flag
   * - ``usr_d[149:0]``
     - decoder
     - per-user ``D``, user ``u`` in ``[10u+9:10u]``
   * - ``usr_restart[14:0]``
     - decoder
     - pulse: restart or disable, scrambling state and tail invalid
   * - ``stg_we``, ``stg_addr[8:0]``, ``stg_wdata[31:0]``
     - symbol unit
     - write into the fill buffer
   * - ``stg_done``, ``stg_user[3:0]``
     - symbol unit
     - a complete burst: staged flag of the fill buffer set
   * - ``stg_clear``, ``stg_clear_user[3:0]``
     - symbol unit
     - a burst's processing started (its header in time, or the period start
       for an early burst): staged flag of the fill buffer cleared, so a burst
       that it replaces is no longer staged
   * - ``stg_fill_flags[14:0]``
     - staging control
     - staged flags of the fill buffer, so a replacement keeps its gain set
   * - ``ctxb_*``
     - run preload
     - the back end's port on the context arbiter (below)
   * - ``run_late``, ``ring_err``
     - spreader, scheduler
     - status events

The back end's context port has a request and grant: ``ctxb_req``,
``ctxb_we``, ``ctxb_addr[7:0]`` and ``ctxb_wdata[47:0]`` are held until
``ctxb_gnt`` is 1 in the same cycle, and a read's data arrives on
``ctxb_rdata[47:0]`` with ``ctxb_rvalid`` three cycles after its grant. The
back end has priority. ``ctxb_lock`` with ``ctxb_lock_user[3:0]`` marks a
preload in progress; a commit for that user waits. ``cmt_busy`` with
``cmt_user[3:0]`` (from the front end) marks a commit in progress; a preload
for that user does not begin until it ends.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_res_a0_even``, ``u_res_a0_odd``, ``u_res_a1_even``,
       ``u_res_a1_odd``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - residual ring, one complex sample a word; port A reads, port B writes
   * - ``u_stage_0``, ``u_stage_1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - staging ping-pong by period
   * - ``u_hard_bits``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - re-encoded hard bits, 16 words per user
   * - ``u_context``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 16 words per user

Each instance is a wrapper (``edch_sic_ram_res``, ``edch_sic_ram_stage``,
``edch_sic_ram_hb``, ``edch_sic_ram_ctx``) around one macro named
``u_macro``. The BIST ports are tied inactive, ``A_DLY`` and ``B_DLY`` are
tied to 1, and the bit masks are tied high, because every port writes whole
words. A read and a write never address the same word of a two-port bank in
one cycle, because the macro has no conflict handling. At a period boundary
the residual unit suppresses such a read and uses the write's data instead.

The ring word of antenna ``a`` at sample position ``k`` is in bank ``k mod 2``
(even or odd) at address ``(k >> 1) mod 512``. A run reads and writes each
bank on alternate cycles, which leaves every second cycle of each port for the
sample writes (port B) and the output reads (port A).

Staging buffer words: user ``u``'s code ``k`` word ``w`` is at
``24u + {0, 8, 16, 20}[k-1] + w``, with symbol ``4w + i`` in bits
``[8i+7:8i]``. Only the words of the burst's enabled codes are written. The
side word at ``360 + u`` holds the burst's gain set in ``[19:0]`` and its mask
in ``[23:20]``, and is 0 for a burst without data words, which is staged
before its gain set is known. 375 of the 512 words are used.

Hard-bit RAM: user ``u``'s set for tag parity ``b`` is at
``16u + 8b + w`` for ``w`` = 0 to 5: code 1 bits 0 to 15 and 16 to 31, code 2
likewise, code 3, code 4.

Context RAM, user ``u`` at ``16u + w``:

.. list-table::
   :header-rows: 1

   * - word
     - contents
     - written by
   * - 0
     - ``thr [4:0]``, ``budget [20:5]``, ``hs_off [25:21]``, reserved
       ``[26]``
     - decoder
   * - 1
     - gain set in force ``[19:0]``, remaining budget ``[35:20]``, slot in
       frame ``[39:36]``, budget state valid ``[40]``, subframe of the last
       staged burst ``[43:41]`` and its valid bit ``[44]``
     - decoder (restart), symbol unit
   * - 2
     - pending gain set ``[19:0]``
     - decoder
   * - 3
     - scrambling code ``[23:0]``, ``tau [31:24]``
     - decoder (restart)
   * - 4
     - path delays, tap ``t`` at ``[5t+4:5t]``, and the packet's ``D`` at
       ``[34:25]``
     - decoder
   * - 5 to 9
     - tap ``w - 5``: antenna 0 ``hI [11:0]``, ``hQ [23:12]``, antenna 1
       ``hI [35:24]``, ``hQ [47:36]``
     - decoder
   * - 10 to 15
     - delay-line tail: scrambling state at chip 48, gain set and mask, and
       the staged values of the last 16 chips
     - spreader

Words 240 to 255 (user 15) are not used.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 8.68 ns (115.2 MHz)
     - every unit but the sample input's write side
   * - ``clk_smp``
     - 32.55 ns (30.72 MHz)
     - sample capture and the FIFO's write side

The two clocks have no fixed phase, and timing treats them as asynchronous.
``clk`` must be frequency-locked to the reference of ``clk_smp``, because the
time base counts cycles of ``clk`` and never follows the samples (integration
notes, Clocks and timing). The only crossings are the sample FIFO (Gray
pointers through two-stage synchronizers, data words held in the FIFO and
read under the synchronized pointer) and the reset. ``rst_n`` asserts
asynchronously and is released by a two-stage synchronizer in each domain.
``test_mode`` holds both internal resets inactive.

Clock gates are the kit's ``sg13g2_slgcp_1`` behind the wrapper
``edch_sic_clock_gate``, with ``SCE`` driven by ``scan_en``. The symbol unit,
the packet decoder's payload buffer, the spreader and the combiner's
estimate registers are gated, because each idles for most of a period. So
are the registers that load a few times a period: the packet decoder's
per-user flags (105 flops, at commits, burst ends and switches), the
spreader's registers of a change of ``D`` (38 flops, once or twice a run)
and the combiner's skip count (8 flops, at a run's first chip and while it
counts down).

In ``func`` both clocks run at their periods, with ``test_mode`` and
``scan_en`` at 0. In ``shift`` both clocks run at 40 ns (25 MHz) and
``test_mode`` and ``scan_en`` are 1. Each of the eight scan chains stays in
one clock domain, so no lock-up latches are needed, and no chain ends on a
synchronizer's first stage.

Timing budgets
--------------

A ``clk`` cycle of 8.68 ns leaves 8.42 ns after the 0.26 ns setup
uncertainty, and about 7.6 ns of path at the slow corner (1.08 V, 125 C) after
the 5% derate on cells and nets, the unshared part of the clock path and the
scan flop's setup time.

The macros' clock-to-output at the slow corner is 6.6 ns for the residual
banks, 6.4 ns for staging, 5.3 ns for the context RAM and 5.0 ns for the hard
bits. After derate about 1.0 ns is left from a residual bank's read pin to a
flip-flop, so every macro output is captured in a flip-flop beside its pin
with no logic in between, and every macro input is driven from a flip-flop.
The macros are clocked at the register mean, within about 0.1 ns, because an
earlier macro clock would use up the skew limit. Input hold at the macros is
large: 1.03 ns on the residual banks' data pins and 1.08 ns on the context
RAM's at the slow corner, 0.40 and 0.42 ns at the fast one. About 0.85 ns of
delay cells on each data and address pin (roughly 800 cells) are placed in
strips outside the halos.

The gate loop is one 17-bit subtraction, four levels of two-input selection
and a 16-to-1 selection, about 5.2 ns at the slow corner. A finished
contribution reaches its bank write within four cycles: transport from the
combiner down the column gap, subtraction with the captured read word, and
the write register at the pins.

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block
     - left inside (``func``, slow corner)
   * - LLR and hard-bit streams
     - 4.3 ns in, 4.3 ns out
     - one flip-flop at the edge, about 4 ns of margin
   * - estimate stream and status
     - 3.9 ns in, 3.9 ns out
     - about 4.5 ns
   * - samples
     - 13 ns in, on ``clk_smp``
     - about 19 ns
   * - residual stream
     - 3.5 ns out
     - about 4.9 ns

Port delays count from the mean clock arrival at the registers, because the
decoder, despreader and DSP ports are flopped at the top on ``clk`` and
balanced there. The core clock tree has at most 2.7 ns of insertion delay from
``clk`` at the slow corner and at most 0.6 ns of skew over all sinks,
including the twelve macro clock pins and the gated branches.

Floorplan
---------

The outline is a landscape rectangle of aspect 1.5:1, sized for 52%
utilization, counted as the cell area of the scan-inserted netlist (before
the clock tree, repair and fill) plus the macro area, over the core area. The
macros take 0.861 mm2. The plan expected about 0.54 mm2 of cells. The netlist
at RTL freeze has 44,474 cells and 0.759 mm2 once every flop is counted as its
scan twin, so the core is ``sqrt(1.5 x 1.620 mm2 / 0.52)`` on the site grid,
2161.92 um by 1440.18 um, and the die 2182.08 um by 1462.86 um
(3,192,078 um2) with a margin of 10.08 um by 11.34 um. The outline is frozen
there. The floorplan script takes the die and core as given and reports the
starting utilization of the netlist that it is given, so a later RTL fix
cannot move the outline.

The cell count is well above the estimate of 31,000 cells because the
combiner's 2 x ``NUM_TAPS`` complex multipliers (12-bit estimates by 15-bit
chips, four real products each) take about 7,300 cells per tap. ``NUM_TAPS``
= 3 gives 44,407 cells, 4 gives 51,912 and 5 gives 59,188, so 3 is nearest
the estimate and is the default.

The residual banks form a sandwich in the south-east of the core. The even
banks lie in a row on the south edge with their pins facing up (``FS``), and
the odd banks lie in a row above them with their pins facing down (``N``), so
each antenna's two banks share a channel about 260 um high, with bit slices
aligned. Antenna 0 takes the west column and antenna 1 the east, with an
80 um gap between the columns. Only the residual unit (read capture,
subtraction and write registers) and the macros' hold cells live in that
channel, and the residual output registers sit at its east end beside the
residual pins.

Along the north edge, from west to east, lie the context RAM, staging 0, the
hard-bit RAM and staging 1, with their pins facing south, and the decoder
stream pins in the gaps between them. The units are placed without fences.
In the routed layout the combiner, the largest unit, takes the west half of
the core below the context RAM and west of the residual banks, and its
contributions reach the channels from the west. The spreader lies east of
it in the centre band, the symbol unit below the staging and hard-bit RAMs,
the hard-bit input below staging 1, the packet decoder and the scheduler in
the centre and east band above the odd banks, and the sample input in the
south-west corner beside the sample pins. Macros keep a halo of at least 40 um, and their pin sides carry a
placement blockage of about 10 um for the hold buffers and capture flops.

Signals route on Metal2 to Metal5, and Metal1 is left to the cells. The
power grid uses Metal5 and TopMetal1, with Metal5 straps crossing the macros'
Metal4 supply pins over both of their supply bands (``VDD!`` near the pin
edge, ``VDDARRAY!`` over the array), and the block's supply pins on
TopMetal1. TopMetal2 is left to the top level. Static IR drop is held within
2% on each rail.

Clock tree and hold
-------------------

The tree of ``clk`` is built for balance alone, without timing, with leaf
clusters of at most six sinks, so that every leaf keeps room below the kit's
fanout limit of eight (the gate loop's leaves included). A tree built with
timing clocked the SRAMs 0.29 ns ahead of the register mean, because an early
macro clock shortens their read paths, and that would use up half of the skew
limit. Built for balance, the routed tree of release 1.0.1 has 1.693 ns of
insertion delay at most, a mean of 1.613 ns and 0.186 ns of skew over 6,033
sinks at the slow corner (the project's clock report), with the twelve macro
clock pins 0.07 ns ahead of the register mean.

Hold repair keeps 0.15 ns in hand at both corners and places about 1,200
delay cells, most of them on the SRAM address and data pins in the 10 um
strips beside the halos, against the planned 800. ``scan_en`` is left free
during repair, so the shift paths are repaired too.

Late change
-----------

After netlist freeze a functional ECO makes the gate use three quarters of
the user's budget in the half-slot that carries the HS-DPCCH ACK/NACK, when
bit 26 of context word 0 (``ack_scale``) enables it. The rule of this second
revision is given in the interface manual, *ACK/NACK half-slot budget
(revision 2)*. The first revision's RTL, scripts and layout stay as they are,
and the change is kept as a patch (``eco/rev2.patch``) that make applies to a
copy of the sources.

The first revision is shaped so that the change stays small. The symbol unit
reads the word that holds the threshold, the budget, the HS-DPCCH offset and
bit 26 once per burst, and the arbiter's read-data register already holds
bit 26. The loop's budget operand is the single point where ``R`` is loaded
at the start of a burst, so the limit enters there, outside the one-cycle
loop. The gate loop is placed at moderate density, and the clock leaves
around it keep spare fanout below the kit's limit of eight.

The change adds one register, ``ack_scale``, loaded with ``hs_off``, and the
module ``edch_sic_ack_budget`` ahead of the unchanged load mux. The module
forms the half-slot flag from bits 10 to 2 of the symbol unit's subframe
difference ``fp - 4 hs_off``, which the first revision already forms for the
subframe start (``sp < 20`` is ``((fp div 4) - hs_off) mod 30 < 5``), the limit
``budget - floor(budget / 4)``, and two operands: the fresh budget operand is
the limit when the flag is set, and a stored remaining budget above the limit
is refused, so that the mux falls back to the fresh operand. The operands are
written at least two cycles before the load takes them. An assertion in the
symbol unit checks this, and the second revision's constraints time those
paths over two cycles.

The requirements estimate the change at under 100 gates and two flops. The
planned size is the measured one: 163 gates and one flop. SG13G2 has no adder
cells, and the rule needs three 16-bit operations on the budget load (the
limit, the compare with the stored budget and the select) besides the
half-slot test, so the module maps to 159 cells on its own, and the ECO adds
inverters on taps of the subframe difference and a copy of the capture of
``hs_off[0]`` for ``ack_scale``. The subframe difference's bits 2 to 10 are
kept as nets of their own (``subframe_group``), so that any mapping of the
first revision carries the taps. Eight structures came to 159 to 215 cells (design review,
L1). The change is held to twice the estimate, under 200 gates, and to at
most two flops, and its count is reported against the estimate.

The ECO is a script on the first revision's routed database
(``flow/eco.tcl``). It finds every object by query. The new register copies
the load logic of ``hs_off[0]`` with bit 26 of the arbiter's read data,
takes ``hs_off[0]``'s clock leaf, reset tie and scan enable, and is spliced
into the scan chain right after it. The module's cells, as synthesis maps
it alone, take over the loads of ``budget`` and ``stored_valid`` except
their own load logic and the scan path. The module's group difference is
bound to the nets of the routed netlist that carry it, which
``flow/eco_taps.py`` finds by evaluating the logic of the ``frame_position``
and ``hs_off`` registers over all their values; the script fails if a bit
has no net. Every other cell is locked while the
new cells are legalized, the touched nets are routed again incrementally,
and fill is placed. The final report and GDS are made by the flow as a
variant of the first revision's layout.

Revision 3: power recovery
--------------------------

The third revision has the function of the second, the late change included,
built again from synthesis, and draws less power on the workload. It is the
same block to the top level. The testbench, its vectors and the second
revision's patch stay locked; an RTL change of the third revision is a
second patch on the second revision's copy of the sources. Revisions 1 and 2
keep their configurations and their released figures, and release 1.1
carries all three from one commit.

The goal is set by a count of each lever on the second revision's release
build (``runs/power-rev2.rst``). That revision draws 38.85 mW at the typical
corner on the workload: 18.24 mW in the flip-flops, 8.12 mW in the SRAMs,
7.50 mW in the clock network, 3.12 mW in logic, 1.62 mW in data buffers and
inverters and 0.23 mW in hold cells. The goal is judged on the sign-off's
``power_mw``, which charges a scan flop 42.85 fJ for each clock edge, its
clock pin's state-dependent power group (21.4 fJ) and the group without a
condition (21.45 fJ) added together. A flop whose clock is stopped therefore
saves 62.2 fJ a cycle in that figure, with the 19.36 fJ that the tree spends
per register behind a gate.

.. list-table::
   :header-rows: 1

   * - lever
     - count
     - saving
   * - clock tree with leaves of up to eight sinks at 150 ps
     - tried at the clock tree stage: 6.83 mW against 8.01 mW for the same
       netlist with the first revision's tree, taken at the ratio of the
       first revision's sign-off figure to its own figure at that stage
     - 1.11 mW
   * - clock gates on the load enables of 48 ungated groups that hold in at
       least 95% of the workload's cycles
     - 866 flops, 861 stopped flop-cycles a cycle, 48 gates at 10 uW, the
       smaller tree behind them taken off
     - 5.41 mW
   * - power-recovery sizing
     - 854 cells with more than 1.0 ns of slack at slow
     - 0.05 mW, not taken
   * - SRAMs
     - every select and read enable is driven only on an access
     - none

The levers that the count supports save 6.52 mW. The goal on ``power_mw`` is
32.6 mW at typical on the workload: 38.85 - 6.52 = 32.33 mW, with 0.28 mW, a
quarter of the clock lever, kept for what routing does to the tried tree. It
is to stand in the locked ``signoff/edch_sic_lp.limits.toml`` with every
other limit of the block unchanged.

Left out of the goal: load-enable groups that hold in 50% to 95% of the
cycles (18 groups, up to 1.35 mW), because their hold share bounds their
gates' off share only where every load changes the value; groups without a
load enable (up to 4.47 mW), of which the combiner's tap selects, products
and contributions load in every cycle and hold only because their operands
repeat, and the rest would need an enable that the RTL does not have; finer
gates inside gated branches (up to 1.78 mW, mostly the chip delay line,
whose samples repeat); sizing, which the count puts at 0.05 mW. The hard-bit
input's groups (1.72 mW of the gating lever) hold because the workload
carries no hard-bit words.

Clock structure. Leaves drive up to eight sinks, the kit's fanout limit, at
a slew aim of 150 ps at the slow corner. The SDC of the third revision holds
every net of the clock trees to 150 ps at slow
(``set_max_transition -clock_path``), the trunk included, and the flow must
measure the slew at every pin of the trees at each corner and mode and fail
where one is over. The tried tree has 93.5 ps at the clock pins at typical
and 139.2 ps on its worst net at slow. Holding the trunk adds repeaters, so
the tree has eleven levels to the registers of ``clk`` instead of nine, with
1,250 buffers instead of 1,718. Every clock gate sits at the root of its
branch and drives one buffer, because the kit's only scan clock gate,
``sg13g2_slgcp_1``, exceeds 150 ps at eight sinks and 100 um of wire.
Buffers come from the ``sg13g2_buf`` family, sized by the tree for the slew
aim.

Gating to be added. Each of the 48 groups gets an ``edch_sic_clock_gate`` on
its own load enable, or groups that share an enable share a gate, with
``scan_en`` at ``SCE`` so that every gate is open in shift. None of them is
behind a gate in the second revision. They are the packet decoder's user
parameters ``usr_d`` (150 flops, written on channel packets), its stream
skid and packet fields (78 flops), the hard-bit input's stored tags, skid,
held words and RAM operands (248 flops), the spreader's context write-back,
per-burst gains and symbols and frame state (200 flops in 19 groups), the
scheduler's frame and run state (88 flops in 11 groups), the symbol unit's
stream skid and fill state (72 flops in 5 groups) and the staging control's
flags (30). ``build/power/rev2/gating.tsv`` of ``make gating-count`` names
every group with its flops and hold share. Each gate's enable duty is
measured on the third revision's workload run and must bear out its count.
A gate's enable must settle before the clock reaches the gate, which is
earlier than its registers by the delay of its branch (about 0.9 ns at slow
for four levels), so an enable with less slack than that comes from a
register, or its gate moves down to the leaves.

Sizing margin. Power recovery may resize only cells whose setup slack at the
slow corner stays above 1.2 ns after the change. That is above the block's
worst setup slack (+0.84 ns) by more than the 0.3 ns by which the kit's and
the layout flow's copies of the cell Liberty disagree on it, so a resized
path cannot become the worst one. The count gives at most 0.05 mW there, so
the flow runs no recovery step.

The top level sees the first revision. The outline, the pin sides and pin
order, and the supply pins under the top's straps are held by the sign-off's
``frozen`` table against the first revision's layout. The mean clock arrival
at the registers, to which the top balances its port registers, must stay
within 0.1 ns of the first revision's at each corner. The reference is the
sign-off's own figure on the first revision, 1.737, 1.108 and 0.745 ns at
slow, typical and fast, compared with the same figure of the third
revision's sign-off. It is taken with the sign-off's derates, parasitics
and copy of the Liberty, and lies 0.12 ns above the mean of 1.613 ns that the
project's clock report measures on the same layout, so the two are never
compared with each other. At the clock tree stage the tried tree is
+0.048, +0.029 and +0.019 ns from the first revision's tree measured the same
way. A routed tree more than 0.05 ns from the reference is re-centred before
sign-off, because a later tree takes the difference off hold at the top's
port registers, and the project's mean-arrival check fails above 0.05 ns.
The figure is the mean over every register of ``clk``, and every level of
the tree is a ``buf_16`` or close to it, so sizing moves it by less than
0.01 ns. The clk pin lies on the south edge between the sample input's
region and the first residual bank's halo, and the tree builder places the
root above the bank, about 430 um from the pin, where the port's driver
drives that wire and the root's input. The third revision's flow therefore
moves the root, as a ``buf_16``, beside the pin on the routed layout
(``flow/clock_recentre.tcl``), in the sample input's group, which takes
0.061 ns off the mean at slow and 0.019 ns at typical, and nothing at fast.
Insertion delay, skew, setup, hold and scan shift keep their
limits.

The third revision has its own flow variant, ``flow/rev3.mk``, which
includes the first revision's settings, takes the second revision's
constraints (``flow/edch_sic_rev3.sdc``, with the budget load's two-cycle
exception and the clock trees' slew limit) and changes the clock tree's
settings, with its build in ``build/rev3`` (``make rev3-synth``,
``rev3-place``, ``rev3-cts`` and so on). The first revision's
``flow/config.mk`` keeps its six-sink leaves, which leave the second
revision's ECO room for its new flop.

As built. The routed layout with gates on the 48 counted groups alone (31
gates, groups with one enable sharing one) drew 32.91 mW. Its flops saved
what the count gave them, 3.94 mW on the 890 flops behind the new gates, but
the clock network saved about 0.7 mW less than counted. The groups that hold
in 50% to 95% of the cycles were therefore gated too, apart from the sample
FIFO's read data and crossing pointers, which belong to the crossing. The
third revision has 40 new gates on 1,096 flops (``eco/README.rst`` lists
them). Deep enables settle in time, with 18 cells and 3.5 ns at most in the
synthesized netlist, so no enable is taken from a register.

The routed trees of the first settings came out 0.14 to 0.30 ns later than
the first revision's at slow. The sinks are therefore aimed at about 105 ps
(``-max_sink_slew 0.13``) with a skew bound of 0.3 ns, and the leaves still
drive up to eight sinks. Routing raised the slew of the weakest clock nets
by up to a half over the placement's estimate, mostly between a gate and its
buffer, so after the tree is built each gate's buffer is moved beside it and
every clock buffer whose net reaches 110 ps on the estimate is made one size
larger (``flow/rev3_clock_drive.tcl``). The signal pins are placed where the
first revision has them (``flow/edch_sic_pins.tcl``, written by ``make
frozen-pins`` from its routed layout).

The copy of the bench that ``make rev3`` writes reads its own vectors by
default and names its runs by ``+test=`` alone, because the locked limits
judge power on the run named ``test=workload``.

Spare cells and revision 4
--------------------------

Release 1.2 carries four revisions from one commit. The third revision is
released again with a pool of spare cells and keeps its function, clock
tree, placement and power goal (32.6 mW on the workload). The fourth
revision is the third with finding V10 of the design review (section
Revised schedule review) fixed. It is made by a metal-only change on the
third revision's base, with spare cells alone.

Spare pool
~~~~~~~~~~

The pool is made of identical modules of 15 cells in the third revision's
layout. A spare is named ``spare_<module>_<function>_<k>``, for example
``spare_17_nand2_0``.

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - per module
     - use
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
     - logic
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - logic
   * - ``inverter``
     - ``sg13g2_inv_1``
     - 2
     - logic
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 1
     - logic
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 1
     - logic
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - logic
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - logic
   * - ``buffer``
     - ``sg13g2_buf_4``
     - 1
     - data or clock buffer
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold repair
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - register, the design's scan flop with its reset
   * - ``diode``
     - ``sg13g2_antennanp``
     - 1
     - antenna repair, joined by metal where a new net needs it
   * - ``tie``
     - ``sg13g2_tielo``
     - 1
     - holds the module's inputs low

The modules sit on a 150 um grid over the standard-cell area. The grid's
origin is chosen so that every standard cell lies within 110 um of a module.
A module whose grid point falls in a macro, its halo or a placement blockage
goes to the nearest free sites, and such modules are listed. A module moved
off its point is left out again where every standard cell still lies within
110 um of another module. The project's pool check on the third revision's
final layout (``make rev3-spare-check``) gives:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - modules
     - 112
   * - spare cells
     - 1,680
   * - largest distance from a standard cell to a module
     - 105.69 um (``_64655_``)
   * - modules off their grid points
     - 24, 21 to 230 um from their points (14 whose points fall in SRAMs,
       six in partial blockages, four in hard blockages beside SRAMs)
   * - modules added for reach
     - 6, at cells 109 to 122 um from every module at global placement

The figures are those of the layout of the RTL with all eight mends, on
which 44 grid points are left out and the farthest cell lies 107.09 um from
a module at global placement.

Every spare input is tied low through its module's tie cell, never straight
to a rail, and every spare output is left open. The flop's clock, reset,
scan enable and scan input are tied as well, so the flop is held in reset
(``Q`` at 0) and draws no clock power. The pool draws leakage only, under
1 uW in all.

Full scan holds for every flop that carries function. The spare flops that
no change uses are on no scan chain, and a spare flop that a change uses is
spliced into a chain by metal.

The pool is laid in after global placement (``flow/spare_place.tcl``). Each
module's cells take free sites near their grid point, clear of macros,
blockages and supply straps, and are fixed there; the detailed placement
legalizes the design around them, the clock tree is built after them and
the router wires their tie nets with the design, so no wire is moved after
the fact. Modules are planned for a reach of 108 um at global placement,
with modules added at the farthest cell where needed, so that the cells that
legalization, the clock tree and repair add or move stay within 110 um. A
cell that global placement left in a macro, a halo or on the seam where two
halos meet counts beyond the nearest edge that leads out of them. No module
stands in a density screen, so the context RAM's bus screen is 90 um tall in
revisions 3 and 4, and the north channel between the context RAM's and
staging 0's halos is a hard blockage. Tie nets and spare cells are kept from
repair, and the pool's flops, clocked by their tie cell, are the only
unclocked pins of the placement report. The reach is checked on the final
layout.

The pool check counts the modules and the cells of each type, measures the
largest distance from a standard cell to a module, and fails unless every
spare input is on a tie cell, no spare output is connected and no spare flop
is on a clock net or a scan chain. ``make rev3-spare-check-cases`` runs it
on the cases of ``tests/cases/spares_*`` and expects each to fail.

Base record
~~~~~~~~~~~

The routed databases and GDS are not committed, so a later build of the third
revision is a new layout. Its base is therefore recorded in ``runs/``
(design review, section Spare pool and revision 4 review, S2): every instance
of the final layout with its name, master, orientation and place, fill
included, and a digest of each GDS layer below Metal1. A script writes the
record (``make base-record``), and the record is committed. ``make release``
rebuilds the third revision and fails unless the rebuild reproduces the
record exactly. The fourth revision starts from that rebuild. The base is
named by the SHA-256 digest of the two committed files of its record, which
the integration notes give.

Function of revision 4
~~~~~~~~~~~~~~~~~~~~~~

The fourth revision has the function of the third, except that a run with a
valid tail and no staged burst subtracts its tail chips and nothing else. It
still sets ``stat_late``. The rule is given in the interface manual, section
Tail-only runs (revision 4). Revisions 1 to 3 keep their rule, under which
such a run contributes nothing.

.. list-table::
   :header-rows: 1

   * - register
     - change
   * - ``u_spreader.cur_tail`` (new)
     - reset to 0, loaded at ``run_start`` on the gated clock of
       ``u_spreader.u_gate_cur_fs`` with ``run_tail = pl_ready & (pl_tail |
       pl_cont)`` of the starting run
   * - ``u_spreader.cur_contrib``
     - added term ``cur_ok & cur_tail & !cur_skewed``, taken at ``LOAD_SIDE``
       of a running run and not at ``run_start`` or ``run_stop``
   * - ``u_residual.run_armed``
     - added term ``run_start & !run_stop & run_tail``

The run's tail is held in ``cur_tail`` because the next preload can
overwrite ``pl_tail`` before the run's load point. ``run_tail`` reaches the residual
unit through one new port of the spreader, about 1 mm of wire. The change is
a patch on the third revision's copy of the sources (``eco/README.rst``,
section Fourth revision). Its vectors come from the fixed model, and the locked bench
reads them in the fourth revision's copy. ``make rev4-tail-runs`` compares
the fixed model with the third revision's on every run. Its counts are given
in the design review, section Revised schedule review, V10.

Making revision 4
~~~~~~~~~~~~~~~~~

The added terms (``eco/rev4_change.sv``) are synthesized into the pool's cell
types alone, which gives 12 cells: two ``a21oi``, four inverters, two
``nand2``, three ``nor2`` and one ``o21ai``. Each cell takes a free spare of
its type near its loads. The nets are reconnected, and only the changed nets
are routed, on Metal2 to Metal5 with Metal1 inside the cells. Metal1 still
changes, by the enclosures of the new Via1 cuts on the spares' pins. Diode insertion
is off, so an antenna is fixed with a pool diode or by the choice of layers.
No cell is added, removed, moved or resized, fill included. Setup and hold
are repaired with spare cells only. The new flop adds about 8 uW.

The sign-off configuration ``signoff/edch_sic_mo.toml`` takes the locked
limits of the third revision, and its ``frozen`` table holds the fourth
revision against the third revision's routed layout:

.. list-table::
   :header-rows: 1

   * - kept
     - meaning
   * - ``base_layers``
     - the same cells in the same places, fill included
   * - ``pins``, ``pin_order``
     - the signal pins and their order
   * - ``outline``
     - die and core
   * - ``TopMetal1``
     - the supply straps and pins

The fourth revision must pass every limit of the block. These include the
power goal of 32.6 mW on its own workload run, the clock slew limit of
150 ps at slow at every clock pin, and a mean clock arrival within 0.1 ns of
the first revision's.

If the fix cannot be made from the pool near it, the pool is revised and the
third revision is laid out again before release 1.2. Nothing of the fix goes
into the third revision's function.

Clock leaf and scan splice
~~~~~~~~~~~~~~~~~~~~~~~~~~

The new register is a spare flop clocked from a leaf of
``u_spreader.u_gate_cur_fs``, because that gate opens on ``run_start``, the
enable that the register's function needs. Most ``clk`` sinks are behind
clock gates, so a leaf chosen by distance alone would usually load the flop
under an unrelated enable, and scan would not show it because every gate is
open in shift. The leaf must have a free slot under the fanout limit of 8,
and of those leaves and free spare flops the pair with the shortest spur is
taken. Its extracted slew must stay within 150 ps at slow, which the clock
slew check of the routed layout proves at every clock pin, the new one
included. Where no leaf of that gate had room, a spare ``buf_4`` would make
a new leaf on an ungated clock net, and the flop would then need
``run_start`` as a load enable in front of its ``D`` pin. The change
script stops in that case rather than take such a leaf, because the fourth
revision did not need it.

The flop is spliced into a scan chain between two flops of its own leaf that
follow each other in the chain, so that the scan hop meets no clock skew.
The change script times both hops in shift at the fast corner on the global
route's estimate, before any wire is drawn, and stops on a negative hold
slack. The hand-off's chain order is updated.

Revision 5: a compact derivative
--------------------------------

The next chip carries six instances of the block, so its area counts six
times. Revision 5 is the fourth revision's function laid out from synthesis
in a smaller outline. Release 1.3 carries all five revisions; revisions 1 to
4 keep their outline, layouts and figures.

Function
~~~~~~~~

The fourth revision's, unchanged: the first revision's sources with the
patches of the second, third and fourth revisions applied in order
(``eco/rev2.patch``, ``eco/rev3.patch``, ``eco/rev4.patch``, all locked),
synthesized as a whole. Its ``design.json`` (``build/rev5/design.json``) is
the fourth revision's with the flow settings of revision 5, so the bench,
its vectors and the extra benches are the fourth revision's. No RTL change
was made for timing.

Outline
~~~~~~~

The outline is a landscape rectangle of 1.5:1 whose die is at most
2,690,000 um2 (the locked goal on ``die_area_um2``). Revision 5 starts at
no less than 62% utilization, counted as for the first revision: the cell
area of the scan-inserted netlist, before the clock tree, repair and fill,
plus the macro area, over the core.

The plan derived 4,131 sites by 349 rows from the third revision's netlist
and 153 cells more (1.622 mm2). Revision 5's own synthesis counts
760,547 um2 of scan cells and 861,017 um2 of macros, 1,621,564 um2, which
fills 61.99% of that core. The outline is therefore six sites narrower:

.. list-table::
   :header-rows: 1

   * - figure
     - revisions 1 to 4
     - revision 5
   * - core, sites by rows
     - 4,504 by 381
     - 4,125 by 349
   * - core
     - 2161.92 by 1440.18 um
     - 1980.00 by 1319.22 um (1.501:1, 0.21 rows from 1.5:1)
   * - die (margins of 21 sites and 3 rows a side)
     - 2182.08 by 1462.86 um, 3,192,087 um2
     - 2000.16 by 1341.90 um, 2,684,015 um2 (15.9% less)
   * - starting utilization
     - 52.4% (the requirements' 52%)
     - 62.49% (at least 62%), the RTL with all eight mends

The requirements' 52% is the outline of the first stepping, which revisions
1 to 4 keep (design review, D1). Revision 5 is an area-recovery derivative
for another chip with an outline of its own; a denser start makes placement
and routing harder and eases no limit. The floorplan checker holds revision
5 to 1.5:1 within one row and to a starting utilization of at least 62%,
and revisions 1 to 4 to their own 52% within a point.

Floorplan
~~~~~~~~~

Data flow and pin sides are the first revision's: decoder streams north,
estimates west, samples south, residual east. The macro script and the
floorplan scripts are shared; revision 5's values stand in
``flow/rev5.mk``.

- North row, west to east: the context RAM, staging 0, the hard-bit RAM and
  staging 1, flush with the north edge, their pins facing south, with gaps
  of 104.48 um (165.12 um in revisions 1 to 4), each wider than the two
  halos of 40 um.
- Residual sandwich on the south-east corner: even banks on the south edge
  facing north, odd banks above them facing south, antenna 1's column on the
  east edge, the two columns 80 um apart (the gap is the two halos, a
  routing gap). The channel between even and odd banks is 180 um (260 um in
  revisions 1 to 4). It holds the residual unit, 71,800 um2 of cells with
  their buffers and hold cells in the fourth revision, over the 1,451 um of
  both columns and their gap: about 50 um of rows at full density, so the
  100 um between the halos, with the 10 um hold strips, keep it near half
  full for its wires and hold repair.
- The centre band between the odd banks' halo and the north row's halo is
  428 um high (469 um in revisions 1 to 4); the combiner takes its east
  part above the banks, and the packet decoder, scheduler, spreader and
  symbol unit its west part and the 539 um west of the banks.
- Halos of 40 um are hard placement blockages; a soft strip of 10 um beyond
  each macro's pin side keeps room for hold buffers and capture flops.
- Density screens at 45%: under the context RAM's east end (150 um inside
  it to 230 um beyond, 90 um high as in revisions 3 and 4; 250 um in
  revisions 1 and 2) and at the
  west mouths of both residual channels (160 um wide). The context screen
  is lower because only 24 um of free rows lie between the context RAM's
  and staging 0's halos above it, so the pool's modules stand below the
  screen and must reach the cells legalized against the RAM's halo.
- The sample input is held in the south-west corner, 400 um high, west of
  the residual columns' halo.
- Placement density 0.70. At 0.74 the mended RTL's first global route was
  22 tracks over the adjusted capacity at the combiner's border with the
  symbol unit; at 0.70 it has none, and repair leaves up to four edges
  there over the adjusted capacity with free tracks, which the flow allows.

``runs/floorplan-rev5.rst`` records each floorplan attempt with its
pictures and figures.

Pins
~~~~

The 200 signal pins stand on the same edges and in the same order along
each edge as revision 4's, which are the first revision's
(``flow/edch_sic_pins.tcl``); ``flow/outline_pins.py`` moves them with what
they serve and writes revision 5's pin script in its build folder:

- north: each pin keeps its share of its gap of the north row, 10 um inside
  the macros (``llr_*`` from 1138.08 um, ``hb_*`` to 1563.36 um along the
  edge);
- west: each pin keeps its distance below the context RAM (``est_*`` and
  ``stat_*`` from 872.34 to 1171.38 um);
- east: the residual pins keep their height above antenna 1's even bank
  (283.50 to 328.86 um), inside the channel between the halos;
- south: samples, clocks, reset and test keep their share of the edge west
  of the residual columns' halo (8.16 to 498.72 um).

Positions are on the routing grid, at least the first revision's smallest
pitch apart, so no two pins change places. The script fails if an order
would change, and the floorplan checker compares the order along each edge
with the released one. The sign-off's ``frozen`` table keeps ``pin_order``
against revision 4's routed layout. The supply pins are the TopMetal1
straps, as before.

Clocks, timing and power
~~~~~~~~~~~~~~~~~~~~~~~~

Every limit of the block holds, as for revisions 3 and 4: 115.2 MHz at the
slow corner with the same uncertainty, OCV and port budgets, hold at every
corner, scan shift, insertion delay within 2.7 ns and skew within 0.6 ns,
every clock pin within 150 ps at slow, leaves of up to eight sinks and the
third revision's clock gating and tree settings. Revision 5 is a new layout
for a new top, so its mean clock arrival is its own: the integration notes
and its timing models give it at each corner for the top to balance to.
Power is held to 32.6 mW on the locked workload run at the typical corner.

Power grid
~~~~~~~~~~

Metal5 and TopMetal1 straps at the first revision's pitch and rules over
the macros, the block's supply pins on TopMetal1 under the top's TopMetal2
joins (``signoff/edch_sic_compact_supply.toml``, written by
``scripts/supply_points.py`` from revision 5's floorplan with the same
top-level straps), and static IR drop within 2% per rail.

Spare pool
~~~~~~~~~~

The third revision's module, names, tie-offs, scan rule, 150 um grid and
110 um reach, checked on the final layout. Revision 5 is laid out afresh,
so ``flow/spare_place.tcl`` puts the pool in after global placement: each
module's cells take free sites near their grid point, clear of macros,
blockages and straps, fixed there, and the detailed placement legalizes the
design around them; the router then wires their tie nets with the design,
so no wire is moved after the fact. Modules are planned for 108 um at
global placement, with modules added at the farthest cell where needed, so
that the cells that legalization, the clock tree and repair add or move
stay within 110 um. Tie nets and spare cells are kept from repair. The
pool's flops are clocked by their tie cell; the placement report lists
their clock pins as the only unclocked ones.

Configuration and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/edch_sic_compact.toml`` (build folder ``build/rev5``) includes the
locked ``signoff/edch_sic_compact.limits.toml`` and the supply file, runs
with ``patience = 4`` and keeps ``pin_order`` alone frozen against revision
4's routed layout. One cell Liberty, the sign-off's copy, serves every step,
and the final layout is also timed at slow on the kit's newer revision as a
recorded figure. Hand-off: GDS, LEF, Liberty by corner and mode, netlist,
SPEF, SDC by mode, scan chain order, IR results and the base record
(``runs/base-rev5.tsv`` and ``runs/base-rev5-layers.txt``, written by
``make rev5-base-record`` and named by their digest).

Revisions 1 to 4 do not change. ``make release`` compares the rebuilt bases
of revisions 1 and 3 with their records (``runs/base-rev1*``,
``runs/base-rev3*``) before it builds revision 5, and fails on a difference.
