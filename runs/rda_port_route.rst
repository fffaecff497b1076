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
LVT cells. The final stage extracts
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
     - 124 tracks on 103 edges
     - 121 tracks on 102 edges
   * - overflow at the end
     - 0
     - 0
   * - wire length
     - 96,525 um
     - 96,982 um
   * - tightest area
     - 91% at (41, 2) um
     - 92% at (41, 2) um

Usage was 19% on M2, 28% on M3, 36% on M4 and 16% on M5. The tightest area
lies at the south edge between the two lanes' pins. Setup met on the routes
at once, and hold repair resized 34 cells and added 58 buffers. Timing after global route, with
estimated parasitics:

.. list-table::
   :header-rows: 1

   * - scene
     - worst setup slack
     - worst hold slack
   * - func, SS
     - +23.6 ps
     - +29.2 ps
   * - func, FF
     - +215.9 ps
     - +9.8 ps

The gate was seen to stop once: with ``ROUTE_SLACK_LIMIT = -40`` (a demand
of 40 ps in hand) the stage ended before detailed routing with ``worst max
slack at func_slow is 23.6 ps after global route, under the limit of 40 ps``.

Detailed route and extraction
-----------------------------

The router closed in five passes (1,324, 288, 75, 17, 5, then 0 violations)
in 2 s. Its checker found no violation on the final database. The routed
wire is 65,077 um with 151,253 vias.

.. list-table::
   :header-rows: 1

   * - figure
     - clock trees
     - global route
     - final (extracted)
   * - worst setup slack, ``core_clk``, SS
     - +38.0 ps
     - +23.6 ps
     - +35.2 ps
   * - total negative setup slack
     - 0
     - 0
     - 0
   * - worst hold slack, FF
     - +10.2 ps
     - +9.8 ps
     - +9.7 ps
   * - router violations
     -
     -
     - 0
   * - cells (taps and fill aside)
     - 15,675
     - 15,733
     - 15,733
   * - core clock latency at SS
     - 111 to 136 ps
     - 112 to 136 ps
     - 103 to 127 ps

The worst setup paths are still the rotator's product sum (``s2_ri_low[23]``
at +35.2 ps, ``s2_rr_high``), with 10 rotator endpoints and 1 tracker endpoint
within 47 ps of their limit.

.. image:: ../doc/images/rda_port_routed.png
   :alt: the routed partition, lane pins on the south edge

Wall times on 6 threads: clock trees 15 s, routing 15 s, final stage with the
GDS 9 s.

Not checked here: the kit has no antenna rules, so ``check_antennas`` finds
nothing and no antenna repair was run. The stage keeps the check, and stops
on a violation if rules are added.
