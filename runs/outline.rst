Outline
=======

The outline was solved from two utilization targets and the strip's shape,
then frozen. The partition core holds its own cells, scan flops included,
at 58%. The top's core holds the cells of both levels and the sixteen SRAMs
at 52%, and its height is the partition row, the band and the SRAM row. Both
cores are now fixed numbers in each level's floorplan settings
(``CORE_WIDTH`` and ``CORE_HEIGHT`` in ``flow/rda_port/config.mk`` and
``flow/kaslo_rda/config.mk``). The floorplan scripts no longer solve them
again; they report the utilization that the current netlist gives, and the
floorplan check fails if a core differs from its frozen figures.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - partition core
     - whole sites (0.054 um) and row pairs (0.54 um)
     - 68.796 x 57.240 um
   * - partition die
     - core plus 1.08 um margins
     - 70.956 x 59.400 um = 4,214.8 um2
   * - top strip height
     - 59.40 (partition die) + 12 (band, 11.88 on whole rows) + 84 (SRAM row), up to whole rows
     - 155.520 um
   * - top core width
     - both levels' cells and the SRAMs at 52% over that height, on whole sites
     - 928.476 um
   * - top die
     - strip plus 2.16 um margins
     - 932.796 x 159.840 um = 149,098 um2
   * - top core height
     - strip plus six rows (1.62 um) of the south margin for the lane ports' buffers
     - 157.140 um

The top's core was frozen at the strip's height at first. The lane ports'
buffers were then given rows under the partition row, taken from the die's
south margin, so the die and every macro's place are unchanged and only
``CORE_HEIGHT`` grew (trial T10 in the closure record). Of the six rows, the
two lowest stand clear of the partitions' 1 um halo and hold the buffers.

The locked goals on the die are 4,170 to 4,260 um2 for the partition and
147,600 to 150,600 um2 for the top, so both frozen dies lie inside them.

Utilization of the current netlists
-----------------------------------

From the floorplan stages of the run that introduced the frozen outline
(partition floorplan log, top ``plan.txt``):

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - utilization
   * - partition
     - 2,283.2 um2 with scan flops
     - 57.98% of the 3,937.9 um2 core
   * - top
     - 66,394 cells, 11,759.7 um2 with scan flops; 8 x 2,332.2 um2 of placed partition cells; SRAMs 44,688 um2
     - 52.0% of the 144,397 um2 core

With the port buffer rows, the same top netlist takes 51.5% of the
145,901 um2 core (``plan.txt`` of trial T10).

Partition row
-------------

Eight partitions at a 12 um gap take 651.6 um of the 928.5 um core, so
138.4 um is left at each end of the row for top logic. The SRAM row (four
banks of two facing pairs, 2 x 33.25 + 12 um a pair) takes 628 um, which
leaves 300.5 um for the logic regions: 120.2 um for FFT unit A in the west
and 180.3 um for FFT unit B, the frame controller, readout, bridge and
registers in the east. No channel is wider than 12 um: the partitions' gaps,
the band and the SRAM pin channels are 12 um, and the pairs stand back to
back.

Wiring
------

The top's floorplan counts the horizontal bus wires that cross each vertical
cut against the M6 tracks that the grid leaves (2,232 of 2,430 over 155.52
um). The worst cut lies at the east end of the SRAM row, where all four
banks' read data, FFT unit B's writes, two port buses, the register bus and
readout's addresses meet: 1,848 wires, 83% of the tracks.
