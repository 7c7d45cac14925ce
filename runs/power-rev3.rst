Power of revision 3
===================

Revision 3 draws 32.50 mW at the typical corner on the sustained workload,
against 38.85 mW for revision 2, and so meets the goal of at most 32.6 mW
that the locked limits set. Both figures are the sign-off's ``power_mw`` of
release 1.1's sign-off runs (commit c9a9c90, ``make release``, ``runs/release-1.1.rst``), revision 2's and revision 3's ``--release`` runs on one build, with each revision's own workload run (26,000 ``clk``
cycles) for its activity. The tables were made with ``make power-report``,
``clock-network`` and ``power-hardbits`` (``flow/power_report.mk``,
``flow/clock_network.mk``) on those runs.

From the reports::

  build/release/release_rev2.log: SIGNOFF PASS edch_sic_eco: 31 passed; not applicable: rebuilt, levels, faults
  build/release/release_rev3.log: SIGNOFF PASS edch_sic_lp: 31 passed; not applicable: rebuilt, levels, faults
  PASS  power        4 of 4 items passed            (revision 3)
  goals: power_mw 32.501 (at most 32.6)
  class              signoff_mw  resum_mw  difference_mw      (revision 3)
  total                 32.5005   32.5005        +0.0000
  clock network          5.6976    5.6976        +0.0000
  sequential            13.6109   13.6109        +0.0000
  macro                  8.1271    8.1271        +0.0000

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - revision 2 (mW)
     - revision 3 (mW)
     - difference (mW)
   * - flip-flops
     - 18.24
     - 13.61
     - -4.63
   * - clock buffers
     - 7.41 (1,622 cells)
     - 5.52 (1,217 cells)
     - -1.89
   * - clock gates
     - 0.10 (37)
     - 0.18 (77)
     - +0.08
   * - SRAMs
     - 8.12
     - 8.13
     - +0.00
   * - logic
     - 3.12
     - 3.16
     - +0.04
   * - data buffers and inverters
     - 1.62
     - 1.66
     - +0.04
   * - hold and delay cells
     - 0.23
     - 0.25
     - +0.01
   * - total (leakage 0.012)
     - 38.85
     - 32.50
     - -6.35

By unit, with the clock buffers as a unit of their own:

.. list-table::
   :header-rows: 1

   * - unit
     - revision 2 (mW)
     - revision 3 (mW)
     - difference (mW)
   * - clock network
     - 7.41
     - 5.52
     - -1.89
   * - combiner
     - 6.84
     - 6.96
     - +0.12
   * - residual unit and its four banks
     - 12.70
     - 12.64
     - -0.07
   * - spreader
     - 3.39
     - 2.20
     - -1.19
   * - symbol unit
     - 2.37
     - 2.09
     - -0.28
   * - packet decoder
     - 1.86
     - 0.78
     - -1.09
   * - hard-bit input
     - 1.75
     - 0.52
     - -1.23
   * - sample input
     - 0.64
     - 0.64
     - -0.00
   * - scheduler
     - 0.59
     - 0.20
     - -0.40
   * - context arbiter
     - 0.58
     - 0.36
     - -0.22
   * - staging control
     - 0.19
     - 0.07
     - -0.12
   * - staging and context RAMs, status, reset synchronizers
     - 0.52
     - 0.53
     - +0.01

What each lever saved
---------------------

.. list-table::
   :header-rows: 1

   * - lever
     - count (``runs/power-rev2.rst``)
     - realised
   * - gates on the 48 counted groups (866 flops)
     - 861 stopped flop-cycles a cycle: 4.25 mW in the flops and 1.92 mW
       in the tree behind them, less 0.48 mW of gates and 0.28 mW of
       smaller tree, 5.41 mW
     - the 1,096 flops behind the 40 new gates fell from 5.01 to 0.44 mW
       (4.56 mW, of which the nine further groups about 0.6 mW); their 40
       gates draw 0.09 mW and the 217 buffers behind them 0.10 mW
   * - clock tree with leaves of up to eight sinks
     - 1.11 mW (trial at the clock tree stage)
     - the ungated part of the tree fell from 5.33 to 3.65 mW, and the
       branches behind the first revision's 37 gates from 2.08 to 1.76 mW;
       clock buffers in all 7.41 to 5.52 mW
   * - total
     - 6.52 mW, goal 32.6 mW
     - 6.35 mW, 32.50 mW

The flops gave what the count said. The first layout with the 31 gates of
the 48 counted groups alone drew 32.91 mW: its flops saved 3.94 mW, as
counted, but its clock network only 2.0 of the 2.7 mW that the count and the
trial had given it, because the routed tree of leaves at 150 ps was slower
and larger than the trial's estimate, and its mean arrival came out 0.21 ns
later than revision 1's at slow. Three attempts followed, each judged on the
sign-off's clocks, slack and power checks of a routed layout:

#. The trunk built of ``sg13g2_buf_16`` (``-tree_buf``) centred the mean
   arrival (+0.017 ns at slow) but cost 0.55 mW, since 270 such buffers
   draw 3.1 mW. Dropped.
#. Gates on the nine further groups that hold in 50% to 95% of the cycles
   (206 flops; the sample FIFO's read data and crossing pointers left out)
   brought the layout to 32.09 mW with the first tree settings, still 0.16
   ns late at slow.
#. Sinks aimed at about 105 ps (``-max_sink_slew 0.13``) with a skew bound
   of 0.3 ns centred the tree (+0.094 ns at slow), and moving each gate's
   buffer beside it with the slowest clock drivers one size up, made for the
   routed slew, brought it to +0.042 ns at 32.50 mW.

Other tree settings tried on the same netlists, with their mean arrival at
slow against revision 1's and their power: ``-root_buf sg13g2_buf_16``
(+0.17 ns), ``-apply_ndr full`` (+0.21 ns), ``-distance_between_buffers 200``
(+1.16 ns), ``-no_insertion_delay`` (-0.07 ns and 32.27 mW, but 0.59 ns of
port-register skew, over the 0.5 ns limit), and sink aims of 0.12 to 0.16
(+0.11 to +0.30 ns). The tree builder's levels change from one setting to
the next, so the mean arrival does not move steadily with any of them.

New gates and their enables
---------------------------

Each gate's enable duty is the share of the workload's ``clk`` cycles in
which it is open, from the sign-off's activity; the count is one less the
hold share of its groups over the same run of revision 2 (flop-weighted).

.. list-table::
   :header-rows: 1

   * - gate
     - flops
     - enable duty
     - count
   * - ``u_front.u_context_arbiter.u_gate_ctx_din``
     - 56
     - 0.1505
     - 0.0687
   * - ``u_front.u_decoder.u_gate_packet``
     - 8
     - 0.0021
     - 0.0010
   * - ``u_front.u_decoder.u_gate_usr_d``
     - 150
     - 0.0007
     - 0.0010
   * - ``u_front.u_decoder.u_gate_word_count``
     - 4
     - 0.0138
     - 0.0140
   * - ``u_front.u_decoder.u_stream.u_gate_entry``
     - 66
     - 0.0011
     - 0.0010
   * - ``u_front.u_hard_bit_input.u_gate_hbm_addr``
     - 8
     - 0.0000
     - 0.0000
   * - ``u_front.u_hard_bit_input.u_gate_hbm_din``
     - 16
     - 0.0000
     - 0.0000
   * - ``u_front.u_hard_bit_input.u_gate_held_word``
     - 64
     - 0.0000
     - 0.0000
   * - ``u_front.u_hard_bit_input.u_gate_set_stored_tag``
     - 90
     - 0.0000
     - 0.0000
   * - ``u_front.u_hard_bit_input.u_gate_set_user``
     - 7
     - 0.0000
     - 0.0000
   * - ``u_front.u_hard_bit_input.u_stream.u_gate_entry``
     - 66
     - 0.0000
     - 0.0000
   * - ``u_front.u_symbol.u_gate_header``
     - 26
     - 0.0075
     - 0.0021
   * - ``u_front.u_symbol.u_gate_retire_user``
     - 8
     - 0.0075
     - 0.0070
   * - ``u_front.u_symbol.u_stream.u_gate_entry``
     - 50
     - 0.0150
     - 0.0150
   * - ``u_residual.u_gate_stream_index``
     - 7
     - 0.0670
     - 0.0670
   * - ``u_scheduler.u_gate_fill_run``
     - 20
     - 0.0006
     - 0.0010
   * - ``u_scheduler.u_gate_fs_now``
     - 10
     - 0.0006
     - 0.0010
   * - ``u_scheduler.u_gate_pos_index``
     - 7
     - 0.0642
     - 0.0640
   * - ``u_scheduler.u_gate_pos_segment``
     - 6
     - 0.0005
     - 0.0010
   * - ``u_scheduler.u_gate_slot``
     - 50
     - 0.0075
     - 0.0045
   * - ``u_scheduler.u_gate_sort_pass``
     - 4
     - 0.0080
     - 0.0080
   * - ``u_spreader.u_gate_coef_word``
     - 4
     - 0.0348
     - 0.0350
   * - ``u_spreader.u_gate_ctxb_addr``
     - 8
     - 0.1077
     - 0.1080
   * - ``u_spreader.u_gate_ctxb_wdata``
     - 48
     - 0.0381
     - 0.0270
   * - ``u_spreader.u_gate_cur_fs``
     - 14
     - 0.0075
     - 0.0027
   * - ``u_spreader.u_gate_gains``
     - 24
     - 0.0075
     - 0.0050
   * - ``u_spreader.u_gate_preload``
     - 24
     - 0.1299
     - 0.0045
   * - ``u_spreader.u_gate_regen_enables``
     - 4
     - 0.0128
     - 0.0120
   * - ``u_spreader.u_gate_regen_gains``
     - 20
     - 0.0128
     - 0.0120
   * - ``u_spreader.u_gate_regen_index``
     - 4
     - 0.1183
     - 0.1120
   * - ``u_spreader.u_gate_regen_sym``
     - 35
     - 0.1114
     - 0.0140
   * - ``u_spreader.u_gate_run_sym12``
     - 16
     - 0.2400
     - 0.0780
   * - ``u_spreader.u_gate_run_sym34``
     - 16
     - 0.1200
     - 0.0360
   * - ``u_spreader.u_gate_store``
     - 14
     - 0.0075
     - 0.0027
   * - ``u_spreader.u_gate_tail_read``
     - 4
     - 0.0418
     - 0.0410
   * - ``u_spreader.u_gate_wb_pend``
     - 6
     - 0.0508
     - 0.0510
   * - ``u_spreader.u_run_code.u_gate_state``
     - 51
     - 0.4875
     - 0.4130
   * - ``u_spreader.u_tail_code.u_gate_state``
     - 51
     - 0.1236
     - 0.1080
   * - ``u_stage_ctrl.u_gate_flags0``
     - 15
     - 0.0072
     - 0.0040
   * - ``u_stage_ctrl.u_gate_flags1``
     - 15
     - 0.0083
     - 0.0040

Most gates open as often as their registers change. Five open more often,
because their registers load a value that they already hold: the context
arbiter's write data (0.151 against 0.069), the spreader's preload fields
(0.130 against 0.005), regenerated symbols (0.111 against 0.014) and run
symbols (0.240 and 0.120 against 0.078 and 0.036). The hard-bit input's gates
stay shut, because the workload carries no hard-bit words.

The clock network
-----------------

The routed tree of ``clk`` at typical, with the sign-off's parasitics
(``make rev3-clock-network``), level N being a net with N clock cells
between the port and its loads:

.. list-table::
   :header-rows: 1

   * - level
     - drivers
     - sinks per driver (mean, max)
     - register and macro pins
     - wire (um)
     - slew at the loads, worst and mean (ps)
   * - 0
     - 1 (port x1)
     - 1.0, 1
     - 0 and 0
     - 436
     - 81, 81
   * - 1
     - 1 (buf_16 x1)
     - 1.0, 1
     - 0 and 0
     - 741
     - 62, 62
   * - 2
     - 1 (buf_16 x1)
     - 4.0, 4
     - 0 and 0
     - 1,237
     - 91, 79
   * - 3
     - 4 (buf_16 x2 buf_4 x2)
     - 1.5, 2
     - 0 and 0
     - 2,270
     - 96, 69
   * - 4
     - 6 (buf_1 x1 buf_16 x2 buf_8 x3)
     - 3.3, 5
     - 0 and 0
     - 3,154
     - 72, 55
   * - 5
     - 20 (buf_1 x2 buf_2 x2 buf_4 x4 buf_8 x9 slgcp_1 x3)
     - 1.1, 3
     - 0 and 0
     - 1,170
     - 64, 37
   * - 6
     - 23 (buf_1 x1 buf_16 x3 buf_8 x11 slgcp_1 x8)
     - 3.0, 7
     - 0 and 0
     - 7,576
     - 89, 53
   * - 7
     - 70 (buf_1 x27 buf_16 x7 buf_2 x2 buf_4 x7 buf_8 x12 slgcp_1 x15)
     - 1.8, 7
     - 0 and 0
     - 12,288
     - 98, 50
   * - 8
     - 125 (buf_1 x5 buf_16 x6 buf_2 x7 buf_4 x21 buf_8 x55 slgcp_1 x31)
     - 3.7, 7
     - 0 and 0
     - 27,395
     - 77, 49
   * - 9
     - 466 (buf_1 x4 buf_16 x6 buf_2 x35 buf_4 x348 buf_8 x61 slgcp_1 x12)
     - 6.9, 8
     - 2725 and 2
     - 62,538
     - 88, 51
   * - 10
     - 484 (buf_1 x4 buf_16 x4 buf_2 x93 buf_4 x354 buf_8 x29)
     - 6.8, 8
     - 3297 and 10
     - 45,994
     - 66, 50

``clk_smp`` has 86 buffers and 8 gates over seven levels. In all, 1,217
buffers and 77 gates, 189,312 um of clock wire, largest fanout 8, worst
clock-pin slew 66.1 ps at typical. Against revision 2 the tree of ``clk``
has ten levels instead of nine, 1,131 buffers instead of 1,528, and its
leaves drive 6.9 sinks on average instead of 4.7 to 5.4.

.. image:: power-rev3-clock.png
   :width: 600

The picture shows revision 3's clock buffers in green over the routed
layout (``make rev3-clock-picture``).

The hard-bit run's activity
---------------------------

The ``hardbits`` run carries hard-bit words, which the workload does not,
and draws less than the workload in both revisions. With its activity, from the
sign-off's power check alone under ``signoff/edch_sic_eco_hardbits.toml``
and ``signoff/edch_sic_lp_hardbits.toml`` (``make power-hardbits``, release
build):

.. list-table::
   :header-rows: 1

   * - activity
     - revision 2
     - revision 3
     - saving
   * - ``workload`` (the goal's run)
     - 38.85 mW
     - 32.50 mW
     - 6.35 mW (16.3%)
   * - ``hardbits``
     - 24.11 mW
     - 17.98 mW
     - 6.13 mW (25.4%)

With the hard-bit run's activity revision 3 saves 6.13 mW, 0.22 mW less
than on the workload. Its power was not split by unit.

Liberty
-------

Every step of revision 3 read the layout flow's copy of the cell Liberty
(revision 0.1.3), which the sign-off reads: synthesis (``tools/synth.tcl``
through ``STDCELL_LIB_DIR``), equivalence, floorplan, the stage reports,
the clock measurements, the power reports and the hand-off views.

The final netlist of revision 3, timed at slow on the sign-off run's
parasitics with ``flow/edch_sic_rev3.sdc`` (``make rev3-liberty-slack``):

.. list-table::
   :header-rows: 1

   * - cell Liberty
     - worst setup slack
     - worst hold slack
   * - the flow's copy, 0.1.3 (every step, and the sign-off)
     - +0.711 ns
     - +0.278 ns
   * - the kit's, 0.1.4 (recorded only)
     - +0.379 ns
     - +0.255 ns

The sign-off's own figures on the same layout are +0.712 ns of setup at
slow and +0.070 ns of hold at fast.

Not run or not settled
----------------------

* Enable duties are from the sign-off's zero-delay simulation; glitches on
  the enables are not counted.
* The nine further groups were not counted before the layout; their saving
  is taken from the routed run alone.
* The five gates that reopen on held values were left as they are, because
  an exact narrower enable needs another register or a wide compare.
