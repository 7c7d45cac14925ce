Strict antenna deck and density of both revisions
=================================================

Both decks were run on the GDS of the release build (commit 565fb83), for
each revision, with ``make antenna-strict density`` (``DECK_BUILD`` naming
the second revision's folder).

Antennas
--------

The stricter copy of the kit's antenna deck counts a layer's metal on a gate
until the diode is joined on that layer, so a diode that only a higher
metal reaches does not protect the lower ones. It ran 14 minutes on one core
for each revision.

.. code-block:: text

   NOTE report: build/edch_sic/antenna/edch_sic.lyrdb, top cell edch_sic, 0 markers
   PASS antenna: no marker in 31 of 31 rules
   NOTE report: build/rev2/antenna/edch_sic.lyrdb, top cell edch_sic, 0 markers
   PASS antenna: no marker in 31 of 31 rules

No ratio is over its limit, so no diode was added. A run of the same deck
with the limits lowered to 100 on the first revision's earlier layout
(RTL 567426f, outside the project) showed the margin: the worst gate ratio
was 197 on a register's scan input, the worst SRAM input 120 on a residual
bank's address pin, behind the diodes that ``flow/macro_antennas.tcl``
places.

Density
-------

The block carries no metal or active fill, because the chip is filled at
the top level. The kit's density deck (about 10 minutes a revision) gives:

.. list-table::
   :header-rows: 1

   * - layer
     - revision 1
     - revision 2
     - minimum
     - maximum
     - the top must add over the block
   * - Activ
     - 29.84%
     - 29.85%
     - 35%
     - 55%
     - about 165,000 um2
   * - GatPoly
     - 19.23%
     - 19.22%
     - 15%
     - none
     - nothing
   * - Metal1
     - 26.16%
     - 26.18%
     - 35%
     - 60%
     - about 282,000 um2
   * - Metal2
     - 15.28%
     - 15.29%
     - 35%
     - 60%
     - about 630,000 um2
   * - Metal3
     - 18.66%
     - 18.67%
     - 35%
     - 60%
     - about 522,000 um2
   * - Metal4
     - 17.33%
     - 17.38%
     - 35%
     - 60%
     - about 564,000 um2
   * - Metal5
     - 12.90%
     - 12.94%
     - 35%
     - 60%
     - about 705,000 um2
   * - TopMetal1
     - 13.00%
     - 13.00%
     - 25%
     - 70%
     - about 383,000 um2
   * - TopMetal2
     - 0%
     - 0%
     - 25%
     - 70%
     - about 798,000 um2 (the top's own grid counts)

No layer is over its maximum. In the first revision the deck's 800 um
windows under 25% were: Metal1 1 (lowest 20.96%), Metal2 15 (6.96%),
Metal3 12 (9.41%), Metal4 13 (8.69%) and Metal5 15 (6.97%).
