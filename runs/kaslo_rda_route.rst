Top routing
===========

The top is routed by ``make final-kaslo_rda`` from its clock-tree database:
global route, fill and decap, detailed route, repair on the routed layout,
then extraction, reports and the GDS. The partition stands in as its
hand-off views (``make handoff-rda_port``): the abstract, and one Liberty
view a corner written from its extracted routed layout in a session of its
own. Figures are at SS with the 5% derates unless marked FF.

Routing the buses
-----------------

Placement estimates nets that span more than 100 um of the strip on M6 and
M7, whose resistance is about half that of M2 to M5. The first route held
those nets to M6 and M7 as well. The placement's layer setting had passed to
every repeater that repair put on them, so in effect most of the top's
signal wiring in the band was held to two layers. Global routing closed
(47 tracks of overflow, no capacity reduction on M6 and M7), but detailed
routing did not::

    [INFO DRT-0199]   Number of violations = 277527.
    Violations left: 83173 Short on M6, 41840 Cut Spacing on V6, 38157 Short on M7, ...
    [WARNING DRT-9910] 277527 violations are left after 2 rounds; this layout does not close.

The shorts lay between signal nets, 76,631 of them at y = 60 to 80 um (the
band and the foot of the SRAM row). Three global routes of the same tree
database were then compared, each with every net free to use every layer:

.. list-table::
   :header-rows: 1

   * - layer setting
     - reduction on M6, M7
     - tracks over 115% of what detailed routing can fill
     - worst setup slack on the routes
     - detailed route
   * - long nets on M6, M7 alone
     - 0
     - 20,221
     - -685.3 ps
     - 277,527 violations
   * - every net on every layer
     - 0.15
     - 7,530
     - -903.2 ps
     - 0 violations in 245 s
   * - every net on every layer
     - 0
     - 19,971
     - -755.4 ps
     - not run

The flow now drops the placement's layer setting before global routing and
keeps a reduction of 0.15 on M6 and M7 (0.25 below).

A layer setting on the trunk's nets was tried too. It passed to every net of
the trees below the taps, and the global route overflowed by 29,663 tracks,
15,629 of them on M6. It was taken out.

Repair after global routing or after detailed routing
-----------------------------------------------------

Repair on the global routes' parasitics, as the partition does it, was
compared with repair on the routed layout, from the same global route:

.. list-table::
   :header-rows: 1

   * - repair
     - worst setup
     - worst hold
     - congestion or DRC afterwards
   * - design, setup and hold on global-route parasitics, then routed again
     - -501.5 ps
     - -34.2 ps
     - 17,827 tracks over 115%
   * - detailed route, then three rounds of routed repair
     - -469.0 ps
     - +0.9 ps
     - 47 violations, 435 pins at or over a limit

Repair on global routes added 6,246 buffers and 3,367 hold buffers into the
band and crowded it beyond what detailed routing can fill, so the flow
repairs the routed layout instead (``GLOBAL_ROUTE_REPAIR = 0``,
``ECO_ROUNDS``). Each round extracts, repairs, routes the changes and keeps
the round only if it gains. Three rounds took 3 minutes.

Placement regions for the strip stages
--------------------------------------

The register stages that carry signals along the strip (``strip_``) and the
register bus's stages belong to no region, and placement left some of them
far from the middle (``strip_table_range`` 802 um from FFT unit A,
``u_cfg_west`` 561 um from partition 0). A region of 80 um in the band at the
SRAM row's middle for the strip stages overflowed the global route by up to
296% beside it, from the 608 read-data bits gathered there. Without the read
data, and with the register bus's west and east stages over partitions 1 and
5, the route overflowed by 29,663 tracks (with the trunk's layer setting
above) and its worst setup slack was -1,191.8 ps once the setting was
dropped, against -903.2 ps without the regions. The regions were taken out.
