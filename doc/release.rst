Release 1.1
===========

Kaslo-RDA 1.1 follows the redesign of the top's wires, repeaters, register
stages and reset (closure record, "Redesign" sections). The partition is
signed off. The top is not: its sign-off ends SIGNOFF OPEN with 27 checks
passed and two open, setup at SS on eight endpoints (-40.7 ps) and one pin
over the slew limit, each in ``signoff/pending`` with its cause.

Build
-----

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``7c30969`` with an empty build folder on 8 cores. Its top sign-off failed
the clocks check: the ECO stage's new move of late port registers up their
clock tree had left one clock pin at 63.0 ps of slew at TT against 60 ps.
That move was taken back (commit ``54df8fc``, which changes only the ECO
script), and ``make signoff SIGNOFF_ARGS=--record`` ran again from a
checkout of ``54df8fc`` in the same build folder. Every stage hashes the
content of its inputs, so the stages before the ECO were found unchanged
and kept, and the ECO, the top's GDS and every later step ran again. The
figures below come from that second run; the RTL, the synthesis and the
layout up to detailed routing are those of the clean build.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - step
     - result
     - note
   * - ``handoff-rda_port``
     - passed
     - the partition routed, its abstract, one Liberty view a corner, GDS,
       netlist and SPEF (built in the clean run)
   * - ``final-kaslo_rda``
     - passed
     - the top routed to GDS, 0 detailed-routing violations after the ECO
   * - ``signoff-rda_port``
     - passed
     - SIGNOFF PASS, 27 checks passed (record not compared under
       ``--record``)
   * - ``signoff-kaslo_rda``
     - failed
     - SIGNOFF OPEN, 27 checks passed, slack and electrical open
   * - ``reports-rda_port``
     - passed
     - clock, Gray and SLVT reports
   * - ``reports-kaslo_rda``
     - failed
     - core clock insertion, block skew and SRAM window, and flat setup at
       SS (-7.3 ps on 3 endpoints); Gray, SLVT, utilization and flat
       timing at TT and FF pass
   * - ``scan-shift-*``, ``reset-x-*``
     - passed
     - every chain flushed, no control output unknown after reset, both
       levels
   * - ``check-cuts-kaslo_rda``
     - failed
     - 140% of the usable M6 tracks over the SRAM row at x = 555 um, 125%
       over the partitions and 205% in the band, against 70%
   * - ``equiv-final-*``
     - passed
     - final netlists against the RTL, both levels
   * - ``sustained-final``
     - passed
     - BENCH PASS, ``fft_cycles`` 27,158, ``overflows`` 0
   * - ``handoff-kaslo_rda``, ``check-handoff-sdc``
     - passed
     - the top's views, and both modes' constraints stand alone

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - whole run (``make signoff``)
     - release run (``signoff run --release``)
   * - ``rda_port``
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 28 checks passed
   * - ``kaslo_rda``
     - SIGNOFF OPEN, 27 checks passed, slack and electrical open
     - SIGNOFF FAIL, 28 checks passed, slack and electrical failed, since
       the release bars allow no open item

Figures
-------

* Setup at SS on the core clock: -40.7 ps on 8 of 43,151 endpoints,
  229.2 ps in all (release 1.0: -598.3 ps on 5,411; c13806a: -405.6 ps on
  5,161). Setup at TT and FF, hold at every corner (+11.7 ps) and shift
  mode pass.
* Slew: one pin over the 320 ps limit at SS, 331.9 ps (c13806a: 47 pins).
* The top's clocks check passes (port-register skew, clock slew).
* Core clock at SS (``make clock-report-kaslo_rda``): insertion 752.3 ps
  against 595 ps, block skew 115.0 ps against 100 ps, each partition 4.3 ps,
  SRAM clock pins 38.4 to 115.8 ps ahead against 60 to 80 ps; lane
  clocks 139.3 ps of insertion at most and 3.4 ps of skew.
* Flat timing of both final netlists: setup -7.3 ps at SS on 3 endpoints
  (the same class as the top alone); TT, FF, shift mode and hold pass.
* SLVT: 3.4% of the partition's cells, 17.8% of the top's.
* Synthesis: 67,323 cells at the top, 14,527 a partition; cell area
  14,978 um2 at the top; power 168.4 mW (typical corner, SRAMs at 3 mW).
* The sustained run on both levels' final netlists, the scan shift, the
  four-state reset runs and the final equivalence of both levels: see the
  step table.

Open items
----------

Each of the layout's items stands in ``signoff/pending``. The last three are
faults of the release's RTL, mended in the RTL from commit ``f048449`` on
(run record "Frame controller and bridge mends").

* Setup at SS: the eight failing endpoints are FFT unit A's exponent-table
  registers (``tab_exp``, ``tab_shift``), fed from ``strip_table_range``,
  the one strip stage that still serves both ends of the strip (readout at
  the east end to both FFT units). A copy of that stage for each unit, as
  the banks and ports got, is the next fix; it was not built.
* Slew at SS: the input of the scan enable's repeater over partition 7
  (``scan_enable_u_port7/A``, 331.9 ps), at the end of the enable's spine
  along the band.
* The core clock: insertion 752.3 ps against 595 ps, block skew 115.0 ps
  against 100 ps, and SRAM clock pins outside their 60 to 80 ps window.
  The trunk derived level by level and the split FFT clock gates are not
  built.
* Flat timing: -7.3 ps at SS on the same FFT table registers.
* The cut check fails: the worst cut takes 140% of the usable M6 tracks
  over the SRAM row, inside bank 2, mostly that bank's own wiring between
  its pin channels. The far pair's read-word select in its own channel and
  the narrower FFT access are not built.
* ``hresetn`` alone from a random start can hang the AHB bridge's first
  transfer (design review, row 19). Integration must assert ``core_rst_n``
  with ``hresetn`` at power-up.
* An abort taken while readout's last beat waits gives
  ``strobe_frame_done`` and then a clearing pass.
* An address phase presented inside ``hresetn`` holds ``ahb_hreadyout`` low
  for two cycles.

Hand-off
--------

``make handoff`` writes the same views as for release 1.0 (below) from
this build's final databases. Release 1.0 stays buildable from commit
``14d7564``. The integration notes as committed at ``be984f0`` describe
this release's database, its power-up rule among them. Later integration
notes describe later builds.

Release 1.0
===========

Kaslo-RDA 1.0 is the first release of the range-Doppler accumulator to the
processor's integration: the RTL at its freeze, both levels routed to GDS in
ASAP7, and the hand-off views of both levels. The partition is signed off.
The top is not: it is released with the open items below, each with its best
figure and cause.

Build
-----

The figures come from one ``make signoff`` from a clean checkout of commit
``14d7564``, with an empty build folder, 8 cores, in about 110 minutes.
Every step ran, and its closing line counted two failures:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - step
     - result
     - note
   * - ``handoff-rda_port``
     - passed
     - the partition routed, its abstract, one Liberty view a corner, GDS,
       netlist and SPEF
   * - ``final-kaslo_rda``
     - passed
     - the top routed to GDS, no DRC marker
   * - ``signoff-rda_port``
     - passed
     - SIGNOFF PASS, 28 checks
   * - ``signoff-kaslo_rda``
     - failed
     - SIGNOFF FAIL, 26 checks passed. Slack and electrical open. Clocks
       failed only because its pending row had nothing under it any more,
       and record because the recorded figures were the older layout's
   * - ``reports-rda_port``
     - passed
     - clock, Gray and SLVT reports
   * - ``reports-kaslo_rda``
     - failed
     - core clock insertion, block skew and SRAM window, and flat setup in
       ``func`` at SS and TT; Gray, SLVT and utilization pass
   * - ``scan-shift-*``, ``reset-x-*``
     - passed
     - every chain flushed, no control output unknown after reset, both
       levels
   * - ``equiv-final-*``
     - passed
     - final netlists against the RTL, both levels
   * - ``sustained-final``
     - passed
     - BENCH PASS, ``fft_cycles`` 27,158, ``overflows`` 0
   * - ``handoff-kaslo_rda``, ``check-handoff-sdc``
     - passed
     - the top's views, and both modes' constraints stand alone

Verdicts
--------

With the pending list brought to this layout's misses (commit
``f4fd3d0``, which changes only ``signoff/pending``), the sign-off command
was run again on the same databases at each level:

.. list-table::
   :header-rows: 1

   * - level
     - whole run
     - release run
   * - ``rda_port``
     - SIGNOFF PASS, 28 checks (in ``make signoff``)
     - SIGNOFF PASS, 28 checks
   * - ``kaslo_rda``
     - SIGNOFF OPEN, 27 checks passed, slack and electrical open (with
       ``--record``)
     - SIGNOFF FAIL, 28 checks passed, slack and electrical failed, since
       the release bars allow no open item

Open items
----------

Each of the layout's items stands in ``signoff/pending``, and the README
lists its figure. The last three are faults of the release's RTL, which
release 1.1 still has. They are mended in the RTL from commit ``f048449`` on
(run record "Frame controller and bridge mends").

* Setup at SS in ``func``: -598.3 ps on 5,411 of 42,613 endpoints, and
  -105.3 ps at TT. The long port and readout buses along the strip are
  carried by weak repeaters once routed, in a band whose horizontal tracks
  are nearly all taken. The best layout so far read -478.2 ps (the flow of
  8b19eab). Seven trials are recorded in ``runs/kaslo_rda_closure.rst``.
* Slew at SS: 642 pins over the 320 ps limit, worst 913 ps, on small
  inverters of the scan-enable tree at the worst pins.
* A buffer at 148 lane ports, which feed a partition pin directly. Top
  buffers in the partition gaps overflowed the global route.
* The core clock: 824.6 ps of insertion against 595 ps, 191.5 ps of block
  skew against 100 ps, and the SRAM clock pins 2.2 to 88.2 ps ahead of
  their registers against 60 to 80 ps. A trunk on wide wires came later
  still, since the bus layers in the band are full.
* ``hresetn`` alone from a random start can hang the AHB bridge's first
  transfer (design review, row 19). Integration must assert ``core_rst_n``
  with ``hresetn`` at power-up.
* An abort taken while readout's last beat waits gives
  ``strobe_frame_done`` and then a clearing pass.
* An address phase presented inside ``hresetn`` holds ``ahb_hreadyout`` low
  for two cycles.

Hand-off
--------

``make handoff`` writes, from the final databases:

* the top: GDS, abstract LEF, Liberty at the slow, typical and fast corners
  (each written in a session of its own), the final netlist, SPEF under each
  corner's name and the SDC of both modes;
* the partition: abstract LEF, Liberty at each corner, GDS, netlist and
  SPEF.

The kit's extraction rules hold one RC corner, so the top's three SPEF files
are one extraction. Figures on paths into or out of the SRAMs rest on the
SRAM model's typical-only views and are estimates. The integration
notes as committed at ``936dc60`` give this release's pins, clocks,
constraints, resets, supplies and scan chains.

After release 1.0
-----------------

The flow has moved on since: the build of commit ``c13806a`` gives the top
SIGNOFF OPEN with 27 checks passed (setup -405.6 ps at SS, 47 pins over the
slew limit, every port buffered, core clock block skew met). It is recorded
in the closure record and the README, and has not been released; no release
run was made on it.
