Bank count
==========

The plan sets ``NUM_BANKS`` to whichever of 2, 4 and 8 comes nearest 211,000
placed cells for the whole block. We synthesized the top at each bank count on
the same RTL (commit of the single read register in each bank), with the
partitions as boxes, and ran the top floorplan's wire count for each.

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - top cells (synthesis)
     - top registers
     - block cells (with 8 x 12,375)
     - placed estimate
     - worst M6 cut
   * - 2
     - 51,311
     - 13,483
     - 150,300
     - 168,000
     - 1,044 of 2,226 (47%)
   * - 4
     - 65,432
     - 17,960
     - 164,400
     - 184,000
     - 1,810 of 2,226 (81%)
   * - 8
     - 91,412
     - 26,628
     - 190,400
     - 213,000
     - 3,418 of 2,226 (154%)

The placed estimate adds 12% to the synthesized count: the partition grew by
4.5% from synthesis to placement (12,375 to 12,929 cells), and we allow as
much again for the clock trees and hold repair, which have not been run.

By count alone eight banks come nearest 211,000. At eight banks, however, each
FFT unit reads and writes four banks over buses of its own, and the cut at the
inner edge of each FFT region carries 3,418 wires against 2,226 usable M6
tracks, so the floorplan script rejects it. Eight banks would need the FFT
and readout buses shared between banks, which is an architecture change. We
keep four banks, the planned value, which fits with 19% of the tracks to
spare, and the block stays about 27,000 cells under the planned size. The
partition came out at half the plan's 24,000 cells and the top at more than
three times its 19,000, so the plan's sizes have been corrected to the
measured ones rather than the design padded or cut.

Not checked: the placed estimate at two and eight banks rests on the
partition's growth, not on a placed top at those counts.
