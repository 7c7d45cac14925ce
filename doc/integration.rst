Integration notes
=================

``edch_sic`` is placed six times on the chip, once per sector-carrier. Each
copy is a flat hard block of 2182.08 um by 1462.86 um (RTL at 567426f; the
outline follows the netlist until it is frozen as a limit). This page lists
what the top level must provide and what it can rely on. The ports and their
protocols are defined in the interface manual (*Interface of edch_sic*).

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``llr_*`` between staging 0 and the hard-bit RAM, ``hb_*`` between the
       hard-bit RAM and staging 1
   * - west
     - ``est_*`` and ``stat_*``, below the context RAM
   * - south
     - ``smp_*``, ``clk_smp``, ``clk``, ``rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, west of the residual banks
   * - east
     - ``res_*``, beside antenna 1's residual channel

Signal pins and wires use Metal1 to Metal5. The supply pins ``VDD`` and
``VSS`` are the block's TopMetal1 straps (4 um wide at a 60 um pitch).
TopMetal2 is free over the whole block for the top level's grid and routing.

Clocks and timing
-----------------

Every port is registered inside the block. The port budgets of the
specification count from the mean clock arrival at the block's registers,
which the routed layout puts at 1.746 ns after ``clk`` at the slow corner
(sign-off's figure). The top level balances its own port registers on
``clk`` to that arrival. ``clk_smp`` is asynchronous to ``clk`` and enters
only the sample FIFO's write side.

The decoder, despreader and DSP ports are flopped at the top on ``clk``. The
residual stream has no backpressure: the despreader must accept a word in any
cycle in which ``res_valid`` is 1.

Reset and test
--------------

``rst_n`` must be low for at least four cycles of ``clk_smp`` (130 ns), with
both clocks running, and is synchronized inside the block. During scan shift
the tester holds ``test_mode`` and ``scan_en`` at 1 and ``rst_n`` at 1. The
eight scan chains have 856 flip-flops each on ``clk`` (chains 0 to 6) and 328
on ``clk_smp`` (chain 7).

Power
-----

The block drew 38.5 mW at the typical corner on the bench's workload (15
users, every code). Its static IR drop is 0.05% of the supply when fed over
every TopMetal1 strap, against the specification's 2% per rail; the top
level's share of the drop comes on top of that.

Hand-off
--------

The layout flow writes the GDS, the routed DEF and the netlist into
``build/edch_sic/final``, and the constraints by mode are ``flow/``'s SDC
files. The sign-off run extracts the parasitics of each corner. The block's
LEF and Liberty abstracts and a ``make`` target for the hand-off set are not
written yet.
