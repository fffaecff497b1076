Design review
=============

The plan was reviewed before design work began, by reviewers who saw only the
requirements and the plan. Each hunted one kind of fault across the design:
ordinary operation, limits and error cases, and budgets. A second review of the
plan followed with five more cases (rows 11 to 15). Rows 16 to 18 are faults
found later in the RTL of the routed top, each shown by a testbench run on
the RTL before its fix (commit ``0f8ead4``) and after it (``3b5c703``).
Row 19 was found by the random-start runs of the reset tests and is not
fixed. Rows 20 to 25 are the findings of a review of the floorplan change
that gave the lane ports their buffers in rows under the partitions (trial
T10 of the closure record), by a reviewer who saw the requirements, the
plan with the change and the floorplan and power grid scripts' diff.
Rows 26 to 30 are the five findings of the review of the top's redesign
(wire plan, repeaters, register stages, clock trunk and reset
distribution), read before the redesign was built. Rows 31 to 38 are the
findings of one fresh reviewer who read only the requirements, the plan and
the change that added the register stages (e45e3ea), before it was laid out.
Rows 39 to 42 are the findings of another fresh reviewer who read only the
requirements, the plan and the change that added the FFT units' range
register, split their clock gates and moved the clock trunk to M6 and M7
(352c011 to ac1cbec), while that change was being laid out.
Every row below gives the failing case as it was shown, its severity, what
the design now does about it, and the bench run or layout run that covers
it. Bench runs are named by their
plusargs (``kaslo_rda_tb +test=NAME`` at the top, ``rda_port_tb +test=NAME`` in
the partition).

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 36

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Lane reset in mid-chirp (read pointer 9, write pointer 11): the write
       pointer jumps to 0 through three Gray bits at once, and the core side
       reads 15 or 23 stale words, which reach the map as five bins of wrong
       partials. A core reset alone is the mirror case.
     - serious
     - Each side's reset is synchronized into the other and clears both
       pointers. The framer writes only once the core side is out of reset. A
       core reset clears deskew and unpack, and a lane reset loses the chirp
       in progress, which is counted.
     - ``kaslo_rda_tb`` ``lane_reset``, ``core_reset``, ``resets``; ``rda_port_tb`` ``lane_reset``, ``core_reset``
   * - 2
     - Port 5 lane b drops during chirp 63: the frame never closes, frame N+1
       adds into frame N's cells, and the next frame start is ignored. A
       chirp-count change mid-frame hangs the same way.
     - serious
     - Partials carry their frame number, and partials of other frames are
       dropped and counted. A programmed time-out or the next frame start
       closes the frame and reports the missing ports. The chirp count and
       port enables are latched at the start.
     - ``kaslo_rda_tb`` ``lost_lane``, ``sequencing``
   * - 3
     - The SRAMs have no reset: the first frame adds into unknown data, and a
       core reset in mid-frame leaves old sums under the next frame.
     - serious
     - A clearing pass writes zeros to every word after every core reset and
       after a frame that ends without readout. Idle is entered only after it,
       and ``STATUS.STATE`` shows it.
     - ``kaslo_rda_tb`` ``core_reset``, ``resets``. A first frame from random SRAM contents is run only by the sign-off's gate-level runs, which have not been run yet
   * - 4
     - An AHB access during a 20 us core reset holds ``ahb_hreadyout`` low for
       8,000 ``hclk`` cycles, and forever if ``core_clk`` stops. The port
       accepts a transfer while the logic behind it is in reset.
     - serious
     - A core-ready flag, passed into ``hclk``, gates the bridge: ERROR while
       it is clear, and a waiting request ends with ERROR, both handshake
       sides returning to rest.
     - ``kaslo_rda_tb`` ``core_reset``, ``resets``; the bridge's unit testbench
   * - 5
     - Full-scale samples with aligned weights give 2^32.5 per partial, and
       eight partials wrap the 32-bit map. A bit-exact model wraps the same
       way, so no comparison sees it.
     - serious
     - The rotator rounds and saturates the channel sum to 29 bits. The bank
       adder saturates and counts.
     - ``kaslo_rda_tb`` ``saturation``; the reference model's self-tests
   * - 6
     - Port buses overflow M6 over the partitions: 8 x 79 bits from every port
       to every bank, plus the cycle-0 runs to a mid-strip register, give up to
       948 wires at one cut against about 500 usable tracks over a 50 um
       partition.
     - serious
     - Port buses use M6 over the whole strip height. Each port bus has one
       transport register on its west branch and one on its east branch, so it
       crosses any cut once. The floorplan script counts wires against tracks
       at every cut.
     - the top floorplan's wire count at every cut (1,848 wires on 2,232 M6 tracks at the worst cut); the top's first global route, which still overflows M6 (open, see the clock tree record of the top)
   * - 7
     - Port 1's bypassed write for word W at grant + 4 is not reserved; port 5,
       four bins ahead, reads W2 in the same bank in that cycle, and the
       single port loses one of them.
     - moderate
     - Every grant reserves its write slot, and a read is granted only when its
       read and write slots are both free.
     - the bank pipeline model (``make model``); ``kaslo_rda_tb`` ``forwarding``; the bank's unit testbench
   * - 8
     - ``NUM_BANKS`` of 3, 5, 6 or 7 cannot hold the map: at 3 banks one bank
       holds 1,376 words, more than five SRAMs.
     - moderate
     - Only 2, 4 and 8 are accepted, checked at elaboration.
     - elaboration at 3 stops with a message (seen in both simulators); synthesis at 2, 4 and 8 banks (run record on the bank count)
   * - 9
     - 4,256 SRAM input pins each 30 to 70 ps short of hold at FF with balanced
       clocks need two to four buffers each, 8,500 to 21,000 cells that the
       first synthesis does not count.
     - moderate
     - SRAM clocks run 60 to 80 ps ahead of the registers that drive them, and
       the cell count for ``NUM_BANKS`` includes the growth seen at the first
       placed run.
     - the top's first clock tree: SRAM clocks 18 to 95 ps ahead, 94 hold-buffer nets at SRAM inputs out of 2,522 (open until the trunk is rebuilt)
   * - 10
     - Logic regions between banks break the 12 um channel limit: eight pairs
       take 628 of 915 um, leaving three 96 um gaps.
     - moderate
     - Banks abut with no gap over 12 um, and the logic regions lie at the
       row's west and east ends.
     - the floorplan check in CI (channel widths)
   * - 11
     - Bins 20, 24, 28 and 20 reach bank 0 and are granted in cycles 0 to 3.
       The second bin-20 partial skips its read, but by its add cycle the write
       register holds bin 28's sum, so it adds to another bin's sum and the
       first update to bin 20 is lost.
     - serious
     - Forwarding covers grant distances 1, 2 and 3. At distance 3 the word
       comes from a register that keeps each written word and its address
       for one more cycle.
     - the bank pipeline model; the bank's unit testbench (bins 20, 24, 28, 20); ``kaslo_rda_tb`` ``forwarding``
   * - 12
     - The tracking loop is driven by the chirp-to-chirp phase error, so at
       lock the phase left between tone and NCO is the loop's history (+120
       and -120 degrees for chips at +30 and -30 degrees a chirp). Two equal
       partials then add to amplitude 1 instead of 2, and a model written from
       the same plan agrees.
     - serious
     - The loop is driven by the wrapped phase of the tone after rotation,
       against a programmed reference phase. The chirp-to-chirp difference
       gives only the first frequency estimate.
     - ``rda_port_tb`` ``tracking`` (chips at +30 and -30 degrees a chirp within 2 degrees of each other); ``kaslo_rda_tb`` ``workload``; the model's loop self-test
   * - 13
     - Lane a loses lock after word 502 of chirp 5. Its buffer is emptied, but
       deskew and unpack keep two of bin 125's words, lane b's buffer
       overflows, and when lane a comes back its words of a later chirp are
       paired with old lane b words.
     - serious
     - A lane reset, an abort entry or an unexpected header on either lane
       loses the port's chirp: the rest is dropped and counted, both buffers
       are read up to their next headers, and the next chirp starts from a
       matching pair.
     - ``rda_port_tb`` ``lane_reset``, ``core_reset``; ``kaslo_rda_tb`` ``lane_reset``
   * - 14
     - The core-ready flag is cleared asynchronously by the core reset and
       falls inside the setup window of the bridge's registers, which can then
       disagree and give an illegal state or a malformed ERROR.
     - serious
     - The flag reaches the bridge only through a two-stage ``hclk``
       synchronizer that the core reset does not clear. The core reset's
       minimum length covers that delay and the handshake's return to rest.
     - ``kaslo_rda_tb`` ``core_reset``, ``resets``; the bridge's unit testbench
   * - 15
     - Port 0 sends chirp 5 bin 20 and port 1 chirp 4 bin 20, back to back:
       both address word {20, 1}, slots 1 and 0. Forwarding the adder's own
       result gives chirp 4's cell chirp 5's sum plus port 1's partial.
     - serious
     - The whole 256-bit word is forwarded and the partial is added into its
       own slot of it; the adder's own result is used only for the same slot.
     - the bank pipeline model; the bank's unit testbench (chirp 5 then chirp 4 of one word); ``kaslo_rda_tb`` ``forwarding``
   * - 16
     - ``ahb_hreadyout`` is held low while ``hresetn`` is low and for two
       cycles after. AHB-Lite has every slave drive ``HREADYOUT`` high in
       reset (AMBA 3 AHB-Lite Protocol Specification, section on reset), so
       a fabric that waits for it stalls every other slave.
     - moderate
     - ``ahb_hreadyout`` is high from the third ``hclk`` edge of
       ``hresetn``. An address phase in the two cycles in which the release
       passes the synchronizer is held with ``ahb_hreadyout`` low and
       carried out after them.
     - ``kaslo_rda_tb`` ``resets`` (``hresetn`` in each of nine cycles of a
       write, a write at edges 1 to 3 after it) and a check in every run:
       failed before the fix (``ahb_hreadyout`` 0 at edge 4 of ``hresetn``
       low), passes after, every write OKAY. The bridge's unit testbench:
       reads, writes and an ERROR at edges 1 to 3 after ``hresetn``, pass
   * - 17
     - An abort in fft leaves the FFT running, and the next frame's FFT
       waits for it: an abort 600 cycles into the FFT followed at once by a
       new frame gives that frame's ``FFT_CYCLES`` 52,645, over the
       specification's 52,000.
     - serious
     - The frame controller sends an abort to both FFT units, which stop by
       the third core edge. The clearing pass owns the banks from the abort
       on.
     - ``kaslo_rda_tb`` ``sequencing``: ``FFT_CYCLES`` of the frame after
       an abort 600 and 20,000 cycles into the FFT, and of a full frame
       checked against the model after an abort, 52,645, 33,245 and 38,377
       before the fix and 27,158 each after it. ``rda_fft_tb`` (three bank
       counts): idle one edge after an abort at cycles 0, 37 and 26,000,
       then a whole FFT against the model. ``rda_frame_ctrl_tb``: one abort
       pulse, units stopped, the next FFT not held back
   * - 18
     - ``m_axis_tdata`` is unknown while ``m_axis_tvalid`` is low, until the
       first beat of the first frame, so a receiver or a four-state
       simulation of the system sees X on the data lines.
     - minor
     - The data register is cleared by the core reset and otherwise holds
       the last beat.
     - ``rda_axis_out_tb`` (four-state, two bank counts): ``m_axis_tdata``
       with ``m_axis_tvalid`` low equals the last beat or 0 after a reset,
       failed before the fix (X), passes after. The top bench's check of
       the same runs in the two-state simulator and cannot see X
   * - 19
     - ``hresetn`` alone, from a random start of the AHB bridge, leaves the
       bridge's core side waiting for an acknowledge that no register
       access will give (seed 5), or for its answer level to return (seed
       8), and the first transfer after the reset holds ``ahb_hreadyout``
       low for good. The same random core side issued one or two register
       accesses of its own.
     - moderate
     - ``hresetn`` also clears the bridge's core side, through a core clock
       synchronizer of the bridge's hclk reset, and the unused state code
       clears the answer level (commits ``74bf747`` and ``f048449``, an RTL
       change after freeze).
     - ``rda_bridge_start_tb`` hresetn, seeds 1 to 8, in ``make unit``:
       seeds 5 and 8 failed before the change, all pass after;
       ``rda_ahb_bridge_tb`` (both stuck states, then ``hresetn`` alone)
   * - 20
     - The reviewed diff held no step that inserts the lane buffers, so the
       renamed port list would be read by nothing and the buffers left to
       the placer.
     - serious, as shown
     - Not a fault of the flow: the step is in the global placement script,
       which the reviewed diff left out. It buffers every port, then fixes
       each lane port's buffer in a row under the partitions straight above
       its pin, moved east past any tap.
     - Sign-off of trial T10 and of T15: 0 ports without a buffer
   * - 21
     - The top's M5 straps now run in the two rows under every partition,
       and with the partitions 82.956 um apart against a 2.976 um strap
       pitch each lane pin position meets a strap pair in at least one
       partition, in the path of a straight M5 route from PHY pin to
       partition pin.
     - moderate
     - None. The stubs join the rails of the buffer rows; the lane nets go
       through their buffers in any case and route round them.
     - Detailed routing of T10, T15 and the build of 7258fe7: every lane net
       routed, no marker, the sign-off's DRC passes
   * - 22
     - ``CORE_HEIGHT`` moved from 155.52 to 157.14 um, so the top's
       utilization over its core reads 51.5% where the plan states 52%, and
       part of the added rows lies in the partitions' halo.
     - moderate
     - The plan now names the strip (partition row, band and SRAM row) as
       what was frozen at 52% and gives the core as the strip plus the
       buffer rows; the die is unchanged. The project's checks report the
       share of the whole core, under the plan's 54% bound.
     - ``make check-floorplan-kaslo_rda``: 51.48% of the core
   * - 23
     - The change gave no reason for 272 more cells, when each partition pin
       already has the partition's own port buffer behind it.
     - moderate
     - The sign-off's electrical check requires a buffer between every
       switching port and its logic, and failed on 148 lane ports before;
       the plan now says so.
     - Sign-off of the build of 7258fe7: ``port_buffers`` passes
   * - 24
     - The partition's lane constraints still take 1.12 ns at its own pin,
       which now sees the top buffer's delay (about 40 ps at SS) on top.
     - minor
     - None. The top's sign-off times every lane input from the top's pin
       through the buffer into the partition's timing view, with about
       1.9 ns of setup margin left.
     - Sign-off of the top, setup and hold on the lane clocks
   * - 25
     - The tap step may not cut rows that stand clear of the halo, in which
       case the new taps double those already there.
     - minor
     - None needed: the rows were cut, seen in the first T10 run, whose
       rows under the partitions ended at each partition's halo; the new
       taps step past any tap that the rows kept.
     - Sign-off of T14 and T15: the tap check passes
   * - 26
     - The wire count at each cut takes only the planned buses. At
       x = 702 um inside bank 3 it gave 1,810 wires where 2,587 placed nets
       cross against 2,226 M6 tracks, since each bank's own wiring between
       its two pin channels was left out.
     - serious
     - Every net across each cut of the placed top is counted per region
       and layer against 70% of the usable tracks. The demand itself is not
       lowered yet.
     - ``make check-cuts-kaslo_rda``, seen to fail on the build of c13806a
       (148% over the SRAM row at x = 712 um); trials T18 and T20 counted
       (133% and 140% at x = 555 um, inside bank 2), and the release build
       (runs/kaslo_rda_closure.rst)
   * - 27
     - Moving the hubs cannot lower the east-end cut. FFT unit B already
       stands beside bank 3, and readout has no room in the middle of the
       strip.
     - serious
     - Lower what crosses: readout's cell picked at each bank, so 38 wires
       a bank run to readout in place of 256 (built, e45e3ea). Each FFT
       unit's access to its far bank is not narrowed.
     - Partly. The cut inside bank 3 is no longer the worst; the worst,
       inside bank 2, is mostly that bank's own wiring (968 of 1,720 nets
       in T20). FFT_CYCLES is unchanged at 27,158 in the top bench
   * - 28
     - Transport registers at the branch midpoints run back over their
       first hop and raised the band's congestion from 8,000 to 33,100 in
       trial T1.
     - serious
     - Each port's transport registers stay in its own placement region
       above its partition, so each branch runs one way, and planned
       repeaters every 150 um carry the span.
     - Trial T16 at global route: the port buses' worst path into bank 0
       at -613.9 ps against -831.4 ps, overflow 8,104 against 9,177 tracks;
       T20b routed: the worst SS endpoints (-40.7 ps) are FFT unit A's
       table registers, none of them a port bus's; the build of ac1cbec:
       port 6's west valid into banks 0 and 1 misses by 5.4 to 18.3 ps
   * - 29
     - Tracks set aside for the trunk do not bring it within 300 ps. Its
       latest leaf came at 319 to 418 ps on placement wires, and each FFT
       unit's 3,024 registers sit about 170 ps under one clock gate.
     - serious
     - The trunk is derived level by level in the plan and held to M6
       and M7 with a repeater every 120 um, and each FFT unit's gate is
       split in four (61312ca, 02a84d7). Tracks set aside for the trunk
       alone are not built.
     - Not met. Trials T21 and T22b and the build of ac1cbec (T24): the
       leaves come at 372 to 379 ps on placement wires (418 ps before) but
       426 to 478 ps on global routes, and the clock report gives 763.3 ps
       of insertion and 146.6 ps of block skew (752.3 and 115.0 ps in
       release 1.1)
   * - 30
     - Copies of the synchronizer's last stage at each end of the strip can
       release their regions in different cycles, and plain reset registers
       in a scan chain would toggle resets in shift.
     - serious
     - One synchronizer, then two reset register stages to each of three
       regions (``rda_reset_region``), each region asserted through a
       synchronizer of its own (a raw-reset gate would reach registers
       past no synchronizer) and held inactive by ``scan_mode``. The first
       try (R1) lost a frame start at the third core edge after release;
       the frame controller now takes the strobe from the top
       synchronizer's release and holds it for the two cycles between.
     - ``kaslo_rda_tb +test=resets`` and ``+test=core_reset`` pass, the
       eight random-start runs of the top pass, the frame controller's
       unit bench strobes between the two releases (a mutant without the
       hold fails it), and the scan-shift run; no reset path is among the
       failing endpoints of T20b

   * - 31
     - The copies of the strip stages held in the far bank's or port's
       placement region make the source's hop a whole strip long (readout
       to bank 0, the frame controller to port 0), the same wire that the
       stage was meant to split.
     - serious
     - The copies stand in no placement region, so each sits between its
       two ends (d65216b).
     - Trial T18 showed it (``u_cfg_west`` to partition 0's stage
       -550.1 ps, bank 1's cell to readout -574.1 ps at global route); T20b
       with the copies free: -202.3 ps at global route, -40.7 ps routed
   * - 32
     - The raw reset reaches three more synchronizers, whose outputs
       reconverge with the staged release, and the regions may enter
       reset an edge apart.
     - serious
     - None. Sign-off's crossing check takes raw resets into synchronizer
       chains and does not judge reconvergence; an edge's difference on
       entry does not matter, since every region is cleared within three
       edges and all leave reset together. The interface note says second
       or third edge.
     - The crossing check of the release build; the top bench's reset
       cases
   * - 33
     - The raw-reset bounds might not reach the new synchronizers.
     - minor
     - None needed: the bound is set from the raw reset ports to every
       endpoint.
     - The constraint checks and timing of the release build
   * - 34
     - The frame controller's unit bench tied both resets together, so
       the strobe hold was never exercised there and a mutant could
       survive.
     - serious
     - The unit bench releases the synchronizer two edges ahead and
       strobes in between and inside the reset.
     - ``rda_frame_ctrl_tb``; a hand mutant without the hold fails it
       with two misses
   * - 35
     - The plan's long-wire section still described readout's return bus
       as planned, at 64 wires, and gave the old cut figures.
     - minor
     - Plan text brought to the built change (38 wires a bank).
     - Plan, Long wires
   * - 36
     - The register bus's added latency is stated only in the plan, and
       an answer time-out could fire.
     - minor
     - None needed: the registers wait for the answer without a
       time-out, and the interface note states no access latency.
     - ``kaslo_rda_tb +test=registers`` and the port-register cases
   * - 37
     - Fixed edge numbers after release ignore the synchronizers' one-edge
       uncertainty; the plan said the reset synchronizer asserts
       asynchronously.
     - minor
     - Interface note gives the range and the relation to the
       partitions; the plan's unit table says both act at the second edge.
     - Interface note, Resets; plan, Units
   * - 38
     - Two strobes inside the two held cycles count as one, and such a
       start acts two cycles later.
     - note
     - Stated in the interface note, Resets.
     - Interface note, Resets
   * - 39
     - The plan's trunk leaves the 595 ps insertion target unmet: its
       leaves come at 426 to 478 ps on global routes, and 478 + 45 + 250 ps
       behind the latest leaf is 773 ps, yet the plan did not say so.
     - serious
     - The plan now states the miss, and the insertion target stands in
       ``signoff/pending`` with the release build's figure.
     - The project's clock report on the release build
   * - 40
     - The ECO's reroute rounds keep a round that ends with more marked
       nets than it started from (T23: 627, 563, then 2,635 kept), since
       nothing undoes a round.
     - moderate
     - Not fixed. Rounds now go on while markers are left, up to
       ``REROUTE_ROUNDS``, and stop where the count passes twice the lowest
       (c5b0ae6), but a round that made it worse is kept. In T27 eight
       rounds went 403, 256, 104, 126, 84, 53, 75 and 95 and never cleared
       the layout. Each round now also routes again every net with a wire
       within 1 um of a marker (e409d8b). On T27's layout that went 50, 47,
       54 and then none (T28), but the rounds also cost about 40 ps of
       setup and hold against one such round followed by one of the marked
       nets alone (T27d, T27f), and nothing compares timing between rounds.
     - Trial T23's ECO log; T22b's rounds fell from 101 to 67 to 0; T27's
       and T28's ECO logs
   * - 41
     - Readout's tag comment placed the table answer in the top's stage
       one cycle early.
     - minor
     - Comment corrected (76eaf4f).
     - Reading ``rda_axis_out.sv``
   * - 42
     - The trunk setting's comment gave a saving of 15 ps a 120 um stage;
       its own figures give 25 ps.
     - minor
     - Comment corrected (76eaf4f).
     - Reading ``flow/kaslo_rda/config.mk``

Checked and found sound by the first review, by arithmetic only: the 13.6-cycle
range-bin rate and 12-cycle partial spacing at 300 ppm, bank load (59% at two
banks, 29% at four), one holding register a port in each bank, the FFT time
against 52,000 cycles, the clock trunk at 160 to 250 ps against 300, the
port-bus stage at about 250 ps against 680, the bank adder loop and SRAM read
path within 941 ps, the 800 ps crossing bounds, hold at the lane capture
registers, and the 6:1 outline. Not checked by either review: IR drop, the SLVT
share, scan entry and exit, clock gating and the tracking loop's dynamics.
