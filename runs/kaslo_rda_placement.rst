Top placement
=============

The top was placed by ``make place-kaslo_rda`` with the partitions as their
abstract and slow view and the SRAMs fixed, in three stages that each save a
database: timing-driven global placement in the regions of the floorplan,
scan chains stitched by location and an incremental global placement; then,
without the regions, design repair, timing repair and legalization; then a
second timing repair in a new session and legalization. Timing is read at
the slow corner with the 5% derates and both modes' constraints, ideal
clocks and wires estimated from placement with the values of M6 and M5.

.. image:: ../doc/images/kaslo_rda_placed.png

In the picture FFT unit A is red, FFT unit B orange, readout purple, the
frame controller, registers and register bus yellow, the bridge cyan, the
banks blue and the port stages green; the top's other gates are white.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - worst setup slack, core_clk
     - +30.2 ps
     - +3,283 ps
   * - worst setup slack, hclk
     - +681 ps
     - +3,336 ps
   * - worst setup slack, lane clocks
     - +832 ps
     - +3,348 ps
   * - total negative setup slack
     - 0
     - 0
   * - worst hold slack (ideal clocks)
     - +3.4 ps
     - +3.4 ps

The top has 64,595 cells after synthesis (17,960 flops) and 79,549 after
placement, 12,504 um2; 8.6% of them are SLVT. The scan chains hold 3,684
(16), 3,684 (17), 10,505 (18) and 87 (19) of the top's flops behind the
partitions' chains. The worst endpoints by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack
     - path
   * - ``u_fft_a``, ``u_fft_b``
     - +30.2, +36.0 ps
     - butterfly products into their negation and high halves
   * - ``g_bank[0..3]``
     - +48.7 to +67.4 ps
     - slot add and forwarding select into the write register
   * - ``u_frame_ctrl``
     - +63.0 ps
     - drain count
   * - ``u_axis_out``
     - +76.9 ps
     - bank 3's read word into the readout cell

Cause and fix
-------------

The first placement missed the core clock by 1,451 ps. The timing-driven
placer had drawn every port stage and every bank's holding registers to the
middle of the strip, and a bank's logic lay spread over 500 um. The regions
held only registers, since synthesis names nothing else, so the FFT units'
gates were kept out of their own regions. We now put each unnamed gate into
the region that all its outputs reach, added regions for the port stages
and the banks in the band, and let the regions guide global placement only:
legalization treats them as fences and pulled repair buffers of long wires
up to 590 um into them.

The wires that remained long cross the strip: readout reading banks 0 and
1, readout's range into FFT unit A's exponent table, the frame controller's
clear addresses and access select into the west banks, and the banks' busy
flags back. They are meant for M6 and M7, whose resistance is about a third
of the platform's average over M2 to M7, so the top now estimates signal
wires with M6 and M5 values.

A single timing repair then still ended anywhere between +36 and -125 ps
for settings that differed only by the rounding of a region's edge. It
starts some 1,300 ps short, takes the target for out of reach and stops
early, and a second call in the same session does nothing more. A second
repair in a new session, from the legal placement, closes what is left.

.. list-table::
   :header-rows: 1

   * - placement
     - core_clk slack
     - cells
   * - registers of the end units in regions (earlier bank RTL)
     - -1,451 ps
     - 94,822
   * - gates follow their region, ports and banks in the band
     - -111 ps
     - 83,659
   * - the same with M6 and M5 wire values
     - +36 to -125 ps
     - 79,504 and 79,618
   * - and a second repair in a new session
     - +30.2 ps
     - 79,549

Leaving the transport registers out of the port regions, so that they could
settle between a port and its banks, was tried and was worse (-545 ps with
average wire values, +7.3 ps with M6 and M5).

Read with the platform's average wire values, the last placement misses by
104 ps (14 ns in all), on the strip crossings above. Those paths hold a
single cycle for 700 um, so they stand only if the router keeps them on M6
and M7. A register stage on each would remove the risk.

Not checked
-----------

Clock tree, hold at the fast corner, routing and congestion (the placed
wire count reaches 115% of the M6 tracks inside bank 3, 104% with M4 in
the band), parasitics from extraction and the drop under the workload.
