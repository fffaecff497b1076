Project checks beside the sign-off
==================================

The sign-off does not measure clock insertion and skew against our limits,
the Gray pointer buses, the SLVT share, the top's utilization or flat timing
across the levels. Our own scripts do, and each exits with 1 on a missing
input, a file it cannot read, an empty result or a figure over its limit.
The make targets are in ``scripts/reports.mk``. By default they read each
level's final database and SPEF under ``build/NAME/final/``, and each timing
report runs one session for each corner (slow, typical, fast).

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - target
     - script
     - limit
   * - ``clock-report-rda_port``
     - ``scripts/clock_report.tcl``
     - core clock 595 ps from the pin, 80 ps skew; lane clocks 350 ps, 80 ps
   * - ``clock-report-kaslo_rda``
     - the same, flat
     - as above, 100 ps core skew over the block and 80 ps in each
       partition; SRAM clock pins 60 to 80 ps ahead of the registers' mean
   * - ``gray-report-rda_port``
     - ``scripts/gray_report.tcl``
     - 800 ps datapath, 150 ps bit to bit, on each of the four Gray buses
   * - ``vt-share-rda_port``, ``vt-share-kaslo_rda``
     - ``scripts/vt_share.py``
     - 32% SLVT of the level's own cells
   * - ``utilization-kaslo_rda``
     - ``scripts/vt_share.py``
     - 52% (with 0.5 points of tolerance) for both levels' cells and the
       SRAMs over the top's core, at the floorplan
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - no negative setup or hold slack in any mode or corner

Insertion counts from the level's clock pin to the register clock pins.
Skew is the spread of the latest rising arrivals at one corner, so the
early and late derates do not widen it. The Gray buses are timed under
their ``-ignore_clock_latency`` bound, so the path's arrival is the
datapath delay, and bit-to-bit skew adds each launching register's clock
latency back. The partition's utilization at the floorplan is already held
by the floorplan check, so only the top's is measured here.

Results
-------

On the partition's placed database the clocks have no tree. The clock
report then refuses to measure, and the Gray report times with ideal
clocks and says so:

::

  FAIL  core_clk/tree: core_clk reaches 1705 register clock pins with no buffer: no clock tree, so insertion and skew are not measured
  FAIL  rxa_clk/tree: rxa_clk reaches 674 register clock pins with no buffer: no clock tree, so insertion and skew are not measured
  FAIL  rxb_clk/tree: rxb_clk reaches 674 register clock pins with no buffer: no clock tree, so insertion and skew are not measured

The partition's clock trees, routing and extraction have since been built,
and every item passes on the final database with its SPEF. Figures at the
slow corner (fast corner in brackets):

.. list-table::
   :header-rows: 1

   * - item
     - placed
     - after the tree (estimate)
     - final (extracted)
   * - core clock insertion
     - not measured
     - 134.2 ps
     - 126.0 ps (73.6)
   * - core clock skew
     - not measured
     - 8.2 ps
     - 7.4 ps (6.7)
   * - lane clock insertion, a and b
     - not measured
     - 104.9, 103.0 ps
     - 99.4, 99.4 ps (58.1, 58.4)
   * - lane clock skew, a and b
     - not measured
     - 4.6, 3.8 ps
     - 4.7, 5.0 ps (5.8, 4.7)
   * - worst Gray datapath
     - 176.3 ps, ideal clocks
     - 194.0 ps
     - 188.4 ps (87.2)
   * - worst Gray bit-to-bit skew
     - 27.5 ps, ideal clocks
     - 35.7 ps
     - 34.6 ps (15.0)
   * - SLVT share
     - 2.4%
     -
     - 3.0% (465 of 15,490 cells)

The flow's own latency report on the final partition spans 56.9 to
126.0 ps (69.2 ps), because its session holds the slow and fast corners
together and takes the extremes of both. At the slow corner alone, the
early and late derates give 27.0 ps.

At the top, the SLVT share after placement is 8.6% (6,821 of 79,549
cells). The top's utilization fails at the floorplan:

::

  FAIL  utilization: 52.93% of the 141158.8 um2 core (11364.3 um2 own cells, 8 x 2332.2 um2 partition cells, 16 macros 44688.0 um2; at most 52% + 0.5)

The top's floorplan was sized on 2,168.6 um2 of partition cells, and the
partition has since grown to 2,332.2 um2 at placement. The strip must be
widened, or the partition brought back, before the top is placed again.
The top is not yet routed, so its clock report and flat timing stop on
the missing final netlist:

::

  flat-timing: no final netlist of the top 'build/kaslo_rda/final/final.v'; build it or set TOP_REPORT_NETLIST

The flat scripts were run end to end on a trial: trees built with the tree
builder's defaults on copies of both placed levels, without timing repair,
netlists written and parasitics estimated, beside the partition's final
netlist and SPEF. Each partition's SPEF was read into its instance, and
both scripts reported their items (the trial's timing fails, as an
unrepaired tree will). These figures are not results.

Bad inputs
----------

Each script was seen to fail once on a damaged input or a doctored limit:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - output
   * - clock report, skew limit set to 5 ps
     - ``FAIL  core_clk/skew: 7.4 ps, 118.7 to 126.0 ps (at most 5)``
   * - clock report, a SPEF that does not exist
     - ``Error: clock_report.tcl, 1 the SPEF build/scripts/bad/none.spef does not exist``
   * - Gray report, a placed DEF with one synchronizer stage renamed
     - ``FAIL  u_buffer_a.wr_gray/paths: bit 2 has 0 synchronizer inputs``
   * - Gray report, skew limit set to 20 ps
     - ``FAIL  u_buffer_a.wr_gray/skew: 34.2 ps bit to bit (at most 20)``
   * - SLVT check, a final DEF with every RVT cell made SLVT
     - ``FAIL  slvt_share: 13784 of 15490 cells are SLVT, 89.0% (at most 32%)``
   * - SLVT check, a final DEF cut short
     - ``FAIL  input: build/scripts/bad/cut.def has no END DESIGN line, so it is cut short``
   * - flat timing, run without the top's SPEF
     - ``Error: flat_timing.tcl, 1 the variable TOP_SPEF is not set``

The cut DEF first passed, because its components were whole and the check
read nothing after them. The check now requires the DEF's last line.

Not checked
-----------

* Flat timing, the block's core skew and the SRAMs' early clock, until the
  top is routed and extracted.
* Whether every net of each partition is annotated in a flat run. The
  scripts rely on the timer's warnings for that.
* The timing scripts run in the layout tool's session, which the make
  targets call. OpenROAD 26Q2 reads the final DEF and SPEF with them, but
  its timer lacks the path and port arrival properties that they ask for,
  so both stop with an error there.
