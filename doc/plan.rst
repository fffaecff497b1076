Kaslo-RDA plan
==============

Kaslo-RDA is the coherent range-Doppler accumulator of an eight-chip cascaded
imaging radar processor. It sits between the processor's SerDes PHY column
(south) and its radar DSP cluster (north), in ASAP7. The ports, registers and
arithmetic are in the interface note; this plan gives the structure, the
clocks, the floorplan and the budgets that the RTL, constraints and layout
scripts follow.

Levels
------

We harden one partition, ``rda_port``, and instance it eight times
(``u_port0`` to ``u_port7``, each in R0) under the top ``kaslo_rda``. The
partitions are instanced by hand so that flat names stay readable in
constraints and floorplan scripts.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - cells at RTL freeze
     - planned cells
     - routing
   * - partition
     - ``rda_port``
     - 14,527 each
     - 30,000
     - M1 to M5
   * - top
     - ``kaslo_rda``
     - 66,394 of its own, 16 SRAMs
     - 132,000
     - M1 to M7

The requirements estimated 24,000 cells a partition and 19,000 at the top. The
partition came out at about 60% of that and the top at three and a half times,
mostly in the banks' read-modify-write pipelines (17,960 registers at the top
in all) and the two FFT units, so the sizes above replace the estimate. The
planned cells are twice the synthesized counts at RTL freeze, which leaves
room for scan, repair and the clock trees. The block holds about 183,000 cells
before placement.

The sizing parameter is ``NUM_BANKS`` (2, 4 or 8). Other values would leave a
bank without a whole number of SRAMs, so the RTL stops at elaboration. Eight
banks would come nearer the 211,000 placed cells of the requirements, but
their FFT buses need half as many wires again as the M6 tracks hold at the
inner edge of each FFT region, so ``NUM_BANKS`` stays at 4 (run record on the
bank count).

Units
-----

Every unit is one module in one file under ``rtl/``. SRAMs, clock gates and
synchronizers are reached only through their wrappers, which are the only files
that name kit cells or macros.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - module
     - clock
     - function
   * - ``rda_port``
     - all
     - partition: two framers and buffers, deskew, unpack, tracker, NCO,
       rotator, port registers, output register
   * - ``rda_lane_framer``
     - lane
     - sync search at 16 offsets, header check, buffer writes, abort entries
   * - ``rda_elastic_buffer``
     - lane, core
     - 32 x 18 asynchronous FIFO with Gray pointers and cross-coupled resets
   * - ``rda_deskew``
     - core
     - header pairing, chirp start, abort handling, lost-chirp count
   * - ``rda_unpack``
     - core
     - four words a lane into one range bin of four complex samples
   * - ``rda_tracker``
     - core
     - tone phase (vectoring CORDIC) and the tracking loop
   * - ``rda_nco``
     - core
     - phasor of the chirp's phase (rotation CORDIC)
   * - ``rda_rotator``
     - core
     - coefficients once a chirp, complex products, channel sum, 29-bit
       saturation, 12-cycle spacing
   * - ``rda_port_regs``
     - core
     - port registers on the ``cfg_`` bus
   * - ``kaslo_rda``
     - all
     - top: partitions, port buses, banks, FFT, readout, registers, bridge
   * - ``rda_port_bus``
     - core
     - input register (cycle 0) with the accept check, and the west and east
       transport registers (cycle 1) of one port
   * - ``rda_bank``
     - core
     - holding registers, arbiter, crossbar select, read-modify-write
       pipeline with forwarding, and the bank's SRAMs
   * - ``rda_sram_256x256``
     - core
     - SRAM wrapper
   * - ``rda_frame_ctrl``
     - core
     - frame states, clearing pass, chirp and frame strobes, time-out
   * - ``rda_fft``
     - core
     - one block-floating-point butterfly unit, serving half of the banks
   * - ``rda_axis_out``
     - core
     - readout, bit-reversed addressing, zeroing behind the stream
   * - ``rda_regs``
     - core
     - global registers, the request path to the port registers
   * - ``rda_cfg_pipe``
     - core
     - pipeline stage of the ``cfg_`` bus along the strip
   * - ``rda_ahb_bridge``
     - hclk, core
     - AHB-Lite slave, request and acknowledge handshake, core-ready flag
   * - ``rda_sync``
     - any
     - two-stage synchronizer
   * - ``rda_reset_sync``
     - any
     - reset synchronizer (two stages, no asynchronous clear, so assertion
       and release both act at the second edge), held inactive by
       ``scan_mode``
   * - ``rda_reset_region``
     - core
     - one region's core reset: two release stages after the top's
       synchronizer, assertion through a synchronizer of its own, held
       inactive by ``scan_mode``
   * - ``rda_clock_gate``
     - any
     - clock gate on the kit's ICG, opened in test by ``scan_en``

Inner interfaces
~~~~~~~~~~~~~~~~

Inside the partition, from south to north:

* framer to buffer: ``wr_en``, ``wr_data[17:0]``, ``wr_full``, and the
  buffer's ``wr_ready`` (the core side is out of reset, in the lane clock);
* buffer to deskew: ``rd_en``, ``rd_data[17:0]``, ``rd_empty``, and
  ``rd_peer_reset`` (the lane side is in reset, in the core clock);
* deskew to unpack, for each lane: ``valid``, ``ready``, ``word[15:0]``; and
  ``chirp_start`` with ``chirp[5:0]``, ``frame[3:0]``, and ``chirp_abort``;
* unpack to rotator and tracker: ``bin_valid``, ``bin_ready``,
  ``bin_first``, ``bin_last``, ``bin_range[7:0]``, ``bin_chirp[5:0]``,
  ``bin_frame[3:0]``, ``bin_sample[127:0]`` (channel 0 I in bits 15:0, then
  channel 0 Q, channel 1 I, up to channel 3 Q in bits 127:112), and
  ``chirp_abort`` (the chirp in progress was dropped after its first bin
  entered the rotator);
* unpack to deskew: ``chirp_done``, the last bin entered the rotator in this
  cycle. It is combinational from the rotator's ``bin_ready``, so
  ``bin_ready`` must not depend on anything that deskew drives;
* NCO to rotator: ``phasor_c[15:0]``, ``phasor_s[15:0]``,
  ``phasor_valid`` (the phase for the next chirp is ready).

Between the rotator, the tracker and the NCO: the tracker watches the bins
that the rotator accepts, and at the end of each started chirp (``bin_last``
accepted, or ``chirp_abort`` from unpack while a chirp is started) it sets the
next phase. The NCO then forms the phasor and raises ``phasor_valid``. The
rotator takes the phasor with the first bin of the next chirp
(``phasor_take``), and holds that bin while ``phasor_valid`` is low.

At the top each bank sees the eight port buses (cycle 1 outputs), and gives
the frame controller one write event a cycle: ``valid``, ``port[2:0]``,
``chirp[5:0]`` and ``last`` (range bin 255), and ``busy`` while any holding
register or pipeline stage is full.

Each bank also has an access port for the clearing pass, the FFT and readout,
used only outside accumulate: ``ext_en``, ``ext_we``, ``ext_addr`` (the word in
the bank, ``12 - log2(NUM_BANKS)`` bits), ``ext_wdata[255:0]`` and
``ext_rdata[255:0]``. A request in cycle ``t`` reaches the SRAM at ``t+1``; read
data is valid in cycle ``t+2``. A read requested at ``t+1`` or later sees a
write requested at ``t``. The frame controller selects which unit drives the
access ports from its state.

Each FFT unit keeps, for every range bin that it has transformed, the exponent
``E`` and the final shift ``sh_6``, and readout reads them from the unit that
serves the bin's bank.

Strip stages
~~~~~~~~~~~~

FFT unit A and banks 0 and 1 lie at the west end of the SRAM row, about
700 um from the frame controller, readout and registers at the east end. A
wire of that length closes in one cycle only on M6 and M7, so every signal
between an end region and a unit or bank near the other end passes one
register stage in the top. The stages are the ``strip_`` registers of
``kaslo_rda``. Those that each bank or port takes are copied, one copy a
bank (``g_select[B]``) or a port (``g_port_ctrl[N]``), so that no one
register drives the whole strip's gates. The stages belong to no placement
region, so that the placer can put each between its two ends. A stage that serves several banks
or ports serves them all alike, so no latency depends on the bank or the
port.

.. list-table::
   :header-rows: 1
   :widths: 34 28 38

   * - signals
     - path
     - latency taken up in
   * - readout's ``ext_en``, ``ext_we`` and ``ext_addr``
     - readout to every bank, one copy a bank
     - readout, whose read data arrives four cycles after its request
       register and whose credit count is 8
   * - readout's ``ext_slot``, the cell of the word that a read wants
     - readout to every bank, one copy a bank
     - readout, as above
   * - each bank's cell of its read word, the 38 bits that readout uses
     - every bank to readout
     - readout, as above; the bank picks the cell out of its word in the
       stage, so 38 wires a bank run to readout in place of 256
   * - ``tab_range``
     - readout to both FFT units, one copy a unit, and a register at each
       unit's table
     - readout, whose table answer arrives four cycles after ``tab_range``,
       with the read data
   * - ``tab_exp``, ``tab_shift``
     - both FFT units to readout
     - readout, as above
   * - ``clear_en``, ``clear_addr``, ``access_select``
     - frame controller to every bank, one copy a bank
     - nothing, since the clearing pass, the select and readout's requests
       move by the same cycle
   * - ``fft_start``
     - frame controller to both FFT units
     - nothing, since the FFT requests then start a cycle after the select
   * - ``fft_busy``, ``fft_done``
     - both FFT units to the frame controller
     - the frame controller, which sees busy four cycles after its start and
       never drains that soon after one
   * - ``busy`` of every bank
     - banks to the frame controller
     - the frame controller's drain wait of 8 cycles
   * - ``accumulate``, ``frame_port_en``, ``frame_num``, ``frame_chirps``
     - frame controller to every port stage, one copy a port
     - the drain wait, as above
   * - the ``cfg_`` bus
     - the register bus's west and east stages to each partition, one stage
       a partition (``g_port_cfg[N]``), both ways
     - the registers, which wait for the partition's answer (two cycles
       more per access)
   * - the core reset
     - the top's synchronizer to each region (west end, middle, east end),
       two stages a region (``rda_reset_region``)
     - release, two core cycles later than the synchronizer (interface note,
       Resets)
   * - ``drop``, ``sat_count``
     - port stages and banks to the registers
     - nothing (counted a cycle later)
   * - ``stat_ready`` of all partitions, ANDed
     - partitions to the bridge
     - nothing (core-ready rises a cycle later)

Readout's view of the access port is therefore two cycles longer than the
bank's own (request at ``t``, read data at ``t+4``), while the FFT units
reach their banks directly. The accept window of the port stages follows the
frame state by one cycle, and a partial accepted in its last cycle shows in
the frame controller's registered busy flags three cycles after the state
has left accumulate. The last word of a clearing pass reaches its SRAM one
cycle after the state has left clear, four cycles before the first partial
of a frame can read it. Readout's last zero write reaches its SRAM at the
edge at which done rises.

Accumulation pipeline
---------------------

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - place
   * - 0
     - input register and accept check
     - band, above the partition
   * - 1
     - transport register, west and east branch
     - band
   * - 2
     - holding register, one a port in every bank
     - bank
   * - 3
     - grant and crossbar select
     - bank
   * - 4
     - SRAM read
     - bank
   * - 5
     - read data register and slot select
     - bank
   * - 6
     - 32-bit add on I and Q, with the forwarding select
     - bank
   * - 7
     - SRAM write of the merged word
     - bank

The SRAM is single-ported. A grant at cycle ``g`` reads at ``g+1`` and writes
at ``g+4``. Every grant reserves its write slot. A grant that needs a read is
given only when its read slot and its write slot are both free.

Forwarding. Let a partial for word ``W`` be granted at ``g2`` while an earlier
partial for ``W`` was granted at ``g1``, ``d = g2 - g1``:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - ``d``
     - newest version of ``W``
     - taken
   * - 1
     - the adder's own result
     - at the add stage, through the 2:1 select
   * - 2
     - the write register
     - at the slot-select stage
   * - 3
     - the write register delayed by one cycle, with its address
     - at the slot-select stage
   * - 4 or more
     - the SRAM (the write has happened)
     - the normal read

A partial at ``d`` of 1 to 3 needs no read and takes only its write slot. The
whole 256-bit word is forwarded, and the partial's own slot is added into it,
so partials for other slots of the same word are kept. The only one-cycle loop
is the 32-bit add and the 2:1 select, on the slot sum.

Clocks
------

All clocks are asynchronous to each other, and none is generated or divided.

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - period
     - setup / hold uncertainty
     - reaches
   * - ``core_clk``
     - both
     - 941.2 ps
     - 28.3 / 8 ps
     - everything after the elastic buffers, and the SRAMs
   * - ``phyN_rxa_clk``, ``phyN_rxb_clk``
     - top
     - 3.2 ns
     - 96 / 8 ps
     - partition N's framer and buffer write side
   * - ``rxa_clk``, ``rxb_clk``
     - partition
     - 3.2 ns
     - 96 / 8 ps
     - as above
   * - ``hclk``
     - top
     - 2.5 ns
     - 75 / 8 ps
     - the AHB bridge's slave side
   * - every clock in ``shift``
     - both
     - 10 ns
     - 300 / 8 ps
     - the scan chains

The uncertainty is 3% of each period. Every crossing (Gray pointers,
synchronizer inputs, the bridge's handshake and held data, raw resets) carries
``set_max_delay -ignore_clock_latency`` of 800 ps and ``set_false_path
-hold``, with its reason written beside it. There are no clock groups.

The core clock's insertion budget from the block pin is 595 ps: at most 300 ps
of trunk at the top and 250 ps of tree inside a partition, with 45 ps left
for the partition's port buffer and pin wire. Skew is held to 80 ps inside a
partition and 100 ps across the block. The top's trunk is built as placed
buffers with equal-length taps at every partition's ``core_clk`` pin, the
banks and the two logic regions; 31 buffer sites are kept free for it along
the middle of the band. SRAM clock pins are to be clocked 60 to 80 ps ahead of
the registers that drive them, which covers their 50 ps hold on 4,256 input
pins without hold buffers and gives the read path the same time back. Lane
clocks reach only the framer and buffer write side near the south edge, with
350 ps of insertion and 80 ps of skew at most.

Clock trunk
~~~~~~~~~~~

The trunk is a binary tree of four levels below its root, with the leaves
about 58 um apart along the band. Its nets are held to M6 and M7, which have
about 12 ohm/um where M5 has 19, and every branch longer than 120 um gets a
repeater at its midpoint. A 60 um stage on M5 took 40 ps, of which about
30 ps was the buffer, so the 120 um stage on M6 (about 25 ps of wire) halves
the stages for the same wire. The table gives each level at SS as the tree
step estimates it on placement wires (trial T22b) and as the global routes
give it.

.. list-table::
   :header-rows: 1

   * - level
     - buffer
     - branch length
     - repeaters
     - arrival on placement wires
     - arrival on global routes
   * - pin
     - BUFx24
     - 90 um to the root
     - none
     - 43 ps
     - 43 ps
   * - root
     - BUFx24
     - 233 um to each level 1 site
     - 1
     - 99 ps
     - 99 ps
   * - 1
     - BUFx24
     - 116 um
     - none
     - 239 to 241 ps
     - 276 to 289 ps
   * - 2
     - BUFx16f
     - 58 um
     - none
     - 305 to 309 ps
     - 362 to 401 ps
   * - 3
     - BUFx16f
     - 29 um
     - none
     - 346 to 350 ps
     - 401 to 446 ps
   * - 4 (leaves)
     - BUFx16f
     - tap trees
     - none
     - 372 to 379 ps
     - 426 to 478 ps

The leaves come about 75 ps over the 300 ps that the budget gives the trunk,
and the global routes add 50 to 100 ps more, unevenly, because the branches
still bend round the buses in the band. The same trunk with its old 60 um
stages on M5 gave 418 ps on placement wires, and at twice the width and
spacing on M6 and M7 (trial T21) 318 ps, but the band's overflow then
doubled. Tracks set aside for the trunk alone are not built. Behind the
latest leaf on global routes, the partition's 250 ps tree and 45 ps of port
buffer and pin wire give about 770 ps of insertion against the 595 ps
target, so the target is missed; it stands in ``signoff/pending`` with the
release build's figure.

Floorplan
---------

The block is a strip of about 6:1 between the PHY column (south) and the DSP
cluster (north). Its height is the partition row, a band of at most 12 um and
the SRAM row; its width was solved from the utilization at RTL freeze and is
now fixed.

* Partition: standard-cell area (scan flops in place) over the partition core,
  58%. The partition's height is the strip's height less the band and the SRAM
  row.
* Top: standard-cell area of both levels plus the SRAMs' area over the top
  strip (the partition row, the band and the SRAM row), 52%. The core adds
  the lane ports' buffer rows under the strip, and the same cells take 51.5%
  of it.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - SRAMs
     - 16 x 33.25 x 84 um
     - 44,688 um2
   * - top strip
     - (8 x partition cells + top cells + SRAMs) / 0.52, about 6:1
     - 928.476 x 155.520 um
   * - top core
     - the strip and six rows of port buffers under it
     - 928.476 x 157.140 um
   * - top die
     - the strip plus 2.16 um margins; the port buffer rows take 1.62 um
       of the south margin
     - 932.796 x 159.840 um (149,098 um2)
   * - partition core
     - partition cells / 0.58, height from the strip
     - 68.796 x 57.240 um
   * - partition die
     - core plus 1.08 um margins
     - 70.956 x 59.400 um (4,214.8 um2)
   * - band
     - whole rows under 12 um
     - 11.88 um

The outline is frozen at these figures (``CORE_WIDTH`` and ``CORE_HEIGHT`` in
each level's floorplan settings); the floorplan scripts report the
utilization that a netlist gives in it (run record on the outline).

* South row: the eight partitions in PHY lane order at a 12 um gap, each
  partition's lane pins directly above its PHY pins. Each lane port's buffer
  stands between the two, in the two rows under the partition row that are
  clear of the partitions' 1 um halo, since the sign-off wants a buffer
  between every switching port and its logic. Inside a partition the
  framers and buffer write sides stay along the south edge, and the core
  pipeline runs north to the output register.
* Band: the input and transport registers of every port, the banks' holding
  registers, the register bus stages and the clock trunk. The rows just above
  the partitions' halo carry the repeaters of the raw core reset and of the scan
  enable, one over each partition, and the top's reset synchronizer beside
  the middle one.
* North row: each bank's four SRAMs as two facing pairs (``MY`` and ``R0``,
  pins on M4 towards a 12 um pin channel), the pairs back to back, banks 0 to
  3 west to east. The banks' pipelines sit in their pin channels. FFT unit A
  fills the row's west end; FFT unit B, the frame controller, readout, the
  bridge and the registers fill its east end under their north-edge pins. No
  channel between macros is wider than 12 um.
* Wiring: the port buses (eight of 83 bits, every port to every bank) and the
  FFT and readout buses run east and west on M6 over the whole strip, each
  crossing a vertical cut once. The floorplan script counts the wires at every
  cut against the M6 tracks that the grid leaves, 2,226 over 154.4 um, and
  stops when they do not fit; the worst cut takes 1,810. That count leaves
  out each bank's own wiring between its two pin channels, so the placed
  top is counted as well (below).
* Layers: partitions route M1 to M5 with their pins on M5; the top routes to
  M7.

Long wires
~~~~~~~~~~

Every signal net of the placed top that crosses a vertical cut is counted,
whatever its length, in the region where it must cross: over the
partitions (M6 only), in the band (M6, M4 and M2) and over the SRAMs (M6
only). The ceiling is 70% of each region's usable tracks after the M6
straps, which leaves about 10% for the M6 to M7 vias and the clock trunk and
about 20% for detours. A net whose pins lie in more than one region is
charged to each, so the check errs towards failing. On the placed top of
c13806a the worst cut took 148% over the SRAM row at x = 712 um, inside
bank 3, where the port buses, the banks' read words to FFT unit B and
readout, and bank 3's own wiring meet.

The demand can only fall by what crosses, since the end regions have no
other place. Readout's cell is now picked at each bank, so 38 wires a bank
(the bits that readout uses) run to readout in place of 256. The worst cut
then moved into bank 2 (x = 555 um, 140% in trial T20), where more than half
of the crossing nets are the bank's own wiring between its two pin
channels. Two changes stay planned and not built, so the check still fails:

* each bank's far pair selects its read word in its own pin channel, so
  that one word, not two, crosses between the channels;
* each FFT unit reaches its far bank at half width over two cycles, which
  takes FFT_CYCLES from 27,158 to about 40,500, under the 52,000 limit.

A well repeated M6 wire at SS takes about 336 ps/mm, so the longest
port-bus run, about 604 um from port 0 to bank 3's east end, needs about
203 ps and fits the transport cycle with margin. Repair after placement
instead strings INVx1 to BUFx2 on those wires, at 3,000 to 5,300 ps/mm
(both figures from the top closure trials' failing-path tables). So
after global placement every net whose sinks lie more than 150 um from its
driver along the strip gets a planned chain of BUFx6f, one every 150 um
towards each side, and each sink hangs on the last repeater before it.
Repair keeps the chains and may add to them. Repair on placement wires
still sizes the other repeaters too small for the routes that the nets get
(trial T18), so repair runs again on the global routes. Each port's transport
registers stay in its own region above its partition, so each branch runs
one way past every bank's holding register.

Power
-----

Partitions carry M1 and M2 rails and M5 straps, which are their supply pins.
The top adds M6 and M7 straps, with its supply pins on M7, and reaches the
SRAMs' M4 rails through M5 straps. The static IR-drop limit of 3% is shared as
1% in a partition and 2% at the top, since the drops add, with 3 mW for each
SRAM macro. SLVT cells stay at or under 32% of each level's cells.
