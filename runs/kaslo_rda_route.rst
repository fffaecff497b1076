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

Routed top and its sign-off
---------------------------

``make final-kaslo_rda`` at commit 0e185fd, with the rip-up of marked nets
added to the repair stage, gave a routed top with no DRC marker and GDS.
Eight rounds of routed repair went from -903.2 ps on the global routes to
-483.2 ps (three rounds had reached -469.0 ps); the last routes left 89 nets
with shorts on M6 and M7, which extraction refuses, and these were ripped up
and routed clean. The whole sign-off (``signoff run signoff/kaslo_rda.toml``,
patience 3, about 45 minutes) then read::

    SIGNOFF FAIL kaslo_rda (not signed off): 23 passed; failed: structure, crossings, slack, clocks, electrical, record; open: size
    figures: synth_cells=65957 die_area_um2=1.491e+05 cell_area_um2=13782 wire_length_um=2.4993e+06 power_mw=168.29
             setup_slack_ns=-0.47727 hold_slack_ns=-0.002623 timed_endpoints=85450

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func, SS
     - -477.3 ps, 4,710 of 42,603 endpoints; worst a port bus into bank 0's
       holding register (``g_port_bus[6]...west_i[15]`` to
       ``g_bank[0]...g_hold[6].i_q[15]``)
   * - setup, func, TT
     - -89.3 ps, 26 endpoints
   * - hold, FF
     - -2.6 ps on two scan inputs into partition 5
   * - setup, shift, SS
     - -41.1 ps, ``core_rst_n`` into the partitions
   * - slew
     - 1,253 pins over at SS, worst 1.0 ns on a repeater in the band
   * - port buffers
     - 304 ports meet logic without a buffer
   * - port skew
     - 47.1 ps against 47.06 ps on one FFT unit A register
   * - structure
     - ``ahb_htrans[0]`` is read by nothing
   * - crossings
     - ``core_rst_n`` reaches the partitions' pins, which are no flip-flops
   * - routing, LVS opens, DRC, IR drop, power grid, equivalence, bench,
       gatesim, coverage, mutants
     - passed
   * - record
     - no row in ``runs/signoff.csv`` (the run was not made with ``--record``)

The project's own scripts on the final top (``make -k`` of each target):

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``equiv-final-rda_port``, ``equiv-final-kaslo_rda``
     - equivalent, 5 s and 16 s
   * - ``scan-shift-*``, ``reset-x-*``
     - pass at both levels, final netlists
   * - ``sustained-final``
     - BENCH PASS on both final netlists, ``fft_cycles`` 27,158, 0 overflows
   * - ``vt-share-kaslo_rda``, ``utilization-kaslo_rda``
     - pass
   * - ``clock-report-kaslo_rda``
     - fail: insertion 733.0 ps (595), block skew 147.5 ps (100), SRAM clock
       pins 19.9 to 97.8 ps ahead (60 to 80)
   * - ``flat-timing``
     - fail: setup -604.1 ps at SS at a partition's Gray pointer
       synchronizer, hold -489.3 ps on readout's abort flag
   * - ``reports-rda_port``
     - pass

The flat setup and hold figures are far from the sign-off's own at the top
(-477.3 ps and -2.6 ps), and the worst flat setup ends at a synchronizer
that the partition's crossing bound covers, so the flat script's reading of
the partitions' exceptions is suspect and is not yet checked.

Next
----

* Port buses into the far banks: the repeaters that placement sized for M6
  and M7 run on lower layers; a repeater plan for the bus layers that the
  detailed router can carry, or a second transport stage for ports four or
  more banks away.
* The top's registers are clocked 80 to 230 ps after the partitions' pins
  and the SRAMs, which costs the paths between them; the tap trees take
  about 215 ps below the trunk.
* Slew on the band's repeaters, port buffers, the ``[[allow]]`` entry for
  ``ahb_htrans[0]``, and the partitions' reset pins at the crossing check.
* A whole run with ``--record``.
