Integration notes
=================

``edch_sic`` is placed six times on the chip, once per sector-carrier. Each
copy is a flat hard block of 2182.08 um by 1462.86 um in revisions 1 to 4,
and of 2000.16 um by 1341.90 um in the fifth revision, the compact
derivative for the next chip (section Fifth revision at the top level). This page lists what
the top level must provide and what it can rely on. The ports and their
protocols are defined in the interface manual (*Interface of edch_sic*).

Two revisions are handed off. The second is the first with the late change
(the ACK/NACK half-slot budget), made by an ECO on the first revision's
routed layout. Both have the same outline, pins, pin order, supply grid and
clock tree, so either can be placed in the same slot of the top level.

.. list-table::
   :header-rows: 1

   * - item
     - revision 1
     - revision 2
   * - function
     - as specified, USER_CONFIG word 0 bit 26 unused
     - bit 26 is ``ack_scale`` (interface manual, *ACK/NACK half-slot
       budget*)
   * - netlist
     - as synthesized and laid out
     - one register and 163 gates added beside the symbol unit, no cell of
       the first revision moved or removed
   * - clock tree
     - as built
     - one more sink on one leaf of the symbol unit's gated clock
   * - scan chains
     - chain 2 has 860 flip-flops
     - chain 2 has 861 (``ack_scale`` after ``hs_off[0]``)
   * - constraints
     - ``func`` and ``shift``
     - ``func`` adds a two-cycle path from the context registers into the
       gate's budget register, inside the block
   * - views
     - ``build/edch_sic/handoff``
     - ``build/rev2/handoff``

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
specification count from the mean clock arrival at the block's port
registers. The first stepping's top balances its own port registers on
``clk`` to 1.737 ns after ``clk`` at the slow corner, 1.108 ns at the
typical and 0.745 ns at the fast one, the first revision's released figures.
The mended first and second revisions arrive at 1.761, 1.120 and 0.749 ns
(sign-off's figures), and the third and fourth at 1.745, 1.131 and
0.780 ns, all within 0.05 ns of the released figures (below). ``clk_smp`` enters only the sample FIFO's write side
and has no fixed phase to ``clk``, but the block's time base counts 1920
cycles of ``clk`` for each segment and never follows the samples. ``clk`` must
therefore be frequency-locked to the reference of ``clk_smp``, at exactly 3.75
times its frequency on average, for example from a PLL locked to the
fronthaul-recovered reference. After an alignment the samples may then arrive
up to about 60 cycles of ``clk`` (0.5 us) later than where the alignment
placed them, which is the margin of the specification's Schedule, and up to
about 1,800 cycles earlier. Beyond that, a period start finds the sample
writer outside its segment, and the block sets ``stat_ring_err``, loses its
alignment, discards its staged bursts and hard-bit sets and aligns again at
the next sync (interface manual, *Status*). A ``clk`` from a free-running
crystal drifts that far within tens of milliseconds to seconds (60 cycles in
26 ms at 20 ppm), so the block would lose its alignment again and again.

The decoder, despreader and DSP ports are flopped at the top on ``clk``. The
residual stream has no backpressure: the despreader must accept a word in any
cycle in which ``res_valid`` is 1.

The one-period bounds between ``clk`` and ``clk_smp`` in the block's
constraints hold the sample FIFO's Gray pointers and held sample words,
which start and end on registers inside the block. They are met in the
block's own sign-off, so the timing models need none of them and carry none.
Each arc of a model is related to one clock. Only ``rst_n`` has arcs on both,
because it is synchronized in each domain. At the top level, ``clk`` and
``clk_smp`` must be declared asynchronous to each other (for example
``set_clock_groups -asynchronous -group clk -group clk_smp``), so that no
path between them is timed there. The decoder, estimate, residual and status
ports, ``scan_in[0]`` to ``scan_in[6]`` and ``scan_out[0]`` to
``scan_out[6]`` are timed on ``clk``, and the sample ports with
``scan_in[7]`` and ``scan_out[7]`` on ``clk_smp``, so the sample ports must be
launched at the top from registers on ``clk_smp``.

Reset and test
--------------

``rst_n`` must be low for at least four cycles of ``clk_smp`` (130 ns), with
both clocks running, and is synchronized inside the block. During scan shift
the tester holds ``test_mode`` and ``scan_en`` at 1 and ``rst_n`` at 1. The
eight scan chains have 872 to 874 flip-flops on ``clk`` (chains 0 to 6)
and 328 on ``clk_smp`` (chain 7). Each revision's order is handed off as ``edch_sic.scan_chains``:
a line per chain with its ports, clock and length, then its flip-flops from
``scan_in`` to ``scan_out``, named as in the netlist.

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are its TopMetal1 straps: 36 of
each net, 4 um wide and vertical, each net every 60 um (``VSS`` from
x = 30.08 um, ``VDD`` from x = 60.08 um), over the whole height of the core.
Metal1 rails under them are joined by via stacks at every crossing, and the
SRAMs by Metal5 straps over their Metal4 supply pins.

The top level supplies each copy by its own grid on TopMetal2, which the
block leaves free:

.. list-table::
   :header-rows: 1

   * - item
     - requirement on the top level
   * - straps
     - TopMetal2, horizontal, 10 um wide, across the whole block
   * - pitch
     - each net every 100 um, ``VDD`` and ``VSS`` alternating 50 um apart
   * - offset
     - first ``VDD`` strap centred 45 um and first ``VSS`` strap 95 um above
       the block's bottom edge, so 15 ``VDD`` and 14 ``VSS`` straps cross it
   * - joins
     - a TopVia2 array at every crossing with a block strap of the same net,
       2 x 5 cuts (0.9 um cuts at 1.96 um pitch, 0.5 um enclosure) in the
       4 um by 10 um overlap: 540 arrays on ``VDD`` and 504 on ``VSS``

The sign-off run feeds the block at the centre of each of these joins
(``signoff/edch_sic_supply.toml``, written by ``make supply-points`` from the
floorplan's straps and the figures above). The specification allows 2% of
static drop per rail. The block keeps 0.5% of it, and leaves 1.5% for the
top's TopMetal2 grid, bumps or pads, and the vias above the joins. The block
drew 38.5 mW at the typical corner on the bench's sustained workload (15
users, every code), about 32 mA, so six copies draw about 0.2 A.

Its drop per rail, with its worst place, is written by ``make ir-report``
from the sign-off run, with a map of the worst drop per 25 um tile. The
figures of the current layout are in the README. Density fill is left to the
top level (see Hand-off).

Fill and antennas
-----------------

The block has fill cells in its rows but no metal or active fill. Fill is
left to the top level, which must bring every layer to the kit's density
rules over the whole chip. ``make density`` runs the kit's density deck on a
revision's GDS and lists each layer's density against its minimum. In the
block every metal layer and Activ lies under its minimum and none over its
maximum, so the top's fill must add metal on Metal1 to TopMetal2 and Activ
over the block; the figures are in the README.

Antenna diodes protect the SRAM inputs and the nets that the router found
over the ratio. ``make antenna-strict`` runs a stricter copy of the kit's
antenna deck, which counts a layer's metal until the diode is joined on that
layer, on the block's GDS. The block's edge pins are inputs to registers
inside it, so the top's wires to them add their own area to those gates: the
top must run the same deck on the chip.

Hand-off
--------

``make handoff`` writes each revision's views into its build folder
(``build/edch_sic/handoff`` and ``build/rev2/handoff``):

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``edch_sic.gds``, ``edch_sic.v``
     - the routed layout and its netlist
   * - ``edch_sic.lef``
     - abstract: outline, the 200 signal pins on the edges, the supply straps
       on TopMetal1, Metal1 to TopMetal1 blocked over the whole block
   * - ``edch_sic_CORNER_MODE.lib``
     - timing models for the slow (1.08 V, 125 C), typical (1.20 V, 25 C)
       and fast (1.32 V, -40 C) corners, in ``func`` and in ``shift``
   * - ``edch_sic_CORNER.spef``
     - the sign-off run's parasitics at each corner
   * - ``edch_sic_func.sdc``, ``edch_sic_shift.sdc``
     - constraints by mode, with the port budgets tied to the routed tree
   * - ``edch_sic.scan_chains``
     - the order of every scan chain, traced again on the netlist handed off
   * - ``edch_sic_ir.txt``, ``edch_sic_ir_VDD.png``, ``edch_sic_ir_VSS.png``
     - static drop per rail with its worst place, a table of the worst drop
       per 25 um tile, and its map

Each model is written with only its own corner loaded and without the
board's driving cell, so the top level adds its own input drive. The models'
setup and hold arcs include the block's 5% derates, and their clock-to-output
arcs do not, so the top applies its own. ``make handoff`` compares every
model's port arcs with the block's own extracted timing at its corner and
mode. ``scan_en`` and ``test_mode`` are held by case analysis in both modes,
so the models carry no arc on them. In the SDC files the port budgets refer
to the clock pin of one register at the mean arrival, and the clocks are
propagated.

Third revision at the top level
-------------------------------

The third revision replaces the first at the top level without a change to
the top's floorplan, pins or supply: the die and core outlines, every signal
pin's layer, place and order on its edge, and the TopMetal1 supply straps
under the top's TopMetal2 straps are those of the first revision's routed
layout, which the sign-off's ``frozen`` check of ``signoff/edch_sic_lp.toml``
holds. The supply points of ``signoff/edch_sic_supply.toml`` are the same.

The third revision's clock trees are built again. Its mean clock arrival at
the registers of ``clk`` is held within 0.05 ns of the first revision's
released figures at each corner, so that the first stepping's port
registers stay balanced to it. Its flow moves the tree's root beside the
clk pin on the routed layout (specification, Revision 3), and the layout of
the RTL with the late-lookup mend arrives at (sign-off):

.. list-table::
   :header-rows: 1

   * - corner
     - first revision, released
     - third revision
     - difference
   * - slow (1.08 V, 125 C)
     - 1.737 ns
     - 1.745 ns
     - +0.008 ns
   * - typical (1.20 V, 25 C)
     - 1.108 ns
     - 1.131 ns
     - +0.023 ns
   * - fast (1.32 V, -40 C)
     - 0.745 ns
     - 0.780 ns
     - +0.035 ns

A later arrival takes that much off hold at the top's port registers that
capture the block's outputs, and adds it to their setup, so the top reads
the third revision's timing models (``build/rev3/handoff``), written the
same way as the first revision's, rather than reusing the first's. Its scan
order is in its own ``edch_sic.scan_chains``. The mended third revision
draws 32.11 mW at the typical corner on the workload, within its goal of
32.6 mW, against the mended first revision's 38.78 mW, and its static drop
from the same supply points is 0.033% on VDD and 0.035% on VSS (sign-off),
within the block's 0.5% of the 2% budget.

The third revision carries a pool of 112 spare modules (1,680 cells) in its
base layers (specification, section Spare cells and revision 4), laid in
after global placement and routed with the design. The spares are part of
its netlist, LEF and GDS, are tied low and draw leakage only, and change
nothing that the top sees.

The base layers are named by the digest of their record (``runs/base-rev3.tsv``
and ``runs/base-rev3-layers.txt``, 138,691 instances, printed by ``make
base-record-check``):

.. list-table::
   :header-rows: 1

   * - base
     - digest
     - status
   * - RTL with the late-lookup mend, 112 modules
     - ``a2214e7ab404aba3cdb332bbfee42c6dcc3d94a76156435db8d438f32c222cb4``
     - the base of the third and fourth revisions
   * - RTL with the claim race mend, 111 modules
     - ``84e601b87db2ff7f5eb83ae9024c54627aba0d3bb6b3dde311990a8a2616fa5b``
     - superseded, not for masks
   * - RTL with six mends, 109 modules
     - ``6f27598d46dcf76cf7f2523155d3de55101fcb26d44a0ff2e52a9ccae40518cc``
     - superseded, not for masks
   * - releases 1.2.1 and 1.3, 98 modules
     - ``e9bc65d779bdf339b49212bce89daeec237f25332dba8252498ff18501eff27e``
     - superseded, not for masks
   * - release 1.2, 97 modules
     - ``11cf04ecd8ac4729be7993c4ad59804e14f86a92e16ccd129be1991cd1542d30``
     - superseded, not for masks

The superseded bases hold the function without the port-level mends
(interface manual), and their modules sit in other places and carry other
numbers, so a netlist that names a spare means another cell in each base.
Commits a5b84e0 (release 1.3) and bca7709 (release 1.2) still rebuild them,
and each one's ``make release`` compares the rebuild with its record.

Fourth revision at the top level
--------------------------------

The fourth revision replaces the third at the top level on the same base
layers: every cell of the third revision's layout, fill included, stands
in the same place, so Activ, GatPoly, Cont, the implants and NWell are the
third revision's, and so are TopVia1, TopMetal1 and the pins. Only the
masks of Metal1 to Metal5 and Via1 to Via4 change (``edch_sic_mask_layers.txt``
in ``build/rev4/handoff``). The base is the one named
``a2214e7a...`` above, and the fourth revision is made only on it. The
change uses 13 spare cells of the pool, whose other 1,667 cells stay for
later metal-only changes.

Its function differs from the third revision's only in a run that has a
valid tail and no staged burst, which subtracts its tail chips (interface
manual, section Tail-only runs (revision 4)). Its new register
``u_spreader.cur_tail`` is the spare flop ``spare_56_flop_0``, spliced into
its scan chain between ``u_spreader.cur_fs[7]`` and ``cur_fs[8]``, and its
order is in the fourth revision's own ``edch_sic.scan_chains``. Its mean
clock arrival is 1.745, 1.131 and 0.780 ns at slow, typical and fast, as
the third revision's, and it draws 32.11 mW at the typical corner on
the workload, within its goal of 32.6 mW. The top reads the fourth
revision's own timing models, SDC and SPEF from ``build/rev4/handoff``.

The sign-off run of the RTL with all eight mends (``runs/lookup-late.rst``)
covers the fourth revision on the base ``a2214e7a...``, with the sign-off's
``equiv`` check open (README); the fourth revisions of releases 1.2.1 and
1.3 and of the earlier mended builds were made on superseded bases.

Fifth revision at the top level
-------------------------------

The fifth revision is the fourth revision's function in a compact outline,
for the next chip, which carries six instances of the block. It is a new
layout: the top places it in a slot of its own, balances its ports to its
own clock arrival and reads its own views (``build/rev5/handoff``). Its
function, interface, modes and scan chain count are the fourth revision's.

.. list-table::
   :header-rows: 1

   * - item
     - revisions 1 to 4
     - revision 5
   * - die
     - 2182.08 by 1462.86 um
     - 2000.16 by 1341.90 um (2,684,015 um2, 15.9% less)
   * - core (from the die's lower left corner)
     - (10.08, 11.34) to (2172.00, 1451.52) um
     - (10.08, 11.34) to (1990.08, 1330.56) um
   * - signal pins
     - ``flow/edch_sic_pins.tcl``
     - the same edges and the same order along each edge, moved with the
       shorter edges (``build/rev5/handoff/edch_sic.lef``)
   * - supply pins
     - TopMetal1 straps, 4 um wide every 60 um, VDD from x = 60.08 um,
       VSS from x = 30.08 um
     - the same straps: 33 of each net, VDD from x = 60.08 um, VSS from
       x = 30.08 um
   * - clock arrival of ``clk``, slow / typical / fast
     - revision 4: 1.745 / 1.131 / 0.780 ns
     - 1.896 / 1.207 / 0.813 ns
   * - clock arrival of ``clk_smp``, slow / typical / fast
     - (in each revision's models)
     - 1.185 / 0.752 / 0.507 ns
   * - power on the workload at typical
     - revision 4: 32.11 mW
     - 31.97 mW (goal at most 32.6 mW)
   * - base record
     - revision 3's ``a2214e7a...``, revision 1's ``3db5dda5...``
     - ``runs/base-rev5.tsv`` and ``runs/base-rev5-layers.txt``
       (digest below)

Pins. Along each edge the pins keep revision 4's order (the sign-off's
``frozen`` check of ``pin_order`` against revision 4's routed layout and the
floorplan checker both hold it), so the top's buses keep their order:

- north: ``llr_*`` in the gap between staging 0 and the hard-bit RAM and
  ``hb_*`` between the hard-bit RAM and staging 1, from 1138.08 to
  1563.36 um along the edge (1198.56 to 1744.80 um in revisions 1 to 4);
- west: ``est_*`` and ``stat_*`` from 872.34 to 1171.38 um up the edge
  (993.30 to 1292.34 um), the same distance below the context RAM;
- east: ``res_*`` from 283.50 to 328.86 um, unchanged, beside antenna 1's
  residual channel;
- south: ``smp_*``, the clocks, reset and test pins from 8.16 to 498.72 um
  (11.04 to 680.16 um), west of the residual banks.

Signal pins are on Metal2 (north and south) and Metal3 (east and west), as
before; TopMetal2 is free over the whole block.

Clocks. Every clock pin of both trees is within 150 ps at slow (142.1 ps
worst, after the layout flow's clock slew stage). Insertion is 1.894 ns and
skew 0.264 ns on ``clk`` by the project's clock report. The mean arrivals above are the sign-off's, at the registers
that the port budgets count from; the SDC files of the hand-off tie the port
budgets to that arrival with the routed tree, and the timing models carry
it. The top balances its port registers of this slot to these figures, not
to revision 4's: the fifth revision's ``clk`` arrives 0.151 ns later at
slow, which takes that much from hold and adds it to setup at the top's
registers that capture the block's outputs.

Power and supply. The top's TopMetal2 straps, 10 um wide with each net every
100 um, join the block's TopMetal1 straps at 429 points per net
(``signoff/edch_sic_compact_supply.toml``); the static drop is 0.039% on VDD
and 0.041% on VSS.

Spares. The fifth revision carries a pool of 88 modules (1,320 cells) with
the third revision's module and names, placed after global placement and
routed with the design; every standard cell is within 105.69 um of a module
(limit 110). The pool of revision 5 is its own: its module numbers and places
differ from revision 3's, so a later metal-only change of revision 5 is made
on revision 5's base alone.

Base records of the mended RTL, each written by ``scripts/base_record.py``
and named by the SHA-256 digest of its two committed files:

.. list-table::
   :header-rows: 1

   * - revision
     - record
     - instances
     - digest
   * - 1 (and 2, made on it)
     - ``runs/base-rev1.tsv``, ``runs/base-rev1-layers.txt``
     - 139,690
     - ``3db5dda516c1895ca2b3dc9a4fbc8e1d1dac0db9ff2a7ba6a428cf94a51bcecf``
   * - 3 (and 4, made on it)
     - ``runs/base-rev3.tsv``, ``runs/base-rev3-layers.txt``
     - 138,691
     - ``a2214e7ab404aba3cdb332bbfee42c6dcc3d94a76156435db8d438f32c222cb4``
   * - 5
     - ``runs/base-rev5.tsv``, ``runs/base-rev5-layers.txt``
     - 107,380
     - ``928b3217c772a666163c22355cefc18f760b9098aa8929245fc33c7c4f9795f7``

Release 1.3's bases (``5f713056...``, ``e9bc65d7...`` and ``8f377701...``)
hold the function without the port-level mends, and those of the header-wait
build (``f875be2f...``, ``6f27598d...``, ``8f29fa26...``, commit 3887127)
the function without the claim race mend and the new clock gates, and those
of the claim race build (``1ec1dde0...``, ``84e601b8...``, ``e646b02f...``,
commits c68b165 and ba5ceb5) the function without the late-lookup mend;
they are superseded and not for masks.
