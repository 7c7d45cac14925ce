Power of revision 2 and the levers of revision 3
================================================

Revision 2 draws 38.85 mW at the typical corner on the sustained workload.
The figures of revision 2 come from one build of commit 3d56717, made by ``make
release`` in a clean clone, and from the sign-off's ``--record`` run of
revision 2 on it (``signoff/edch_sic_eco.toml``, SIGNOFF PASS, 30 passed):
its power table per instance, its class figures and its workload activity
(26,000 ``clk`` cycles, 225.7 us). The reports were made with the scripts of
commit c824b0d, ``make power-report``, ``clock-network``, ``sizing-count``,
``hold-share`` and ``gating-count`` (``flow/power_report.mk``,
``flow/clock_network.mk``, ``flow/power.mk``), and the trial with ``make
rev3-clock-trial`` on the settings that the commit of this record puts in
``flow/rev3.mk`` and ``flow/edch_sic_rev3.sdc``. The same ``make release``
signed both revisions off under the release bars (SIGNOFF PASS, 30 and 31
passed, setup +0.836 ns and hold +0.063 ns on both) with all 15 project
checks passing and ``tb/pending`` empty, so nothing of revisions 1 and 2
changed with the move of the open-items list.

From the reports::

  build/release/record_rev2.log: SIGNOFF PASS edch_sic_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  build/release/release_rev2.log: SIGNOFF PASS edch_sic_eco: 31 passed; not applicable: rebuilt, levels, faults
  class              signoff_mw  resum_mw  difference_mw  share_pct   cells
  total                 38.8468   38.8468        +0.0000     100.00  139837
  clock network          7.5041    7.5041        +0.0000      19.32    1659
  sequential            18.2438   18.2438        +0.0000      46.96    6350
  macro                  8.1228    8.1228        +0.0000      20.91       8
  # flop clock energy as charged 42.85 fJ a cycle (median of 780 idle ungated flops),
  #   clock tree behind gates 19.36 fJ a register-cycle, 62.21 fJ a stopped flop-cycle
  load enable: 66 groups, 1119 flops, net saving 7.038 mW
  slow PASS clk: 6034 sinks (12 macro pins, 3751 gated), insertion max 1.983 ns, mean 1.831 ns,
    register mean 1.831 ns, skew 0.220 ns

Where the power goes
--------------------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - mW
     - share
   * - flip-flops
     - 6,350
     - 18.24
     - 47.0%
   * - SRAMs
     - 8
     - 8.12
     - 20.9%
   * - clock network
     - 1,622 buffers, 37 gates
     - 7.50
     - 19.3%
   * - logic
     - 31,737
     - 3.12
     - 8.0%
   * - data buffers and inverters
     - 11,257
     - 1.62
     - 4.2%
   * - hold and delay cells
     - 540
     - 0.23
     - 0.6%
   * - total (leakage 0.012)
     -
     - 38.85
     -

The re-sum of the instance table matches the sign-off's ``power_mw`` and its
clock, sequential, macro and combinational figures exactly. By unit, the
combiner takes 6.84 mW, the residual unit 4.59 mW and its four banks 8.11 mW,
the spreader 3.39 mW, the symbol unit 2.37 mW, the packet decoder 1.86 mW,
the hard-bit input 1.75 mW, the sample input 0.64 mW, the scheduler 0.59 mW
and the context arbiter 0.58 mW (``build/power/rev2/units.tsv``; cells
without a hierarchical name are given to the unit of their loads).

The SRAMs are not a lever. The residual banks' read port is enabled in
45.8% of the cycles and their write port in 43.8%, the context RAM in 15%,
and the hard-bit RAM never in this workload, which carries no hard-bit
words. The kit's model charges nothing for a clock edge without an access.

The flip-flops
--------------

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - gated
     - mW (gated, ungated)
     - hold share, ungated
     - hold share, gated (over edges that pass)
   * - combiner
     - 1,782
     - 1,308
     - 1.93, 2.62
     - 0.676
     - 0.888 (0.375)
   * - residual unit
     - 762
     - 692
     - 3.13, 0.46
     - 0.596
     - 0.540 (0.101)
   * - spreader
     - 763
     - 250
     - 0.12, 2.49
     - 0.843
     - 0.988 (0.545)
   * - symbol unit
     - 928
     - 783
     - 1.40, 0.65
     - 0.951
     - 0.872 (0.578)
   * - packet decoder
     - 584
     - 204
     - 0.02, 1.84
     - 0.998
     - 0.995 (0.624)
   * - hard-bit input, context arbiter, status
     - 471
     - 0
     - 0, 2.29
     - 0.981
     -
   * - scheduler
     - 577
     - 450
     - 0.02, 0.55
     - 0.908
     - 0.997 (0.555)
   * - sample input
     - 382
     - 272
     - 0.18, 0.35
     - 0.575
     - 0.940 (0.005)
   * - staging control, reset synchronizers
     - 101
     - 64
     - 0.04, 0.15
     - 0.993
     - 0.961 (0.512)
   * - all
     - 6,350
     - 4,023
     - 6.84, 11.40
     - 0.855
     - 0.854 (0.388)

The hold share is the share of the workload's ``clk`` edges (25,958 after
the reset phase) at which no bit of a register group changes, measured on
the RTL of revision 2 under the locked bench by a probe bound into it, for
all 416 groups of the netlist's 6,350 flops. The ungated flops hold their
group's value in 86.5% of their cycles.

The scan flop ``sg13g2_sdfrbpq_1`` draws 21.4 fJ a cycle on its clock pin
with its data held, at 65 ps of clock slew, from the typical Liberty's
state-dependent groups (21.6 fJ at 40 ps, 21.2 fJ at 150 ps). The clock pin
also has a group without a condition, of the same size, and the sign-off
adds both: an idle ungated flop is charged 42.85 fJ a cycle (median of 780
such flops in its table). About 7.9 mW of the flip-flop figure is that
second group. The flop's 2.94 fF of clock pin adds 4.2 fJ a cycle to the
clock net. Every lever below is counted in the sign-off's terms, because the
goal is judged on its figure.

The clock network
-----------------

The routed tree of ``clk`` at typical, with the sign-off's parasitics
(level N is a net with N clock cells between the port and its loads):

.. list-table::
   :header-rows: 1

   * - level
     - drivers
     - sinks per driver (mean, max)
     - register and macro pins
     - wire (um)
     - slew at the loads, worst and mean (ps)
   * - 0 to 2
     - 3 (port, buf_8, buf_16)
     - 1 to 4
     - 0
     - 3,597
     - 117, 108
   * - 3
     - 4 (buf_16, 3 buf_8)
     - 2.0, 4
     - 0
     - 2,352
     - 128, 76
   * - 4
     - 8 (4 buf_16, 1 gate)
     - 2.8, 6
     - 0
     - 3,987
     - 138, 70
   * - 5
     - 22 (10 buf_16, 5 gates)
     - 2.5, 7
     - 0
     - 8,669
     - 101, 60
   * - 6
     - 55 (17 buf_8, 11 buf_16, 14 gates)
     - 2.8, 7
     - 0
     - 14,733
     - 122, 54
   * - 7
     - 152 (62 buf_8, 44 buf_4, 29 buf_2, 9 gates)
     - 5.7, 7
     - 0
     - 37,441
     - 127, 61
   * - 8
     - 870 (671 buf_2, 96 buf_8, 78 buf_4)
     - 4.7, 8
     - 3,618 and 12
     - 68,916
     - 94, 51
   * - 9
     - 444 (205 buf_4, 128 buf_8, 84 buf_2)
     - 5.4, 6
     - 2,404
     - 36,153
     - 66, 43

``clk_smp`` adds 94 buffers over six levels and 22,824 um. In all, 1,622
buffers, 37 gates and 198,672 um of clock wire; the largest fanout is 8 and
the worst clock-pin slew at typical is 67.5 ps. Levels 8 and 9 hold 1,314
buffers, which drive 4.7 and 5.4 pins on average.

Each gate drives one buffer, the root of its own branch. The gates sit at
levels 3 to 6 of ``clk``, and their enables are on in these shares of the
workload:

.. list-table::
   :header-rows: 1

   * - gate
     - level
     - registers
     - enable duty
     - branch buffers (uW)
   * - ``u_front.u_symbol.u_work_gate``
     - 3
     - 783
     - 0.303
     - 198 (473)
   * - ``u_combiner.u_gate_line``
     - 4
     - 510
     - 0.480
     - 101 (540)
   * - ``u_combiner.u_gate_tail``
     - 4
     - 480
     - 0.111
     - 95 (118)
   * - ``u_scheduler.u_gate_sort``, ``u_gate_order``
     - 4, 5
     - 225, 225
     - 0.008, 0.0005
     - 91 (4.5)
   * - ``u_residual.u_gate_forward``
     - 4
     - 222
     - 0.812
     - 45 (392)
   * - ``u_front.u_decoder.u_payload_gate``
     - 5
     - 204
     - 0.014
     - 40 (6.1)
   * - ``u_combiner.u_gate_estimate``, ``g_shadow[0..2]``, ``u_gate_delay``,
       ``u_gate_delay_shadow``
     - 4 to 6
     - 144, 3 x 48, 15, 15
     - 0.007 to 0.0075
     - 70 (5.4)
   * - ``u_residual``: ``write_even``, ``write_odd``, ``capture_even``,
       ``capture_odd``
     - 5
     - 73, 73, 64, 64
     - 0.47, 0.47, 0.46, 0.46
     - 64 (329)
   * - ``u_residual``: ``run``, ``pend``, ``hold``, ``res``
     - 5, 5, 5, 6
     - 57, 43, 64, 32
     - 0.887, 0.128, 0.030, 0.059
     - 63 (159)
   * - ``u_spreader``: ``snap``, ``tail_word``, ``code1`` to ``code4``
     - 5, 5, 6
     - 74, 48, 4 x 32
     - 0.0075, 0.023, 0.06 and 0.03
     - 58 (17)
   * - ``u_stage_ctrl``: ``capture0``, ``capture1``
     - 6
     - 32, 32
     - 0.087, 0.072
     - 14 (11.5)
   * - ``u_smp_input``: ``g_word[0..7]`` (``clk_smp``)
     - 2
     - 8 x 34
     - 0.060
     - 70 (21.7)

Behind the gates the tree spends 19.36 fJ per register and passing cycle
(2,056 uW over 106,200 register-cycles a microsecond), so a flop whose
clock is stopped saves 42.85 + 19.36 = 62.2 fJ a cycle in the sign-off's
figure.

What each lever saves
---------------------

.. list-table::
   :header-rows: 1

   * - lever
     - count
     - arithmetic
     - expected saving
     - trial
   * - clock tree: leaves of up to eight sinks driven at 150 ps (slow), the
       trunk held to the same slew
     - 1,250 buffers against 1,718, 950 leaf buffers against 1,399
     - tried: the clock group at the clock tree stage falls from 8.01 to
       6.83 mW; the first revision's tree reads 7.95 mW there and 7.50 mW
       at sign-off, so the trial's 1.18 mW is taken at 0.943 of that
     - 1.11 mW
     - below
   * - finer gating, ungated groups with a load enable that hold in at least
       95% of the cycles
     - 48 groups, 866 flops, 861 stopped flop-cycles a cycle
     - 861 x 62.2 fJ x 115.2 MHz, less 48 gates at 10 uW (5.69 mW), less
       0.28 mW for the smaller tree behind them (14.7% of their 19.36 fJ)
     - 5.41 mW
     - counted from the RTL and the workload; not made
   * - finer gating, ungated groups with a load enable that hold in 50% to
       95% of the cycles
     - 18 groups, 253 flops
     - the same arithmetic gives 1.35 mW, but the hold share bounds the
       gate's off share only where every load changes the value
     - not counted
     - none
   * - finer gating, groups without a load enable
     - 28 groups, 839 flops
     - 4.47 mW if their hold share were stopped: 2.20 mW in the combiner's
       tap selects, products and contributions, which load in every cycle
       and hold because their operands repeat, and 2.27 mW in per-user
       flags and capture registers that would need a new enable
     - not counted
     - none
   * - finer gates inside gated branches
     - 32 groups, 1,291 flops
     - 1.78 mW if the cycles that pass the gate and hold were stopped; most
       of it is the chip delay line, which holds because its samples repeat
     - not counted
     - none
   * - power-recovery sizing
     - 854 cells above the smallest size of their function with more than
       1.0 ns of setup slack at slow (310 above 2.0 ns), 0.24 mW of power
     - each taken to the smallest size: internal energy by the Liberty's
       ratio and its input's share of switching
     - 0.05 mW, not counted
     - none
   * - SRAMs
     - every select and read enable only on an access
     - nothing to stop
     - none
     - none

Every counted group is ungated in revision 2, so no saving is counted twice
under an existing gate. The groups are written on events: channel and
configuration packets (the packet decoder, 228 flops in 5 groups, among them
``usr_d`` with 150 and the stream skid with 66), hard-bit words (248 flops
in 6 groups), the spreader's context write-back, per-burst gains, symbols
and frame state (200 flops in 19 groups), the scheduler's frame and run
state (88 in 11), the symbol unit's stream skid and fill state (72 in 5) and
the staging control's flags (30 in 2). The hard-bit input's groups hold in
the whole workload because the workload carries no hard-bit words, and give
1.72 of the 5.69 mW. ``build/power/rev2/gating.tsv`` lists every group with
its flops, hold share and saving.

Clock tree trial
----------------

``flow/rev3.mk`` builds revision 2's RTL from synthesis into ``build/rev3``
with revision 2's constraints and the layout scripts of revision 1, and
changes the clock tree's settings alone. The control builds the same netlist
with revision 1's settings (``make rev3-clock-trial REV3_BUILD=build/rev3_control
CTS_ARGS="-sink_clustering_size 6 -max_skew 0.4 -no_timing"``). Each is
measured at the clock tree stage on the placement's wire estimate, as is
revision 1's own tree at that stage, and the clock group's power uses the
workload's activity of revision 2, with every new buffer taking the activity
of the gate or clock above it.

.. list-table::
   :header-rows: 1

   * - clock tree stage
     - revision 1
     - revision 3 control
     - revision 3 trial
   * - settings
     - six sinks, aim 84 ps
     - six sinks, aim 84 ps
     - eight sinks, 150 ps at slow on every clock net
   * - buffers (``clk`` and ``clk_smp``), levels of ``clk``
     - 1,622, 9
     - 1,718, 9
     - 1,250, 11
   * - clock group power at typical
     - 7.95 mW
     - 8.01 mW
     - 6.83 mW
   * - insertion delay, skew (slow, clock report)
     - 1.828 ns, 0.115 ns
     - 1.773 ns, 0.209 ns
     - 1.983 ns, 0.220 ns
   * - mean arrival at the registers, slow / typical / fast
     - 1.783 / 1.181 / 0.830 ns
     - 1.640 / 1.096 / 0.775 ns
     - 1.831 / 1.210 / 0.849 ns
   * - against revision 1 at this stage
     -
     - -0.143 / -0.085 / -0.055 ns
     - +0.048 / +0.029 / +0.019 ns
   * - worst clock-pin slew at typical; worst slew on any clock net at slow
     - 86.1 ps
     - 75.1 ps
     - 93.5 ps; 139.2 ps
   * - largest fanout
     - 8
     - 7
     - 8
   * - setup WNS at slow, hold WNS at fast
     - +0.587 / +0.095 ns
     - +0.633 / +0.101 ns
     - +0.777 / +0.102 ns

The trial's macro clock pins arrive 0.056 ns ahead of the register mean at
slow. Revision 1's routed figures are 1.737, 1.108 and 0.745 ns of mean
arrival (the sign-off's) and 1.693 ns of insertion delay and 0.186 ns of
skew (the clock report).

.. image:: clock-trial-rev3.png
   :width: 600

The picture shows the trial's clock buffers in green over the placed cells
(``make rev3-clock-trial-picture``).

Two settings were tried before. With the tool's own slew aim of 84 ps and
eight sinks, the leaves were sized up to ``sg13g2_buf_4`` and ``buf_8`` and
the clock group fell only from 8.01 to 7.75 mW, with the mean arrival +0.45
ns later at slow than the control's; the leaves' edges, not their number,
set the power. With a 150 ps aim on the leaves alone the group fell to 6.60
mW in eight levels, but the trunk's long nets reached 227 ps at typical and
248 ps at slow, and clock pins 196 ps at slow. Holding every clock net to
150 ps at slow (``set_max_transition -clock_path`` in
``flow/edch_sic_rev3.sdc``) adds repeaters to the trunk: two levels more
instead of one fewer, 0.23 mW of the saving, and the mean arrival then sits
within 0.05 ns of revision 1's. The scan flop's clock-pin energy is flat from
40 to 150 ps, and the router's flop power moves by 0.07 mW between the
control and the trial.

Target
------

The levers that the count supports save 1.11 + 5.41 = 6.52 mW, which puts
revision 3 at 32.33 mW. The proposed goal on ``power_mw`` is 32.6 mW at
typical on the workload, which keeps 0.28 mW, a quarter of the clock lever,
for what routing does to the trial's tree.

Not run or not settled
----------------------

* The gating count is a bound: a gate on a load enable is off in at least
  the cycles where the enable is low, and the hold share counts the cycles
  where the value did not change. For the counted groups the RTL writes them
  on packet, word or burst events; the enable duty itself was not measured.
* The clock lever was tried at the clock tree stage on estimated wires, not
  routed, and without the new gates, whose branches will leave some leaves
  below eight sinks.
* A new gate sits above its branch, so its enable must arrive earlier than
  a register's data by the branch's delay (about 0.9 ns at slow for a branch
  of four levels); the enables' slack was not timed.
* New gates on groups of four to eight flops could drive their flops
  directly; the kit's gate at eight sinks and 100 um is over 150 ps, so the
  tree must put a buffer below each of them.
* The router's own power report gives the flops 10.35 mW of internal power
  where the sign-off gives 17.21 mW, because it does not add the clock pin's
  group without a condition; trials read only its clock group, which agrees
  with the sign-off's within 0.2% on revision 1's routed layout.
* The project's scripts read the kit's cell Liberty, the layout flow and the
  sign-off its own older copy; the sizing count reads the flow's copy, with
  which the worst setup slack is the sign-off's +0.836 ns (+0.533 ns with the
  kit's copy).
* The hold share comes from the RTL simulation, not the gate-level one that
  the sign-off runs; the gates' pass shares from both agree within 0.0015.
