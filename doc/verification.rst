Verification
============

Kaslo-RDA is verified by two self-checking testbenches, one for the partition
(``rda_port_tb``) and one for the top (``kaslo_rda_tb``). Both are written from
the interface note and the plan, not from the RTL. The expected data come from
the reference model, and the expected counts and states come from the rules of
the interface note. Each run is selected by a plusarg (``+test=NAME``) and ends
with ``BENCH PASS`` or ``BENCH FAIL`` as its last line.

Test cases
----------

``model/gen_cases.py`` draws random chirps, drives them through the reference
model and writes every stimulus and expected result under ``tests/cases``:
``rda_port/`` for the partition and ``kaslo_rda/`` for the top. Each file
starts with a comment line naming the generator, and the generator reproduces
the committed files exactly::

    python3 model/gen_cases.py            # writes tests/cases
    python3 model/gen_cases.py --check    # compares, fails on any difference

The files are read with ``$readmemh`` from the repository root.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - file
     - contents
   * - ``lanes.hex``
     - PHY words of every lane, one segment after another
   * - ``config.hex``
     - register values, frame configuration, the place of each lane's
       segment, sync word and payload, and the expected counters
   * - ``partials.hex``
     - expected partials in emission order (partition)
   * - ``map0.hex``, ``map1.hex``
     - expected readout beats of each frame (top)
   * - ``events.hex``, ``map.hex``, ``alt.hex``
     - lane resets in mid-chirp and the map without and with each cut chirp's
       uncertain bins (top)
   * - ``loop.hex``
     - loop state, tone phase and NCO values after each chirp of one chip
       whose chirps are cut before the calibration bin (top)

The stimulus is made so that timing can vary freely while the expected data
stay fixed. Sample data hold a random noise floor whose scale differs by range
bin (so the FFT normalization and stage shifts all vary), a few moving targets,
and a calibration tone whose phase steps from chirp to chirp by the chip's LO
offset. The generator rejects any stream in which the sync pattern appears at
a bit position other than a real sync word, so a framer that hunts in mid-chirp
after a reset cannot lock onto payload.

Clocks and lanes are driven by ``tb_clock`` and ``tb_lane``. Clock edges lie on
a 1 ps grid, placed from a femtosecond phase accumulator so that an offset of a
few hundred ppm is kept exactly on average. Lane words change on the falling
edge and hold the last idle word between segments. ``+period_ns`` (added by the
sign-off) sets the core clock period, ``+seed`` overrides the random seed that
is otherwise derived from the test name.

Running
-------

The benches are built with Verilator (``--binary --timing --timescale
1ns/1ps``), with the RTL, ``tb/models`` and the files ``tb/tb_pkg.sv``,
``tb/tb_clock.sv``, ``tb/tb_lane.sv`` and the bench itself, and run from the
repository root::

    obj/rda_port_tb +test=tracking +period_ns=0.9412

The short four-state run uses ``+test=regs`` in the partition and
``+test=registers`` at the top, in the four-state simulator.

Partition runs
--------------

Every partition run also checks that partials are at least 12 cycles apart,
that no control output is unknown once ``stat_ready`` is high, and that every
``cfg_ack`` comes exactly two cycles after its request.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - run
     - what it checks
     - review finding
   * - ``regs``
     - reset values of every port register, field widths, read-only and
       unmapped offsets, the ``cfg_`` answer timing, reset values again after
       a core reset of minimum length
     -
   * - ``tracking``
     - two chips of eight chirps with tracking on, one with an LO offset of +30
       degrees a chirp and one of -30, with the same weights and tone:
       every partial bit for bit, ``NCO_FREQ``, ``TONE_PHASE`` and the loop
       state after the last chirp, the tone after rotation within 3 degrees of
       ``REF_PHASE`` plus the weights' phase from chirp 3 on, and the two
       chips within 2 degrees of each other
     - 12
   * - ``offsets``
     - sixteen chirps, each at its own pair of bit offsets so that both lanes
       see all 16, with a word of zeros in every idle gap: partials bit for
       bit with tracking on, 15 falls of each lane's lock status, counters
     -
   * - ``errors``
     - a parity error, a header with the other lane's bit, header mismatches
       in chirp and in frame number, a broken sync pattern: partials of the
       clean chirps bit for bit, ``LINK_ERRORS`` and ``LOST_CHIRPS`` as the
       model counts them, a write clearing ``LINK_ERRORS``
     -
   * - ``lane_reset``
     - sixteen lane resets in mid-chirp, alternating lanes, at random bins and
       random points of the lane cycle, some of them of minimum length; four
       resets held until the next sync word, which is then sampled at the
       first to fourth lane clock edge after the release. Every partial must
       be the model's, each chirp a prefix of its bins (see below), and
       ``LOST_CHIRPS`` and the ``stat_chirp_lost`` pulses must equal the number
       of resets
     - 1, 13
   * - ``core_reset``
     - six core resets in mid-chirp at random points, two of minimum length:
       no partial during the reset, reset values of all registers and a
       ``cfg_`` access in the first cycle of ``stat_ready``, each cut chirp a
       prefix, no loss counted, every later chirp whole and bit for bit
     - 1
   * - ``overflow``
     - two chirps at twice the link rate, then three at the nominal rate: cut
       chirps are prefixes, 2 lost chirps and 2 to 4 overflows counted, the
       later chirps whole
     -

Top runs
--------

Every top run also checks the AXI4-Stream rules (a beat, once offered, stays
unchanged until it is taken), ``m_axis_tlast`` on Doppler bin 63, that
``m_axis_tvalid`` and the strobes are low from the third core clock edge of a
core reset on, that ``ahb_hreadyout`` is high and ``ahb_hresp`` low from the
third ``hclk`` edge of ``hresetn``, the two-cycle form of every ERROR
response, and that no AHB access hangs.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - run
     - what it checks
     - review finding
   * - ``workload``
     - twelve chirps at full link rate (four idle words between chirps) on
       all eight chips, each lane at its own offset within 300 ppm of 3.2 ns,
       lanes of a chip up to six words apart, random bit offsets and weights,
       tracking on with each chip's LO offset: every beat against the model,
       ``strobe_chirp_done`` within 530 cycles of each chirp's last word and
       ``CHIRPS_DONE`` following it, no overflow and no dropped partial, lock
       and loop state of every port. Prints ``FIGURE fft_cycles``,
       ``FIGURE overflows`` and ``FIGURE cycles`` (frame start to
       ``strobe_frame_done``)
     - 12
   * - ``forwarding``
     - chips 0, 1, 2 and 4 within 2.2 ns of each other, chips 3 and 7 four and
       eight bins behind, chips 5 and 6 one chirp behind, with lane clocks
       560 ppm apart so that the grant distances sweep through 1 to 4 and
       beyond: every beat against the model
     - 7, 11, 15
   * - ``lane_reset``
     - one lane reset in mid-chirp on each of the 16 lanes, at random points
       of the lane cycle, four of minimum length: every beat against the
       model, with the uncertain range bins checked as prefixes, lost chirps
       per port, no link error, four chirp strobes, a write clearing
       ``LOST_CHIRPS``. Then chip 0 alone with tracking on and ``CAL_BIN`` at
       200, its chirps 1 and 2 cut by a lane reset at bin 100: loop state,
       ``TONE_PHASE``, ``NCO_FREQ`` and ``NCO_PHASE`` after each chirp and the
       two lost chirps against the model (acquire-1, acquire-0, acquire-0,
       acquire-1)
     - 1, 13
   * - ``lost_lane``
     - chip 5 lane b held in reset from bin 128 of the last chirp with
       ``TIMEOUT`` set: the frame closes 18,000 to 18,300 cycles after its
       start (``TIMEOUT`` plus the polling interval), with
       ``MISSING`` = 0x20 and ``TIMED_OUT``, three chirp strobes, the map
       against the model. The next frame is clean while ``FRAME_CFG`` is
       rewritten after its second chirp, and closes after its own four chirps.
       The frame after it times out on the new ``PORT_EN``
     - 2
   * - ``core_reset``
     - four core resets during a frame, in mid-chirp, each while an AHB read
       waits in the bridge (ERROR), with a write and a read during the reset
       (ERROR), one of minimum length: reset values, the bridge's first
       answers after the reset (below). A core reset of 300 ns over every
       lane's header of chirp 1 in idle: that chirp dropped on all lanes, the
       next two whole (``DROPPED`` = 4096, no link error, no lost chirp). Then
       a clean frame against the model
     - 1, 3, 4, 14
   * - ``saturation``
     - full-scale samples with aligned weights on all eight chips for all
       chirps, so that every partial saturates at 29 bits: every beat against
       the model, ``SATURATED`` = 0, readout with random ``m_axis_tready``
     - 5
   * - ``resets``
     - the core reset of minimum length in each of eight ``hclk`` cycles of a
       write, with a frame start at the first to fourth core edge after it;
       ``hresetn`` of minimum length in each of nine ``hclk`` cycles of a
       write, with a write in the first to third ``hclk`` cycle after it,
       which must be answered OKAY and act;
       a core reset in each of 16 ``hclk`` cycles around two back-to-back
       transfers, so that the core-ready flag falls in every phase of the
       second (ERROR for a transfer started after the reset asserted);
       all resets together, released at their own minimum lengths and all at
       once; then a frame whose 16 lanes leave a reset of minimum length with
       the sync word at the third lane edge, with ``hresetn`` cut into two
       accesses during it, read out with random ``m_axis_tready`` and checked
       against the model
     - 1, 3, 4, 14, 16
   * - ``registers``
     - reset values of every global and port register on all eight ports,
       field widths, read-only and unmapped addresses, ``SATURATED`` at 0
       after a write of ones, ERROR and no effect for every size other than
       a word and for unaligned addresses
     -
   * - ``sequencing``
     - ``DROPPED`` for a frame's partials in idle (8192) and for four disabled
       ports (4096), write-clear, abort in fft, start and abort in one write
       (abort acts, start pending), a start in accumulate (closes as a
       time-out, start pending), one pending start kept, and an abort in
       readout that waits for the beat on the bus. Then an abort in fft
       600 and 20,000 cycles into the FFT, written together with a start,
       and an abort in fft followed by a full frame checked against the
       model: each following frame's ``FFT_CYCLES`` within 16 cycles of an
       FFT after idle
     - 2, 17
   * - ``link_errors``
     - a frame with header faults on six chips: a parity error, a lane b
       header with lane a's bit, a chirp number and a frame number that differ
       between the lanes, a broken sync pattern, and a chirp whose two headers
       both carry another frame number: every beat against the model,
       ``LINK_ERRORS``, ``LOST_CHIRPS`` and ``DROPPED`` (256, the other
       frame's chirp) as the model counts them, four chirp strobes, both lanes
       locked on every port at the end, readout with random ``m_axis_tready``
     -
   * - ``readout``
     - an empty frame (``PORT_EN`` = 0) read out beat by beat with random
       ``m_axis_tready``, a start written during its readout beginning the
       next frame at once (accumulate, ``START_PENDING`` cleared, one
       ``strobe_frame_done``); ``TIMEOUT`` written below the frame's age
       (closes at once, ``MISSING`` = 0xFF, ``TIMED_OUT``); an abort while
       beats flow (no beat once the abort is answered, ``m_axis_tvalid`` low,
       no frame strobe); empty frames with ``CHIRPS`` of 4, 60, 64, 0, 3, 5,
       68 and 127, started by the pin and by ``FRAME_CMD`` in turn: one chirp
       strobe a cycle for every chirp below ``CHIRPS`` (64 for the illegal
       values), ``CHIRPS_DONE``, and ``MISSING`` and ``TIMED_OUT`` cleared at
       the start after a timed-out frame
     -

Reset tests
-----------

The table gives, for each reset, the runs that hold it alone in mid-traffic,
place an access in the first cycle after it ends, apply it at its minimum
length, apply it together with the other resets, apply it from a random start
state and sweep it through each cycle of a transfer between clocks. Top and
partition runs are named by bench and ``+test``. The unit testbenches
(``make unit-NAME``) run in the four-state simulator, and the random-start
runs (``make unit-start``) are named by testbench, reset and seed. Every run
named passed on the RTL of commit ``3b5c703``, with the unit testbenches of
commit ``ecd360f`` and the random-start testbenches of commit ``c040f5e``:
the top bench in the sign-off's bench check, the partition bench likewise,
and the unit testbenches one by one. ``hresetn`` alone from a random start
passes on the RTL of commit ``f048449``.

The lane resets are ``phyN_rxa_rst_n`` and ``phyN_rxb_rst_n`` at the top, and
``rxa_rst_n`` and ``rxb_rst_n`` at the partition. Both lanes of a port go
through the same framer and elastic buffer, so the unit testbenches of those
cover both rows.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - reset
     - alone in mid-traffic
     - access in the first cycle after it
     - at its minimum length
     - together with the others
     - from a random start state
     - in each cycle of a transfer between clocks
   * - ``core_rst_n``
     - ``kaslo_rda_tb core_reset`` (four in mid-chirp, each with an AHB read
       waiting); ``rda_port_tb core_reset`` (six in mid-chirp): pass
     - ``kaslo_rda_tb resets`` (frame start at core edges 1 to 4) and
       ``core_reset`` (first AHB answer after the flag);
       ``rda_port_tb core_reset`` (register access in the first cycle of
       ``stat_ready``); ``rda_ahb_bridge_tb`` (read in the first cycle of the
       flag): pass
     - ``kaslo_rda_tb resets`` (eight) and ``core_reset`` (one);
       ``rda_port_tb core_reset`` (two) and ``regs``;
       ``rda_elastic_buffer_tb``: pass
     - ``kaslo_rda_tb resets`` (all resets, released at their own minimum
       and at once); ``rda_ahb_bridge_tb`` (with ``hresetn``);
       ``rda_elastic_buffer_tb`` (with the lane reset): pass
     - ``rda_bridge_start_tb`` core, ``rda_link_start_tb`` core and
       ``kaslo_rda_start_tb`` core, seeds 1 to 8 each: pass
     - ``kaslo_rda_tb resets`` (each of eight ``hclk`` cycles of a write,
       each of 16 around two back-to-back transfers);
       ``rda_ahb_bridge_tb`` (each of 24 core cycles of the handshake);
       ``rda_elastic_buffer_tb`` (every 250 ps of a word's passage, 28
       steps): pass
   * - ``hresetn``
     - ``kaslo_rda_tb resets`` (cut into a write nine times, and into two
       accesses during a frame); ``rda_ahb_bridge_tb`` (16 points of a
       write): pass
     - ``kaslo_rda_tb resets`` (a write at ``hclk`` edges 1 to 3, OKAY);
       ``rda_ahb_bridge_tb`` (reads, writes and an ERROR at edges 1 to 3):
       pass
     - ``kaslo_rda_tb resets`` (nine); ``rda_ahb_bridge_tb``: pass
     - ``kaslo_rda_tb resets``; ``rda_ahb_bridge_tb`` (with the core
       reset): pass
     - ``rda_bridge_start_tb`` hresetn, seeds 1 to 8: pass
     - ``kaslo_rda_tb resets`` (each of nine ``hclk`` cycles of a write);
       ``rda_ahb_bridge_tb`` (each of 16 ``hclk`` cycles of a write that
       the core side holds for 20 cycles): pass
   * - ``phyN_rxa_rst_n``
     - ``kaslo_rda_tb lane_reset`` (one on each lane); ``rda_port_tb
       lane_reset`` (sixteen, alternating lanes); ``rda_link_tb``: pass
     - ``kaslo_rda_tb resets`` (sync word at the third lane edge on all 16
       lanes, the frame against the model); ``rda_port_tb lane_reset``
       (sync word at lane edges 1 to 4): pass
     - ``kaslo_rda_tb lane_reset`` (four) and ``resets`` (all 16 lanes);
       ``rda_port_tb lane_reset``; ``rda_elastic_buffer_tb``: pass
     - ``kaslo_rda_tb resets``; ``rda_elastic_buffer_tb`` (with the core
       reset): pass
     - ``rda_link_start_tb`` lane a, seeds 1 to 8: pass
     - ``rda_elastic_buffer_tb`` (every 250 ps of a word's passage, 28
       steps); ``kaslo_rda_tb lane_reset`` and ``rda_port_tb lane_reset``
       at random points of the lane cycle: pass
   * - ``phyN_rxb_rst_n``
     - as for lane a, the same runs: pass
     - as for lane a: pass
     - as for lane a: pass
     - as for lane a: pass
     - ``rda_link_start_tb`` lane b, seeds 1 to 8: pass
     - as for lane a: pass

Random start
~~~~~~~~~~~~

In a random-start run every register and memory of the unit starts at a
two-state value drawn from the seed, and the reset under test is asserted
from time 0 and passes its synchronizer. The raw resets of the other
domains stay high for the whole run and their clocks run. Where the
testbench owns their synchronizers, their synchronized resets are tied high,
so those domains start random and are never reset. The synchronizers inside
the unit (the elastic buffers' cross resets, and at the top every
synchronizer) start random like any other register, so at time 0 they can
give their domain a reset of one or two cycles. Each check of a reset's own
outputs samples from the fourth edge of its clock, since the reset clears
its logic at the second edge through the synchronizer and the outputs
settle one edge later.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - run
     - drawn at random
     - what it checks
   * - ``rda_bridge_start_tb`` hresetn
     - the bridge, both sides
     - ``ahb_hreadyout`` high, ``ahb_hresp`` low and ``ahb_hrdata`` 0 in the
       reset, which lasts 32 to 71 ``hclk`` cycles. An address phase in the
       reset is answered OKAY and reaches no register. The first transfer
       is placed at the first, second or third ``hclk`` edge after the
       release and must be answered OKAY and act, followed by a read back,
       an ERROR for a halfword and four writes and reads. Once the random
       state has been flushed (ten ``hclk`` edges), every core request must
       belong to a transfer, in order, and no response may show while no
       transfer is open
   * - ``rda_bridge_start_tb`` core
     - the bridge, both sides
     - a read and a write in the reset (128 to 327 core cycles) get ERROR
       and reach no register, the core-ready flag is clear, and the first
       transfer in the first ``hclk`` cycle of the flag is answered OKAY.
       The same traffic and request and response checks follow
   * - ``rda_link_start_tb`` lane a, lane b
     - both framers, both elastic buffers, deskew and unpack
     - the reset lane's framer unlocked and not writing, and its buffer
       empty with the peer reset shown, in the reset. Odd seeds hold the
       reset for its minimum of 16 lane cycles. Even seeds hold it over
       chirps 0 and 1 and release it so that the third lane edge after the
       release samples chirp 2's first sync word. After the release the
       framer must write exactly the header and the 1024 payload words of
       every chirp whose first sync word it samples at the third edge or
       later. From the fourth core edge every entry read from the reset
       lane's buffer must be one written since the reset, in order, and
       every bin must be the next bin of a chirp that was sent, bit for
       bit. Chirps 2 to 4 must arrive whole. Chirps 0 and 1 must not
       appear at all after a long reset, and whole or not at all after a
       short one
   * - ``rda_link_start_tb`` core
     - as above
     - both framers not writing, both buffers empty, and no bin, abort,
       chirp start or event out of deskew and unpack, in the reset. Odd
       seeds hold it for its minimum of 128 core cycles. Even seeds hold it
       over chirps 0 and 1 and release it 4 to 19 words before chirp 2's
       sync on its earlier lane. Both buffers are checked entry by entry
       and the bins and chirps as for a lane reset
   * - ``kaslo_rda_start_tb`` core
     - the whole top, the SRAM models included
     - ``m_axis_tvalid``, ``m_axis_tlast`` and the strobes low and
       ``m_axis_tdata`` 0 in the reset (128 to 227 core cycles), a read and
       a write in it answered ERROR without effect. A frame start at the
       third core edge after the release is held through the clearing
       pass (``STATUS`` shows clear and ``START_PENDING`` in the first
       ``hclk`` cycle of the core-ready flag). Every global and port
       register reads its reset value. The frame, set to ``PORT_EN`` = 0
       and four chirps before the pass ends, must give four chirp strobes
       and 16,384 beats of zeros with random ``m_axis_tready``, one frame
       strobe, and ``DROPPED`` and ``SATURATED`` of 0

Each testbench prints the state it started from, such as the framers'
states and how far apart each buffer's pointers were. Across the eight
seeds the buffers started with their pointers 2 to 61 entries apart, deskew
or unpack in a chirp, framers in every state including the unused codes,
and at the top every word of the SRAM that is printed nonzero, the frame
controller in illegal phases and ``m_axis_tvalid`` set. All 48 runs take
about 8 s with four jobs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - seeds 1 to 8
   * - ``rda_bridge_start_tb`` hresetn
     - all pass
   * - ``rda_bridge_start_tb`` core
     - all pass
   * - ``rda_link_start_tb`` lane a
     - all pass
   * - ``rda_link_start_tb`` lane b
     - all pass
   * - ``rda_link_start_tb`` core
     - all pass
   * - ``kaslo_rda_start_tb`` core
     - all pass

``hresetn`` clears both sides of the bridge, the core side through a core
clock synchronizer of the bridge's hclk reset, so the first transfer after
it is answered from every start state. Before that change seed 5 started
the core side in its access state with no request at the register block,
and seed 8 at rest with its answer level high, and in both runs the first
transfer after ``hresetn`` never ended. The core side can still issue a register access of
its own at a random address in the first two core edges, before the
synchronizer takes hold; the testbench counts these, and a power-up with
both resets asserted, as the integration notes ask, removes them.

In six of the eight top runs the banks' assertions, and once an FFT unit's,
failed at the first core edge on the random state. They are disabled only
while the synchronized reset is low, and the random synchronizer may still
be high at that edge. The top testbench therefore holds the design's
assertions off for the first three core edges.

Each check was seen to fail on a bad input, except those named after the
table. Each fault below was put into a scratch copy of the RTL or
testbench, not committed, and run on one or more of seeds 1 to 12:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - fault
     - what failed
   * - ``ahb_hrdata``, or ``ahb_hreadyout`` and ``ahb_hresp``, kept through
       ``hresetn``
     - HRDATA, HREADYOUT and HRESP in the reset, on every seed tried
   * - an address phase in ``hresetn`` raises the core request
     - address phase reached the core, core request with no transfer,
       wrong request, two core accesses for one transfer
   * - the core side's address off by one word
     - core request against the transfer, read data
   * - the core-ready flag tied high
     - transfer in the core reset never ended and got no ERROR, response
       with no transfer open
   * - ``ahb_hresp`` raised while the flag is clear
     - response with no transfer open, ERROR form
   * - a buffer's read side not cleared by the lane reset, or its write side
       not cleared by the core reset
     - buffer shows an entry in the reset, entries out of the buffer with
       nothing written
   * - the framer's lock, or its state, kept through its reset
     - framer locked in its reset (seeds 5 to 7 of 12), framer writes
       against the chirps (seeds 2, 3)
   * - the framer writing while the core side is in reset
     - framer free to write in the core reset (seeds 2, 4)
   * - unpack's word counts kept through the core reset
     - core side not idle in the reset, a bin of an unknown chirp (seed 2)
   * - a sample inverted in unpack, the frame number off in deskew, a range
       bin skipped, the last-bin flag one bin early
     - bin samples, bin of an unknown chirp, bin order, first and last
       flags, a chirp starting while another is open, chirps not whole
   * - ``m_axis_tvalid`` or ``m_axis_tdata`` kept through the core reset
     - stream valid in the reset (seed 6), tdata in the reset
   * - the clearing pass skipped after reset, or skipped in bank 0
     - ``STATUS`` not clear in the first cycle of the flag, and the frame
       never ends. Beats from bank 0's random contents
   * - ``TIMEOUT`` reset to 1
     - ``TIMEOUT`` reset value
   * - ``m_axis_tlast`` on Doppler bin 62, a beat replaced before it is taken
     - tlast position, beat withdrawn or changed
   * - testbench: chirp 2's sync word at the second lane edge after the
       release, chirp 2 expected to be absent, a sync pattern in the
       payload, five chirp strobes expected
     - chirp 2 not whole, chirp 2 gave bins, stimulus sync check, chirp
       strobe count

The checks not seen to fail are the core-ready flag's (set in the reset,
never rising), the frame strobe count and the beat count at the frame
strobe at the top, and the end-of-run counts of transfers that never
reached the core and of chirp entries the framer never wrote. A fault that
shows only in some random states is caught only on the seeds that draw such
a state, as the seed lists above show. Every fault in the table failed on
at least one of seeds 1 to 8.

These are still not covered:

* A lane reset or ``hresetn`` alone from a random start at the partition or
  the top. The lane resets are run on the link path, whose rotator is a
  testbench model, and ``hresetn`` on the bridge alone.
* Partials after a reset alone from a random start. The link path checks
  bins, and the top run has idle lanes, so the rotator, tracker, NCO and
  port registers are checked only for their reset values and for giving no
  partial.
* A random state reached in mid-run. Every run asserts its reset from time
  0, with the other domains random too.
* The gate-level netlists. The four-state reset run on them
  (``tb/reset_x_tb.sv``) starts every domain from X, with all resets
  together, and was not rerun for this table.
* The random-start runs are not part of ``make unit`` or CI, since the
  hresetn runs fail.

Rules the benches apply
-----------------------

Some outcomes depend on timing that the interface note leaves free. The
benches accept every outcome the note allows and nothing else:

* A reset acts at the second edge of its clock after assertion, so outputs
  are judged from the third edge of a core reset on (no partial,
  ``m_axis_tvalid`` and strobes low), and a lane can still write the two words
  sampled after its reset asserts.
* A lane reset in mid-chirp keeps a prefix of the chirp's bins. The upper
  bound is the number of bins whose words on the reset lane were all sampled
  by the second lane edge after the reset asserted, and the lower bound is 12
  bins fewer (the elastic buffer holds eight bins, plus the lane skew). At the
  top the range bins in that window are compared with the map both with and
  without the cut chirp's bin, and the bins that hold it must come first.
* A core reset in mid-chirp keeps a prefix in the same way, and nothing of
  that chirp may follow the reset.
* A lane word sampled at the third lane clock edge after a lane reset is
  released, or later, must be seen, since the release passes a two-stage
  synchronizer. A chirp whose sync word comes at the first or second edge is
  received whole or not at all, and a chirp not received counts one header
  mismatch.
* A frame start at the third core edge after a core reset is released, or
  later, must be kept pending until the clearing pass ends. One at the first
  or second edge may be taken or not.
* An AHB transfer answered OKAY must have acted, and one answered ERROR must
  not. After a core reset the benches alternate writes and reads of
  ``TIMEOUT`` until the bridge answers, which puts a transfer into the first
  ``hclk`` cycle after the core-ready flag rises without looking inside the
  design. After ``hresetn``, a write cut by the reset may or may not have
  reached its register.
* ``strobe_chirp_done`` must follow the last word of its chirp within 530 core
  cycles (500 ns). A partition that falls behind by more than an elastic
  buffer would overflow instead.

What is not tested
------------------

* Elastic buffer overflow cannot be reached by any legal stimulus: the core
  side drains a bin in 12 cycles against 13.6 at the fastest lane rate, and it
  cannot be held, since nothing at the ports stops it. The ``overflow`` run
  drives the lanes at twice their rate to reach the overflow path, which is
  outside the link's specification.
* ``NUM_BANKS`` of 2 and 8, since the benches do not override parameters, and
  the refusal of other values at elaboration.
* A frame start by the strobe and by ``FRAME_CMD`` in one core cycle, since
  the write's arrival cycle cannot be placed from the AHB side.
* Counters at their saturation value, and a counter written in the cycle in
  which it counts. ``DROPPED`` would need 65,535 partials (about 111,000
  core cycles of all eight chips), and ``LOST_CHIRPS`` 65,535 lost chirps.
* The top bench has no overflow run, so the framer's overflow paths are
  reached only in the partition bench. An overflow on a header, and a header
  or a loss of lock while an abort entry still waits for room, are reached by
  neither bench.
* The first frame after power-up starts from whatever the SRAM models hold:
  zeros in the top and partition benches, random data in the sign-off's
  gate-level runs from random starts and in ``kaslo_rda_start_tb``. In the
  benches the clearing pass is shown by the frames that follow a core reset
  with old sums in the map (``core_reset``), and ``kaslo_rda_start_tb``
  reads out its first frame, an empty one, as zeros. A first frame with
  partials over random SRAM contents is run only at gate level.
* A lane reset or ``hresetn`` alone from a random start at the partition or
  the top, and partials after a reset alone from a random start (see
  `Random start`_).
* Scan shift, which has its own simulation.
* The four-state runs are the two register runs only.

Results
-------

The runs below were made with the simulator of the sign-off flow, one run at
a time. The partition's runs were made on the RTL after the framer's
dropped-chirp fix and the elastic buffer's write enables, and the top's on
the RTL that also has a register stage on every signal crossing the strip.
The sustained run prints ``FIGURE fft_cycles 27158``, ``FIGURE overflows 0``
and ``FIGURE cycles 85694``, two cycles more than before the register stages.
Every run passes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - run
     - wall time
     - result
   * - ``rda_port_tb``, all seven runs
     - 0.01 to 0.27 s each
     - pass
   * - ``kaslo_rda_tb`` ``workload``
     - 2.3 s
     - pass
   * - ``registers``
     - 0.2 s
     - pass
   * - ``forwarding``
     - 1.7 s
     - pass
   * - ``lane_reset``
     - 1.9 s
     - pass
   * - ``lost_lane``
     - 3.4 s
     - pass
   * - ``core_reset``
     - 2.3 s
     - pass
   * - ``saturation``
     - 1.9 s
     - pass
   * - ``resets``
     - 2.2 s
     - pass
   * - ``sequencing``
     - 2.3 s
     - pass
   * - ``link_errors``
     - 2.1 s
     - pass
   * - ``readout``
     - 2.6 s
     - pass

The top's eleven runs take 23 s together on an otherwise busy machine, within
the sign-off's 40 s.

On the RTL of commit ``3b5c703`` (``ahb_hreadyout`` high in ``hresetn``, the
FFT stopped by an abort, ``m_axis_tdata`` cleared in reset) the sign-off's
bench check passes all eleven top runs and all seven partition runs, with
``FIGURE fft_cycles 27158``, ``FIGURE overflows 0`` and ``FIGURE cycles
85694`` as before. The check started the top's runs together on a loaded
machine, where they took 0.3 to 3.7 s each and ``sequencing`` 8.2 s, about
34 s in all. ``sequencing`` grew by four frames of FFT and readout for the
abort in fft. Run on the RTL before the fix (``0f8ead4``), the same bench
fails ``sequencing`` with ``FFT_CYCLES`` of 52,645, 33,245 and 38,377 for the
three frames after an abort, and ``resets`` with ``ahb_hreadyout`` low at the
fourth ``hclk`` edge of ``hresetn``. The nine runs that came before ``link_errors`` and
``readout`` took 17 s on the same machine, and earlier measurements of them
ranged up to 30 s with the machine's load.
Before the elastic buffer's rows were written through an enable, their 512
clock gates took the same runs to about 95 s. The ``core_reset`` runs of both
benches failed until the framer counted out a dropped chirp before checking
idle words; a core reset followed by a lane that came back at another bit
offset had stopped the partition for good.

Mutants
~~~~~~~

The sign-off's mutant check passes at both levels, in CI too.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - ``rda_port``
     - 27 of 30
     - 16 of 20
   * - ``kaslo_rda``
     - 27 of 30
     - 18 of 20
   * - ``kaslo_rda``, commit ``3b5c703``
     - 27 of 30
     - 17 of 20
   * - ``kaslo_rda``, commit ``f048449``
     - 27 of 30
     - 18 of 20

Two partition survivors led to better tests: a clear of ``LINK_ERRORS`` on any
access to its address (now a second read must return the same count), and
``part_i`` changing between partials (now checked to hold). These survivors
remain, and each is a weakness of the benches:

* partition: the lane b write side left out of the core reset (a core reset
  that catches a header in lane b's buffer would show it); the coefficient
  issue's step comparison with bit 3 inverted (it reissues a coefficient job
  at rest with the same inputs); ``wr_ready`` left out of the framer's held
  abort; the lane reset left out of the read side's clear; the framer's sync
  search matched in every state; the abort reason's payload case; the deskew
  wait count's bit 3;
* top: a Gray pointer synchronizer's reset value; a framer state constant; a
  bank holding register's clock gate held open by its test enable (it changes
  only power); the deskew wait count's stop; the rotator's tag timing at step
  11.

The edits of commit ``3b5c703`` moved the top's draw. Its run passes with
these survivors:

* a Gray pointer synchronizer's reset value bit, a framer state constant and
  a holding register's clock gate held open, as before;
* the rotator's step 11 condition held true, which lets ``part_frame``,
  ``part_range`` and ``part_chirp`` follow the next bin between partials,
  where the interface note leaves them free, so no test can catch it;
* an SRAM's chip enable held on in idle cycles (``write_valid`` stuck at 1
  in the bank's enable), which adds reads that nothing uses and changes only
  power;
* the core-ready register at the top held at 1. The flag then rises two core
  cycles early, but every partition leaves reset on the same edge as the top
  in simulation, and a register request reaches a partition only after the
  bridge's synchronizer and the register bus stages, so no port shows it.

The mends of the frame controller and the bridge (commit ``f048449``) moved
the draw again. Its run keeps the Gray pointer synchronizer's reset value
bit, the framer state constant, the holding register's clock gate, the
rotator's step 11 condition and the core-ready register held at 1, all as
above.

Coverage
~~~~~~~~

Coverage is measured by the sign-off's coverage check over all runs of the
top bench, on lines and on branches (both arms of every ``if`` and ``?:``,
every ``case`` item), each module counted once however often it is
instanced. The limit is 90% of each. CI runs the check at both levels. All
figures below are at the top, on the RTL with the strip's register stages
(commit ``7ec8e5d``) unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - runs
     - bench
     - lines
     - branches
   * - nine runs, RTL before the strip's register stages (``748ba6e``)
     - ``2727f9b``
     - 98.33% (1706 of 1735)
     - 96.70% (703 of 727)
   * - nine runs
     - ``2727f9b``
     - 98.38% (1761 of 1790)
     - 96.74% (713 of 737)
   * - eleven runs
     - ``b3826a4``
     - 99.27% (1777 of 1790)
     - 97.97% (722 of 737)
   * - eleven runs, six points excluded (the configuration no longer
       excludes them)
     - ``b3826a4``
     - 99.50% (1773 of 1782)
     - 98.77% (720 of 729)
   * - eleven runs without exclusions, RTL of the frame controller and
       bridge mends (``f048449``)
     - ``b3826a4``
     - 98.85% (1802 of 1823)
     - 97.48% (734 of 753)

The check leaves out ten points in constant functions and in code that the
parameters switch off (the elaboration checks for other ``NUM_BANKS`` values
among them). The units that were weakest before the new runs gained most:

.. list-table::
   :header-rows: 1

   * - unit
     - branches, nine runs
     - branches, eleven runs
   * - ``rda_lane_framer``
     - 30 of 37
     - 32 of 37
   * - ``rda_regs``
     - 46 of 49
     - 47 of 49
   * - ``rda_frame_ctrl``
     - 90 of 95
     - 92 of 95
   * - ``rda_ahb_bridge``
     - 42 of 44
     - 43 of 44
   * - ``rda_tracker``
     - 72 of 75
     - 74 of 75
   * - ``rda_axis_out``
     - 57 of 58
     - 58 of 58

The new stimulus reaches a bad header at the top, a header that arrives
while the core side is in reset, the core-ready flag falling in the data
phase and while the previous handshake returns to rest, a start pending at
the end of readout, an illegal ``CHIRPS``, an abort with the bus free, a
write to ``SATURATED``, and a chirp that ends without a measurement in the
loop's acquire-0 and acquire-1 states.

The sign-off configuration holds no exclusions, so every other line and
branch is counted. Nineteen branches stay open at the top on the RTL of
``f048449`` (``coverage/uncovered.txt`` of the top's sign-off at
``2d01ea6``), and none of them shows a defect:

* the saturation of ``DROPPED``, ``SATURATED``, ``LOST_CHIRPS`` and the
  ``LINK_ERRORS`` fields (four branches), which need far longer runs;
* the framer's overflow paths (five branches), since the top bench has no
  overflow run. Of these the partition bench reaches only the lost payload
  word; a header or a loss of lock while an abort entry waits for room, and
  an overflow on the header itself, are reached by neither bench;
* an abort while the banks drain before the FFT, and readout's end in the
  stop phase after an abort, with and without a start pending (four
  branches of ``rda_frame_ctrl``). The top runs never abort at those
  cycles, and the frame controller's unit testbench drives and checks
  each of these cases;
* the ``default`` arms of the frame controller's phase and of the bridge's
  core-side state (two branches). Both registers have unused codes, which
  only a power-up state holds before the reset takes hold, and every top
  run begins in reset;
* the ``default`` of the angle table in ``rda_nco`` and ``rda_tracker``
  (two branches). The table is read only for CORDIC steps 0 to 13, since
  step 14 ends the iteration first;
* the stop of the accumulate cycle count at 2^32 - 1, which a frame reaches
  only after 4.0 s of core clock;
* the stop of ``FFT_CYCLES`` at its 16-bit maximum. The count covers the
  drain and one FFT, about 27,200 cycles, since an abort stops the FFT at
  once.
