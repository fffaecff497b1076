Kaslo-RDA reference model
=========================

The reference model computes, bit for bit, what Kaslo-RDA streams out for a
given set of lane words. It follows the interface note and holds every value
as an exact Python integer. The only floating-point step is the construction
of the twiddle table. The model has no notion of cycles. It works chirp by
chirp and frame by frame, so it predicts data and counts but not timing.

The code is in ``model/rda_model.py`` and its self-tests are in
``model/test_rda_model.py``. Both need Python 3.11, and the tests also need
numpy and pytest. To run the tests::

    python3 -m pytest -q model/test_rda_model.py

Coverage
--------

The model covers:

* link encoding and the lane framer: sync search at all 16 bit offsets, header
  parity and lane bit, idle checking, loss of lock and bad-header aborts;
* deskew and unpack: header pairing, mismatches, the header time-out, lost
  chirps and the discard up to the next headers;
* the NCO and tone-phase CORDICs, the tracking loop with its three states,
  the steering coefficients and the rounded, saturated partials;
* the accept rules of the map, the 32-bit saturating accumulation and the
  ``DROPPED`` and ``SATURATED`` counts;
* the block-floating-point Doppler FFT, the readout beats and the zeroing of
  the map after readout.

API
---

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - name
     - function
   * - ``header_word(chirp, frame, lane)``
     - header with its parity bit
   * - ``pack_payloads(bins)``
     - 256 bins of four ``(xi, xq)`` samples to the lane a and lane b payloads
   * - ``encode_lane(chirps, lane, offset, lead_idle, gap_idle)``
     - PHY words of one lane, the bit stream delayed by ``offset`` bits
   * - ``LaneFramer(lane).feed(word)``
     - elastic buffer entries ``(kind, word)`` written for one PHY word
   * - ``frame_lane(words, lane)``
     - all entries of a lane with the PHY word index of each, and the framer
   * - ``nco_phasor(theta)``, ``tone_phase(xi, xq)``
     - the two CORDICs
   * - ``coefficients(pc, ps, weights)``, ``partial(samples, coeffs)``
     - steering coefficients and one partial
   * - ``PortModel(...).run(lane_a_words, lane_b_words)``
     - partials ``(frame, range, chirp, i, q)`` of one partition in emission
       order
   * - ``PortModel(...).run_entries(entries_a, entries_b)``
     - the same from elastic buffer entries, for abort and overflow cases
   * - ``MapModel(num_banks)``
     - ``clear``, ``start_frame``, ``add``, ``cell``, ``address`` and the
       ``dropped`` and ``saturated`` counts
   * - ``fft_range_bin(cells)``
     - mantissas in Doppler order, ``E``, ``sh6``, ``e0`` and the shifts
       ``sh_0`` to ``sh_6``
   * - ``readout(map_model, frame_num)``
     - 16,384 beats ``(tdata, tlast)``, then the map is zeroed
   * - ``run_block(lanes, port_regs, frame_cfg, num_banks)``
     - one frame of the whole block, returning the beats and the counts
   * - ``beat_word``, ``decode_beat``, ``sign``, ``sat``, ``bitrev6``
     - field packing and integer helpers

After ``run`` a ``PortModel`` holds ``lost_chirps``, ``bad_headers``,
``mismatches``, ``overflows`` (always 0), ``lock_losses``, ``locked`` and
``chirp_log``. The log has one entry for every chirp that deskew started. Its
``theta``, ``f``, ``I`` and ``state`` are the values while the chirp is rotated,
which are the values of ``NCO_PHASE``, ``NCO_FREQ`` and ``PORT_STATUS``
during that chirp. ``phi`` is the chirp's own measurement, or ``None`` when its
calibration bin did not arrive. ``theta`` and ``phi`` are unsigned, and ``f``
and ``I`` are signed 16-bit values. The entry also holds the number of bins
rotated and whether the chirp was lost.

Counts in the model do not saturate. A register shows the count clamped to its
field width.

Decisions
---------

The interface note leaves the following points open. The model takes them as
stated here.

* In the idle state ``16'hF628`` is accepted as the first word of the sync
  pattern. Any word other than ``16'h1D3B`` after it is a loss of lock.
* A loss of lock writes an abort entry with reason 0. It can only occur
  between chirps, after a complete payload, so deskew meets it while pairing
  headers and drops it.
* After a bad header the framer counts out the chirp's 1024 payload words
  without writing them, then checks idle words again, so a lane that moved
  its offset meanwhile is seen as a loss of lock.
* In the pairing state deskew discards payload and abort entries at the head of
  either buffer. The model counts bad headers at the framer, which gives the
  same figure as counting them there.
* The 64-cycle header time-out is taken as 18 PHY words. A header is paired
  with the other lane's header when the two arrived at most 18 words apart.
  Otherwise the earlier one is discarded and counted as a mismatch. A header
  left alone at the end of the stream is counted in the same way.
* When a chirp is lost, every bin whose eight words all arrived before the bad
  entry is emitted.
* ``SATURATED`` counts I and Q apart, so a partial can add two.

Left out
--------

* Timing of every kind. This includes the elastic buffer, its overflows and
  reason-1 aborts, the 12-cycle partial spacing, the bank pipeline, the
  ``FFT_CYCLES`` count, AXI4-Stream back-pressure and the strobes.
* Lane and core resets. Each call of ``PortModel.run`` starts the framers and
  deskew afresh, while the loop state and counts carry over.
* The frame state machine beyond data. The model has no time-out, abort,
  pending start, ``STATUS``, ``CHIRPS_DONE`` or clearing pass. A frame is
  accumulated from ``start_frame`` to ``readout``.
* Registers, the AHB bridge, scan and the SRAM layout. ``address`` gives the
  bank, SRAM, address and bit position of a cell, but the model stores cells
  by range bin and chirp.

Self-tests
----------

The self-tests check every formula against an independent form. The CORDICs
are compared with cosine, sine and atan2, and with a literal transcription of
their step equations. The FFT is compared with numpy and with a literal
transcription of the butterfly equations. Rounding points of the coefficients
and partials are checked by hand. The framer round trip runs at all 16 offsets. The sync pattern does not overlap
itself at shifts of 1 to 15 bits, so the hunt can never match at two offsets
at once.
The tracking loop must lock to steps of +30 and -30 degrees a chirp for two
chips with different start phases.

The measured CORDIC errors set the test bounds:

.. list-table::
   :header-rows: 1

   * - quantity
     - bound
   * - NCO phasor, phase
     - 6 units (5.0 seen over the whole circle)
   * - NCO phasor, magnitude against 32767
     - 10 LSB (-8.9 to +7.3 seen)
   * - tone phase, amplitude ``A``
     - ``2 + 4.5 * 65536 / (2 * pi * A)`` units (4.0 seen above half scale)
   * - rotated tone at lock, against ``REF_PHASE``
     - 10 units (8 seen)
   * - FFT against numpy, full-scale random data
     - the block-floating-point bound of each bin, mean below 2 LSB

The whole suite runs in about 3 s. One frame of 12 chirps on eight ports runs
through ``run_block`` in about 0.4 s, most of it in the lane framer.
