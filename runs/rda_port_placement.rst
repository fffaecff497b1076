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

The partition is 67.45 x 58.32 um (see the outline record).

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - worst setup slack, core_clk
     - +8.2 ps
     - +3,425 ps
   * - worst setup slack, rxa_clk / rxb_clk
     - +996 / +1,010 ps
     - +3,512 / +3,526 ps
   * - total negative setup slack
     - 0
     - 0
   * - worst hold slack (ideal clocks)
     - +19.0 ps
     - +19.9 ps

Cells rose from 12,375 to 12,929 (buffers and resized cells of the placer's
timing passes and repair), the cell area to 2,169 um2, 59.6% of the core
with taps. SLVT cells are 3.8% of all, well under the 32% limit. The three
chains hold 674 (rxa_clk), 674 (rxb_clk) and 1,705 (core_clk) flops, and the
scan enable drives one buffer of its tree.

Worst paths by unit
-------------------

The core clock's target at this stage is a slack no worse than -47 ps, 5% of
the period. It is met with 8 ps to spare. The endpoints within 47 ps of
their limit:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints under 47 ps
     - worst slack
     - path
   * - ``u_rotator``
     - 33
     - +8.2 ps
     - second stage of the complex products (``s2_ir_high``, ``s2_rr_high``,
       ``s2_ri_low``), the partial products' sum
   * - ``u_nco``
     - 1
     - +42.9 ps
     - one CORDIC iteration into ``x``

On the earlier outline of 72.9 x 54.0 um the same RTL ended at +17.0 to +19.1 ps, with
the tracker's loop update (``REF_PHASE`` through the phase error into
``theta``, 26 cells deep) and the saturating ``LOST_CHIRPS`` count among the
worst; earlier versions of the RTL ended between -27.7 and +19.1 ps on the
rotator, tracker and NCO, all inside the 5% bound. The rotator's second
product stage and the tracker's loop update are the paths most likely to
need a pipeline stage once the clock tree adds skew.

Not checked at this stage: clock tree latency and skew, hold at the fast
corner, routing congestion and parasitics from extraction.

Elastic buffer without row clock gates
--------------------------------------

The elastic buffers' 32 storage rows each had a clock gate, 64 in a
partition. The top's testbench then spent most of its time evaluating them,
and its nine runs took about 95 s against the sign-off's 40 s. The rows are
now loaded through a write enable (commit "Write the elastic buffer's rows
through a write enable"), which also takes 64 gated branches out of the
partition's clock tree. Synthesis gives 14,527 cells instead of 12,375 (a
select for every storage bit), and the outline grows to 70.96 x 59.40 um.

.. list-table::
   :header-rows: 1

   * - figure
     - with row gates (place-2)
     - with write enables (place-3)
   * - cells after placement
     - 12,929
     - 15,147
   * - worst setup slack, core_clk
     - +8.2 ps
     - -24.6 ps
   * - total negative slack
     - 0
     - -136.5 ps
   * - worst hold slack (ideal clocks)
     - +19.0 ps
     - +18.5 ps

The core clock now misses by 24.6 ps at placement, within the 47 ps (5% of
the period) allowed at this stage. Sixty rotator endpoints lie within 47 ps
of their limit and eleven fail, all on the sum of the split partial
products (``s2_*`` into ``s3_re``, ``s3_im``), and four tracker endpoints
fail on the loop update. The next change is a second pipeline stage in the
rotator's product sum; placement did not move the blame to wires. Not run
here: the top was not placed again on this partition, whose outline is 3.5
um wider.
