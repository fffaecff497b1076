Partition clock trees
=====================

The clock trees were built by ``make cts-rda_port`` on the placed database.
Every switching port first gets a buffer of its own (``BUFx2_ASAP7_75t_R``,
78 inputs and 123 outputs), held through repair with ``set_dont_touch``, since
repair otherwise takes them out again as needless. The clock ports and the two
case-analysis ports keep the trees that they have.

The trees use LVT buffers from ``BUFx4`` to ``BUFx12`` and the common tree
options alone. Clock wires are estimated with M5's resistance and capacitance
(19 ohm/um), which carries the tree, in place of the platform's 51 ohm/um.
Once the tree stands, the constraints are read again with
``::clock_tree_built`` set, so that the port delays count from a reference pin
at the mean register arrival. Setup and hold are then repaired with the slow
(SS) and fast (FF) corners loaded together, in both modes, with a hold margin
of 10 ps.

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
     - 54
     - 3
     - 111 to 136 ps
     - 65 to 80 ps
     - 250 ps, skew 80 ps
   * - ``rxa_clk``
     - 674
     - 24
     - 3
     - 102 to 122 ps
     - 57 to 70 ps
     - 350 ps, skew 80 ps
   * - ``rxb_clk``
     - 674
     - 24
     - 3
     - 102 to 121 ps
     - 58 to 69 ps
     - 350 ps, skew 80 ps

The tree builder's own figures (no derates) are 125 to 128 ps for the core
clock and 114 to 116 ps for the lane clocks, with 1 to 3 ps of skew and at
most 33 ps of slew at a register. Nearly all tree buffers are ``BUFx12``.
Repair spends a little of the balance on timing: without derates the core
clock spreads over about 13 ps. The lane trees stay in the south half, where
the framers and the buffers' write sides are placed.

A first build bounded the tree with the layout tool's own skew and slew
options (40 ps, 60 ps). It gave a four-level core tree of 145 to 148 ps and
7 ps less setup slack, so the common options stand alone.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - placement (ideal clocks)
     - clock trees
   * - worst setup slack, ``core_clk``, SS
     - -24.6 ps
     - +38.0 ps
   * - total negative setup slack
     - -136.5 ps
     - 0
   * - worst hold slack, SS
     - +18.5 ps
     - +28.3 ps
   * - worst hold slack, FF
     - not timed
     - +10.2 ps
   * - cells (taps and fill aside)
     - 15,147
     - 15,675
   * - SLVT share
     - 2.4%
     - 3.3%

Setup repair closed the rotator's product sum by sizing and threshold swaps
(3,198 cells resized, 2,646 of them to another threshold) and 137 buffers. The
endpoints within 47 ps of their limit are 17 in ``u_rotator`` and 3 in
``u_tracker``, none failing.

Hold repair added 214 buffers, nearly all on the lane words. These are timed
from the recovered clock at the pin with a minimum input delay of 0, so the
lane trees' own latency (up to 122 ps at SS) is a hold requirement on every
``rx*_data`` bit. Before the repair the worst hold slack was -86.2 ps, with
-2,530 ps in all, at ``u_framer_a.word_now[14]``, and after it +10.1 ps. The
worst setup endpoints at the end of the stage, at SS::

    Endpoint                                                 Required  Actual   Slack
    u_rotator.s2_ii_low[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   1003.66  965.62   38.04 (MET)
    u_rotator.s2_ri_low[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   1006.27  967.91   38.35 (MET)
    u_rotator.s2_rr_high[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  1011.90  973.49   38.41 (MET)

The stage took 15 s on 6 threads.

Not checked at this stage: parasitics from routing, and the clock slew at the
typical corner, which sign-off reads after routing.
