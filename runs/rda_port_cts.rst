Partition clock trees
=====================

The clock trees were built by ``make cts-rda_port`` on the placed database.
Every switching port first gets a buffer of its own (``BUFx2_ASAP7_75t_R``,
78 inputs and 123 outputs), held through repair with ``set_dont_touch``, since
repair otherwise takes them out again as needless. The clock ports and the two
case-analysis ports keep the trees that they have.

The trees use LVT buffers from ``BUFx4`` to ``BUFx12``, no inverters, a skew
bound of 40 ps and a slew aim of 60 ps at the register pins. Clock wires are
estimated with M5's resistance and capacitance (19 ohm/um), which carries the
tree, in place of the platform's 51 ohm/um. Once the tree stands, the
constraints are read again with ``::clock_tree_built`` set, so that the port
delays count from a reference pin at the mean register arrival. Setup and hold
are then repaired with the slow (SS) and fast (FF) corners loaded together, in
both modes, with a hold margin of 10 ps.

Trees
-----

Latency is read at the end of the stage, from the clock port to the register
clock pins, with estimated wires and the 5% derates (early at the low end,
late at the high end).

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - levels
     - latency at SS
     - latency at FF
     - limit
   * - ``core_clk``
     - 1,705
     - 52
     - 4
     - 128 to 155 ps
     - 73 to 92 ps
     - 250 ps, skew 80 ps
   * - ``rxa_clk``
     - 674
     - 13
     - 2
     - 92 to 113 ps
     - 51 to 65 ps
     - 350 ps, skew 80 ps
   * - ``rxb_clk``
     - 674
     - 14
     - 2
     - 97 to 118 ps
     - 53 to 66 ps
     - 350 ps, skew 80 ps

The tree builder's own figures (no derates) are 145 to 148 ps for the core
clock and 105 to 112 ps for the lane clocks, each with 3 ps of skew. Repair
spends some of that on timing: without derates the core clock spreads over
about 20 ps. The lane trees stay in the south half, where the framers and the
buffers' write sides are placed, two levels deep.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - placement (ideal clocks)
     - clock trees
   * - worst setup slack, ``core_clk``, SS
     - -24.6 ps
     - +31.2 ps
   * - total negative setup slack
     - -136.5 ps
     - 0
   * - worst hold slack, SS
     - +18.5 ps
     - +25.4 ps
   * - worst hold slack, FF
     - not timed
     - +10.5 ps
   * - cells (taps and fill aside)
     - 15,147
     - 15,662
   * - SLVT share
     - 2.4%
     - 3.2%

Setup repair closed the rotator's product sum by sizing and threshold swaps
(3,561 cells resized, 2,891 of them to another threshold) and 135 buffers. The
endpoints within 47 ps of their limit are 17 in ``u_rotator``, 6 in
``u_tracker`` and 3 in ``u_nco``, none failing.

Hold repair added 199 buffers, nearly all on the lane words. These are timed
from the recovered clock at the pin with a minimum input delay of 0, so the
lane trees' own latency (about 90 ps at FF) is a hold requirement on every
``rx*_data`` bit. The first repair row shows it::

        0 |  0 |   0 | 0 | +0.0% | -90.253 | -2487.008 | u_framer_b.word_now\[10\]$_DFF_P_/D
    final |  1 | 199 | 0 | +0.7% |  10.290 |     0.000 | u_regs.request_data\[11\]$_DFFE_PP_/D

The stage took 19 s on 6 threads, 8 s of it in the tree builder.

Not checked at this stage: parasitics from routing, and the clock slew at the
typical corner (sign-off reads 39 ps against 60 after routing).
