Kaslo-RDA interface
===================

Kaslo-RDA accumulates the range-FFT output of eight radar front-end chips into
one coherent range-Doppler map. Each chip sends its four receive channels over
two PHY lanes. The block aligns and deskews the lanes, rotates and sums the four
channels into one partial per range bin, adds the eight chips' partials into a
256 x 64 map in SRAM, runs a 64-point Doppler FFT over every range bin between
frames and streams the map out on AXI4-Stream. Software sets it up over
AHB-Lite.

This note gives everything that is visible at the block's ports and
registers. A bench written from it alone must be able to check the block bit
for bit, so every format, formula and ordering rule is stated here once.

Ports
-----

Top level (``kaslo_rda``)
~~~~~~~~~~~~~~~~~~~~~~~~~

``N`` is 0 to 7 and ``L`` is ``a`` or ``b``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 12 52

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 1.0625 GHz (941 ps)
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``phyN_rxL_clk``
     - in
     -
     - recovered clock of lane L of chip N, 312.5 MHz
   * - ``phyN_rxL_rst_n``
     - in
     - async
     - lane reset, low while the lane's CDR is unlocked
   * - ``phyN_rxL_data[15:0]``
     - in
     - ``phyN_rxL_clk``
     - lane word, bit 15 received first
   * - ``m_axis_tdata[63:0]``
     - out
     - ``core_clk``
     - map beat (see `Readout`_)
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - ``core_clk``
     - AXI4-Stream valid; last beat of a range bin
   * - ``m_axis_tready``
     - in
     - ``core_clk``
     - AXI4-Stream ready
   * - ``strobe_frame_start``
     - in
     - ``core_clk``
     - one-cycle pulse that starts a frame
   * - ``strobe_chirp_done``
     - out
     - ``core_clk``
     - one-cycle pulse for each chirp whose partials are all written
   * - ``strobe_frame_done``
     - out
     - ``core_clk``
     - one-cycle pulse when readout ends
   * - ``hclk``, ``hresetn``
     - in
     -
     - AHB clock (400 MHz) and its reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_mode``, ``scan_en``
     - in
     - static
     - test mode and scan enable, 0 in functional mode
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - per chain
     - scan chains (see `Scan`_)

Partition (``rda_port``)
~~~~~~~~~~~~~~~~~~~~~~~~

Each partition takes one chip. Its ports follow the same rules as the top.

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 46

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     -
     - core clock and raw core reset
   * - ``rxa_clk``, ``rxa_rst_n``, ``rxa_data[15:0]``
     - in
     -
     - lane a
   * - ``rxb_clk``, ``rxb_rst_n``, ``rxb_data[15:0]``
     - in
     -
     - lane b
   * - ``part_valid``, ``part_frame[3:0]``, ``part_range[7:0]``,
       ``part_chirp[5:0]``, ``part_i[31:0]``, ``part_q[31:0]``
     - out
     - ``core_clk``
     - one partial a cycle at most, at least 12 cycles apart
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[3:0]``, ``cfg_wdata[31:0]``
     - in
     - ``core_clk``
     - register request, one-cycle pulse
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - ``core_clk``
     - register answer, one-cycle pulse two cycles after the request
   * - ``stat_ready``
     - out
     - ``core_clk``
     - the partition's core side is out of reset
   * - ``stat_lock[1:0]``
     - out
     - ``core_clk``
     - lane b and lane a framers are locked (synchronized)
   * - ``stat_chirp_lost``
     - out
     - ``core_clk``
     - one-cycle pulse for each chirp that is counted as lost
   * - ``scan_mode``, ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, out
     -
     - chain 0 on ``rxa_clk``, 1 on ``rxb_clk``, 2 on ``core_clk``

All outputs of both levels come from registers. In the RTL the scan outputs
are driven low and the chains are stitched after placement.

Link format
-----------

Each lane carries a bit stream, sixteen bits a word, with no word alignment: a
chirp may start at any of the 16 bit positions of a PHY word. Bit 15 of
``rxL_data`` is received first. The framer forms 32 bits from the previous and
the current word, ``{previous, current}``, and takes the aligned word at offset
``k`` (0 to 15) as bits ``[31-k:16-k]``.

A chirp on a lane is, in order of aligned words:

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 2
     - sync pattern ``16'hF628``, ``16'h1D3B``
   * - 1
     - header
   * - 1024
     - payload
   * - any
     - idle words ``16'hAAAA`` until the next sync pattern

Header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[15:10]``
     - chirp number, 0 to 63
   * - ``[9:6]``
     - frame number
   * - ``[5]``
     - lane (0 for a, 1 for b)
   * - ``[4:1]``
     - zero
   * - ``[0]``
     - parity: the XOR of all sixteen bits is 0

Payload, for range bin ``r`` = 0 to 255, four words a bin on each lane: lane a
carries channel 0 I, channel 0 Q, channel 1 I, channel 1 Q, and lane b the same
for channels 2 and 3. Samples are 16-bit two's complement.

Framer states
~~~~~~~~~~~~~

* **Hunt.** After a lane reset or a loss of lock, the framer searches all 16
  offsets for the 32-bit sync pattern (two aligned words). When one offset
  matches, it locks to that offset.
* **Header.** The next aligned word is the header. If its parity fails or bit 5
  is not the lane's own, the chirp is dropped and an abort entry with reason 2
  is written.
* **Payload.** The next 1024 aligned words are written to the elastic buffer.
* **Idle.** The framer expects idle words or the sync pattern at the locked
  offset. A sync pattern starts the next chirp. Any other word, or a first
  sync word that is not followed by the second, is a loss of lock: the framer
  writes an abort entry with reason 0, returns to hunt, and the lock status
  falls. Payload words are not checked, so lock can only be lost between
  chirps.

A chirp is dropped in any of these cases:

* its header is bad (all 1024 payload words are dropped);
* the elastic buffer is full when the framer must write. The word is lost, and
  an abort entry with reason 1 is written as soon as the buffer has room;
* the core side is in reset when the framer must write.
  Nothing is written for the rest of the chirp.

The framer stays locked through a dropped chirp. It counts the rest of the
chirp's 1024 payload words at the locked offset without writing them, and then
enters idle, where the idle check applies as usual. A lane that has come back
at another bit offset in the meantime is therefore seen as a loss of lock, and
the framer hunts again.

Entries stay in order on the lane. If an abort entry still waits for room when
the next sync pattern is found, that chirp is dropped as well: its header and
its 1024 payload words are counted without being written, and the abort entry
goes into the buffer as soon as there is room. A loss of lock while an abort
entry waits adds no second entry, and the waiting entry keeps its reason. An
abort entry that waits when the core side enters reset is discarded, as the
buffer is emptied.

Lock status (``stat_lock``) is set from the first sync pattern found in hunt and
cleared by a loss of lock or a lane reset.

Elastic buffer entries
~~~~~~~~~~~~~~~~~~~~~~

Entries are 18 bits, ``{kind[1:0], word[15:0]}``:

.. list-table::
   :header-rows: 1

   * - kind
     - meaning
   * - 0
     - payload word
   * - 1
     - header word (parity already checked)
   * - 2
     - abort of the chirp in progress on this lane; ``word[1:0]`` gives the reason:
       0 loss of lock, 1 overflow, 2 bad header

Deskew, unpack and lost chirps
------------------------------

The core side of a partition starts a chirp when both elastic buffers show a
header at their heads. If the two headers carry the same chirp and frame
numbers, both are consumed and the chirp's payload follows. If they differ, both
headers are discarded, the header mismatch count rises, and deskew waits for the
next pair. If one lane shows a header and the other lane shows no header for 64
core cycles (about eighteen words, against a skew of at most six), the waiting
header is discarded, the mismatch count rises, and deskew resynchronizes.

A lane's buffer is read only while the chirp in progress still owes payload
on that lane, so the entries that follow wait until the chirp has ended.
Outside a chirp, every entry other than a header is read and dropped. Abort
entries are counted by their reason at that point: reason 1 in the overflow
count, reason 2 in the bad-header count. Reason 0 is not counted, since it
follows a complete chirp.

A chirp is counted as lost (``LOST_CHIRPS``, ``stat_chirp_lost``) when, after it
has started, any of these happens before its 256th bin is emitted:

* an abort entry or a header appears on a lane where payload of the chirp is
  still expected;
* either lane's reset asserts (seen through the buffer's synchronized reset)
  before the last bin has entered the rotator.

On a lost chirp, the bins already emitted stand, the rest of the chirp is
dropped, both buffers are read and discarded up to their next headers, and the
next chirp starts from a matching pair of headers. No bin with a word after
the abort entry or the reset is emitted. After an abort entry, the last two
of the bins whose words all came before it may or may not be emitted,
depending on lane skew and on the rotator's spacing. A reset also empties the
buffer, so after a lane reset up to twelve bins before it may be lost (eight
in the buffer and the lane skew). A core reset clears deskew,
unpack, the rotator and the tracker; a chirp in progress then is lost too but is
not counted, since the counters reset.

Unpack forms range bin ``r`` from the four words of each lane. The partition
emits at most one partial every 12 core cycles. The link delivers a bin every
12.8 ns, 13.6 core cycles, so the partition never falls behind.

Rotator and tracker
-------------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right, which
rounds towards minus infinity. ``sat_n(v)`` clamps ``v`` to ``[-2^(n-1),
2^(n-1)-1]``. A phase is a 16-bit unsigned number, one turn being ``2^16``;
``wrap(v)`` takes the low 16 bits of ``v`` as a signed number.

Steering coefficient
~~~~~~~~~~~~~~~~~~~~

At the start of every chirp, for each channel ``k`` with programmed weight
``W_k = (Wi, Wq)`` and the NCO phasor ``P = (Pc, Ps)`` of that chirp::

    Cr_k = sat16((Pc*Wi - Ps*Wq + 2^14) >>> 15)
    Ci_k = sat16((Pc*Wq + Ps*Wi + 2^14) >>> 15)

Partial
~~~~~~~

For range bin ``r`` with samples ``x_k = (xi_k, xq_k)``::

    Sr = sum over k of (xi_k*Cr_k - xq_k*Ci_k)
    Si = sum over k of (xi_k*Ci_k + xq_k*Cr_k)
    part_i = sat29((Sr + 8) >>> 4), sign-extended to 32 bits
    part_q = sat29((Si + 8) >>> 4), sign-extended to 32 bits

``part_frame``, ``part_chirp`` are those of the chirp's headers and
``part_range`` is ``r``. These three may change before ``part_valid`` rises
and are defined only with it. ``part_i`` and ``part_q`` hold the last
partial's values until the next partial, and are 0 after a core reset. Eight partials of at most ``2^28`` in size cannot leave
the 32-bit range of the map.

NCO phasor
~~~~~~~~~~

The phasor is ``e^(-j*theta)`` for the chirp's phase ``theta``, formed by a
14-step CORDIC:

1. ``a = (-theta) mod 2^16``. If ``a`` lies in ``[2^14, 3*2^14)``, set
   ``x = -19898`` and ``a = (a - 2^15) mod 2^16``; otherwise ``x = 19898``.
   Set ``y = 0`` and ``z = a`` read as a signed 16-bit number.
2. For ``i`` = 0 to 13, with ``x``, ``y`` the values before the step:
   if ``z >= 0``: ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``,
   ``z' = z - A_i``; otherwise ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``,
   ``z' = z + A_i``.
3. ``Pc = clamp(x, -32767, 32767)``, ``Ps = clamp(y, -32767, 32767)``.

``x`` and ``y`` are held in 18 bits, which cannot overflow. The angle table
``A_0`` to ``A_13`` is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5,
3, 1 (``atan(2^-i)`` in phase units, rounded).

Tone phase
~~~~~~~~~~

Once a chirp at most, the tracker measures the phase of the raw channel 0
sample ``(xi_0, xq_0)``, before rotation, by a 14-step CORDIC in vectoring
mode. It takes the first of the chirp's bins that matches the calibration
bin (``CAL_BIN``) as the bin enters the rotator, also when ``CAL_BIN`` is
written during the chirp. It measures whether tracking is on or off, and
``TONE_PHASE`` shows the last result:

1. Extend ``x = xi_0`` and ``y = xq_0`` to 18 bits. If ``x < 0``, set
   ``x = -x``, ``y = -y`` and ``z = 2^15``; otherwise ``z = 0``.
2. For ``i`` = 0 to 13: if ``y >= 0``: ``x' = x + (y >>> i)``,
   ``y' = y - (x >>> i)``, ``z' = z + A_i``; otherwise ``x' = x - (y >>> i)``,
   ``y' = y + (x >>> i)``, ``z' = z - A_i``. ``z`` is kept modulo ``2^16``;
   ``x`` and ``y`` in 20 bits.
3. The tone phase ``phi`` is ``z``.

Tracking loop
~~~~~~~~~~~~~

The loop keeps the NCO phase ``theta``, a frequency ``f``, an integrator ``I``
(all 16 bits) and a state. With ``TRACK_EN`` clear, ``theta``, ``f`` and ``I``
are 0 and the state is acquire-0. A chirp counts here once its first bin has
entered the rotator. When such a chirp ends, by its last bin or by being lost,
the phase for the next chirp is set, with a measurement ``phi`` if the chirp's
calibration bin entered the rotator and without one otherwise:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - state
     - with a measurement
     - without one
   * - acquire-0
     - ``phi_prev = phi``; state acquire-1; ``theta`` unchanged
     - unchanged
   * - acquire-1
     - ``I = wrap(phi - phi_prev)``, ``f = I``,
       ``theta = phi + I - REF_PHASE``; state track
     - state acquire-0
   * - track
     - ``e = wrap(phi - theta - REF_PHASE)``,
       ``I = I + (e >>> KI)``, ``f = I + (e >>> KP)``,
       ``theta = theta + f``
     - ``theta = theta + f``

The loop is driven by the phase of the tone after rotation, measured against the
programmed reference phase, so at lock the tone of every chip sits at
``REF_PHASE`` after rotation and the eight chips add coherently. The
chirp-to-chirp difference is used only for the first frequency estimate. With
the default gains (``KP`` = 1, ``KI`` = 3) the error decays by about 0.7 a
chirp.

The rotator holds the coefficients of a chirp from its first bin to its last.
If the next chirp's headers arrive before the loop has set its phase, the first
bin waits, so the phase used for a chirp never depends on link timing.

Map and accumulation
--------------------

The map holds cell ``(r, c)`` for range bin ``r`` (0 to 255) and chirp ``c``
(0 to 63) as 64 bits, ``{Q[31:0], I[31:0]}``. A 256-bit SRAM word holds the four
chirps ``4m`` to ``4m+3`` of one range bin, with chirp ``c`` in bits
``[64*(c mod 4) +: 64]``. With ``NUM_BANKS`` = ``B`` banks:

* bank = ``r mod B``;
* word in the bank = ``(r / B) * 16 + c / 4``;
* SRAM in the bank = word / 256, address = word mod 256.

A partial is accepted when the frame state is accumulate, its port is enabled
in the frame's ``PORT_EN``, its frame number equals the frame's ``FRAME_NUM``
and its chirp is below the frame's ``CHIRPS``. Every other partial is dropped
and counted in ``DROPPED``. The test is made at the top's input register one
core cycle after the frame state, because the state, enables, frame number and
chirp count reach the port stages through a register along the strip: a
partial there in the first cycle of accumulate is dropped, and one in the
first cycle after accumulate is still judged by the closed frame's values. An accepted partial is added to its cell::

    I = sat32(I + part_i),  Q = sat32(Q + part_q)

and each saturation is counted in ``SATURATED``, I and Q apart, so one
partial can add 2. The result is the same in any
order of arrival: partials from any ports for one word, in one slot or in
different slots, arriving in any cycles, all reach the cell. The sum cannot
saturate with eight ports, each sending each cell once per frame, so the order
in which saturation would act never arises.

The accumulation latency, without contention, is seven core cycles from the
top's input register to the SRAM write.

Frame sequencing
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - state
     - what happens
     - leaves when
   * - clear
     - zeros are written to every word of every bank, all banks in parallel
       (``4096 / B`` cycles)
     - done: to idle, or to accumulate if a start is pending
   * - idle
     - partials are dropped
     - a frame start
   * - accumulate
     - partials are accepted
     - every enabled port has written its last chirp; the time-out; a frame
       start; an abort
   * - fft
     - the Doppler FFT runs over all range bins
     - done; an abort
   * - readout
     - the map streams out, and zeros are written behind it
     - the last beat is accepted; an abort
   * - clear (again)
     - after an abort, as above
     -

A frame starts on ``strobe_frame_start`` or a write of 1 to ``FRAME_CMD[0]``.
``PORT_EN``, ``CHIRPS`` and ``FRAME_NUM`` are latched then, so a later write
changes only the next frame. ``TIMEOUT`` is not latched: a write during the
frame moves its end, and a value at or below the cycles already passed closes
the frame at once. With ``PORT_EN`` of 0 the frame closes at once, and every
chirp below ``CHIRPS`` counts as written. A start in accumulate closes the
running frame as a time-out does and is kept pending, as is a start during
clear, fft or readout. One start is kept; further ones are ignored. A pending
start begins the next frame as soon as the state machine would enter idle.

A port has written chirp ``c`` when the SRAM write of its partial for range bin
255 of chirp ``c`` or a later chirp has happened. ``strobe_chirp_done`` pulses
once for each chirp ``c`` below ``CHIRPS``, in order, when every enabled port has
written it; pulses for chirps that complete in one cycle follow in consecutive
cycles. The frame closes when every enabled port has written chirp
``CHIRPS - 1``, or when ``TIMEOUT`` core cycles have passed (``TIMEOUT`` of 0
means none), or on a frame start. The time-out counts from the frame's first
cycle in accumulate, so the frame of a pending start counts from its
beginning, not from the start. On a time-out or a start, ``STATUS.MISSING``
shows the enabled ports that had not written the last chirp, and
``STATUS.TIMED_OUT`` is set; both are cleared at the next start. A close
by completion in the same cycle as a time-out or a start counts as a
completion. Chirp strobes that are still owed may follow into the fft state.
Partials still in the banks' pipelines are written before the FFT begins, and
``FFT_CYCLES`` counts that drain too.

After every core reset the block runs a clearing pass before idle, since the
SRAMs have no reset. After an abort (``FRAME_CMD[1]``) in accumulate, fft or
readout it also runs one; an abort in clear or idle is ignored. In readout, an
abort takes effect after the beat on the bus has been accepted, and
``strobe_frame_done`` does not pulse unless that beat is the frame's last,
whose acceptance ends readout as usual. Strobes still owed stop at an abort, and
``CHIRPS_DONE`` keeps its value. An abort in fft stops both FFT units by the
third core edge after the frame controller takes it, so the next frame's FFT
starts on time and takes its usual number of cycles. The clearing pass owns
the banks from the abort on, and requests that the units still issue in
those cycles do not reach the SRAMs.

Doppler FFT
-----------

Each range bin ``r`` is transformed on its own, in place, as 64 complex points
``v[n]``, ``n`` = 0 to 63 being the chirp. Chirps at or above ``CHIRPS`` hold
zero.

1. **Normalize.** ``e0`` is the least ``e`` in 0 to 15 for which every I and
   Q value satisfies ``-2^16 <= v >>> e <= 2^16 - 1``. Then
   ``x[n] = v[n] >>> e0``, I and Q alike.
2. **Stages.** Radix-2 decimation in frequency, stages ``s`` = 0 to 5 with span
   ``h = 32 >> s``. The stage's input shift is ``sh_s`` (``sh_0`` = 0). For
   each block start ``b`` in 0, 2h, 4h, ... and each ``t`` in 0 to ``h-1``, with
   ``j = b + t`` and twiddle index ``k = t * 2^s``::

       a = x[j] >>> sh_s,       d = x[j+h] >>> sh_s
       x[j]   = a + d
       u = a - d
       x[j+h].I = (u.I*Wr_k - u.Q*Wi_k + 2^15) >>> 16
       x[j+h].Q = (u.I*Wi_k + u.Q*Wr_k + 2^15) >>> 16

   ``sh_(s+1)`` is the least shift in 0 to 2 for which every output
   component ``o`` of stage ``s`` satisfies ``-2^16 <= o >>> sh <= 2^16 - 1``.
   Stage outputs fit in 19 bits and are stored unshifted.
3. **Output.** ``sh_6`` is the least shift in 0 to 2 for which every output
   of stage 5 satisfies ``-2^17 <= o >>> sh <= 2^17 - 1``. The mantissas are
   ``m = o >>> sh_6`` (18 bits) and the exponent is
   ``E = e0 + sh_1 + sh_2 + sh_3 + sh_4 + sh_5 + sh_6``.
4. The result for Doppler bin ``k`` lies at position ``bitrev6(k)``, and its
   value is ``m * 2^E`` in the map's units.

Twiddles are ``Wr_k = round(65536 * cos(2*pi*k/64))`` and
``Wi_k = round(-65536 * sin(2*pi*k/64))`` for ``k`` = 0 to 31, rounded to
nearest (no value lies half-way).

The FFT of a frame takes at most 52,000 core cycles (``FFT_CYCLES``).

Readout
-------

Range bin by range bin, ``r`` = 0 to 255, and within each, Doppler bin
``k`` = 0 to 63, one beat a map cell, 16,384 beats a frame:

.. list-table::
   :header-rows: 1

   * - ``m_axis_tdata`` bits
     - field
   * - ``[17:0]``
     - I mantissa
   * - ``[35:18]``
     - Q mantissa
   * - ``[40:36]``
     - exponent ``E`` of the range bin
   * - ``[41]``
     - zero
   * - ``[47:42]``
     - Doppler bin ``k``
   * - ``[55:48]``
     - range bin ``r``
   * - ``[59:56]``
     - frame number
   * - ``[63:60]``
     - zero

``m_axis_tlast`` is set on ``k`` = 63. The stream follows AXI4-Stream: once
``m_axis_tvalid`` is set it stays set, with the beat unchanged, until
``m_axis_tready`` is seen. ``strobe_frame_done`` pulses in the cycle after the
last beat is accepted. Readout writes zeros into each word once all its beats
have been sent, so the map is clear for the next frame.

While ``m_axis_tvalid`` is low, ``m_axis_tlast`` is low and ``m_axis_tdata``
holds the last beat offered, or zero if no beat has been offered since the
last core reset.

Registers
---------

The registers are reached over AHB-Lite. Only 32-bit accesses (``HSIZE`` = 2)
to word-aligned addresses are taken; any other size or an unaligned address
gets an ERROR response and has no effect. Reads of unmapped addresses return 0
and writes to them or to read-only registers are ignored, both with OKAY.
Bits that no table lists read as 0 and ignore writes, and ``FRAME_CMD`` reads
as 0.
Counters saturate at their maximum and are cleared by a write of any value.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 18 48

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4B524441``
     - the ASCII letters KRDA
   * - ``0x004``
     - ``FRAME_CFG``
     - RW
     - ``0x000040FF``
     - ``[7:0] PORT_EN``, ``[14:8] CHIRPS`` (4 to 64, a multiple of 4;
       other values are taken as 64 and read back as written),
       ``[19:16] FRAME_NUM``
   * - ``0x008``
     - ``TIMEOUT``
     - RW
     - 0
     - ``[31:0]`` frame time-out in core cycles, 0 for none
   * - ``0x00C``
     - ``STATUS``
     - RO
     - 0
     - ``[2:0] STATE`` (0 clear, 1 idle, 2 accumulate, 3 fft, 4 readout),
       ``[3] START_PENDING``, ``[15:8] MISSING``, ``[16] TIMED_OUT``
   * - ``0x010``
     - ``DROPPED``
     - RO, W clears
     - 0
     - ``[15:0]`` partials dropped
   * - ``0x014``
     - ``SATURATED``
     - RO, W clears
     - 0
     - ``[15:0]`` bank adder saturations
   * - ``0x018``
     - ``FFT_CYCLES``
     - RO
     - 0
     - ``[15:0]`` core cycles of the last FFT, from leaving accumulate to
       entering readout. An aborted FFT leaves it unchanged.
   * - ``0x01C``
     - ``CHIRPS_DONE``
     - RO
     - 0
     - ``[6:0]`` count of the frame's ``strobe_chirp_done`` pulses
   * - ``0x020``
     - ``FRAME_CMD``
     - WO
     - 0
     - ``[0]`` start a frame, ``[1]`` abort the frame

Port registers
~~~~~~~~~~~~~~

Port ``N`` lies at ``0x100 + 0x40 * N``; the offset below is also ``4 *
cfg_addr`` at the partition.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 18 48

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x00``
     - ``PORT_CTRL``
     - RW
     - ``0x00000310``
     - ``[0] TRACK_EN``, ``[7:4] KP``, ``[11:8] KI``
   * - ``0x04``
     - ``CAL_BIN``
     - RW
     - 0
     - ``[7:0]`` calibration-tone bin
   * - ``0x08``
     - ``REF_PHASE``
     - RW
     - 0
     - ``[15:0]``
   * - ``0x10`` to ``0x1C``
     - ``WEIGHT0`` to ``WEIGHT3``
     - RW
     - ``0x00007FFF``
     - ``[15:0] Wi``, ``[31:16] Wq`` of channel 0 to 3
   * - ``0x20``
     - ``PORT_STATUS``
     - RO
     -
     - ``[0]`` lane a locked, ``[1]`` lane b locked, ``[3:2]`` loop state
       (0 off or acquire-0, 1 acquire-1, 2 track)
   * - ``0x24``
     - ``LOST_CHIRPS``
     - RO, W clears
     - 0
     - ``[15:0]``
   * - ``0x28``
     - ``LINK_ERRORS``
     - RO, W clears
     - 0
     - ``[7:0]`` bad headers, ``[15:8]`` header mismatches and time-outs,
       ``[23:16]`` elastic buffer overflows (both lanes)
   * - ``0x2C``
     - ``NCO_FREQ``
     - RO
     - 0
     - ``[15:0] f``
   * - ``0x30``
     - ``NCO_PHASE``
     - RO
     - 0
     - ``[15:0] theta`` of the chirp now being rotated or, between chirps,
       of the last chirp rotated
   * - ``0x34``
     - ``TONE_PHASE``
     - RO
     - 0
     - ``[15:0]`` last ``phi``

The default ``PORT_CTRL`` has ``KP`` = 1 and ``KI`` = 3 with tracking off.
With tracking off and the default weights, the partial is the plain sum of
the four channels, scaled by the CORDIC's phasor for a phase of 0 and by
32767/32768.

AHB-Lite behaviour
~~~~~~~~~~~~~~~~~~

The bridge takes a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are set. It holds ``ahb_hreadyout`` low in the data phase
until the core side has done the access, then gives OKAY (and the read data).
An access takes about ten ``hclk`` cycles. ERROR is the usual two-cycle
response: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high.

A core-ready flag gates the bridge. It is set once the top's core side and
every partition are out of reset, and passes into ``hclk`` through a two-stage
synchronizer that the core reset does not touch. While it is clear, every
transfer gets ERROR and reaches no register. A transfer that is waiting for the
core side when the flag falls ends with ERROR, and both sides of the handshake
return to rest.

While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` low
from the third ``hclk`` edge on, as AHB-Lite requires of a slave in reset
(AMBA 3 AHB-Lite Protocol Specification, section on reset). The bridge leaves
reset two ``hclk`` cycles after ``hresetn`` rises, through its synchronizer.
An address phase at the first or second ``hclk`` edge after the release is
held with ``ahb_hreadyout`` low and carried out once the bridge is out of
reset, so a transfer in the first cycle after ``hresetn`` is answered like
any other. Masters on the same ``hresetn`` start no transfer while it is low.
An address phase that does fall in the reset is answered OKAY at once and
reaches no register.

Concurrent accesses
-------------------

Where two requests can meet on one address or resource, the outcome is as
below. Order that the table calls free may differ from run to run and does
not change any result.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests that meet
     - outcome
   * - partials of two or more ports for one cell (one word, one slot), in
       one cycle or any cycles
     - all are added. The order between ports is free.
   * - partials of two or more ports for one word in different slots (two
       chirps of one range bin), in one cycle or any cycles
     - each is added into its own slot and the other slots keep the newest
       sum. The order is free.
   * - the clearing pass and the first partials of the frame that follows it
     - a partial at the top's input register in the first cycle of
       accumulate is dropped (see `Map and accumulation`_), so the first accepted
       partial reads its word at least four core cycles after the last
       clearing write
   * - accumulation, clearing, FFT and readout on one bank
     - never in one cycle, since each runs in its own frame state
   * - an AHB write to a counter in the cycle in which the hardware counts
     - the write wins. The count restarts from 0 and that event is lost.
   * - a write to ``FRAME_CFG`` during accumulate, fft or readout
     - no effect on the running frame, its FFT or its readout beats. The
       value is latched at the next start.
   * - a write to ``TIMEOUT`` during accumulate
     - moves the frame's end (see `Frame sequencing`_). In fft and readout
       ``TIMEOUT`` is not used.
   * - a write to a port register during accumulate
     - the register is read where it is used. The weights are read at the
       first range bin of each chirp, channel by channel, so a write that
       lands during that bin may give the chirp the old weight on some
       channels and the new one on others. ``CAL_BIN`` is compared at every
       bin, and ``REF_PHASE``, ``KP`` and ``KI`` are read in the loop update
       at the end of each chirp. A write answered OKAY before a chirp's first
       bin enters the rotator applies to the whole chirp.
   * - ``TRACK_EN`` cleared during a chirp
     - ``theta``, ``f`` and ``I`` become 0 at once, while ``NCO_PHASE``
       keeps that chirp's ``theta`` until the next chirp. The chirp being
       rotated keeps its coefficients, and the next chirp is rotated at
       phase 0.
   * - ``TRACK_EN`` set during a chirp
     - it acts at that chirp's loop update, with that chirp's measurement
   * - a write to a port register during fft or readout
     - no effect on the map, which holds the frame's partials already
   * - a frame start by ``strobe_frame_start`` and by ``FRAME_CMD[0]`` in one
       cycle
     - one start
   * - a frame start and an abort in one cycle
     - in accumulate, fft or readout the abort acts and the start is kept
       pending. In clear or idle the abort is ignored and the start acts as
       it would alone.
   * - a frame start during clear, fft or readout
     - kept pending. It begins the next frame when the clearing pass or
       readout ends.
   * - an abort and the frame's close, the FFT's end or readout's end in one
       cycle
     - in accumulate and fft the abort acts. In readout the end wins, the
       abort is ignored and ``strobe_frame_done`` pulses.
   * - an abort during the FFT
     - both FFT units stop by the third core edge and the clearing pass
       starts at once (see `Frame sequencing`_)
   * - a core reset during an AHB access
     - the access ends with ERROR and has not acted, or with OKAY if the
       core side answered first (see `AHB-Lite behaviour`_ and `Resets`_)
   * - ``hresetn`` during an AHB access
     - an access that the core side has begun completes there, and its
       response is lost
   * - a core reset during an AXI4-Stream transfer
     - a beat accepted by the second core edge of the reset counts.
       ``m_axis_tvalid`` and ``m_axis_tlast`` fall at the third edge, and a
       beat that the receiver takes at that edge is lost with the rest of
       the frame. ``strobe_frame_done`` does not pulse and ``m_axis_tdata``
       is 0. A receiver must take ``core_rst_n`` as the stream's reset.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a synchronizer in its domain. ``hresetn`` is released synchronously
to ``hclk``, as AHB-Lite requires. Every clock must run while its reset is
low. A reset acts once it has passed its two-stage synchronizer, so the logic
behind it is cleared at the second edge of its clock after assertion, and a
registered output (``part_valid``, ``m_axis_tvalid``, a strobe) may still
change at the first three edges of a reset. The valid outputs and strobes
fall at the third edge, so a receiver can still see them high at that
edge, and no input is taken from it on; data outputs such as ``part_i``
reach their reset values one edge later.

The top's core logic spans the whole strip, so its synchronized reset passes
two more register stages on the way to each region (the west end, the middle
and the east end), and every region leaves reset at the same edge: two core
edges after the top's synchronizer releases, which is the fourth edge after
``core_rst_n`` rises (the fifth if the release falls so near an edge that the
synchronizer's first stage settles a cycle late). The partitions' core sides
take the raw reset through synchronizers of their own and leave reset one to
three edges before the top's regions. Assertion does not wait for the stages:
each region also takes ``core_rst_n`` through a two-stage synchronizer of its
own, so each region is cleared at the second (or third) core edge after
``core_rst_n`` falls, as before. The frame-start strobe is taken from the
top's synchronizer's release on, that is from the third edge, and held until
the frame controller leaves reset; a start taken in those two cycles then acts
two cycles later than one after release, and two strobes in them count as one.
The added two cycles fall well inside the minimum reset length below, which
is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum length
     - effect of that reset alone
   * - ``core_rst_n``
     - 128 core cycles and 32 ``hclk`` cycles (120 ns)
     - clears the top's core logic and every partition's core side. Each
       elastic buffer is emptied (both pointers), and each framer stops
       writing until the core side is back. The AHB bridge ends a waiting
       transfer with ERROR and answers ERROR until the core side and all
       partitions are out of reset. The map is cleared after release
       (``STATUS.STATE`` = 0) before idle. ``m_axis_tvalid``,
       ``m_axis_tlast`` and the strobes are low in reset, and
       ``m_axis_tdata`` is 0.
   * - ``phyN_rxL_rst_n``
     - 16 lane cycles (51.2 ns)
     - clears the lane's framer (hunt, unlocked) and empties its elastic
       buffer through both pointers. The partition's chirp in progress, if
       any, is lost and counted, and deskew restarts at the next matching
       headers. The other lane and the core are not reset.
   * - ``hresetn``
     - 32 ``hclk`` cycles and 32 core cycles (80 ns)
     - clears the AHB bridge, both its ``hclk`` side and its core side,
       with ``ahb_hreadyout`` high and ``ahb_hresp`` low. An access that the core side has already begun completes there,
       and its AHB response is lost. Registers keep their
       values.

The lengths cover every synchronizer in the path (two stages of the slowest
clock involved), the clearing of both sides of the elastic buffers, and the
return of the AHB handshake to rest. ``scan_mode`` holds every reset inactive.

The first cycles after a release are settled as follows. A lane word sampled
at the third lane clock edge after a lane reset is released, or later, is
taken; a sync word at the first or second edge gets that chirp whole or not
at all, and a chirp that is not taken counts one header mismatch. A frame
start at the third core edge after a core reset is released, or later, is
kept pending until the clearing pass ends; one at the first or second edge may
be taken or not. An AHB transfer answered OKAY has acted and one answered ERROR
has not, from the first ``hclk`` cycle after ``hresetn`` rises and after the
core-ready flag rises. After ``hresetn`` cuts a write, the write may or may not
have reached its register.

Scan
----

In ``shift`` mode ``scan_mode`` and ``scan_en`` are 1 and every clock runs at
100 MHz from its own port. Clock gates are open through their test enable.
Chains never mix clocks.

.. list-table::
   :header-rows: 1

   * - top chain
     - clock
     - contents
   * - ``2N`` and ``2N+1``
     - ``phyN_rxa_clk``, ``phyN_rxb_clk``
     - partition N's chains 0 and 1
   * - 16
     - ``core_clk``
     - core chains of partitions 0 to 3, then top core registers
   * - 17
     - ``core_clk``
     - core chains of partitions 4 to 7, then top core registers
   * - 18
     - ``core_clk``
     - top core registers
   * - 19
     - ``hclk``
     - the AHB bridge's registers
