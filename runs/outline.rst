Partition outline
=================

The outline follows from two utilization targets and the strip's shape. The
partition core holds its own cells, scan flops included, at 58%. The top's
core holds the cells of both levels and the sixteen SRAMs at 52%, in a strip
of about 6:1 whose height is the partition row, the band and the SRAM row.
The partition's floorplan script solves this at every run from the
synthesized netlist and the top's own cell area (``TOP_CELL_AREA``), so the
numbers below are those of the current RTL.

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
   * - top's own cells
     - top synthesis, with scan flops
     - 12,880 um2
   * - top core area
     - (8 x 2,125.4 + 12,880 + 16 x 33.25 x 84) / 0.52
     - 143,410 um2
   * - top core height
     - sqrt(143,410 / 6)
     - 154.6 um
   * - partition height
     - 154.6 - 12 (band) - 84 (SRAM row), less 2 x 1.08 um margins, down to whole row pairs
     - core 56.16 um, die 58.32 um
   * - partition width
     - 3,664 / 56.16, up to whole sites, plus margins
     - core 65.29 um, die 67.45 um
   * - partition utilization
     - 2,125.4 / (65.29 x 56.16)
     - 57.97%
   * - top core
     - 58.32 + 12 + 84 high, on whole rows; width from 52% (the top's own plan)
     - 932.6 x 154.4 um, 6.04:1
   * - top utilization
     - cells of both levels and SRAMs over the top core
     - 52.0%

An earlier estimate of the top's area from its finished units (9,000 um2)
gave a partition of 72.9 x 54.0 um; the synthesized top replaced it.

Partition row
-------------

Eight partitions at a 12 um gap take 624 um of the 933 um core, so 155 um is
left at each end of the row for top logic. The SRAM row (four banks of two
facing pairs, 2 x 33.25 + 12 um a pair) takes 628 um, which leaves 305 um
for the logic regions: 122 um for FFT unit A in the west and 183 um for FFT
unit B, the frame controller, readout, bridge and registers in the east. No
channel is wider than 12 um: the partitions' gaps, the band and the SRAM pin
channels are 12 um, and the pairs stand back to back.

Wiring
------

The top's floorplan counts the horizontal bus wires that cross each vertical
cut against the M6 tracks that the grid leaves (2,226 of 2,413 over 154.4
um). The worst cut lies at the east end of the SRAM row, where all four
banks' read data, FFT unit B's writes, two port buses, the register bus and
readout's addresses meet: 1,810 wires, 81% of the tracks.

Open points
-----------

* The partition came out at about half its planned size and the top at
  about four times, so the row of partitions is shorter than the strip. The
  spare 155 um at each end of the partition row can take top logic.
* The outline moves with the RTL until it is frozen; ``TOP_CELL_AREA`` must
  follow the top's synthesis, which the top's floorplan check enforces
  within 15%.
