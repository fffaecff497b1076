Kaslo-RDA integration notes
===========================

Kaslo-RDA is delivered as one hard block, ``kaslo_rda``, which contains eight
copies of the hardened partition ``rda_port``. The processor's top-level owner
receives the views listed below and places the block between the SerDes PHY
column (south) and the radar DSP cluster (north). Ports, registers and
behaviour are specified in the interface note; this page covers what the
integrator needs beyond it.

Hand-off views
--------------

The views below are the hand-off set. They are built from a clean checkout
into ``build/handoff/`` and never committed. Today the flow stops at
placement, so only the partition's abstract (LEF and one Liberty view per
corner, written from the placed partition) and the constraints exist; GDS,
netlists and SPEF follow routing.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - GDS
     - ``kaslo_rda.gds``
     - partitions and SRAM abstracts merged
   * - LEF
     - ``kaslo_rda.lef``
     - abstract, supply pins on M7
   * - Liberty
     - ``kaslo_rda_ss.lib``, ``kaslo_rda_ff.lib``, ``kaslo_rda_tt.lib``
     - one session per corner, written from an SDC without driving cells
   * - netlist
     - ``kaslo_rda.v``, ``rda_port.v``
     - final, with scan
   * - SPEF
     - ``kaslo_rda_CORNER.spef``, ``rda_port_CORNER.spef``
     - extracted from the final layouts
   * - SDC
     - ``kaslo_rda.func.sdc``, ``kaslo_rda.shift.sdc``
     - the block's own constraints by mode
   * - partition abstract
     - ``rda_port.lef``, ``rda_port_CORNER.lib``
     - for flat analysis and for reuse

Clocks and resets
-----------------

All clocks are asynchronous to each other, and every crossing inside the block
is bounded by its own constraints. The integrator must not add clock groups
between them.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - pin side
   * - ``core_clk``
     - 941 ps
     - chip PLL
     - north, centre
   * - ``phyN_rxa_clk``, ``phyN_rxb_clk``
     - 3.2 ns
     - CDR of each PHY lane
     - south, beside the lane's data
   * - ``hclk``
     - 2.5 ns
     - fabric
     - north, east

Every clock must run while its reset is asserted, for at least the minimum
length in the interface note. The PHY asserts a lane's reset while its CDR is
unlocked. Partitions may leave the core reset one or two cycles apart, and
nothing in the design depends on them leaving together.

Port timing
-----------

The block's budgets, as its SDC states them:

.. list-table::
   :header-rows: 1

   * - interface
     - budget inside the block
     - reference
   * - PHY lanes
     - input 1.12 ns max, 0 min
     - the lane clock at the pin (abutted PHY)
   * - AXI4-Stream, strobes
     - 376 ps in and out
     - mean clock arrival at the block's registers
   * - AHB-Lite
     - 1.38 ns in and out
     - mean clock arrival at the block's registers

Every input is assumed to be driven by ``BUFx2_ASAP7_75t_R`` and every output
to see 4 fF.

Test
----

Scan is full, with one chain per clock domain. ``scan_mode`` and ``scan_en``
are 1 in shift, at 100 MHz on every clock. Chains are listed in the interface
note. Resets are held inactive by ``scan_mode``, and clock gates are opened by
their test enable.

Power
-----

The block takes one supply (``VDD``) and ground (``VSS``), with pins on M7
straps at the top. Static IR drop inside the block is held to 2% at the top
and 1% in each partition, with 3 mW for each SRAM macro. The SRAMs are the
kit's ``fakeram7_256x256`` abstracts, so their timing and power are estimates.
