Top closure trials
==================

The routed top of the last record (``runs/kaslo_rda_route.rst``) missed
setup by 477.3 ps at SS. Its failing-path table showed the long port buses
and readout buses carried by repeaters at about 3,000 ps/mm where a well
repeated wire on M6 takes 336 ps/mm, with the transport register of each
port sitting on top of its input register, so that one hop carried the
whole span. It also lacked a buffer at 304 ports. The trials below were all
run to global route (8 cores each, two side by side), judged there, and
only the last taken further. Slacks are the flow's own, at SS in ``func``.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - repair at placement
     - global route
   * - T1 (1339a00)
     - transport registers in regions midway to the farthest bank; every
       port buffered; the layout tool's sign-off aim on (A) or off (B)
     - A -754.1 ps, B -216.8 ps
     - both overflowed: A 76,196 tracks over 115%, up to 217% at
       (623.6, 54.7) um
   * - T2 (00f5f85)
     - regions taken out; aim on (A) or off (B)
     - A -605.9 ps (read under the aim), B +23.3 ps
     - A -3,013.3 ps, 10,039 tracks over 115%; B -856.5 ps, 6,528 tracks
       over 115%, no overflow
   * - T3 (6f35be2)
     - aim off; repair prices 1% of period at 20% of area and closes the
       ends within reach; port buffers held at their pins
     - -134.8 ps
     - overflowed, 154% at (705.7, 4.6) um
   * - T4 (04fb48e)
     - as T3, port buffers placed freely
     - -92.6 ps
     - overflowed, 148% at (705.7, 33.1) um; 4,634 nets across the middle
       cut against 4,398 tracks

T1. A transport copy feeds banks on both sides of the point midway to its
farthest bank. Port 7's west copy, for instance, feeds all four banks, and
from a midpoint at x = 479 um its wires to bank 3 (x = 620 um) run back
over the first hop. That doubled the band's wires between each copy's
nearer banks and its midpoint (congestion summed 33,100 in y = 60 to 80 um
in T1 A, against 8,000 in T2 B), so the regions were taken out. The hop
geometry is not what limits the buses: at 336 ps/mm a 550 um hop takes
about 185 ps of the 941 ps period.

T2. Under the layout tool's sign-off aim (coupling counted twice) repair
added 15,000 more nets than without it and still read -3,013 ps on the
global routes, at 2,421 ps of buffer delay on a 641 um readout path. The
aim was dropped. Without it the worst path on the global routes was port
7's west copy into bank 0's holding register: 508 um, seven repeaters with
951 ps of buffer delay and 606 ps of wire, 2,980 ps/mm. The repeaters were
INVx1, INVx2 and BUFx2 driving 30 to 40 fF with 300 ps slews; the repair
report gave the reason, that further steps "gained less than they cost" at
the default price of area. The reset's path into partition 0 showed the
same (1,087.5 ps against an 800 ps bound in shift mode).

T2 B was routed: detailed routing left 80 violations over the partitions
(most over ``u_port3``), the routed setup slack was -503.4 ps and the
repair rounds on the routed layout were taken back, so extraction at the
final stage refused the 77 remaining faults.

T3 and T4. With the higher price the repair at placement reached -134.8
and -92.6 ps. Both global routes overflowed at the east edges of the
partitions: the lane ports' new buffers could only stand in the 12 um
partition gaps, so each lane's data and reset went from its pin under the
partition to the gap and back over the partition on M6 and M7.

T5 (8b19eab) leaves the 272 lane data and reset ports without a top buffer.
Each feeds one partition pin 2.2 um above it, behind which the partition has
its own port buffer; sign-off's electrical check counts them as unbuffered
(``signoff/pending``).

T5, routed
----------

T5 routed globally with no overflow (5,025 tracks over 115%, up to 141% at
(489.1, 36.5) um) and read -908.8 ps on the global routes. Its worst path,
bank 2's read word into FFT unit B, runs 244 um through four repeaters that
take 835 ps, 5,319 ps/mm. Detailed routing ended with no violation, at
-689.8 ps on extracted wires; nine repair rounds on the routed layout
brought the flow's reading to -485.9 ps, hold to +5.3 ps and the pins over
a limit from 2,995 to 447. The GDS merged clean.

A study from T5's global routes tried repair there at the same price: it
took the slack from -908.8 to -216.8 ps with 6,570 buffers on the old
routes, but the incremental route of the new buffers came back at
-783.8 ps with 18,473 tracks over 115%, so the flow keeps its repair on the
routed layout.

The whole sign-off of this layout (``signoff run signoff/kaslo_rda.toml
--record``, at commit c0de7cf, the flow of 8b19eab) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - last record (3c4f9c4)
     - T5
   * - setup at SS, func
     - -477.3 ps, 4,710 endpoints
     - -478.2 ps, 6,211 of 42,613 endpoints
   * - setup at TT
     - -89.3 ps
     - -85.7 ps
   * - hold at FF
     - -2.6 ps, 2 scan inputs into partition 5
     - -3.9 ps, 20 scan inputs of bank 2's holding registers
   * - setup in shift mode, ``core_rst_n``
     - -41.1 ps
     - -67.8 ps
   * - pins over the slew limit at SS
     - 1,253 (worst 1.0 ns)
     - 516 (worst 0.627 ns, scan-enable pins in bank 3)
   * - ports without a buffer
     - 304
     - 248 lane ports
   * - port-register skew
     - 47.1 ps (limit 47.06)
     - 50.6 ps
   * - core clock insertion, block skew (project's clock report)
     - 733.0 ps, 147.5 ps
     - 812.6 ps, 169.3 ps
   * - size, structure, crossings
     - fail
     - pass (crossings once the lane resets' entry was added)

That run failed on three pending rows that nothing failed under any more
(size, structure, record) and on the lane resets' crossings. With the
pending list brought up to date and an entry for the lane resets, a second
whole run with ``--record`` on the same layout (at commit 2a8d707) gave
SIGNOFF OPEN: 26 checks passed, slack, clocks and electrical open, with the
same figures; ``runs/kaslo_rda_signoff_excerpt.txt`` is its excerpt and the
top's rows in ``runs/signoff.csv`` are its figures.

The release run (``signoff run signoff/kaslo_rda.toml --release``, at
8b2651e, same layout) gave SIGNOFF FAIL: 27 checks passed, and slack, clocks
and electrical failed, since the release bars allow no open item. The
partition's release run gave SIGNOFF PASS with 28 checks.

The worst path is still port 7's west transport register into bank 0's
holding register. The setup class is not closed by any of the five trials:
its cause is the sizing of the repeaters on the long routed buses, which
the repair at placement does not see and the repair on the routed layout
cannot rebuild in a crowded band.

Core clock
----------

On T5's global routes the trunk's root drives 94 fF and reaches the first
repeaters at 218 to 241 ps, the first-level taps at 337 to 371 ps and the
leaves at 530 to 626 ps, against 376 ps for the latest leaf on the
placement's estimate. The leaf balance then puts up to five BUFx4 in series
behind a leaf (651 to 841 ps at ``clock_trunk_18``, one of them driving
64.5 fF at a 222 ps slew), and the leaf's own tree adds about 135 ps, so
bank 2's registers are clocked at 976 ps on those routes while bank 0's
SRAM clock pin sees 635 ps. The trunk needs wider wires or more repeaters
on its first two levels, and the leaf balance a stronger delay cell; both
are open.

Trunk on a wide rule (T6)
-------------------------

T6 gave the trunk's nets above the leaves a rule of twice the least width
and spacing on M6 and M7, held them to those layers and took out the
first-level repeaters, since a 232 um branch on a wire of half the
resistance costs less than a buffer stage. Everything else was as in T5,
with the core reset chain of T7 below. It was judged at global route
against the same flow without the change (the rebuild of 02989a4 on this
machine), and a second global route on the same clock tree also bounded
each trunk net to 1.1 times its pin box and routed it first.

.. list-table::
   :header-rows: 1

   * - figure
     - T5 flow
     - T6
   * - latest trunk leaf, placement estimate
     - 378.4 ps
     - 319.2 ps
   * - registers behind the latest leaf, placement estimate
     - 598.7 ps
     - 560.3 ps
   * - first-level taps, global routes
     - 325.0 and 340.9 ps
     - 391.0 and 476.9 ps
   * - trunk leaves, global routes
     - 498.3 to 588.9 ps
     - 678.9 to 876.6 ps
   * - overflow after global route
     - 11,302 tracks, 1 edge short
     - 13,611 tracks, 46 edges short
   * - setup at SS, global routes
     - -908.8 ps
     - -859.6 ps

The root's net carried 167 fF of wire for a 464 um span. Its route left
the band at x = 466 um, climbed over the SRAM row to y = 140 um and only
then turned west, because the band's M6 tracks are taken by the buses and a
wide wire needs three of them. The length bound and routing order changed
nothing: the second global route gave the same arrivals to the tenth of a
picosecond. T6 was dropped. A trunk on wide wires needs tracks set aside for
it along the band, or a run over the SRAM row with its buffers in the pin
channels; neither was tried.

Core reset chain, routed repair and hold margin (T7)
----------------------------------------------------

T7 took the smaller classes at their causes:

- The raw ``core_rst_n`` runs from its port down to the band and along it
  in a chain of BUFx12f repeaters, one over the middle of each partition and
  fixed there before global placement, each driving its partition's reset
  pin and the next repeater. Left to repair, the net had become a string of
  INVx1 to INVx4 across the strip, 217 ps over its 800 ps bound in shift
  mode on the global routes.
- The repair on the routed layout takes the earlier stages' slew options,
  so that it may buffer the scan enable, which both modes hold constant.
- The routed hold margin went from 5 to 15 ps, since the routed top missed
  hold at FF by 3.9 ps on the sign-off's extraction.
- The ECO stage reroutes the nets of any routing marker before the repair
  as well as after it. In a trial build detailed routing left 66 markers,
  and the repair then undid every round, each of which ended with markers,
  so the flow's setup reading stayed at -581.9 ps. With the markers rerouted
  first, the repair on the same routed layout kept its rounds and read
  -457.3 ps, hold +5.8 ps and 161 pins over a limit, against 2,364 when it
  began.
- A held net from the chain's middle repeater left the top's own reset
  synchronizer 145% over the slew limit in that trial, so only the
  repeaters are held.

Both columns below are clean rebuilds with ``make signoff`` on this
machine, the first of 02989a4 (the T5 flow) and the second of 14d7564.

.. list-table::
   :header-rows: 1

   * - figure
     - T5 flow (02989a4)
     - T7 (14d7564)
   * - global route: setup at SS, overflow
     - -908.8 ps; 11,302 tracks, 1 edge short
     - -970.8 ps; 13,099 tracks, 14 edges short
   * - setup at SS, func (sign-off)
     - -478.2 ps, 6,211 of 42,613 endpoints
     - -598.3 ps, 5,411 of 42,613 endpoints
   * - setup at TT
     - -85.7 ps
     - -105.3 ps
   * - hold at FF
     - -3.9 ps, 20 scan inputs
     - +1.5 ps
   * - setup in shift mode, ``core_rst_n``
     - -67.8 ps
     - passes
   * - pins over the slew limit at SS
     - 516 (worst 0.627 ns)
     - 642 (worst 0.913 ns, inverters of the scan-enable tree over
       partition 7)
   * - ports without a buffer
     - 248 lane ports
     - 148 lane ports
   * - port-register skew
     - 50.6 ps (limit 47.06)
     - passes
   * - core clock insertion, block skew, SRAM lead (clock report)
     - 812.6 ps, 169.3 ps, 23.8 to 117.0 ps
     - 824.6 ps, 191.5 ps, 2.2 to 88.2 ps
   * - flat timing: ``core_rst_n`` into partition 7
     - 141.2 ps over its bound
     - passes
   * - sign-off checks passed
     - 27, slack, clocks and electrical open
     - 26, slack and electrical open, clocks and record failed on the
       pending list and the recorded figures of the older layout

The reset chain, hold and the port-register skew are closed. The setup miss
grew by 120 ps, on a global route that overflowed more with the same
settings. The worst path is now port 5's west transport register into
bank 0's holding register, the same class as before, and the flow's
reading at the ECO stage (-597.5 ps) matched the sign-off's. The slew
count grew too. Its worst pins are small inverters that repair put on the
scan-enable net, which the routed repair did not replace. The best setup
figure therefore stays that of the T5 layout, -478.2 ps. The chain also
pulled the top's own reset synchronizer to the middle of the strip, so its
synchronized output into bank 0 and the strip registers at the ends is a
new failing class (84 endpoints, -296.5 ps, ``runs/project_checks.rst``).
A copy of the synchronizer's second stage at each end of the strip would
be its fix, and was not tried.

With the pending list brought to this layout (commit f4fd3d0, which changes
only ``signoff/pending``), the whole run with ``--record`` on the same
databases gave SIGNOFF OPEN, 27 checks passed, slack and electrical open,
and the release run gave SIGNOFF FAIL, 28 checks passed, slack and
electrical failed. ``runs/kaslo_rda_signoff_excerpt.txt`` is the excerpt of
the ``--record`` run.

Second pass (T8 to T13)
-----------------------

The trials of the second pass each changed one cause from the flow of
14d7564 (T7), ran from the stage that the change touched to the routed top
(5 threads, three side by side) and were judged by the sign-off's slack and
electrical checks alone (``signoff run --only slack,electrical``) on their
final databases. T12 to T15 started from the flow of 7258fe7, which took
T8 to T10.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - global route: setup, overflow
     - sign-off: setup SS / TT, hold FF, slew pins, unbuffered ports
   * - T7 (14d7564)
     - as released
     - -970.8 ps, 13,099 tracks
     - -598.3 / -105.3 ps, +1.5 ps, 642, 148
   * - T8
     - scan enable on a chain of repeaters along the band; the top's reset
       synchronizer fixed beside the middle reset repeater; 16 routed
       repair rounds
     - -877.3 ps, 12,437 tracks
     - -412.2 / -95.1 ps, -22.5 ps, 189, 66
   * - T9
     - trunk branches cut by repeaters at most 60 um apart; BUFx8 for the
       leaf balance
     - -716.6 ps, 11,694 tracks
     - -446.7 / -50.8 ps, +3.8 ps, 308, 68
   * - T10
     - lane port buffers in rows under the partitions
     - -778.2 ps, 8,955 tracks
     - -592.7 / -133.4 ps, -3.6 ps, 812, 0
   * - T12
     - tap trees built from sink clusters (20 sinks, 15 um)
     - -712.6 ps, 7,445 tracks
     - not run (dropped at the tree)
   * - T13
     - the scan enable's tree built by the flow below its chain
     - -722.9 ps, 11,563 tracks
     - -474.9 / -78.7 ps, passes, 1,817, 0
   * - T14
     - taps in the port buffer rows; early port registers delayed in the
       ECO stage
     - -825.3 ps, 9,812 tracks
     - -452.5 / -74.4 ps, passes (slack, clocks and placement only)
   * - T15
     - as T14, with the scan enable's tree built in the repair stage
     - -831.4 ps, 9,177 tracks
     - slew 47 pins, 0 unbuffered ports (electrical and placement only)

T8. The reset chain of T7 had left the top's own reset synchronizer in the
east region, 700 um from bank 0. T8 fixed both stages beside the middle
repeater of the chain, but the class stayed (-291.2 ps at SS against
-296.5 ps): the synchronized reset reaches its registers through synthesized
logic, an AND2x6 with 133 loads and behind it nets of up to 318 loads, and
on the global routes the worst of these paths ran 1,586 um of wire through
19 buffers for 322 um of distance. The scan enable's chain did nothing,
which only T13 showed: by the time the chain is built, global placement has
already buffered the enable (1,187 buffers), so the chain carried that
tree's root alone. The gain in setup and slew came with the 16 repair
rounds and the changed placement. Of the 189 pins over the slew limit, 177
were on the scan enable's tree, whose nets the routed repair left as they
were while its own count fell to 5 pins. Hold at FF missed by 22.5 ps from
``scan_in[18]`` into a scan input in bank 2: the port's reference register
is clocked 120 ps before that flop at FF, and the repair's reading of the
same path was -1.4 ps.

T9. More repeaters cost 35 ps on the placement's estimate (leaves at 410 to
418 ps against 373 to 380 ps) and gained on the routes, where the branches
zigzag round the buses in the band: the first-level taps came at 299 to
306 ps against 348 to 389 ps and the leaves at 462 to 540 ps against 502.5
to 615.6 ps. The project's clock report on its final database gave an
insertion of 781.6 ps (824.6 ps at T7), block skew 139.5 ps (191.5 ps) and
SRAM clock pins 17.5 to 85.4 ps ahead.

T10. Three runs stopped before the layout was whole. The tap step cuts the
rows under a macro along the macro's whole width, so the rows clear of the
partitions' halo are made whole again after it; the buffers had first gone
onto rows in the gaps; and with the core 1.62 um lower the M6 straps, whose
offset counts from the core's lower edge, lay over the partitions' south
pins, which the detailed router then could not reach (DRT-0073 on all 288).
``PDN_M6_OFFSET`` keeps the straps where they were. Every port then has its
buffer, and the global route overflowed least of all the trials.

T12. On the flow of 7258fe7 the tap trees' registers came at 633 to
654 ps with sink clusters, against 610 to 633 ps without, and the trees kept
six to nine levels. The clock path of the latest register shows why: below
the trunk's leaf the tree builder put a BUFx12 with twelve branches, then
two BUFx4 in series with one load each, a BUFx4, a BUFx12 and the leaf
buffer, six stages and 200 to 265 ps, where the partition's tree has four
levels and 126 ps. The single-load stages are branch points of the builder's
H-tree in the sparse parts of a tap. T12 was dropped.

T13. The chain of T8 now gets its sinks back: the placement's tree on the
enable is taken out, and below each repeater the flops are gathered into
clusters of at most 24 on a 15 um grid, each driven by a BUFx4 at its centre,
and the clusters into groups of at most 12 on a 45 um grid, each driven by
a BUFx8 (9 repeaters, 128 group and 972 leaf buffers). Slew came out worse: 1,817 pins over the limit, 1,762 of
them scan enable pins at up to 0.40 ns. The tree was built right after the
first global placement, and the incremental placement after the port
buffers then moved the flops and the new buffers apart, so that a leaf's
24 loads no longer lay within 15 um of it. The worst pins, at 0.467 ns,
were the ``scan_mode`` pins of partitions 0 and 1, whose net T13 did not
touch.

Combined flow (7258fe7)
-----------------------

T8, T9 and T10 were taken together into the flow at 7258fe7 and rebuilt
with ``make signoff`` from a clean checkout (94 minutes). The top's whole
sign-off gave SIGNOFF FAIL, 25 checks passed:

.. list-table::
   :header-rows: 1

   * - figure
     - T7 (14d7564)
     - 7258fe7
   * - global route: setup at SS, overflow
     - -970.8 ps, 13,099 tracks
     - -829.6 ps, 10,511 tracks, no edge short
   * - setup at SS, func (sign-off)
     - -598.3 ps, 5,411 endpoints, 693.5 ns in all
     - -422.9 ps, 1,883 endpoints, 119.3 ns in all
   * - setup at TT
     - -105.3 ps
     - -24.0 ps, 5 endpoints
   * - hold at FF
     - +1.5 ps
     - passes
   * - pins over the slew limit at SS
     - 642
     - 199
   * - ports without a buffer
     - 148
     - 0
   * - core clock insertion, block skew, SRAM lead (clock report)
     - 824.6 ps, 191.5 ps, 2.2 to 88.2 ps
     - 796.0 ps, 167.1 ps, 4.9 to 108.3 ps
   * - flat timing
     - setup -597.5 ps at SS
     - setup -424.7 ps at SS on 1,856 endpoints, -24.1 ps at TT; hold
       -13.0 ps at FF at ``scan_out[16]``
   * - new failures
     - none
     - taps: 420 cells in the port buffer rows more than 30 um from a tap;
       port-register skew: 58.8 ps (limit 47.06) at
       ``u_fft_a.table_entry[106][0]``, the last flop of chain 16, behind a
       clock gate

The worst setup path moved to the register bus: ``u_cfg_west``'s write data
into partition 0's ``cfg_wdata[11]``. The two new failures are the flow's:
the rows that T10 made whole had no taps, since the tap step had run before
them, and the port register was clocked early on the routed wires while on
the tree's estimate every port register had been within 25 ps of the mean.
The flat hold miss at ``scan_out[16]`` is the same early register.

Taps, port registers and the scan enable's tree (T14, T15)
----------------------------------------------------------

T14 fixed the two new failures of the combined build. The rows under the
partitions get their own taps every 25 um, staggered between the two rows,
in the floorplan stage, and the lane port buffers step past them. The ECO
stage now extracts the routed layout, finds the core clock's registers at
ports (the registers that a data input reaches, or that reach an output,
489 of them), and puts delay buffers in front of the clock pin of any that
is more than 25 ps ahead of their mean, one for each 18 ps, before the
routed repair. In T14 it found ``u_fft_a.table_entry[105][0]``, the last
flop of chain 16, at 663.4 ps against a mean of 692.7 ps, and gave it two
buffers. T14's sign-off passed the clocks check, port-register skew
included (worst 41.1 ps, now a late register in bank 2, which the step does
not move), and the tap check; setup read -452.5 ps at SS.

T15 built the scan enable's tree as T13 did, but in the repair stage, once
global placement is over, and with a BUFx6f at each cluster and a BUFx12f at
each group (9 repeaters, 111 group and 907 leaf buffers). Taking the
placement's tree out showed one reason why the routed repair had never
mended it: among its 1,211 buffers were BUFx4, the port buffers' cell, held
against repair at depths 3 to 6 of the tree. The flow holds every BUFx4 on a
port's net once the port buffers are in, and the tree's first buffers stood
there then. T15's sign-off counted 47 pins over the
slew limit at SS (199 for 7258fe7), the worst 0.536 ns on two logic pins,
and none on the scan enable; the tap check passed.

Build of c13806a
----------------

T14 and T15 went into the flow at c13806a, which was rebuilt from a clean
checkout with ``make signoff SIGNOFF_ARGS=--record`` (8 cores, about 90
minutes), so that each level's sign-off recorded its figures in
``runs/signoff.csv``. The partition gave SIGNOFF PASS. The top gave
SIGNOFF OPEN with 27 checks passed, slack and electrical open;
``runs/kaslo_rda_signoff_excerpt.txt`` is its excerpt. The closing line
counted two failed steps, the top's sign-off (OPEN) and the top's project
reports; every other step passed, the sustained run with BENCH PASS. The
project's
reports ran in the same build, on a tree whose ``runs/signoff.csv`` the
recording run had just rewritten.

.. list-table::
   :header-rows: 1

   * - figure
     - T7, release 1.0 (14d7564)
     - c13806a
   * - setup at SS, func (sign-off)
     - -598.3 ps, 5,411 endpoints, 693.5 ns in all
     - -405.6 ps, 5,161 endpoints, 388.1 ns in all, worst from the strip's
       read data into readout's cell registers
   * - setup at TT
     - -105.3 ps
     - -45.0 ps, 21 endpoints
   * - hold at FF
     - +1.5 ps
     - +10.9 ps
   * - pins over the slew limit at SS
     - 642, worst 0.913 ns
     - 47, worst 0.536 ns, none on the scan enable
   * - ports without a buffer
     - 148
     - 0
   * - port-register skew
     - passes
     - passes, 29.8 ps
   * - core clock insertion, block skew, SRAM lead (clock report)
     - 824.6 ps, 191.5 ps, 2.2 to 88.2 ps
     - 716.8 ps, 96.8 ps, 56.3 to 94.9 ps
   * - flat timing
     - setup -597.5 ps at SS, -103.4 ps at TT
     - setup -427.6 ps at SS on 5,395 endpoints, -54.0 ps at TT
   * - sign-off checks passed
     - 26 (27 with ``--record``)
     - 27, slack and electrical open

The paths from the top's reset synchronizer still miss, by up to 271.3 ps
at SS into FFT unit B, inside the setup figure above. Block skew now meets
its 100 ps. Insertion, the SRAM window, setup and slew remain open, each after three or more trials that moved its figure without
meeting it: setup over T1 to T5, T7 to T10, T14 and T15; the core clock
over T6, T9 and T12; slew over T7, T8, T13 and T15.

Redesign: first attempts
------------------------

The trials above changed settings around a plan that left the long wires
to repair. The redesign counts every wire, plans repeaters, adds register
stages where latency is free and distributes the reset in stages. Three
parts were tried so far.

Wire count. ``make check-cuts-kaslo_rda`` counts every net across each
vertical cut of the placed top (runs/kaslo_rda_cuts.rst). On the build of
c13806a it fails at 148% of the usable M6 tracks over the SRAM row at
x = 712 um, 127% over the partitions and 207% in the band, with the rule
that a net spanning regions is charged to each. Nothing that lowers the
demand (readout's return bus, narrower FFT accesses) is built yet.

Reset stages (R1). One synchronizer followed by two reset register stages
to each of three regions, each asserted by the raw reset and held inactive
by ``scan_mode``, all regions released in the same cycle. The top bench
fails it in ``+test=resets``::

    FAIL at 6354.2 ns: frame start at core edge 3 after the reset: state 1, expected accumulate
    frame start at core edge 3 after the core reset: not taken

The interface specification keeps a frame start at the third core edge
after release pending, and the frame controller now leaves reset two edges
later. Any stage after the synchronizer moves that edge, so the change was
not taken in. The reset paths keep their setup miss (up to 271.3 ps in the
build of c13806a).

Planned repeaters (T16). After global placement every net whose sinks lie
more than 150 um along the strip from its driver gets a chain of BUFx6f,
one every 150 um towards each side, each at the mean height of the sinks
still ahead, and each sink hangs on the last repeater before it. The chain
is held through repair. On the netlist of c13806a it put 2,134 repeaters
on 1,964 nets. Repair after placement then ended at -95.7 ps (+1.5 ps
before), since it may not resize the held repeaters, but the global routes
gained.

.. list-table::
   :header-rows: 1

   * - global route, SS
     - c13806a
     - T16
   * - worst setup
     - -831.4 ps
     - -652.5 ps
   * - total negative slack
     - -835.8 ns
     - -535.0 ns
   * - worst port-bus path (into bank 0's holding registers)
     - -831.4 ps
     - -613.9 ps
   * - overflow
     - 9,177 tracks, 3 edges short
     - 8,104 tracks, 5 edges short

The worst path moved to FFT unit B's read word from the banks, which the
redesign pipelines but which is not built. T16 went into the flow at
68a2470 and was carried through detailed routing, the ECO stage and
extraction (``make final-kaslo_rda`` on 12 threads, over the synthesis,
partition and floorplan of the build of c13806a, so not a clean build), then
judged by ``signoff run --only slack,electrical``:

.. list-table::
   :header-rows: 1

   * - sign-off, routed top
     - c13806a (make signoff)
     - T16
   * - setup, SS
     - -405.6 ps, 5,161 endpoints, 388.1 ns
     - -338.8 ps, 3,258 endpoints, 168.2 ns
   * - setup, TT
     - -45.0 ps
     - -53.2 ps, 12 endpoints
   * - hold (FF)
     - +10.9 ps
     - +10.6 ps
   * - slew pins over the limit, SS
     - 47, worst 0.536 ns
     - 8, worst 0.322 ns (limit 0.32 ns)
   * - detailed-route violations
     - 0
     - 0

The worst SS path is now the register bus, ``u_cfg_west.wdata_out[18]``
into ``u_port0/cfg_wdata[18]``, and at TT the reset synchronizer's second
stage into FFT unit B. Both are paths that the redesign gives register
stages (not built). Three of the eight slew pins are inputs of planned
repeaters, 1.7 ps over the limit.

T17 put a repeater beside every planned net's driver, to take the whole
net, and used BUFx12f for the chains. It was meant to end the strings of
INVx1 to BUFx2 that repair had put on the segments that a register or a
BUFx6f drove: the T16 path above spent 0.86 ns in them. Repair after
placement inserted 891 buffers against 1,250. At global route the worst
slack was -657.2 ps (T16 -652.5) but the total fell to -710.9 ns (T16
-535.0), with 7,881 tracks of overflow. It was routed all the same, and
the sign-off run (``--only slack,electrical``) showed it worse::

    fail setup/func/SS: -0.47017 ns (at least 0), u_core_reset.stage2$_DFF_P_/QN to u_fft_b.done$_DFF_P_/D; 3649 of 42613 endpoints miss, by 286.5 ns in all
    fail hold/func/FF: -0.027106 ns (at least 0), scan_in[18] to g_bank[2].u_bank.g_hold[0].word_q[5]$_DFF_P_/SI; 2 of 42585 endpoints miss

The repeater beside the driver also took whole high-fanout nets, among
them the reset synchronizer's output, so one BUFx12f drove every load of
such a net until repair rebuilt it. T17 was taken back (03e3d29). A
driver-side repeater should be limited to nets of a few loads, which was
not run.

Redesign: register stages (T18 to T20)
--------------------------------------

The register stages where latency is free went into the RTL at e45e3ea and
d65216b, with the locked top bench, every unit bench and the eight
random-start runs of the top passing, and mutants and coverage passing on
the top (``signoff run --only mutants,coverage``):

* a register-bus stage beside each partition (``g_port_cfg[N]``), both ways;
* a copy of the access stage for each bank (``g_select[B]``), in which the
  bank also picks readout's cell out of its read word, so that 38 wires a
  bank run to readout in place of 256;
* a copy of the accept controls for each port (``g_port_ctrl[N]``);
* the core reset through two register stages to each of three regions
  (``rda_reset_region``), each region asserted through a synchronizer of its
  own, and the frame start taken from the top synchronizer's release and
  held for the two cycles in between, which is what R1 lacked.

FFT unit B's read word from the banks keeps no stage: the unit's schedule
ties its writes to the read latency, and the change was not made.

Each trial below was built from the floorplan (new synthesis, the
partition of c13806a) on 4 to 8 threads and judged at global route; T18 was
also routed and judged by ``signoff run --only slack,electrical``.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placement, SS
     - global route WNS, SS
     - TNS
     - overflow
   * - T16
     - planned repeaters, netlist of c13806a
     -
     - -652.5 ps
     - -535.0 ns
     - 8,104
   * - T18
     - register stages, copies held in the far bank's or port's region
     - +23.4 ps
     - -849.1 ps
     - -315.5 ns
     - 3,748
   * - T19a
     - T18, with repair before the tree aiming 200 ps and after it 50 ps
       above the period
     - +60.1 ps
     - -590.0 ps
     - -155.2 ns
     - 3,307
   * - T19b
     - T18, with repair on the global routes
     -
     - -363.0 ps
     - -82.8 ns
     - 12,026, 112 edges short
   * - T20a
     - copies free of regions (d65216b), with the margins of T19a
     - +86.4 ps
     - -432.5 ps
     - -118.3 ns
     - 2,006, 1 edge short
   * - T20b
     - copies free of regions (d65216b), with repair on the global routes
     - +33.2 ps
     - -202.3 ps
     - -7.2 ns
     - 7,884, 32 edges short
   * - T20c
     - T20a's tree, with repair on the global routes
     - +86.4 ps
     - -194.6 ps
     - -29.4 ns
     - 10,271, 40 edges short

T18's worst path at global route was FFT unit B's read word from bank 2
(-849.1 ps): 860 ps of its 1.1 ns went through four repeaters that repair
had sized on placement wires, with the capture clock 159 ps ahead of the
launch. Over the 200 worst endpoints the repeaters took 425 ps on average
against 112 ps for a well repeated wire of the same length, and the clock
skew 70 ps. The clock tree met timing at -26.2 ps on placement wires, so
the loss came with the routes: small repeaters (INVx1, INVx2) that the
placement estimate had found sufficient. Hence the two repair changes.
Repair on the global routes gains most but raises the overflow; the
setup margin before the tree gains less and lowers it.

The copies held in the far bank's or port's region made the source's hop a
whole strip long (``u_cfg_west`` to partition 0's stage, 435 um, -550.1 ps;
bank 1's cell register to readout, -574.1 ps). Free of regions (T20b) each
copy stands between its ends, and the worst path at global route is a port
bus into bank 0's arbiter (-202.3 ps).

T18 routed (``make final-kaslo_rda``, then ``signoff run --only
slack,electrical``)::

    fail setup/func/SS: -0.2611 ns (at least 0), g_port_bus[7].u_port_bus.west_q[23]$_DFFE_PP_/QN to g_bank[0].u_bank.g_hold[7].q_q[23]$_DFF_P_/D; 599 of 43151 endpoints miss, by 33.11 ns in all
    fail slew/func/SS: 13 pins over; worst rebuffer40/A 0.6973 ns (at most 0.32), rebuffer41/A 0.6907 ns (at most 0.32)

Setup at TT and hold at every corner passed (hold +7.8 ps). The slew pins
are the loads of one INVx1 (``rebuffer32622``) that repair left driving six
gates across a long net.

T20b was routed, repaired by the ECO stage and extracted with the flow of
its branch and repair on the global routes given on the command line (the
setting went into the flow at 7c30969), on 4 threads to global route and 7
after, and judged the same way. Detailed routing ended at 0 violations::

    fail setup/func/SS: -0.040728 ns (at least 0), strip_table_range[5]$_DFF_P_/QN to u_fft_a.tab_shift[0]$_DFF_P_/D; 8 of 43151 endpoints miss, by 0.2292 ns in all
    fail slew/func/SS: 1 pins over; worst scan_enable_u_port7/A 0.3319 ns (at most 0.32)

Hold passed at every corner (+11.7 ps). The one slew pin is the input of
the scan enable's repeater over partition 7. T20c, with the margin as well,
did worse at global route than T20b, so the margin went back to 0; the
release build takes T20b's flow.

Cut count (``scripts/check_cuts.py`` on the placed top):

.. list-table::
   :header-rows: 1

   * - placed top
     - partition row
     - band
     - SRAM row
   * - c13806a
     - 127%
     - 207%
     - 148% at x = 712 um
   * - T18
     - 119% at x = 389 um
     - 207% at x = 389 um
     - 133% at x = 555 um
   * - T20
     - 125% at x = 389 um
     - 205% at x = 389 um
     - 140% at x = 555 um

The cut inside bank 3 fell below the worst, which moved to bank 2 (x =
555 um), where 968 of 1,720 crossing nets are bank 2's own wiring between
its pin channels. The check still fails; the far pair's read word selected
in its own channel and the narrower FFT access were not built.

Release 1.1 build (54df8fc)
---------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 7c30969
(T20b's flow, with the ECO's new move of late port registers up their
clock tree) failed the top's clocks check: one moved holding register's
clock pin had 63.0 ps of slew at TT against 60 ps. The move was taken back
(54df8fc) and ``make signoff SIGNOFF_ARGS=--record`` ran again in the same
build folder, which reran the ECO and every later step (``doc/release.rst``).
The layout then equals T20b's, and so do its sign-off figures::

    fail setup/func/SS: -0.040728 ns (at least 0), strip_table_range[5]$_DFF_P_/QN to u_fft_a.tab_shift[0]$_DFF_P_/D; 8 of 43151 endpoints miss, by 0.2292 ns in all
    fail slew/func/SS: 1 pins over; worst scan_enable_u_port7/A 0.3319 ns (at most 0.32)
    SIGNOFF OPEN kaslo_rda (not signed off): 27 passed; open: slack, electrical

The project's reports on the same build:

* core clock at SS: insertion 752.3 ps, block skew 115.0 ps (96.8 ps in
  c13806a, now over the 100 ps bound), SRAM clock pins 38.4 to 115.8 ps
  ahead of their registers' mean;
* flat timing: setup -7.3 ps at SS on 3 endpoints, strip_table_range into
  FFT unit A's table registers; every other corner and mode, and hold, pass;
* SLVT 17.8% of the top's cells.

The eight failing endpoints all hang on ``strip_table_range``, the one
strip stage that still serves both ends (readout at the east end, FFT unit
A at the west). A copy of it for each unit, as the banks and ports got, is
the next step and was not built.

Table stage, split gates and the trunk's layers (T21 to T23)
------------------------------------------------------------

We then built the next steps of the release 1.1 record. The RTL of 61312ca
gives each FFT unit its own copy of the table's range stage and splits each
unit's datapath over four clock gates of one enable (read, pair, butterfly,
table). The flow holds the scan enable chain's nets, so that repair cannot
split a hop with a weak buffer, and holds the core clock trunk's nets to M6
and M7 (a layout hook), with a repeater every 120 um in place of every
60 um. The unit benches, the locked top bench, mutants and coverage pass.
Each trial was built from synthesis on 7 or 8 threads, with the partition
of the release 1.1 build.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - trunk leaves, placement wires
     - global route WNS, SS
     - TNS
     - overflow
   * - T20b
     - release 1.1 flow
     - 417 ps
     - -202.3 ps
     - -7.2 ns
     - 7,884
   * - T21
     - new RTL, trunk on M6 and M7 at twice the width and spacing
     - 318 ps
     - -414.1 ps
     - -46.7 ns
     - 13,695
   * - T22a
     - new RTL, trunk as in release 1.1
     - 418 ps
     - -499.5 ps
     - -120.3 ns
     - 6,484
   * - T22b
     - new RTL, trunk on M6 and M7 at the stock width
     - 379 ps
     - -374.8 ps
     - -12.6 ns
     - 6,021
   * - T23
     - T22b, with FFT unit A's range copy held over partition 1
     - 379 ps
     - -391.1 ps
     - -15.2 ns
     - 13,534

On placement wires the trunk on M6 and M7 came 40 ps earlier, and at twice
the width another 60 ps, but the wider trunk doubled the band's overflow
after the first global route (4,242 against 2,210). On the global routes
T22b's leaves spread from 426 to 478 ps (473 to 510 ps in T20b), because the
branches bend round the buses unevenly. The worst path of T22a is FFT unit
A's table read: the copy of the range stage for unit A stood beside
readout, so the unit's table select (about 220 ps of gates) came after
900 um of wire (-499.5 ps). Every place between readout and the unit gives
that register the same wire length, so placement does not choose one.
Held over partition 1 (T23) the copy left that class, but the repair on the
global routes then left twice the overflow, detailed routing ended with 656
markers, and three reroute rounds in the ECO went from 627 to 563 to 2,635
marked nets, so T23 was stopped and the region taken back (4b8bf74).

T22b routed with 58 markers, which one reroute round in the ECO left at 37
shorts (extraction stopped); with rounds repeated while the markers fall
(02a84d7, 4b8bf74) the second round cleared them. ``signoff run --only
slack,electrical`` on the routed T22b::

    fail setup/func/SS: -0.21425 ns (at least 0), g_port_bus[7].u_port_bus.west_range[3]$_DFFE_PP_/QN to g_bank[0].u_bank.g_hold[7].word_q[5]$_DFF_P_/D; 22 of 43171 endpoints miss, by 1.813 ns in all
    fail slew/shift/SS: 67 pins over; worst scan_enable_u_port2/A 0.5181 ns (at most 0.32), scan_enable_group76/A 0.4841 ns (at most 0.32)

Hold passed (+12.4 ps). The failing endpoints are port 7's west branch into
bank 0 (a route 2.7 times the distance at global route), ``strip_chirps``
from the frame controller, and the table read. The slew pins are the scan
enable's chain: held, each chain net still carried every group buffer of
its repeater, where repair had split it before. The clock report of T22b at
SS gave 735.4 ps of insertion (752.3 ps in release 1.1) and 141.9 ps of
block skew (115.0 ps).

Two fixes followed. The FFT units now register the range at their table
(1e73924), so that the strip's wire and the table select take a cycle each
and no placement decides the class; readout takes the answer with the read
data, one cycle later than before, with its latency at the stream
unchanged. The scan enable's groups hang on one branch buffer for each
chain repeater (ac1cbec), so that the held chain nets carry three loads.

Build of ac1cbec (T24)
----------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of ac1cbec
(range register at each FFT unit, branch buffers on the scan enable, the
trunk of T22b) rebuilt the top from its repair stage; the partition and the
top's synthesis, floorplan and global placement were those of a run of
1e73924 (the same RTL and the same settings up to that stage) started in
the same folder and stopped there. At global route::

    func_slow max core_clk -186.94
    Total  14184542  4043393  28.51%  9 / 9 / 11045

The worst paths were now bank 2's and bank 3's own read-cell picks
(-186.9 ps, a route twice the distance) and FFT unit B's read word; the
table read was gone from the list. Detailed routing left markers, and the
ECO's three reroute rounds took the marked nets from 352 to 117 to 79,
after which extraction stopped on 59 shorts, so ``make signoff`` stopped at
the ECO. The ECO was then run by hand on the same routed database with
``REROUTE_ROUNDS=8`` given on the command line (the setting went into the
flow at 6c2be5e): the fifth round found no marker, the routed repair ran,
and the finish step and GDS merge followed. The whole sign-off of the top
was then run on that layout (``signoff run signoff/kaslo_rda.toml``, not
recorded in ``runs/signoff.csv``, since this is not a release build)::

    fail setup/func/SS: -0.051796 ns (at least 0), scan_in[16] to u_port0/scan_in[2]; 5 of 43185 endpoints miss, by 0.102 ns in all
    fail hold/func/FF: -0.012531 ns (at least 0), scan_in[18] to g_bank[2].u_bank.g_hold[1].word_q[5]$_DFF_P_/SI; 2 of 43154 endpoints miss, by 0.01713 ns in all
    fail slew/func/SS: 24 pins over; worst u_port5/cfg_wdata[30] 0.4954 ns (at most 0.3199), _078124_/A2 0.4502 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.048258 ns (at most 0.04706), g_bank[2].u_bank.g_hold[0].word_q[6]$_DFF_P_/CLK at 0.6848, mean 0.6366; 1 of 489 port registers over
    fail listed: 12 figures are not in runs/signoff.csv (--record writes them)
    SIGNOFF FAIL kaslo_rda (not signed off): 26 passed; failed: clocks, record; open: slack, electrical

The record check fails only because the run was not recorded. The clocks
check fails on one port register, the first flop of scan chain 18 in
bank 2, 48.3 ps late against the mean of the port registers (47.1 ps
allowed); the ECO pads early port registers only. DRC, LVS, IR drop, the
gate-level runs, equivalence, the crossings, mutants and coverage pass.

Five endpoints miss setup at SS: ``scan_in[16]`` into partition 0's scan
input in the functional mode (-51.8 ps), the east region's reset
synchronizer into ``strip_ready`` (-18.8 ps), and port 6's west valid into
the clock-gate enables of banks 0 and 1 and bank 1's arbiter (-18.3 to
-5.4 ps). The
table read and ``strip_chirps``, which missed in T22b, pass. ``scan_in[18]``
into a holding register of bank 2 misses hold at FF by 12.5 ps in both
modes. 24 pins are over the slew limit at SS, none of them on the scan
enable: register-bus, port-bus and scan-chain data nets
(``u_port5/cfg_wdata[30]``, 0.495 ns) that the repair on the routed layout
left behind weak drivers.
The scan enable's chain, with its branch buffers, has no pin over the
limit.

The project's clock report at SS gives 763.3 ps of insertion (752.3 ps in
release 1.1) and 146.6 ps of block skew (115.0 ps). The trunk on M6 and M7
came out no faster on the routed layout and spread its leaves further, so
that attempt missed too.

.. image:: ../doc/images/kaslo_rda_routed_ac1cbec.png
   :width: 100%

.. image:: ../doc/images/kaslo_rda_congestion_ac1cbec.png
   :width: 100%

Not run
-------

Tracks set aside for the trunk alone, a tap tree built by the flow in
place of the tree builder's, a layer rule that holds only the planned
repeaters' segments on M6 and M7 (only 35 of 1,558 planned nets in T22b run
from one repeater to the next with no sink between), a register stage on
the FFT units' read words, the far pair's read-word select in its own pin
channel and the narrower FFT access to the far bank were not tried.
