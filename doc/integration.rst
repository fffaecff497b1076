Kaslo-RDA integration notes
===========================

Kaslo-RDA is one hard block, ``kaslo_rda``, that sits in the processor between
the SerDes PHY column to its south and the radar DSP cluster to its north. It
holds eight copies of the hardened partition ``rda_port`` along its south
edge and sixteen SRAM macros along its north edge. The die is 932.796 x
159.840 um, routed on M1 to M7. Behaviour at the ports and registers is
specified in the interface note, and these notes add what the processor's
top-level owner needs to place, connect and time the block.

**The block is not signed off.** Both levels give SIGNOFF PASS, but two of
the project's own targets are missed. They are listed under Open items.
Figures here are from the build of commit ``b7895ac``, made by ``make
signoff`` from an empty build folder: the top's final database
(``final.def`` sha256 ``ea22009d03d0``) and the partition's hand-off views
beside it (``rda_port_slow.lib`` sha256 ``f214463c060b``). The top's views
were written from it by ``make handoff`` in the same build. Release 1.1 is
an older database, with its own figures and reset rules, and its release
notes give them.

Hand-off views
--------------

``make handoff`` writes the views from the final databases of both levels
into ``build/kaslo_rda/handoff/`` and ``build/rda_port/handoff/``. Nothing in
them is committed.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - view
     - top (``kaslo_rda``)
     - partition (``rda_port``)
   * - layout
     - ``kaslo_rda.gds``
     - ``rda_port.gds``
   * - abstract
     - ``kaslo_rda.lef``
     - ``rda_port.lef``
   * - timing model
     - ``kaslo_rda_slow.lib``, ``kaslo_rda_typical.lib``, ``kaslo_rda_fast.lib``
     - ``rda_port_slow.lib``, ``rda_port_typical.lib``, ``rda_port_fast.lib``
   * - netlist
     - ``kaslo_rda.v``, the partitions as instances of ``rda_port``
     - ``rda_port.v``
   * - parasitics
     - ``kaslo_rda_slow.spef``, ``kaslo_rda_typical.spef``, ``kaslo_rda_fast.spef``
     - ``rda_port.spef``
   * - constraints
     - ``kaslo_rda.func.sdc``, ``kaslo_rda.shift.sdc``
     -

The views are written as follows.

* Each Liberty view is written by ``write_timing_model`` in a session that
  has loaded only its own corner's libraries (SS at 0.63 V and 100 C, TT, FF)
  and the extracted wires. The constraints read there have no
  ``set_driving_cell``, because the driving cell's delay would otherwise be
  counted into every arc, the clock ports' arcs included. The constraints
  that each view was written from are kept beside it in
  ``view_constraints/``. They source the project's files and are not part of
  the hand-off. The model writer leaves out exceptions given with ``-to`` or
  ``-through``, which here are only the AHB bridge's crossing bounds inside
  the block.
* The LEF abstract blocks every layer that the level uses over the whole die
  and keeps the pins and supply pins.
* The kit's extraction rules hold one RC corner, so the three SPEF files of
  the top are the same extraction under each corner's name.
* The GDS of the top takes the partitions from their own GDS. The SRAM
  macros are the kit's ``fakeram7_256x256``, which has no layout, so their
  cells are empty and must be filled by the real memory's layout.
* The SDC of each mode is written from the final database after its
  constraints have been read with the extracted wires in, with every value
  expanded. It sources no file and calls no procedure of the project, which
  ``make check-handoff-sdc`` checks. Each mode's SDC is then read alone on
  the hand-off netlist and SPEF at SS, and its worst slack in every clock
  group must be within 0.5 ps of the final database's.

Placement and pins
------------------

Every signal pin is on M5, 0.384 um long. The `Kaslo-RDA pin map
<integration_pins.rst>`_ lists each edge's pins in order with their
positions. It is generated from the final DEF by ``make pins-kaslo_rda``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - edge
     - pins
   * - south
     - the sixteen PHY lanes in the PHY's lane order (``phy0_rxa``,
       ``phy0_rxb``, ``phy1_rxa``, ... ``phy7_rxb``) from west to east, each
       under the partition that it feeds. A lane's pins are its reset,
       ``data[15:8]``, clock and ``data[7:0]``, west to east.
   * - north, centre
     - ``core_clk``, ``core_rst_n``, ``scan_mode``, ``scan_en`` and chain 18
   * - north, east
     - AXI4-Stream, strobes, AHB-Lite with ``hclk`` and ``hresetn``, and
       chains 17 (out) and 19
   * - north, above each partition
     - the scan ports of that partition's lane chains; chains 16 and 17 enter
       above partitions 1 and 4, and chain 16 leaves at the west end
   * - west, east
     - none

The pin map has 202 signal pins on the north edge and 288 on the south
edge.

Clocks
------

All clocks are asynchronous to each other and enter at their own pins. The
SDC holds no clock groups: every crossing inside the block carries its own
``set_max_delay -ignore_clock_latency`` of 800 ps and a hold false path, and
the integrator must not add groups or false paths between these clocks.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 14 32

   * - clock (pin)
     - ``func``
     - ``shift``
     - setup uncertainty
     - source and pin
   * - ``core_clk``
     - 941.2 ps
     - 10 ns
     - 28.3 ps
     - chip PLL, north centre
   * - ``phyN_rxa_clk``, ``phyN_rxb_clk`` (N = 0 to 7)
     - 3.2 ns
     - 10 ns
     - 96 ps
     - the lane's CDR, south, beside the lane's data
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - 75 ps
     - fabric, north east

Hold uncertainty is 8 ps on every clock, and shift mode takes 300 ps of setup
uncertainty. The Liberty views' arcs count from the clock pin, so they
include the clock tree's insertion.

Constraints and port budgets
----------------------------

Each input is taken as driven by ``BUFx2_ASAP7_75t_R`` and each output as
loaded with 4 fF. Cell and net delays carry 5% derates early and late, and
the SRAMs 10%. Budgets below are the share of the period that the block
leaves outside. Those marked "mean" count from the mean clock arrival at the
block's own registers, which the SDC gives as a ``-reference_pin`` on one
register clock pin near the mean. The PHY lanes count from the clock at the
pin, since the PHY abuts the block.

``func`` mode holds ``scan_mode`` and ``scan_en`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 36 18 16 14 16

   * - ports
     - clock
     - input max
     - output max
     - reference
   * - ``phyN_rxL_data[15:0]``
     - ``phyN_rxL_clk``
     - 1,120 ps
     -
     - pin
   * - ``m_axis_*``, ``strobe_*``
     - ``core_clk``
     - 376 ps
     - 376 ps
     - mean
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1,380 ps
     - 1,380 ps
     - mean
   * - ``scan_in``, ``scan_out`` 0 to 15
     - lane clock of the chain
     - 1,920 ps
     - 1,920 ps
     - mean
   * - ``scan_in``, ``scan_out`` 16 to 18
     - ``core_clk``
     - 565 ps
     - 565 ps
     - mean
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - 1,500 ps
     - 1,500 ps
     - mean
   * - ``core_rst_n``, ``phyN_rxL_rst_n``
     - own domain, 0 ps
     - 800 ps bound
     -
     - no hold check

``shift`` mode holds ``scan_mode`` and ``scan_en`` at 1 and runs every clock
at 10 ns. Every data port, the scan ports included, is timed on its own clock
with 6 ns outside, against the mean arrival. Every minimum delay is 0 in both
modes.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released inside the block through a synchronizer of its own domain.
``hresetn`` must also be released synchronously to ``hclk``, as AHB-Lite
requires, within the bus inputs' budget, because the bridge reads its level
to tell an address phase inside the reset from one just after it.
``hresetn`` clears both sides of the bridge, the core side through a core
clock synchronizer of the bridge's ``hclk`` reset. Every clock must run
while its reset is low. The resets can be released in any order, and each
partition may leave the core reset one or two cycles after another. The
top's core logic leaves reset two core cycles after its synchronizer,
through two register stages to each of three regions, all regions at the
same edge. A frame start strobed from the third core edge after release is
held meanwhile (interface note, Resets).

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - reset
     - minimum length
     - note
   * - ``core_rst_n``
     - 128 ``core_clk`` and 32 ``hclk`` cycles (120 ns)
     - the map is then cleared, 1,024 core cycles, before the block is idle
   * - ``phyN_rxL_rst_n``
     - 16 lane clock cycles (51.2 ns)
     - the PHY holds it while the lane's CDR is unlocked
   * - ``hresetn``
     - 32 ``hclk`` and 32 ``core_clk`` cycles (80 ns)
     - registers keep their values

At power-up all clocks are started and all resets held for their minimum
length. AHB transfers are answered with ERROR until the core side and every
partition are out of reset, and a frame start is kept pending until the
clearing pass ends (``STATUS.STATE`` leaves 0). ``scan_mode`` holds every
reset inactive.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are
the top's vertical M7 straps, 86 of each, 0.544 um wide at a pitch of 10.8 um
and running the height of the core, and the processor's grid connects to
them from above.

The static IR drop of 3% of the supply is the block's own: 1% inside each
partition and 2% at the top, taking 3 mW for each SRAM. Drop in the
processor's grid up to these pins comes on top and is the integrator's
budget. The routed partition's drop is 0.19% on ``VDD`` and 0.21% on
``VSS`` in its own sign-off, against its 1% share, and the top's is 0.63%
on each rail against its 2% share.

Scan
----

Scan is full, with twenty chains, none of which mixes clocks. In ``shift``
each chain shifts on its own clock at 100 MHz, with clock gates opened by
their test enable. The lengths below are traced from the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 18 26 16 40

   * - chain
     - clock
     - flops
     - path
   * - ``2N``, ``2N+1``
     - ``phyN_rxa_clk``, ``phyN_rxb_clk``
     - 674 each
     - partition N's lane chains
   * - 16
     - ``core_clk``
     - 10,897
     - core chains of partitions 0 to 3 (1,705 each), then top registers
   * - 17
     - ``core_clk``
     - 10,897
     - core chains of partitions 4 to 7, then top registers
   * - 18
     - ``core_clk``
     - 10,899
     - top registers
   * - 19
     - ``hclk``
     - 88
     - the AHB bridge

``scan_out`` repeats ``scan_in`` after as many shift cycles as the chain has
flops. Chains 0 to 15 and 19 have an even number of inversions and give the
bit unchanged. Chains 16 to 18 have an odd number and give it inverted. All
43,565 flops are on chains.

Partition abstract
------------------

The partition's views are written from its own final database as the top's
are: one Liberty view a corner, each in its own session from the extracted
wires and constraints without driving cells, and an abstract LEF with every
layer from M1 to M5 blocked. Its pins are on M5 on the north and south
edges, and its supply pins are the M5 straps. The top's back end reads the
abstract written from the placed partition, whose outline and pins are the
same, and these Liberty views, and the top's own Liberty views time the
partitions through them. For
flat analysis, each level's netlist is read and linked with the top, and the
partition's SPEF is read once for each instance (``read_spef -path
u_portN``). The partition's budgets are 1,200 ps on its lane data from the
clock at the pin, and 565 ps (60% of the core period) on its core ports
against the mean arrival.

Estimates
---------

The SRAM has a typical view only, which every corner uses with a 10% derate
each way. These figures rest on it and are estimates:

* setup and hold on every path to or from an SRAM at SS and FF, and so the
  top's worst slacks;
* the top's power and its static IR drop, which take each SRAM at 3 mW.

The Liberty views of the top do not depend on the SRAM model, since no port
path passes through an SRAM.

Open items
----------

The items below stand on the database of the build of ``b7895ac``. The
first two are the project's own targets and stand in ``signoff/pending``
with their figures and causes. The top's sign-off passes in both modes:
setup with +8.5 ps at SS (+112.0 ps at TT, +163.2 ps at FF), hold with
+12.1 ps at FF, and no pin over a slew limit. Flat timing of both levels
passes at every corner.

* The core clock reaches the top's latest register 747.0 ps after its pin
  at SS, against the 595 ps target for insertion, and spreads over 174.1 ps
  across the block against 100 ps (126.7 ps at TT, 99.4 ps at FF). The
  SRAM clock pins run 3.9 to 100.8 ps ahead of the registers' mean
  arrival, against the planned 60 to 80 ps. Each partition's own skew is 4.3 ps.
* Nets across the top's vertical cuts take up to 141% of the usable
  horizontal tracks over the SRAM row (x = 555 um, inside bank 2), 107%
  over the partitions and 199% in the band, against a ceiling of 70%.
* ``ahb_htrans[0]`` is read by nothing, since the bridge treats SEQ as
  NONSEQ.

``make handoff`` wrote ``build/kaslo_rda/handoff/`` from this database in
the same build, and its ``check-handoff-sdc`` step found both modes' SDC
standing alone.
