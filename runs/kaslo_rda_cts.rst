Top clock tree and first global route
=====================================

The top was rebuilt through placement for the partition's new outline
(70.96 x 59.40 um), then given its clock trees by ``make cts-kaslo_rda`` and
routed globally by ``flow/kaslo_rda/route.tcl`` on the tree database. No
detailed route was run. Figures are at the slow corner (SS) with the 5%
derates unless marked FF.

Placement on the new outline
----------------------------

The floorplan now gives a core of 923.94 x 155.52 um (die 928.26 x 159.84 um,
aspect 5.94, 52.0% utilization). The partition row starts at x = 138.294 um,
the SRAM row at 120.528 um, and the regions are 118.4 and 177.6 um wide. The
worst M6 cut takes 1,848 wires on 2,232 usable tracks (83%), against 1,810 on
2,226 before. The placed top has 79,519 cells (taps aside), 12,504 um2 and
8.2% SLVT, with +33.3 ps of setup and +3.1 ps of hold slack at ideal clocks.

How the tree is built
---------------------

* Trunk. One buffer stands on each of the 31 sites that the floorplan keeps
  in the band (``BUFx24`` on the root and first level, ``BUFx16f`` below),
  fixed and held with ``set_dont_touch``. Sorted west to east the sites are
  the in-order walk of a binary tree, so each site's level and parent follow
  from its rank, and every leaf sees the same wire from the root. The port's
  driving cell is a ``BUFx2``, so a ``BUFx24`` next to the ``core_clk`` pin
  drives the 92 um down to the root.
* Taps. Every sink of the core clock moves to the leaf nearest in x: the
  eight partition pins, the 34 clock gates and 9,905 registers. The leaf at
  the west end drives nothing, since FFT unit A's registers sit behind their
  clock gate on the next leaf.
* Trees. The clock gates' outputs and ``hclk`` get trees first, then the 16
  tap nets, so that the tap trees see the delay behind each gate (about
  170 ps below each FFT unit's gate) and balance against it. The partitions are
  read through views written from their own tree database, which carry
  117 to 125 ps of insertion and a small pin load.
* Leaf balance. Each tap tree is balanced on its own, so the light leaves
  ended up to 140 ps early. Buffers (``BUFx4``) go in after such a leaf until
  its registers' mean arrival is within 20 ps of the latest leaf's: 22
  buffers in all.
* SRAM clocks. The 16 SRAM clock pins are held off the tree and then hung on
  the net of their leaf's tree nearest to 70 ps ahead of the mean arrival at
  the registers that drive the SRAM's inputs. The pin's own load slows the
  net that takes it, so the six nearest nets are each tried and measured.
* Lane clocks each get one ``BUFx4``, since each reaches one partition pin.
* Repair. The constraints are read again with ``::clock_tree_built`` set,
  and setup and hold are repaired at SS and FF together with a 10 ps hold
  margin, then detailed placement.

Trunk and trees
---------------

.. list-table::
   :header-rows: 1

   * - point
     - SS, placement wires
     - FF, placement wires
     - SS, global route
   * - pin buffer output
     - 46.1 ps
     - 21.1 ps
     - 45.4 ps
   * - root (level 0)
     - 106.0 ps
     - 58.0 ps
     - 94.8 ps
   * - level 1, 2, 3
     - 256, 323, 364 ps
     - 163, 206, 230 ps
     -
   * - 16 taps (leaves)
     - 388.7 to 393.8 ps
     - 243.5 to 246.8 ps
     - 462.9 to 524.9 ps
   * - registers, mean by leaf
     - 605 to 624 ps
     -
     -
   * - latest register
     - 685 ps
     - 445 ps
     - 824 ps

The trunk is 394 ps against its budget of 300 ps, and the latest register
at 685 ps is over the block's 595 ps. The first level's two 231 um branches
take 150 ps. At placement the 16 taps lie within 5 ps of each other; the
global route's detours spread them over 62 ps. Below the taps the trees
take 180 to 230 ps, set by the gated trees of the FFT units (2,748
registers each) and the banks' holding registers. ``hclk`` has 87 sinks at
108 to 126 ps, and the lane clocks reach their partition pins at 152 to
167 ps with the partitions' own trees.

SRAM clock pins land 18 to 95 ps ahead of the registers that drive them
(10 of 16 inside 60 to 80 ps). Two pins that share a net were tried one at a
time, and ``g_bank[1].g_sram[1]`` (18 ps) found no better net on its leaf::

    g_bank[3]...g_sram[3]   clknet_2_1_0_clock_trunk_24_out    76.5 ps ahead
    g_bank[3]...g_sram[1]   clknet_leaf_2_clock_trunk_20_out   56.5 ps ahead
    g_bank[1]...g_sram[1]   clknet_3_3_0_clock_trunk_10_out    18.2 ps ahead
    g_bank[0]...g_sram[2]   clock_trunk_6_delay33752           71.6 ps ahead

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - placement (ideal)
     - tree, before repair
     - tree, after repair
     - global route
   * - worst setup slack, core_clk, SS
     - +33.3 ps
     - -42.3 ps
     - +0.8 ps
     - -941.6 ps
   * - total negative setup slack
     - 0
     - -678.7 ps
     - 0
     - -1,072,549 ps
   * - worst hold slack, SS
     - +3.1 ps
     - -79.2 ps (either corner)
     - +15.8 ps
     - +0.6 ps
   * - worst hold slack, FF
     - not timed
     -
     - +10.0 ps
     - -28.3 ps
   * - cells (taps aside)
     - 79,519
     -
     - 83,993
     - 83,993

Before repair the worst setup endpoint was an SRAM address pin
(``g_bank[0].g_sram[0]/addr_in[3]``), whose clock comes early, and the hold
failures were mostly scan inputs between leaves. The tree added 1,456
buffers, the leaf balance 22, and hold repair 2,522: of the nets that hold
buffers drive, 1,406 end at scan inputs, 94 at SRAM inputs and 1,022
elsewhere (chains included). Setup repair resized 23,890 cells, added 2,476 buffers and removed 1,987.

Global route
------------

Signals route on M2 to M7 and clocks on M4 to M7, with a capacity reduction
of 0.25 on every layer. The route ended with overflow after 50 rounds, which
``-allow_congestion`` keeps for study:

.. list-table::
   :header-rows: 1

   * - layer
     - usage
     - overflow
   * - M2 (horizontal)
     - 19.7%
     - 11,852
   * - M3
     - 24.6%
     - 1,881
   * - M4 (horizontal)
     - 28.1%
     - 11,953
   * - M5
     - 26.2%
     - 1,319
   * - M6 (horizontal)
     - 60.9%
     - 80,264
   * - M7
     - 37.8%
     - 9,034
   * - all
     - 33.8%
     - 116,303

The first routes overflowed 846,175 tracks. The wire is 2,988,317 um on
90,826 nets, and 19% of the die asks for more than detailed routing can
fill, up to 139% at (672.6, 49.0) um over partition 6. The congestion
report's excess is mostly horizontal: 19,496 tracks in the band, 9,977 in
the SRAM row and 7,110 along the north edge, against 7,679 vertical in the
partition row. 91% of it lies between x = 300 and 700 um, where the port,
read and FFT buses overlap.

The cause is M6. It is the only horizontal layer above the partitions'
M1 to M5, so every bus along the strip must use it, and the floorplan
counted 1,848 wires at the worst cut against 2,232 usable tracks. The
0.25 reduction, taken over from the partition, leaves about 1,640, so the
buses cannot fit before any local wire is routed. To confirm this, the same
database was routed again with no reduction (``ROUTING_LAYER_ADJUSTMENT =
0`` on the command line; the committed setting is still 0.25). That route
ends without overflow, with M6 at 41% and 2,991,290 um of wire in 36 s, but
30% of the die still asks for more than detailed routing can fill, up to
138% near (637.3, 90.1) um in bank 2's pin channel.

Setup on global-route parasitics fails on both routes (-941.6 ps with the
reduction, -1,104.1 ps without), with about 5,500 endpoints failing in the
banks. The worst path is a port bus into a bank's holding register across
the strip (``g_port_bus[6].west_q[9]`` to ``g_bank[0].g_hold[6].q_q[9]``). It
is carried by seven ``INVx1`` and ``INVx2`` repeaters, sized by placement
repair on M6 and M5 estimates, which each drive 19 to 56 fF on the routes
with slews up to 460 ps::

    2   56.12  416.50  243.27 1501.67 ^ rebuffer20479/Y (INVx2_ASAP7_75t_L)
    1   18.92  316.77  303.94 1805.61 v rebuffer32230/Y (INVx1_ASAP7_75t_L)
    1   26.11  399.20  313.33 2557.96 ^ rebuffer32233/Y (INVx1_ASAP7_75t_L)
                                 -1104.06   slack (VIOLATED)

So the weak repeaters, not the detours, set the slack. Hold at FF is
-28.3 ps with the reduction and -115.7 ps without, from the same clock
arrivals on routed wires (taps 452 to 534 ps at SS).

A trial of repair on the routes, outside the committed flow and without the
reduction, shows how far that reaches. Design repair added 7,924 buffers and
setup repair brought the slack to -400.5 ps. Hold repair then added 3,417
buffers, and after legalization and a new route the slack was -770.7 ps
(total -803,098 ps), hold at FF -25.2 ps, with 111 tracks of overflow.

Wall times
----------

On 6 threads: placement again 3.7 min (on 2 threads), tree views 11 s,
clock trees with repair 2.2 min, global route with timing 2.3 min (the
route itself 65 s).

What failed or is unchecked
---------------------------

* The stage stops at the project's checks after writing its database:
  ``1 endpoints are timed in no mode: {ahb_htrans[0]}``. The port has no
  load, and it was not flagged at ideal clocks. ``make groute-kaslo_rda``
  therefore does not start, and the global route above was run by hand on
  the written ``cts.odb``.
* The trunk (394 ps) and the block's insertion (685 ps) are over budget, and
  six SRAM pins lie outside 60 to 80 ps.
* Not checked: clock slew at TT, the trunk on routed wires, and any detailed
  routing.

Next
----

* Give the horizontal buses room: no reduction on M6 and M7 (seen to remove
  the overflow), and M8 for the long buses or fewer wires per cut.
* Repair design and timing on global-route parasitics, as the partition
  does, with larger repeaters on the buses.
* Cut the trunk: repeaters at the midpoints of the first two levels (six
  more sites) or a wide rule on M7 for levels 0 to 2, and the root under the
  clock pin.
* Balance the gated trees against the taps in one pass, so that light
  leaves need no delay buffers.
