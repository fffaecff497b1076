First synthesis
===============

We synthesized the partition at the slow corner with all three threshold
flavours, register names and polarity kept, and the crossings bounded as in
its functional constraints (``make synth-rda_port``). Before the top's RTL
was complete we synthesized each of its finished units on its own, with a
941.2 ps clock and 300 ps port delays, to size the top; the whole top
followed with ``NUM_BANKS`` = 4 (``make synth-kaslo_rda``), its partitions
kept as boxes timed by their slow view.

Partition
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 12,375
   * - flip-flops
     - 3,053
   * - cell area
     - 1,902.8 um2 (2,125.4 um2 with scan flops)
   * - threshold mix
     - RVT 10,692, LVT 895, SLVT 788 (6.4%)
   * - worst slack, core clock
     - -40.5 ps by ideal clocks and fan-out wires

Flip-flops by unit: rotator 768, each elastic buffer 647, port registers 272,
tracker 168, unpack 155, NCO 122, each framer 70, deskew 37, the output
register 87, synchronizers 10.

The partition has about half of the 24,000 cells that the plan gives it, so
the plan's sizes should be corrected before the outline is frozen.

Top
---

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells of its own
     - 74,363, besides 8 partitions and 16 SRAMs
   * - flip-flops
     - 20,502
   * - cell area
     - 11,386 um2 (12,856 um2 with scan flops)
   * - threshold mix
     - RVT 63,495, LVT 6,438, SLVT 4,430 (6.0%)
   * - estimated slack, core clock
     - -5 ps, on a partition's core chain to ``scan_out[17]``

Flip-flops by unit: each FFT unit 3,024, each bank 2,804 to 2,888 (11,300 in
all), readout 581, the port buses 1,778, frame controller 206, registers
189, bridge 167, the register bus stages 229.

The top holds almost four times the 19,000 cells that the plan gives it and
twice the 38,000 of its locked limits, well past the 1.5 times that the
sign-off's size check allows. The banks (holding registers and
read-modify-write pipelines) and the two FFT units make most of it. With
eight partitions of 12,375 cells the block has about 173,000 cells before
placement, against the 211,000 planned, so more banks would widen the gap
at the top while closing it for the whole; the choice of ``NUM_BANKS`` and
the planned sizes belong to the plan's owner.

Top units alone
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - flip-flops
     - area (um2)
   * - ``rda_fft``
     - 2
     - 13,284 each
     - 3,024 each
     - 1,936.7 each
   * - ``rda_axis_out``
     - 1
     - 3,124
     - 582
     - 409.0
   * - ``rda_frame_ctrl``
     - 1
     - 1,026
     - 207
     - 137.2
   * - ``rda_regs``
     - 1
     - 731
     - 189
     - 104.4
   * - ``rda_ahb_bridge``
     - 1
     - 546
     - 171
     - 79.8
   * - ``rda_cfg_pipe``
     - 1
     - 239
     - 79
     - 35.7
   * - sum
     -
     - 32,234
     - 7,276
     - 4,639.5

From these we first estimated the top's own area at 9,000 um2 with scan
flops. The whole top came out at 12,856 um2, mainly because the banks hold
more flip-flops than we allowed for, and the partition's outline now uses
12,880 um2. The top's floorplan check compares this figure with the
synthesized top within 15%.
