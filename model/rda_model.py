import math

# CONSTANTS
SYNC = (0xF628, 0x1D3B)
IDLE = 0xAAAA
SYNC_PATTERN = SYNC[0] << 16 | SYNC[1]

PAYLOAD_WORDS = 1024
RANGE_BINS = 256
MAP_CHIRPS = 64
FFT_POINTS = 64
BEATS_PER_FRAME = RANGE_BINS * FFT_POINTS

KIND_PAYLOAD = 0
KIND_HEADER = 1
KIND_ABORT = 2

ABORT_LOSS_OF_LOCK = 0
ABORT_OVERFLOW = 1
ABORT_BAD_HEADER = 2

ACQUIRE0 = 0
ACQUIRE1 = 1
TRACK = 2

# Deskew gives up on a lone header after 64 core cycles, about 18.8 lane words.
HEADER_TIMEOUT_WORDS = 18

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
NCO_START = 19898

DEFAULT_WEIGHTS = ((32767, 0),) * 4

TWIDDLES = tuple(
    (round(65536 * math.cos(2 * math.pi * k / FFT_POINTS)),
     round(-65536 * math.sin(2 * math.pi * k / FFT_POINTS)))
    for k in range(FFT_POINTS // 2))


# INTEGER HELPERS
def sign(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def bitrev6(k):
    k &= 63
    result = 0
    for _ in range(6):
        result = result << 1 | (k & 1)
        k >>= 1
    return result


BITREV6 = tuple(bitrev6(k) for k in range(FFT_POINTS))


def _lane_index(lane):
    if lane in (0, 'a'):
        return 0
    if lane in (1, 'b'):
        return 1
    raise ValueError(f"lane must be 0, 1, 'a' or 'b', not {lane!r}")


def _parity(word):
    return bin(word & 0xFFFF).count('1') & 1


# LINK ENCODING
def header_word(chirp, frame, lane):
    word = (chirp & 63) << 10 | (frame & 15) << 6 | _lane_index(lane) << 5
    return word | _parity(word)


def header_fields(word):
    return (word >> 10) & 63, (word >> 6) & 15, (word >> 5) & 1


def pack_payloads(bins):
    """Split 256 bins of four (xi, xq) samples into the lane a and lane b payloads."""
    if len(bins) != RANGE_BINS:
        raise ValueError(f"expected {RANGE_BINS} bins, got {len(bins)}")
    lane_a = []
    lane_b = []
    for samples in bins:
        (i0, q0), (i1, q1), (i2, q2), (i3, q3) = samples
        lane_a.extend((i0 & 0xFFFF, q0 & 0xFFFF, i1 & 0xFFFF, q1 & 0xFFFF))
        lane_b.extend((i2 & 0xFFFF, q2 & 0xFFFF, i3 & 0xFFFF, q3 & 0xFFFF))
    return lane_a, lane_b


def encode_lane(chirps, lane, offset=0, lead_idle=4, gap_idle=16):
    if not 0 <= offset <= 15:
        raise ValueError(f"offset must be 0 to 15, not {offset}")
    lane_bit = _lane_index(lane)

    aligned = [IDLE] * lead_idle
    for number, (chirp, frame, payload) in enumerate(chirps):
        if len(payload) != PAYLOAD_WORDS:
            raise ValueError(f"chirp {chirp}: payload has {len(payload)} words")
        if number:
            aligned.extend([IDLE] * gap_idle)
        aligned.extend(SYNC)
        aligned.append(header_word(chirp, frame, lane_bit))
        aligned.extend(word & 0xFFFF for word in payload)

    # Two trailing idle words: the framer forms an aligned word only once the
    # PHY word after it has arrived, and one idle word is then seen in full.
    aligned.extend((IDLE, IDLE))

    words = []
    previous = IDLE
    for word in aligned:
        words.append(((previous << 16 | word) >> offset) & 0xFFFF)
        previous = word
    return words


# LANE FRAMER
class LaneFramer:
    HUNT = 'hunt'
    HEADER = 'header'
    PAYLOAD = 'payload'
    IDLE = 'idle'
    SYNC = 'sync'
    WAIT = 'wait'

    def __init__(self, lane):
        self.lane = _lane_index(lane)
        self.bad_headers = 0
        self.lock_losses = 0
        self.reset()

    def reset(self):
        self.state = self.HUNT
        self.locked = False
        self.offset = None
        self._older = None
        self._previous = None
        self._last_aligned = None
        self._remaining = 0

    def _lose_lock(self):
        self.state = self.HUNT
        self.locked = False
        self.lock_losses += 1
        return [(KIND_ABORT, ABORT_LOSS_OF_LOCK)]

    def feed(self, word):
        word &= 0xFFFF
        older = self._older
        previous = self._previous
        self._older = previous
        self._previous = word
        if previous is None:
            return []

        # hunt over all offsets
        if self.state == self.HUNT:
            if older is None:
                return []
            window = (older << 32) | (previous << 16) | word
            for offset in range(16):
                if (window >> (16 - offset)) & 0xFFFFFFFF == SYNC_PATTERN:
                    self.offset = offset
                    self.locked = True
                    self.state = self.HEADER
                    self._last_aligned = SYNC[1]
                    break
            return []

        aligned = ((previous << 16 | word) >> (16 - self.offset)) & 0xFFFF
        last = self._last_aligned
        self._last_aligned = aligned
        state = self.state

        if state == self.PAYLOAD:
            self._remaining -= 1
            if self._remaining == 0:
                self.state = self.IDLE
            return [(KIND_PAYLOAD, aligned)]

        if state == self.HEADER:
            if _parity(aligned) == 0 and (aligned >> 5) & 1 == self.lane:
                self.state = self.PAYLOAD
                self._remaining = PAYLOAD_WORDS
                return [(KIND_HEADER, aligned)]
            self.bad_headers += 1
            self.state = self.WAIT
            self._remaining = PAYLOAD_WORDS
            return [(KIND_ABORT, ABORT_BAD_HEADER)]

        if state == self.IDLE:
            if aligned == IDLE:
                return []
            if aligned == SYNC[0]:
                self.state = self.SYNC
                return []
            return self._lose_lock()

        if state == self.SYNC:
            if aligned == SYNC[1]:
                self.state = self.HEADER
                return []
            return self._lose_lock()

        # dropped chirp: its payload is counted out unwritten, then idle
        self._remaining -= 1
        if self._remaining == 0:
            self.state = self.IDLE
        return []


def frame_lane(words, lane):
    """Frame a whole lane. Entries come back as (kind, word, PHY word index)."""
    framer = LaneFramer(lane)
    entries = []
    for index, word in enumerate(words):
        for kind, value in framer.feed(word):
            entries.append((kind, value, index))
    return entries, framer


# DESKEW AND UNPACK
def deskew(entries_a, entries_b):
    """Pair the two lanes' headers and cut their payloads into range bins.

    Entries are (kind, word, time), the time being the PHY word index at which
    the entry was written. The result is (chirps, mismatches, lost). Every
    started chirp is a dict with its chirp and frame numbers, its bins of four
    (xi, xq) samples, and flags for lost and complete.
    """
    count_a = len(entries_a)
    count_b = len(entries_b)
    position_a = 0
    position_b = 0
    free_time = 0
    mismatches = 0
    lost = 0
    chirps = []

    while True:
        # read up to the next headers
        while position_a < count_a and entries_a[position_a][0] != KIND_HEADER:
            position_a += 1
        while position_b < count_b and entries_b[position_b][0] != KIND_HEADER:
            position_b += 1
        done_a = position_a >= count_a
        done_b = position_b >= count_b
        if done_a and done_b:
            break

        # a lone header at the end of the stream times out
        if done_a or done_b:
            mismatches += 1
            if done_b:
                position_a += 1
            else:
                position_b += 1
            continue

        _, header_a, time_a = entries_a[position_a]
        _, header_b, time_b = entries_b[position_b]
        time_a = max(time_a, free_time)
        time_b = max(time_b, free_time)
        if time_b - time_a > HEADER_TIMEOUT_WORDS:
            mismatches += 1
            position_a += 1
            free_time = time_a + HEADER_TIMEOUT_WORDS
            continue
        if time_a - time_b > HEADER_TIMEOUT_WORDS:
            mismatches += 1
            position_b += 1
            free_time = time_b + HEADER_TIMEOUT_WORDS
            continue

        if header_a >> 6 != header_b >> 6:
            mismatches += 1
            position_a += 1
            position_b += 1
            free_time = max(time_a, time_b)
            continue

        position_a += 1
        position_b += 1
        chirp, frame, _ = header_fields(header_a)
        record = {'chirp': chirp, 'frame': frame, 'bins': [], 'lost': False,
                  'complete': False}
        chirps.append(record)
        bins = record['bins']

        for _ in range(RANGE_BINS):
            words_a = entries_a[position_a:position_a + 4]
            words_b = entries_b[position_b:position_b + 4]
            if any(entry[0] != KIND_PAYLOAD for entry in words_a + words_b):
                record['lost'] = True
                lost += 1
                break
            if len(words_a) < 4 or len(words_b) < 4:
                position_a = count_a
                position_b = count_b
                break
            bins.append((
                (sign(words_a[0][1], 16), sign(words_a[1][1], 16)),
                (sign(words_a[2][1], 16), sign(words_a[3][1], 16)),
                (sign(words_b[0][1], 16), sign(words_b[1][1], 16)),
                (sign(words_b[2][1], 16), sign(words_b[3][1], 16))))
            position_a += 4
            position_b += 4
        else:
            record['complete'] = True

        last_a = entries_a[position_a - 1][2] if position_a else 0
        last_b = entries_b[position_b - 1][2] if position_b else 0
        free_time = max(free_time, last_a, last_b)

    return chirps, mismatches, lost


# NCO AND TONE PHASE
def nco_phasor(theta):
    angle = -theta & 0xFFFF
    if 1 << 14 <= angle < 3 << 14:
        x = -NCO_START
        angle = (angle - (1 << 15)) & 0xFFFF
    else:
        x = NCO_START
    y = 0
    z = sign(angle, 16)

    for step, step_angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y = x - (y >> step), y + (x >> step)
            z -= step_angle
        else:
            x, y = x + (y >> step), y - (x >> step)
            z += step_angle

    return clamp(x, -32767, 32767), clamp(y, -32767, 32767)


def tone_phase(xi, xq):
    x = sign(xi, 16)
    y = sign(xq, 16)
    if x < 0:
        x = -x
        y = -y
        z = 1 << 15
    else:
        z = 0

    for step, step_angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
            z += step_angle
        else:
            x, y = x - (y >> step), y + (x >> step)
            z -= step_angle

    return z & 0xFFFF


# ROTATOR
def coefficients(pc, ps, weights):
    result = []
    for wi, wq in weights:
        wi = sign(wi, 16)
        wq = sign(wq, 16)
        cr = sat((pc * wi - ps * wq + (1 << 14)) >> 15, 16)
        ci = sat((pc * wq + ps * wi + (1 << 14)) >> 15, 16)
        result.append((cr, ci))
    return result


def partial(samples, coeffs):
    sum_r = 0
    sum_i = 0
    for (xi, xq), (cr, ci) in zip(samples, coeffs):
        sum_r += xi * cr - xq * ci
        sum_i += xi * ci + xq * cr
    return sat((sum_r + 8) >> 4, 29), sat((sum_i + 8) >> 4, 29)


# PARTITION
class PortModel:
    def __init__(self, track_en=0, kp=1, ki=3, cal_bin=0, ref_phase=0, weights=None):
        self.track_en = track_en & 1
        self.kp = kp & 15
        self.ki = ki & 15
        self.cal_bin = cal_bin & 255
        self.ref_phase = ref_phase & 0xFFFF
        if weights is None:
            weights = DEFAULT_WEIGHTS
        if len(weights) != 4:
            raise ValueError("four channel weights are needed")
        self.weights = [(sign(wi, 16), sign(wq, 16)) for wi, wq in weights]

        self.theta = 0
        self.freq = 0
        self.integrator = 0
        self.state = ACQUIRE0
        self.phi_prev = 0
        self.tone = 0

        self.lost_chirps = 0
        self.bad_headers = 0
        self.mismatches = 0
        self.overflows = 0
        self.lock_losses = 0
        self.locked = (False, False)
        self.chirp_log = []

    def set_track_en(self, value):
        self.track_en = value & 1
        if not self.track_en:
            self.theta = 0
            self.freq = 0
            self.integrator = 0
            self.state = ACQUIRE0

    def run(self, lane_a_words, lane_b_words):
        entries_a, framer_a = frame_lane(lane_a_words, 0)
        entries_b, framer_b = frame_lane(lane_b_words, 1)
        self.bad_headers += framer_a.bad_headers + framer_b.bad_headers
        self.lock_losses += framer_a.lock_losses + framer_b.lock_losses
        self.locked = (framer_a.locked, framer_b.locked)
        return self.run_entries(entries_a, entries_b)

    def run_entries(self, entries_a, entries_b):
        # Entries without a time are taken as arriving together, so that only
        # the end of the stream times a lone header out.
        entries_a = [entry if len(entry) == 3 else (entry[0], entry[1], 0) for entry in entries_a]
        entries_b = [entry if len(entry) == 3 else (entry[0], entry[1], 0) for entry in entries_b]
        chirps, mismatches, lost = deskew(entries_a, entries_b)
        self.mismatches += mismatches
        self.lost_chirps += lost

        partials = []
        for record in chirps:
            partials.extend(self._rotate(record))
        return partials

    def _rotate(self, record):
        theta = self.theta if self.track_en else 0
        coeffs = coefficients(*nco_phasor(theta), self.weights)
        chirp = record['chirp']
        frame = record['frame']
        entry = {'chirp': chirp, 'frame': frame, 'theta': theta,
                 'f': self.freq, 'I': self.integrator, 'state': self.state,
                 'phi': None, 'bins': len(record['bins']), 'lost': record['lost']}
        self.chirp_log.append(entry)

        partials = []
        for range_bin, samples in enumerate(record['bins']):
            if range_bin == self.cal_bin:
                entry['phi'] = tone_phase(*samples[0])
                self.tone = entry['phi']
            part_i, part_q = partial(samples, coeffs)
            partials.append((frame, range_bin, chirp, part_i, part_q))

        ended = record['lost'] or record['complete']
        if partials and ended and self.track_en:
            self._update_loop(entry['phi'])
        return partials

    def _update_loop(self, phi):
        if self.state == ACQUIRE0:
            if phi is not None:
                self.phi_prev = phi
                self.state = ACQUIRE1
        elif self.state == ACQUIRE1:
            if phi is None:
                self.state = ACQUIRE0
            else:
                self.integrator = sign(phi - self.phi_prev, 16)
                self.freq = self.integrator
                self.theta = (phi + self.integrator - self.ref_phase) & 0xFFFF
                self.state = TRACK
        else:
            if phi is not None:
                error = sign(phi - self.theta - self.ref_phase, 16)
                self.integrator = sign(self.integrator + (error >> self.ki), 16)
                self.freq = sign(self.integrator + (error >> self.kp), 16)
            self.theta = (self.theta + self.freq) & 0xFFFF


# MAP AND ACCUMULATION
class MapModel:
    def __init__(self, num_banks=4):
        if num_banks not in (2, 4, 8):
            raise ValueError(f"NUM_BANKS must be 2, 4 or 8, not {num_banks}")
        self.num_banks = num_banks
        self.dropped = 0
        self.saturated = 0
        self.port_en = 0
        self.chirps = MAP_CHIRPS
        self.frame_num = 0
        self.clear()

    def clear(self):
        self.cells_i = [[0] * MAP_CHIRPS for _ in range(RANGE_BINS)]
        self.cells_q = [[0] * MAP_CHIRPS for _ in range(RANGE_BINS)]
        self.state = 'idle'

    def start_frame(self, port_en, chirps, frame_num):
        self.port_en = port_en & 0xFF
        chirps &= 0x7F
        self.chirps = chirps if 4 <= chirps <= 64 and chirps % 4 == 0 else 64
        self.frame_num = frame_num & 15
        self.state = 'accumulate'

    def close_frame(self):
        if self.state == 'accumulate':
            self.state = 'fft'

    def add(self, port, frame, range_bin, chirp, i, q):
        if (self.state != 'accumulate' or not (self.port_en >> port) & 1
                or frame != self.frame_num or chirp >= self.chirps):
            self.dropped += 1
            return False

        row_i = self.cells_i[range_bin]
        row_q = self.cells_q[range_bin]
        total_i = row_i[chirp] + sign(i, 32)
        total_q = row_q[chirp] + sign(q, 32)
        if sat(total_i, 32) != total_i:
            self.saturated += 1
            total_i = sat(total_i, 32)
        if sat(total_q, 32) != total_q:
            self.saturated += 1
            total_q = sat(total_q, 32)
        row_i[chirp] = total_i
        row_q[chirp] = total_q
        return True

    def cell(self, range_bin, chirp):
        return self.cells_i[range_bin][chirp], self.cells_q[range_bin][chirp]

    def range_cells(self, range_bin):
        return list(zip(self.cells_i[range_bin], self.cells_q[range_bin]))

    def address(self, range_bin, chirp):
        """(bank, SRAM in the bank, SRAM address, low bit of the cell in the word)"""
        word = (range_bin // self.num_banks) * 16 + chirp // 4
        return range_bin % self.num_banks, word // 256, word % 256, 64 * (chirp % 4)


# DOPPLER FFT
def _least_shift(low, high, limit, most):
    for shift in range(most + 1):
        if low >> shift >= -limit and high >> shift <= limit - 1:
            return shift
    raise ArithmeticError(f"no shift up to {most} brings [{low}, {high}] into range")


def fft_range_bin(cells):
    if len(cells) != FFT_POINTS:
        raise ValueError(f"expected {FFT_POINTS} cells, got {len(cells)}")
    real = [sign(i, 32) for i, _ in cells]
    imag = [sign(q, 32) for _, q in cells]

    # normalize
    e0 = _least_shift(min(min(real), min(imag)), max(max(real), max(imag)), 1 << 16, 15)
    if e0:
        real = [value >> e0 for value in real]
        imag = [value >> e0 for value in imag]

    # stages
    shifts = [0]
    for stage in range(6):
        span = 32 >> stage
        shift = shifts[-1]
        if shift:
            real = [value >> shift for value in real]
            imag = [value >> shift for value in imag]
        for block in range(0, FFT_POINTS, 2 * span):
            for t in range(span):
                top = block + t
                bottom = top + span
                wr, wi = TWIDDLES[t << stage]
                ar = real[top]
                ai = imag[top]
                dr = real[bottom]
                di = imag[bottom]
                real[top] = ar + dr
                imag[top] = ai + di
                ur = ar - dr
                ui = ai - di
                real[bottom] = (ur * wr - ui * wi + (1 << 15)) >> 16
                imag[bottom] = (ur * wi + ui * wr + (1 << 15)) >> 16
        limit = 1 << 16 if stage < 5 else 1 << 17
        low = min(min(real), min(imag))
        high = max(max(real), max(imag))
        shifts.append(_least_shift(low, high, limit, 2))

    # output in Doppler order
    sh6 = shifts[6]
    mantissas = [(real[position] >> sh6, imag[position] >> sh6) for position in BITREV6]
    exponent = e0 + sum(shifts)
    return mantissas, exponent, sh6, e0, shifts


# READOUT
def beat_word(mantissa_i, mantissa_q, exponent, doppler, range_bin, frame):
    return ((mantissa_i & 0x3FFFF)
            | (mantissa_q & 0x3FFFF) << 18
            | (exponent & 31) << 36
            | (doppler & 63) << 42
            | (range_bin & 255) << 48
            | (frame & 15) << 56)


def decode_beat(tdata):
    return {'i': sign(tdata, 18), 'q': sign(tdata >> 18, 18), 'E': (tdata >> 36) & 31,
            'k': (tdata >> 42) & 63, 'range': (tdata >> 48) & 255,
            'frame': (tdata >> 56) & 15}


def readout(map_model, frame_num):
    map_model.close_frame()
    beats = []
    for range_bin in range(RANGE_BINS):
        mantissas, exponent, _, _, _ = fft_range_bin(map_model.range_cells(range_bin))
        for doppler, (mantissa_i, mantissa_q) in enumerate(mantissas):
            tdata = beat_word(mantissa_i, mantissa_q, exponent, doppler, range_bin, frame_num)
            beats.append((tdata, doppler == FFT_POINTS - 1))
    map_model.clear()
    return beats


# BLOCK
def run_block(lanes, port_regs, frame_cfg, num_banks=4):
    map_model = MapModel(num_banks)
    map_model.start_frame(*frame_cfg)
    ports = sorted({port for port, _ in lanes})
    stats = {'ports': {}}

    for port in ports:
        model = PortModel(**port_regs.get(port, {}))
        partials = model.run(lanes.get((port, 'a'), []), lanes.get((port, 'b'), []))
        accepted = 0
        for frame, range_bin, chirp, part_i, part_q in partials:
            accepted += map_model.add(port, frame, range_bin, chirp, part_i, part_q)
        stats['ports'][port] = {
            'partials': len(partials), 'accepted': accepted,
            'chirps': len(model.chirp_log), 'lost_chirps': model.lost_chirps,
            'bad_headers': model.bad_headers, 'mismatches': model.mismatches,
            'overflows': model.overflows, 'lock_losses': model.lock_losses,
            'locked': model.locked, 'chirp_log': model.chirp_log}

    stats['dropped'] = map_model.dropped
    stats['saturated'] = map_model.saturated
    beats = readout(map_model, map_model.frame_num)
    return beats, stats
