Partition routing
=================

The partition was routed by ``make route-rda_port`` from the clock tree
database, and finished by ``make final-rda_port``. Signal and clock nets use
M2 to M5, clocks from M4 up, with a capacity reduction of 0.25 on every layer
at global route. After the first global route, design and timing are repaired
on the routes' parasitics at both corners and the design is routed again.

Detailed routing starts only when global routing ends without overflow
(``global_route`` stops on one) and every scene's worst setup and hold slack
is above -10 ps. Fill and decap cells go in before detailed routing, so that
the router keeps its wires clear of the decaps' M1 shapes. Gaps take fill of
their neighbours' threshold flavour, since the placer refuses RVT fill next to
LVT cells (``DPL-0050 No fillers found for LVTN``). The final stage extracts
parasitics with the platform's rules, writes the database, DEF and netlist,
and merges the GDS with KLayout on the platform's layer map.

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - after repair
   * - overflow of the first pass
     - 136 tracks on 109 edges
     - 124 tracks on 100 edges
   * - overflow at the end
     - 0
     - 0
   * - wire length
     - 96,081 um
     - 96,827 um
   * - tightest area
     - 90% at (41, 2) um
     - 91% at (41, 2) um

Usage was 19% on M2, 28% on M3, 36% on M4 and 15% on M5. The tightest area
lies at the south edge between the two lanes' pins. Repair on the routes
resized 236 cells and added 68 hold buffers. Timing after global route, with
estimated parasitics:

.. list-table::
   :header-rows: 1

   * - scene
     - worst setup slack
     - worst hold slack
   * - func, SS
     - +12.4 ps
     - +25.5 ps
   * - func, FF
     - +204.4 ps
     - +11.7 ps

Detailed route and extraction
-----------------------------

The router closed in five passes (1,346, 230, 64, 14, 5, then 0 violations)
in 2 s. Its checker found no violation on the final database. The routed
wire is 64,976 um with 151,143 vias.

.. list-table::
   :header-rows: 1

   * - figure
     - clock trees
     - global route
     - final (extracted)
   * - worst setup slack, ``core_clk``, SS
     - +31.2 ps
     - +12.4 ps
     - +18.5 ps
   * - total negative setup slack
     - 0
     - 0
     - 0
   * - worst hold slack, FF
     - +10.5 ps
     - +11.7 ps
     - +5.5 ps
   * - router violations
     -
     -
     - 0
   * - cells (taps and fill aside)
     - 15,662
     - 15,730
     - 15,730
   * - core clock latency at SS
     - 128 to 155 ps
     - 127 to 156 ps
     - 119 to 151 ps

The worst setup paths are still the rotator's product sum (``s3_im[32]`` at
+18.5 ps, ``s2_rr_low``) and the tracker's loop integrator (+19.6 ps), with 37
rotator, 4 tracker and 2 NCO endpoints within 47 ps of their limit. The routed partition is shown in ``doc/images/rda_port_routed.png``.

Wall times on 6 threads: clock trees 19 s, routing 14 s, final stage with the
GDS 9 s.

Not checked here: the kit has no antenna rules, so ``check_antennas`` finds
nothing and no antenna repair was run. The stage keeps the check, and stops
on a violation if rules are added.
