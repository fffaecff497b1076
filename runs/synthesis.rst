First synthesis
===============

We synthesized the partition at the slow corner with all three threshold
flavours, register names and polarity kept, and the crossings bounded as in
its functional constraints (``make synth-rda_port``). The top's RTL is not
complete yet (``kaslo_rda``, ``rda_bank``, ``rda_port_bus`` and the SRAM
wrapper are still missing), so we synthesized each of its finished units on
its own, with a 941.2 ps clock and 300 ps port delays, to size the top.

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

Top units
---------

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

The two FFT units alone hold 26,600 cells, well over the 19,000 that the plan
gives the whole top. For the partition's outline we take the top's own cell
area as 9,000 um2: the 4,640 um2 above, about 3,300 um2 for the banks'
holding registers and read-modify-write pipelines and for the port buses
(some 7,900 flip-flops with their adders and selects), and 1,100 um2 for the
scan flops of about 15,000 flip-flops. The top's floorplan check compares
this figure with the synthesized top once it exists, within 15%.

Not yet done: the count of ``kaslo_rda`` as a whole, and with it the choice
of ``NUM_BANKS`` against the planned 211,000 placed cells.
