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

Each stands in ``signoff/pending``, and the README lists its figure.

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
  transfer (design review row 19). Integration must assert ``core_rst_n``
  with ``hresetn`` at power-up.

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
SRAM model's typical-only views and are estimates. ``doc/integration.rst``
gives the pins, clocks, constraints, resets, supplies and scan chains.

After release 1.0
-----------------

The flow has moved on since: the build of commit ``c13806a`` gives the top
SIGNOFF OPEN with 27 checks passed (setup -405.6 ps at SS, 47 pins over the
slew limit, every port buffered, core clock block skew met). It is recorded
in the closure record and the README, and has not been released; no release
run was made on it.
