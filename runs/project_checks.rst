Project checks beside the sign-off
==================================

The sign-off does not measure clock insertion and skew against our limits,
the Gray pointer buses, the SLVT share, the top's utilization or flat timing
across the levels. Our own scripts do, and each exits with 1 on a missing
input, a file it cannot read, an empty result or a figure over its limit.
The make targets are in ``scripts/reports.mk``. By default they read each
level's final database and SPEF under ``build/NAME/final/`` and write their
logs to ``build/NAME/reports/`` (``PORT_REPORTS`` and ``TOP_REPORTS`` move
them). Each timing report runs one session for each corner (slow, typical,
fast), and every report begins with the files it read, their dates, and
the commit of the checkout with the number of tracked files changed.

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
   * - ``gray-report-kaslo_rda``
     - the same, flat
     - as above, on the 32 buses of the eight partitions
   * - ``vt-share-rda_port``, ``vt-share-kaslo_rda``
     - ``scripts/vt_share.py``
     - 32% SLVT of the level's own cells
   * - ``utilization-kaslo_rda``
     - ``scripts/vt_share.py``
     - 52% (with 0.5 points of tolerance) for both levels' cells and the
       SRAMs over the top's core, at the floorplan
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - every loaded net annotated; no negative setup or hold slack in any
       mode or corner

``make -k reports-rda_port reports-kaslo_rda`` runs them all and exits
non-zero if any of them fails.

Insertion counts from the level's clock pin to the register clock pins, so
at the top a lane clock is measured from the PHY pin through the top's port
buffer and the partition's tree. Skew is the spread of the latest rising
arrivals at one corner, so the early and late derates do not widen it. The
Gray buses are timed under their ``-ignore_clock_latency`` bound, so the
path's arrival is the datapath delay, and bit-to-bit skew adds each
launching register's clock latency back. A Gray bit whose path is timed
between the two clocks instead of under the bound fails the report. The
partition's utilization at the floorplan is already held by the floorplan
check, so only the top's is measured here.

Partition exceptions in flat runs
---------------------------------

The top's constraints do not name anything inside a partition, so a flat
run would time the partition's crossings as single-cycle paths between
unrelated clocks. Every flat script therefore reads the partition's own
constraints of the same mode once for each instance, with each cell, pin
and net pattern put under the instance name. On the final top this gives 48
exceptions in each mode (six for each of the eight instances):

* the Gray pointer bound and its hold false path, for both pointers;
* the elastic buffer words into the read register;
* the framers' lock flags into their synchronizers.

What the partition sets on its ports and clocks (clocks, uncertainty, case
analysis, port delays, driving cells, loads, derates, and the raw reset
bound that starts at its ports) is left to the top's constraints, which time
those pins in the flat netlist. Any other constraint command in the
partition's file stops the run, and so does a pattern that matches nothing
under an instance.

The readout's abort flag (``u_frame_ctrl.readout_abort``) is a top core-clock
register into ``u_axis_out`` and carries no exception at either level. It
is timed as a single-cycle path: 199.1 ps of setup slack and 126.7 ps of
hold slack at the slow corner in the flat run below.

Results
-------

The figures come from the clean rebuild of ``make signoff`` at commit
``14d7564``. The partition's from ``build/rda_port/final/final.odb`` and
``final.spef`` (written 23:41), the flat ones from the top's
``build/kaslo_rda/final/final.v`` and ``final.spef`` (written 00:04) with the
partition's ``final.v`` and ``final.spef`` in each instance. The top's
reports ran at commit ``f4fd3d0``, which differs from ``14d7564`` only in
``signoff/pending``. The slow corner is shown, with the fast corner in
brackets.

.. list-table::
   :header-rows: 1
   :widths: 40 24 24 12

   * - item
     - partition
     - top, flat
     - result
   * - core clock insertion (595 ps)
     - 146.3 ps (85.6)
     - 824.6 ps (557.6), 646.1 at typical
     - top fails
   * - core clock skew in a partition (80 ps)
     - 4.3 ps (4.1)
     - 4.3 ps (4.1) in each
     - pass
   * - core clock skew over the block (100 ps)
     -
     - 191.5 ps (138.6)
     - fails
   * - SRAM clock pins ahead of the mean (60 to 80 ps)
     -
     - 2.2 to 88.2 ps (-2.3 to 51.9)
     - fails
   * - lane clock insertion (350 ps)
     - 113.4, 114.4 ps (65.5, 65.9)
     - 153.7 to 184.7 ps (87.9 to 101.3)
     - pass
   * - lane clock skew (80 ps)
     - 3.4 ps (3.6)
     - at most 3.4 ps (3.6)
     - pass
   * - worst Gray datapath (800 ps)
     - 180.2 ps (83.3)
     - 180.2 ps over 32 buses
     - pass
   * - worst Gray bit-to-bit skew (150 ps)
     - 29.0 ps (11.9)
     - 29.0 ps
     - pass
   * - SLVT share (32%)
     - 3.4% (539 of 15,785 cells)
     - 16.1% (14,840 of 92,041)
     - pass
   * - utilization at the floorplan (52% + 0.5)
     -
     - 52.01% of 144,396.6 um2
     - pass

The partition's trees meet every limit at every corner. At the top the
trunk is too slow and too uneven: the latest register is in the banks
(``g_bank[1].u_bank.read_cell[57]``), while every partition sees the same
4.3 ps spread inside it. The SRAMs' early clock spreads over 86 ps instead
of sitting in its 20 ps window. These are the top's clock tree work, not
faults of the reports.

Build of c13806a
----------------

The same reports in the build of c13806a (``make signoff
SIGNOFF_ARGS=--record``, ``runs/kaslo_rda_closure.rst``), at SS:

.. list-table::
   :header-rows: 1

   * - report
     - result
   * - partition clocks, Gray buses, SLVT
     - as above (the partition is unchanged): 146.3 ps, 4.3 ps; 180.2 ps,
       29.0 ps; 3.4%
   * - core clock at the top
     - insertion 716.8 ps (fails, 595 ps), block skew 96.8 ps (passes),
       SRAM clock pins 56.3 to 94.9 ps ahead (fails, 60 to 80 ps)
   * - lane clocks at the top
     - 138.4 ps at most, skew 3.6 ps at most (pass)
   * - Gray buses read flat
     - 96 delay and skew items pass, 180.2 ps at most
   * - SLVT share and utilization, top
     - 11.6% of 89,858 cells; 51.48% of the 145,900.7 um2 core (pass)
   * - flat timing
     - setup -427.6 ps at SS on 5,395 endpoints in 42 classes, -54.0 ps at
       TT on 23 (fail); hold at every corner, shift mode and the raw core
       reset pass

Flat timing
-----------

Every loaded net of the flat design carries extracted parasitics (none
unannotated or partly annotated at any corner). The worst setup slack at
the slow corner, -597.5 ps, equals the top flow's own figure on the same
database, so reading the partitions flat moves nothing on the critical
paths.

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS
     - failing setup endpoints
     - hold WNS
   * - func, slow
     - -597.5 ps
     - 5,933 in 35 classes
     - 19.1 ps
   * - shift, slow
     - 72.4 ps
     - 0
     - 19.1 ps
   * - func, typical
     - -103.4 ps
     - 271 in 5 classes
     - 17.8 ps
   * - shift, typical
     - 237.2 ps
     - 0
     - 17.8 ps
   * - func, fast
     - 74.3 ps
     - 0
     - 3.1 ps
   * - shift, fast
     - 325.6 ps
     - 0
     - 3.1 ps

A class is the block or register group at each end of the path, with bit,
bank and partition numbers taken out. The largest classes at the slow
corner in func (from ``flat_func_slow_classes.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 50 14 14

   * - class
     - endpoints
     - worst
   * - ``strip_select[N]`` to the bank SRAMs' write data
     - 2,734
     - -297.6 ps
   * - ``g_bank[N].u_bank`` inside the bank pipeline
     - 1,159
     - -217.1 ps
   * - ``strip_frame_num[N]`` to the port buses
     - 571
     - -413.1 ps
   * - ``g_port_bus[N].u_port_bus`` to the banks' holding registers
     - 506
     - -597.5 ps
   * - ``g_bank[N].u_bank`` to ``u_fft_b``, ``u_fft_a``
     - 179, 125
     - -385.3, -303.0 ps
   * - ``u_fft_b`` to the banks
     - 173
     - -205.8 ps
   * - ``u_cfg_west`` to the partitions' ``u_regs``
     - 100
     - -317.5 ps
   * - ``u_core_reset`` to the banks, port buses and strip registers (9
       classes)
     - 84
     - -296.5 ps
   * - 18 smaller classes
     - 302
     - -428.8 ps (``strip_rdata[N]`` to ``u_axis_out``)

Every failing class is a top core-clock path along the strip, and none lies
wholly inside a partition. Those that end inside one are ``u_cfg_west`` and
``u_cfg_east`` to the partitions' register requests (100 and 47 endpoints),
the register bus stage along the strip, and ``scan_in[16]`` to
``u_buffer_a.u_lane_reset_sync`` (1 endpoint, -54.2 ps). The raw
``core_rst_n`` now reaches every partition's reset synchronizers and the
top's own within its 800 ps bound in both modes, through the repeater chain
along the band. That chain pulls the top's reset synchronizer to the middle
of the strip, so its synchronized output into the banks and strip
registers at the ends now fails (84 endpoints, -296.5 ps at bank 0).

No Gray pointer, elastic buffer word or lock flag path fails, since each
instance is timed under its own bounds. Shift mode and hold pass
everywhere.

Bad inputs
----------

Each check was seen to fail once on a damaged input. The partition
constraint copies are kept under ``tests/cases/flat_timing/``, and are run
with ``make flat-timing PARTITION_REPORT_SDC_DIR=tests/cases/flat_timing/NAME``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - output
   * - flat timing, the partition's Gray pointer bound left out
       (``gray_bound_dropped``), on the final top at ``28e22a8``
     - ``FAIL  func_slow/setup: -696.1 ps at u_port4/u_buffer_a.u_rd_gray_sync.stage[3]$_DFF_P_/D``,
       with 96 endpoints more than the clean run in two new classes
       (``u_portN/u_buffer_a to u_portN/u_buffer_a.u_rd_gray_sync``, 48
       endpoints, and the same for ``u_buffer_b``)
   * - the same, on a test top of eight partitions with one buffer on each
       clock, which passes with the committed constraints
     - ``FAIL  func_slow/setup: -194.6 ps at u_port0/u_buffer_b.u_wr_gray_sync.stage[2]$_DFF_P_/D``,
       192 failing endpoints in the four Gray classes
   * - flat timing, a lock flag pattern that no longer matches
       (``cell_renamed``)
     - ``Error: flat_timing.tcl, 1 get_cells u_framer_*.lock*_q matches nothing under u_port0``
   * - flat timing, the test top without a SPEF of its own
     - ``FAIL  parasitics: 17 loaded drivers without parasitics (core_clk, phy0_rxa_clk, ...)``
   * - Gray report on the partition, ``gray_bound_dropped`` constraints
     - ``FAIL  u_buffer_a.rd_gray/paths: bits 0, 1, 2, 3, 4, 5 are timed between clocks, not under a delay bound``,
       and the same on the other three buses

Earlier, on the partition's build before the machine was replaced:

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

Not checked
-----------

* The figures above name the checkout that read the databases, not the one
  that built them. The layout stages record no commit of their own.
* Whether a partition exception that names a port (the raw reset bound)
  is matched at the top is left to the top's constraints and the sign-off's
  crossing check, not to these scripts.
* The timing scripts run in the layout tool's session, which the make
  targets call. OpenROAD 26Q2 reads the final DEF and SPEF with them, but
  its timer lacks the path and port arrival properties that they ask for,
  so both stop with an error there.
