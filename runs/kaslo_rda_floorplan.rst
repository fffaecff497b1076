Top floorplan
=============

The top's floorplan is made by ``make floorplan-kaslo_rda``. A planning
script reads the partition's abstract and placed DEF, the SRAM's LEF and the
top's synthesized netlist, and writes the plan that the floorplan script
applies: outline, partition row, SRAM row, regions, pins, blockages and the
clock trunk's buffer sites. The grid follows.

Outline
-------

The height is the partition row, the band and the SRAM row. The band is cut
to whole rows (11.88 um), so that the SRAMs stand on the row grid and the
partitions, band and SRAMs stack without a gap. The width then follows from
the plan's 52%: cells of both levels and the SRAMs over the top's core.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - top's own cells, scan flops counted
     - 64,571 cells, 11,364 um2
   * - partition cells, placed
     - 2,169 um2 each
   * - SRAMs
     - 16 x 33.25 x 84 um = 44,688 um2
   * - core
     - 914.004 x 154.440 um = 141,159 um2, aspect 5.92
   * - die
     - 918.324 x 158.760 um = 145,793 um2
   * - utilization at the floorplan / after placement
     - 52.0% / 52.8%

Channels
--------

.. list-table::
   :header-rows: 1

   * - channel
     - width
   * - between partitions
     - 12.00 um
   * - band, partitions to SRAMs
     - 11.88 um
   * - SRAM pin channel (rows 9.9 um, after the 1 um halos)
     - 12.00 um
   * - SRAM pairs, back to back
     - 0
   * - SRAM row to the core's top edge
     - 0.24 um, under a row's height, so it has no row

The partition row (623.6 um) is shorter than the SRAM row (628 um) and the
strip, so each end of it has 145 um of open core under the logic regions.
Those are open areas, not channels, and they stay nearly empty.

Regions and pins
----------------

FFT unit A takes the west end of the SRAM row above the band's lower half,
FFT unit B, the frame controller, readout, registers, bridge and the east
register bus stage the east end. In the band, each port's input registers
stand in the lower half over its partition's partial pins, and each bank
takes the upper half under its SRAMs and its two pin channels. Synthesis
names only registers, so each unnamed gate joins the region that all of its
outputs reach. Lane pins stand under their partition's lane pins, the core
clock and reset at the middle of the north edge, the stream, strobes and
AHB-Lite above the east region, and each scan port above the end of its
chain. Thirty-one buffer sites of the clock trunk (a root and four levels,
leaves 57 um apart) are kept free in the middle of the band.

Grid
----

M1 and M2 rails, M5 straps every 2.976 um, M6 straps every 8.64 um along
the strip and M7 straps every 10.8 um, which are the supply pins. The
partitions' M5 pins and M5 straps over the SRAMs join M6.

An estimate after placement feeds the grid over its M7 straps, with each
SRAM at 3 mW, each partition at 10 mW and the top's cells at the timer's
default activity (234 mW in all):

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - M6 pitch
     - worst drop
   * - 5.952 um
     - 8.64 um
     - 4.78%
   * - 5.952 um
     - 4.32 um
     - 3.89%
   * - 2.976 um
     - 8.64 um
     - 2.00% (2.51% after the last placement)
   * - 2.976 um
     - 4.32 um
     - 1.56%

The drop gathers on the rails of the bank logic in the band and the pin
channels, so doubling M5 did most. The denser M6 is held back because M6
carries the strip's buses.

Wires along the strip
---------------------

The plan counts the buses that cross each vertical cut against the M6
tracks that the grid leaves: each port's partials to every bank, each FFT
unit's writes and reads, readout's reads and addresses and the register bus.
The worst cut, at the east end of the SRAM row, has 1,810 wires on 2,226
tracks (81%). After placement the count of placed nets across each cut is
higher, 2,587 at x = 702 um (115% of the M6 tracks, 104% with M4 in the
band). Most of it is wiring inside bank 3 between its two pin channels,
which the bus count leaves out.

Not checked
-----------

Routing congestion, the drop under the workload's activity, and the clock
trunk itself, which the clock tree stage builds on the reserved sites.
