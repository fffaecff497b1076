Partition placement
===================

The partition was placed by ``make place-rda_port``: timing-driven global
placement at a target density of 0.68, scan chains stitched by location, an
incremental global placement with the chains in, design repair (slew,
capacitance, fan-out, the scan enable's tree) and legalization. Timing is
read at the slow corner (SS, 0.63 V, 100 C) with the 5% derates and the
uncertainties of both modes' constraints, ideal clocks and wires estimated
from placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - worst setup slack, core_clk
     - +19.1 ps
     - +3,514 ps
   * - worst setup slack, rxa_clk / rxb_clk
     - +995 / +1,025 ps
     - +3,511 / +3,541 ps
   * - total negative setup slack
     - 0
     - 0
   * - worst hold slack (ideal clocks)
     - +18.9 ps
     - +19.7 ps

Cells rose from 12,375 to 12,952 (577 buffers and resized cells of the
placer's timing passes and repair), the cell area to 2,169 um2, 59.6% of the
core with taps. SLVT cells are 3.7% of all, well under the 32% limit. The
three chains hold 674 (rxa_clk), 674 (rxb_clk) and 1,705 (core_clk) flops,
and the scan enable drives two buffers of its tree.

Worst paths by unit
-------------------

The core clock's target at this stage is a slack no worse than -47 ps, 5% of
the period. It is met with 19 ps to spare. The endpoints within 47 ps of
their limit:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints under 47 ps
     - worst slack
     - path
   * - ``u_tracker``
     - 6
     - +19.1 ps
     - ``REF_PHASE`` through the phase error and the loop update into
       ``theta``, 26 cells deep
   * - ``u_regs``
     - 4
     - +21.2 ps
     - lost-chirp event into the saturating ``LOST_CHIRPS`` count
   * - ``u_rotator``
     - 15
     - +22.5 ps
     - second stage of the complex products (``s2_rr_high``, ``s2_ri_low``)
   * - ``u_nco``
     - 7
     - +33.6 ps
     - one CORDIC iteration into ``x`` and ``y``

Earlier runs on previous versions of the same RTL ended between -27.7 and
+19.1 ps on the same units, all inside the 5% bound. The tracker's loop
update is the path most likely to need a pipeline stage once the clock tree
adds skew.

Not checked at this stage: clock tree latency and skew, hold at the fast
corner, routing congestion and parasitics from extraction.
