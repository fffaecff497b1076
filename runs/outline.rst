Partition outline
=================

The outline follows from two utilization targets and the strip's shape. The
partition core holds its own cells, scan flops included, at 58%. The top's
core holds the cells of both levels and the sixteen SRAMs at 52%, in a strip
of about 6:1 whose height is the partition row, the band and the SRAM row.
The floorplan script solves this at every run from the synthesized netlist,
so the numbers below are those of the current RTL.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - partition cells
     - synthesis, with SDFH in place of every DFFHQN
     - 2,125.4 um2
   * - partition core area
     - 2,125.4 / 0.58
     - 3,664 um2
   * - top core area
     - (8 x 2,125.4 + 9,000 + 16 x 33.25 x 84) / 0.52
     - 135,940 um2
   * - top core height
     - sqrt(135,940 / 6)
     - 150.5 um
   * - partition height
     - 150.5 - 12 (band) - 84 (SRAM row), less 2 x 1.08 um margins, down to whole row pairs
     - core 51.84 um, die 54.00 um
   * - partition width
     - 3,664 / 51.84, up to whole sites, plus margins
     - core 70.74 um, die 72.90 um
   * - partition utilization
     - 2,125.4 / (70.74 x 51.84)
     - 57.96%
   * - top core
     - 54.00 + 12 + 84 up to whole rows; six times that wide
     - 900.7 x 150.1 um
   * - top utilization
     - cells of both levels and SRAMs over the top core
     - 52.4%

Partition row
-------------

Eight partitions at a 12 um gap take 667 um of the 901 um core, so 117 um is
left at each end of the row. The SRAM row (four banks of two facing pairs,
2 x 33.25 + 12 um a pair) takes 628 um, which leaves 272 um for the logic
regions: 109 um for FFT unit A in the west and 164 um for FFT unit B, the
frame controller, readout, bridge and registers in the east. No channel is
wider than 12 um: the partitions' gaps, the band and the SRAM pin channels
are all 12 um, and the pairs stand back to back.

Wiring
------

The floorplan counts the horizontal bus wires that cross each vertical cut
against the M6 tracks that the grid leaves (1,971 of 2,345 over 150.1 um).
The worst cut lies at the east end of the SRAM row, where all four banks'
read data (1,024), FFT unit B's writes (536), two port buses, the register bus
and readout's addresses meet: 1,848 wires, 94% of the tracks. M4 over the
band and the logic regions is the reserve if routing shows that cut as
congested.

Open points
-----------

* The top's own cell area is an estimate from its finished units (see the
  first synthesis record); the outline moves with it until the top is
  synthesized.
* The partition came out at about half its planned size and the top at
  about twice, so the row of partitions is shorter than the strip. The
  spare 117 um at each end of the partition row can take top logic.
