Wiring across the strip's cuts
==============================

The floorplan's own count took only the planned buses at each vertical cut.
At x = 702 um inside bank 3 it gave 1,810 wires, while the placed top had
2,587 nets across that line, because each bank's own wiring between its two
pin channels was left out. ``make check-cuts-kaslo_rda`` now counts every
signal net of the placed top whose pins lie on both sides of a cut, whatever
its length, every ``CUT_STEP`` um and at both edges of every macro.

How it counts
-------------

- Regions by height: the partition row (M6 only, since the partitions own
  M1 to M5), the band (M6, M4 and M2) and the SRAM row (M6 only, since the
  SRAMs own M1 to M4).
- Usable tracks are the layer's tracks over the region's height less those
  under the M6 straps (ten tracks every 8.64 um) and one M2 track a row for
  the rail.
- A net whose pins lie in more than one region is charged to every region,
  because the router may cross the cut in any of them. This errs towards
  failing.
- The ceiling is 70% of the usable tracks, which leaves about 10% for the
  M6 to M7 via landings and the clock trunk and about 20% for the detailed
  router's detours.
- The script exits 1 above the ceiling and 2 when a file, section or setting
  cannot be read.

Before the redesign
-------------------

Placed top of the clean build of c13806a (the recorded build), run by hand
with the script on its ``place/placed.def``. Exit 1, 267 cut regions over
the ceiling at 134 cuts.

.. list-table::
   :header-rows: 1

   * - region
     - worst cut
     - nets
     - tracks
     - share
     - nets by unit
   * - partition row
     - x = 717.1 um
     - 1,124
     - 883
     - 127%
     - 848 between top cells, 202 into bank 3
   * - band
     - x = 721.3 um
     - 1,465
     - 707
     - 207%
     - 1,230 between top cells, 142 into bank 3, 34 from port 7's bus stage
   * - SRAM row
     - x = 712.2 um
     - 1,815
     - 1,226
     - 148%
     - 938 between top cells, 818 into bank 3

The band's figure is the rule's worst case: most of the nets charged to it
cross the cut over the SRAM row or the partitions. Every region is over the
ceiling from x = 155 um to about 800 um, the span of the port buses and the
banks. The check was also seen to stop with exit 2 when the SRAM's LEF was
left off its command line.

The after table waits for a build of the redesigned top, which has not been
run.

After the register stages
-------------------------

The same check on the placed top of the release 1.1 build (54df8fc, the
placement of trial T20), in the step ``check-cuts-kaslo_rda`` of ``make
signoff``:

.. list-table::
   :header-rows: 1

   * - region
     - c13806a
     - release 1.1
   * - partition row
     - 127%
     - 125% at x = 389 um (1,102 nets on 883 tracks)
   * - band
     - 207%
     - 205% at x = 389 um (1,447 nets on 707 tracks)
   * - SRAM row
     - 148% at x = 712 um
     - 140% at x = 555 um (1,720 nets on 1,226 tracks)

The worst SRAM-row cut moved from bank 3 to bank 2, where 968 of the 1,720
crossing nets are bank 2's own wiring between its two pin channels, and 597
are top cells' nets such as the port buses. Readout's return now takes 38
wires a bank. The check still fails.

