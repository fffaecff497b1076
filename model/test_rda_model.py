import math
import random
import time

import numpy
import pytest

import rda_model as model

TURN = 1 << 16


def phase_error(measured, expected):
    return model.sign(measured - expected, 16)


def random_payload(rng):
    return [rng.randrange(1 << 16) for _ in range(model.PAYLOAD_WORDS)]


def tone_bins(amplitude, phase, cal_bin, rng=None, noise=0):
    """256 bins with a tone on channel 0 at cal_bin and noise elsewhere"""
    bins = []
    for range_bin in range(model.RANGE_BINS):
        samples = []
        for channel in range(4):
            if rng is None or range_bin == cal_bin:
                xi = xq = 0
            else:
                xi = rng.randint(-noise, noise)
                xq = rng.randint(-noise, noise)
            if range_bin == cal_bin and channel == 0:
                angle = 2 * math.pi * phase / TURN
                xi = round(amplitude * math.cos(angle))
                xq = round(amplitude * math.sin(angle))
            samples.append((xi, xq))
        bins.append(samples)
    return bins


def frame_all(words, lane):
    entries, framer = model.frame_lane(words, lane)
    return [(kind, word) for kind, word, _ in entries], framer


# INTEGER HELPERS
def test_bitrev6():
    assert model.bitrev6(0) == 0
    assert model.bitrev6(1) == 32
    assert model.bitrev6(2) == 16
    assert model.bitrev6(6) == 24
    assert model.bitrev6(63) == 63
    assert model.bitrev6(0b100110) == 0b011001
    assert sorted(model.BITREV6) == list(range(64))
    assert all(model.bitrev6(model.bitrev6(k)) == k for k in range(64))


def test_sign_and_sat():
    assert model.sign(0x8000, 16) == -32768
    assert model.sign(0x7FFF, 16) == 32767
    assert model.sign(-1, 16) == -1
    assert model.sign(0x1FFFFFFF, 29) == -1
    assert model.sat(1 << 28, 29) == (1 << 28) - 1
    assert model.sat(-(1 << 28) - 1, 29) == -(1 << 28)
    assert model.sat(12345, 16) == 12345


def test_header_word():
    for chirp, frame, lane in ((0, 0, 0), (5, 3, 1), (63, 15, 0), (42, 9, 'b')):
        word = model.header_word(chirp, frame, lane)
        assert bin(word).count('1') % 2 == 0
        assert word & 0x1E == 0
        assert model.header_fields(word) == (chirp, frame, 1 if lane in (1, 'b') else 0)


def test_sync_does_not_overlap_itself():
    for shift in range(1, 16):
        assert model.SYNC_PATTERN >> shift != model.SYNC_PATTERN & ((1 << (32 - shift)) - 1)


def test_sync_is_unique_in_idle():
    stream = [model.IDLE] * 3 + list(model.SYNC) + [model.IDLE] * 3
    bits = 0
    for word in stream:
        bits = bits << 16 | word
    total = 16 * len(stream)
    hits = [position for position in range(total - 31)
            if (bits >> (total - 32 - position)) & 0xFFFFFFFF == model.SYNC_PATTERN]
    assert hits == [48]


# LINK FRAMING
@pytest.mark.parametrize('offset', range(16))
def test_encode_frame_round_trip(offset):
    rng = random.Random(offset)
    chirps = [(chirp, 7, random_payload(rng)) for chirp in (0, 1, 2)]
    for lane in (0, 1):
        words = model.encode_lane(chirps, lane, offset=offset)
        entries, framer = frame_all(words, lane)
        expected = []
        for chirp, frame, payload in chirps:
            expected.append((model.KIND_HEADER, model.header_word(chirp, frame, lane)))
            expected.extend((model.KIND_PAYLOAD, word) for word in payload)
        assert entries == expected
        assert framer.offset == offset
        assert framer.locked
        assert framer.lock_losses == 0
        assert framer.state == framer.IDLE


def test_encode_without_lead_idle():
    rng = random.Random(3)
    chirps = [(9, 2, random_payload(rng))]
    for offset in (0, 5, 15):
        words = model.encode_lane(chirps, 0, offset=offset, lead_idle=0)
        entries, _ = frame_all(words, 0)
        assert entries[0] == (model.KIND_HEADER, model.header_word(9, 2, 0))
        assert len(entries) == 1 + model.PAYLOAD_WORDS


def test_header_parity_failure():
    rng = random.Random(11)
    chirps = [(chirp, 1, random_payload(rng)) for chirp in range(3)]
    aligned_words = model.encode_lane(chirps, 0)
    header_index = aligned_words.index(model.header_word(0, 1, 0))
    aligned_words[header_index] ^= 1 << 12

    for offset in (0, 9):
        words = shift_stream(aligned_words, offset)
        entries, framer = frame_all(words, 0)
        assert entries[0] == (model.KIND_ABORT, model.ABORT_BAD_HEADER)
        assert entries[1] == (model.KIND_HEADER, model.header_word(1, 1, 0))
        assert len(entries) == 3 + 2 * model.PAYLOAD_WORDS
        assert framer.bad_headers == 1
        assert framer.locked


def test_header_lane_bit_failure():
    rng = random.Random(12)
    chirps = [(4, 2, random_payload(rng))]
    words = model.encode_lane(chirps, 'a')
    entries, framer = frame_all(words, 'b')
    assert entries == [(model.KIND_ABORT, model.ABORT_BAD_HEADER)]
    assert framer.bad_headers == 1


def shift_stream(aligned_words, offset):
    result = []
    previous = model.IDLE
    for word in aligned_words:
        result.append(((previous << 16 | word) >> offset) & 0xFFFF)
        previous = word
    return result


def test_loss_of_lock_and_relock():
    rng = random.Random(13)
    chirps = [(chirp, 1, random_payload(rng)) for chirp in range(2)]
    aligned_words = model.encode_lane(chirps, 1)
    gap = aligned_words.index(model.header_word(1, 1, 1)) - 10
    assert aligned_words[gap] == model.IDLE
    aligned_words[gap] = 0x1234
    for offset in (0, 7):
        framer = model.LaneFramer(1)
        entries = []
        lock_trace = []
        for word in shift_stream(aligned_words, offset):
            entries.extend(framer.feed(word))
            lock_trace.append(framer.locked)
        assert framer.lock_losses == 1
        assert False in lock_trace[gap - 1:gap + 6]
        assert framer.locked
        assert len(entries) == 3 + 2 * model.PAYLOAD_WORDS
        aborts = [entry for entry in entries if entry[0] == model.KIND_ABORT]
        assert aborts == [(model.KIND_ABORT, model.ABORT_LOSS_OF_LOCK)]


def test_half_sync_in_idle_loses_lock():
    rng = random.Random(14)
    aligned_words = model.encode_lane([(0, 0, random_payload(rng))], 0)
    aligned_words[-1:-1] = [model.SYNC[0], model.IDLE, model.IDLE]
    framer = model.LaneFramer(0)
    for word in aligned_words:
        framer.feed(word)
    assert framer.lock_losses == 1
    assert not framer.locked


# DESKEW
def test_deskew_header_mismatch():
    rng = random.Random(21)
    payloads = [random_payload(rng) for _ in range(6)]
    lane_a = model.encode_lane([(0, 1, payloads[0]), (1, 1, payloads[1]), (2, 1, payloads[2])], 0)
    lane_b = model.encode_lane([(0, 1, payloads[3]), (5, 1, payloads[4]), (2, 1, payloads[5])], 1)
    port = model.PortModel()
    partials = port.run(lane_a, lane_b)
    assert port.mismatches == 1
    assert port.lost_chirps == 0
    assert [entry['chirp'] for entry in port.chirp_log] == [0, 2]
    assert len(partials) == 2 * model.RANGE_BINS

    lane_b = model.encode_lane([(0, 1, payloads[3]), (1, 2, payloads[4]), (2, 1, payloads[5])], 1)
    port = model.PortModel()
    port.run(lane_a, lane_b)
    assert port.mismatches == 1
    assert [entry['chirp'] for entry in port.chirp_log] == [0, 2]


def test_deskew_bad_header_times_out_partner():
    rng = random.Random(22)
    chirps = [(chirp, 3, random_payload(rng)) for chirp in range(3)]
    aligned_a = model.encode_lane(chirps, 0)
    aligned_a[aligned_a.index(model.header_word(1, 3, 0))] ^= 1
    lane_a = shift_stream(aligned_a, 4)
    lane_b = model.encode_lane(chirps, 1, offset=13)
    port = model.PortModel()
    partials = port.run(lane_a, lane_b)
    assert port.bad_headers == 1
    assert port.mismatches == 1
    assert [entry['chirp'] for entry in port.chirp_log] == [0, 2]
    assert len(partials) == 2 * model.RANGE_BINS


def test_deskew_skew_between_lanes():
    rng = random.Random(23)
    chirps = [(chirp, 2, random_payload(rng)) for chirp in range(2)]
    lane_a = model.encode_lane(chirps, 0, offset=3, lead_idle=2)
    lane_b = model.encode_lane(chirps, 1, offset=11, lead_idle=8)
    port = model.PortModel()
    partials = port.run(lane_a, lane_b)
    assert port.mismatches == 0
    assert len(partials) == 2 * model.RANGE_BINS


def test_deskew_abort_in_payload_loses_chirp():
    rng = random.Random(24)
    chirps = [(chirp, 0, random_payload(rng)) for chirp in range(3)]
    entries_a, _ = model.frame_lane(model.encode_lane(chirps, 0), 0)
    entries_b, _ = model.frame_lane(model.encode_lane(chirps, 1), 1)
    start = next(index for index, entry in enumerate(entries_b)
                 if entry[:2] == (model.KIND_HEADER, model.header_word(1, 0, 1)))
    abort_at = start + 1 + 4 * 100 + 2
    time_stamp = entries_b[abort_at][2]
    entries_b = (entries_b[:abort_at] + [(model.KIND_ABORT, model.ABORT_OVERFLOW, time_stamp)]
                 + entries_b[start + 1 + model.PAYLOAD_WORDS:])
    port = model.PortModel()
    partials = port.run_entries(entries_a, entries_b)
    assert port.lost_chirps == 1
    assert [(entry['chirp'], entry['bins'], entry['lost']) for entry in port.chirp_log] == [
        (0, 256, False), (1, 100, True), (2, 256, False)]
    assert len(partials) == 256 + 100 + 256


# NCO AND TONE PHASE
def check_phasor(theta):
    pc, ps = model.nco_phasor(theta)
    angle = 2 * math.pi * theta / TURN
    assert -32767 <= pc <= 32767 and -32767 <= ps <= 32767
    amplitude_error = max(abs(pc - 32767 * math.cos(angle)), abs(ps + 32767 * math.sin(angle)))
    phase = math.atan2(-ps, pc) * TURN / (2 * math.pi) - theta
    phase = (phase + TURN / 2) % TURN - TURN / 2
    magnitude = math.hypot(pc, ps) - 32767
    return amplitude_error, abs(phase), abs(magnitude)


def test_nco_phasor_against_cos_sin():
    # One phase unit moves a component by up to 3.1 LSB, so the component
    # bound follows from the phase bound.
    worst = [max(values) for values in zip(*(check_phasor(theta) for theta in range(TURN)))]
    assert worst[1] <= 6
    assert worst[2] <= 10
    assert worst[0] <= 20


def test_nco_phasor_fold_boundaries():
    for centre in (0, 1 << 14, 1 << 15, 3 << 14):
        for theta in range(centre - 3, centre + 4):
            amplitude_error, phase_error_units, _ = check_phasor(theta & 0xFFFF)
            assert amplitude_error <= 20
            assert phase_error_units <= 6
    assert model.nco_phasor(0)[0] >= 32760
    assert model.nco_phasor(1 << 15)[0] <= -32760
    assert model.nco_phasor(1 << 14)[1] <= -32760
    assert model.nco_phasor(3 << 14)[1] >= 32760


ANGLE_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def literal_phasor(theta):
    a = (-theta) % 2 ** 16
    if 2 ** 14 <= a < 3 * 2 ** 14:
        x = -19898
        a = (a - 2 ** 15) % 2 ** 16
    else:
        x = 19898
    y = 0
    z = a - 2 ** 16 if a >= 2 ** 15 else a
    for i in range(14):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLE_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLE_TABLE[i]
        assert -2 ** 17 <= x < 2 ** 17 and -2 ** 17 <= y < 2 ** 17
    return min(max(x, -32767), 32767), min(max(y, -32767), 32767)


def literal_tone_phase(xi, xq):
    x, y, z = xi, xq, 0
    if x < 0:
        x, y, z = -x, -y, 2 ** 15
    for i in range(14):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), (z + ANGLE_TABLE[i]) % 2 ** 16
        else:
            x, y, z = x - (y >> i), y + (x >> i), (z - ANGLE_TABLE[i]) % 2 ** 16
        assert -2 ** 19 <= x < 2 ** 19 and -2 ** 19 <= y < 2 ** 19
    return z


def test_cordics_match_step_equations():
    assert all(model.nco_phasor(theta) == literal_phasor(theta) for theta in range(TURN))
    rng = random.Random(32)
    corners = [(xi, xq) for xi in (-32768, -1, 0, 1, 32767) for xq in (-32768, -1, 0, 1, 32767)]
    samples = corners + [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(20000)]
    assert all(model.tone_phase(xi, xq) == literal_tone_phase(xi, xq) for xi, xq in samples)


def test_tone_phase_against_atan2():
    # Truncation in the x and y steps costs about four units of amplitude, so
    # the bound widens as the tone gets smaller.
    rng = random.Random(31)
    for low, high in ((16384, 32767), (4096, 16384), (1024, 4096)):
        bound = 2 + 4.5 * TURN / (2 * math.pi * low)
        for _ in range(5000):
            magnitude = rng.uniform(low, high)
            angle = rng.uniform(-math.pi, math.pi)
            xi = round(magnitude * math.cos(angle))
            xq = round(magnitude * math.sin(angle))
            expected = math.atan2(xq, xi) * TURN / (2 * math.pi)
            error = (model.tone_phase(xi, xq) - expected + TURN / 2) % TURN - TURN / 2
            assert abs(error) <= bound, (xi, xq)

    for xi, xq in ((-32768, -32768), (-32768, 0), (32767, -32768), (0, -32768),
                   (-32768, 32767), (32767, 0), (0, 32767), (-32768, 1), (-32768, -1)):
        expected = round(math.atan2(xq, xi) * TURN / (2 * math.pi))
        assert abs(phase_error(model.tone_phase(xi, xq), expected)) <= 4


# ROTATOR
def test_default_path_is_channel_sum():
    coeffs = model.coefficients(*model.nco_phasor(0), model.DEFAULT_WEIGHTS)
    assert all(abs(cr - 32767) <= 3 and abs(ci) <= 3 for cr, ci in coeffs)
    samples = [(1000, -2000), (3000, 4000), (-500, 700), (0, 100)]
    part_i, part_q = model.partial(samples, coeffs)
    assert abs(part_i - 3500 * 2048) < 3500 * 2048 * 1e-3
    assert abs(part_q - 2800 * 2048) < 2800 * 2048 * 1e-3


def test_coefficient_saturation():
    pc, ps = model.nco_phasor(0xE000)
    assert abs(pc - 23170) <= 4 and abs(ps - 23170) <= 4
    (cr, ci), = model.coefficients(pc, ps, [(32767, 32767)])
    assert ci == 32767
    assert abs(cr) <= 2
    (cr, ci), = model.coefficients(pc, ps, [(-32768, -32768)])
    assert ci == -32768
    (cr, ci), = model.coefficients(32767, 32767, [(32767, -32768)])
    assert cr == 32767
    (cr, ci), = model.coefficients(32767, -32767, [(-32768, -32768)])
    assert cr == -32768
    (cr, ci), = model.coefficients(32767, 0, [(0x8000, 0x7FFF)])
    assert (cr, ci) == ((32767 * -32768 + (1 << 14)) >> 15, (32767 * 32767 + (1 << 14)) >> 15)


def test_partial_saturation():
    top = (1 << 28) - 1
    bottom = -(1 << 28)
    coeffs = [(-32768, 32767)] * 4
    assert model.partial([(-32768, -32768)] * 4, coeffs)[0] == top
    assert model.partial([(32767, 32767)] * 4, coeffs)[0] == bottom

    coeffs = model.coefficients(*model.nco_phasor(0), [(32767, 32767)] * 4)
    assert all(cr >= 32760 and ci == 32767 for cr, ci in coeffs)
    part_i, part_q = model.partial([(-32768, -32768)] * 4, coeffs)
    assert part_q == bottom
    assert abs(part_i) < 1 << 16
    part_i, part_q = model.partial([(32767, 32767)] * 4, coeffs)
    assert part_q == top

    coeffs = [(-32768, 32767)] + [(0, 0)] * 3
    part_i, _ = model.partial([(-32768, -32768)] + [(0, 0)] * 3, coeffs)
    assert part_i == (32768 * 32768 + 32768 * 32767 + 8) >> 4


def test_rounding_points():
    assert model.coefficients(1, 0, [(1 << 14, 0)]) == [(1, 0)]
    assert model.coefficients(1, 0, [((1 << 14) - 1, 0)]) == [(0, 0)]
    assert model.coefficients(-1, 0, [(1 << 14, 0)]) == [(0, 0)]
    assert model.coefficients(-1, 0, [((1 << 14) + 1, 0)]) == [(-1, 0)]
    assert model.coefficients(0, 1, [(0, (1 << 14) + 1)]) == [(-1, 0)]
    assert model.coefficients(0, 1, [(1 << 14, 0)]) == [(0, 1)]
    assert model.coefficients(1, 0, [(0, 1 << 14)]) == [(0, 1)]

    zero = [(0, 0)] * 3
    for total, expected in ((7, 0), (8, 1), (23, 1), (24, 2), (-8, 0), (-9, -1), (-24, -1), (-25, -2)):
        assert model.partial([(total, 0)] + zero, [(1, 0)] + zero) == (expected, 0)
        assert model.partial([(0, total)] + zero, [(1, 0)] + zero) == (0, expected)
        assert model.partial([(0, total)] + zero, [(0, -1)] + zero) == (expected, 0)
    assert model.partial([(1, 2), (3, 4), (5, 6), (7, 8)], [(16, 32)] * 4) == (-24, 52)


def test_full_scale_partials_fill_map_without_wrap():
    top = (1 << 28) - 1
    bottom = -(1 << 28)
    sums = model.MapModel()
    sums.start_frame(0xFF, 64, 5)
    for port in range(8):
        assert sums.add(port, 5, 17, 3, top, bottom)
    assert sums.cell(17, 3) == (8 * top, 8 * bottom)
    assert sums.saturated == 0
    sums.add(0, 5, 17, 3, top, bottom)
    assert sums.cell(17, 3) == ((1 << 31) - 1, -(1 << 31))
    assert sums.saturated == 2


# TRACKING LOOP
def run_tracking(step, start_phase, ref_phase, chirps=24, cal_bin=37, seed=41):
    rng = random.Random(seed)
    port = model.PortModel(track_en=1, cal_bin=cal_bin, ref_phase=ref_phase)
    rotated = []
    for number in range(chirps):
        phase = start_phase + number * step
        bins = tone_bins(20000, phase, cal_bin, rng, noise=200)
        payload_a, payload_b = model.pack_payloads(bins)
        chirp = number % 64
        lane_a = model.encode_lane([(chirp, 0, payload_a)], 0, offset=number % 16)
        lane_b = model.encode_lane([(chirp, 0, payload_b)], 1, offset=(5 * number) % 16)
        partials = port.run(lane_a, lane_b)
        _, _, _, part_i, part_q = partials[cal_bin]
        rotated.append(round(math.atan2(part_q, part_i) * TURN / (2 * math.pi)) & 0xFFFF)
    return port, rotated


@pytest.mark.parametrize('degrees', (30, -30))
def test_tracking_locks_to_phase_step(degrees):
    step = degrees * TURN / 360
    reference = 0x3000
    chips = [run_tracking(step, 9000, reference), run_tracking(step, 50000, reference, seed=42)]
    for port, rotated in chips:
        states = [entry['state'] for entry in port.chirp_log]
        assert states[:3] == [model.ACQUIRE0, model.ACQUIRE1, model.TRACK]
        assert states[-1] == model.TRACK
        assert abs(phase_error(port.chirp_log[-1]['f'], round(step))) <= 2
        for value in rotated[-8:]:
            assert abs(phase_error(value, reference)) <= 10
    assert abs(phase_error(chips[0][1][-1], chips[1][1][-1])) <= 12


def test_loop_update_steps():
    port = model.PortModel(track_en=1, ref_phase=0x3000)
    port._update_loop(100)
    assert (port.state, port.theta, port.phi_prev) == (model.ACQUIRE1, 0, 100)
    port._update_loop(65000)
    assert (port.state, port.integrator, port.freq) == (model.TRACK, -636, -636)
    assert port.theta == (65000 - 636 - 0x3000) & 0xFFFF

    for error, integrator, freq in ((100, 62, 112), (-100, 37, -13), (7, 50, 53), (-1, 49, 48)):
        port.theta = 1000
        port.integrator = 50
        port.freq = 50
        port._update_loop((1000 + 0x3000 + error) & 0xFFFF)
        assert (port.integrator, port.freq, port.theta) == (integrator, freq, 1000 + freq)

    port = model.PortModel(track_en=1, kp=4, ki=6)
    port.state = model.TRACK
    port.theta = 65530
    port.integrator = 32767
    port._update_loop((65530 + 640) & 0xFFFF)
    assert port.integrator == -32768 + 9
    assert port.freq == port.integrator + 40
    assert port.theta == (65530 + port.freq) & 0xFFFF


def test_tracking_off_keeps_phase_zero():
    port, _ = run_tracking(TURN / 12, 1000, 0x3000, chirps=4)
    port_off = model.PortModel(cal_bin=37)
    bins = tone_bins(20000, 1000, 37)
    payload_a, payload_b = model.pack_payloads(bins)
    port_off.run(model.encode_lane([(0, 0, payload_a)], 0), model.encode_lane([(0, 0, payload_b)], 1))
    entry = port_off.chirp_log[0]
    assert (entry['theta'], entry['f'], entry['I'], entry['state']) == (0, 0, 0, model.ACQUIRE0)
    assert abs(phase_error(entry['phi'], 1000)) <= 4


def test_loop_without_measurement():
    port = model.PortModel(track_en=1, cal_bin=200)
    port.state = model.ACQUIRE1
    port._update_loop(None)
    assert port.state == model.ACQUIRE0
    port.state = model.TRACK
    port.theta = 0xFFF0
    port.freq = 0x20
    port._update_loop(None)
    assert port.theta == 0x10


# MAP AND ACCUMULATION
def test_map_accept_rules():
    sums = model.MapModel()
    assert not sums.add(0, 0, 0, 0, 1, 1)
    sums.start_frame(0b00000101, 8, 3)
    assert sums.add(0, 3, 10, 7, 5, -6)
    assert sums.add(2, 3, 10, 7, 1, 1)
    assert not sums.add(1, 3, 10, 7, 1, 1)
    assert not sums.add(0, 4, 10, 7, 1, 1)
    assert not sums.add(0, 3, 10, 8, 1, 1)
    assert sums.dropped == 4
    assert sums.cell(10, 7) == (6, -5)
    sums.start_frame(0xFF, 7, 3)
    assert sums.chirps == 64
    sums.start_frame(0xFF, 0x80 | 12, 3)
    assert sums.chirps == 12


def test_map_address():
    sums = model.MapModel(num_banks=4)
    assert sums.address(0, 0) == (0, 0, 0, 0)
    assert sums.address(5, 6) == (1, 0, 17, 128)
    assert sums.address(255, 63) == (3, 3, 255, 192)
    sums = model.MapModel(num_banks=2)
    assert sums.address(255, 63) == (1, 7, 255, 192)
    with pytest.raises(ValueError):
        model.MapModel(num_banks=3)


# DOPPLER FFT
def fft_error_bound(e0, shifts):
    scale = e0
    bound = math.sqrt(2) * model.FFT_POINTS * 2 ** e0
    for stage in range(6):
        scale += shifts[stage]
        bound += math.sqrt(2) * 4 * 2 ** (5 - stage) * 2 ** scale
    return bound + math.sqrt(2) * 2 ** (scale + shifts[6])


def check_fft(cells):
    mantissas, exponent, sh6, e0, shifts = model.fft_range_bin(cells)
    assert len(shifts) == 7 and shifts[0] == 0 and shifts[6] == sh6
    assert exponent == e0 + sum(shifts)
    for mi, mq in mantissas:
        assert -(1 << 17) <= mi < (1 << 17) and -(1 << 17) <= mq < (1 << 17)
    reference = numpy.fft.fft([complex(i, q) for i, q in cells])
    result = numpy.array([complex(mi, mq) for mi, mq in mantissas]) * 2.0 ** exponent
    error = numpy.abs(result - reference)
    assert error.max() <= fft_error_bound(e0, shifts)
    return mantissas, exponent, error / 2 ** exponent, reference


def literal_fft(cells):
    def shift_of(values, limit, most):
        for shift in range(most + 1):
            if all(-limit <= value >> shift <= limit - 1 for value in values):
                return shift

    values = [value for cell in cells for value in cell]
    e0 = shift_of(values, 1 << 16, 15)
    x = [[i >> e0, q >> e0] for i, q in cells]
    shifts = [0]
    for stage in range(6):
        h = 32 >> stage
        shift = shifts[stage]
        for b in range(0, 64, 2 * h):
            for t in range(h):
                j = b + t
                k = t * 2 ** stage
                wr = round(65536 * math.cos(2 * math.pi * k / 64))
                wi = round(-65536 * math.sin(2 * math.pi * k / 64))
                a = [value >> shift for value in x[j]]
                d = [value >> shift for value in x[j + h]]
                x[j] = [a[0] + d[0], a[1] + d[1]]
                u = [a[0] - d[0], a[1] - d[1]]
                x[j + h] = [(u[0] * wr - u[1] * wi + 2 ** 15) >> 16,
                            (u[0] * wi + u[1] * wr + 2 ** 15) >> 16]
        outputs = [value for point in x for value in point]
        assert all(-(1 << 18) <= value < (1 << 18) for value in outputs)
        shifts.append(shift_of(outputs, 1 << 16 if stage < 5 else 1 << 17, 2))
    mantissas = [tuple(value >> shifts[6] for value in x[model.bitrev6(k)]) for k in range(64)]
    return mantissas, e0 + sum(shifts), shifts[6], e0, shifts


def test_fft_matches_butterfly_equations():
    rng = random.Random(53)
    for magnitude in (0, 3, 1 << 15, 1 << 16, (1 << 16) + 1, 1 << 21, 1 << 31):
        for _ in range(3):
            cells = [(rng.randint(-magnitude, max(magnitude - 1, 0)),
                      rng.randint(-magnitude, max(magnitude - 1, 0))) for _ in range(64)]
            assert model.fft_range_bin(cells) == literal_fft(cells)


def test_fft_impulse():
    cells = [(0, 0)] * 64
    cells[0] = (40000, -12345)
    mantissas, exponent, _, _ = check_fft(cells)
    assert exponent == 0
    assert mantissas == [(40000, -12345)] * 64

    cells = [(0, 0)] * 64
    cells[5] = (-(1 << 31), (1 << 31) - 1)
    check_fft(cells)


def test_fft_single_tone():
    for bin_number in (0, 1, 17, 40, 63):
        cells = [(round(3e6 * math.cos(2 * math.pi * bin_number * n / 64)),
                  round(3e6 * math.sin(2 * math.pi * bin_number * n / 64))) for n in range(64)]
        mantissas, _, _, _ = check_fft(cells)
        magnitudes = [mi * mi + mq * mq for mi, mq in mantissas]
        peak = magnitudes.index(max(magnitudes))
        assert peak == bin_number
        assert max(magnitudes[:peak] + magnitudes[peak + 1:]) < magnitudes[peak] * 1e-4


def test_fft_full_scale_random():
    rng = random.Random(51)
    errors = []
    for _ in range(40):
        cells = [(rng.randint(-(1 << 31), (1 << 31) - 1), rng.randint(-(1 << 31), (1 << 31) - 1))
                 for _ in range(64)]
        _, exponent, error, reference = check_fft(cells)
        assert numpy.abs(reference).max() >= 2 ** (exponent + 15)
        errors.extend(error)
    assert numpy.mean(errors) < 2


def test_fft_small_random():
    rng = random.Random(52)
    for magnitude in (1, 100, 70000, 1 << 20):
        cells = [(rng.randint(-magnitude, magnitude), rng.randint(-magnitude, magnitude))
                 for _ in range(64)]
        check_fft(cells)


def test_fft_twiddles():
    assert model.TWIDDLES[0] == (65536, 0)
    assert model.TWIDDLES[16] == (0, -65536)
    for k, (wr, wi) in enumerate(model.TWIDDLES):
        angle = 2 * math.pi * k / 64
        assert abs(wr - 65536 * math.cos(angle)) < 0.5
        assert abs(wi + 65536 * math.sin(angle)) < 0.5


# READOUT
def test_readout_beats_and_zeroing():
    sums = model.MapModel()
    sums.start_frame(0xFF, 64, 9)
    sums.add(3, 9, 200, 0, 1000, -1000)
    sums.add(3, 9, 201, 1, 1 << 24, 0)
    beats = model.readout(sums, 9)
    high = model.decode_beat(beats[201 * 64][0])
    assert (high['i'], high['q'], high['E']) == (1 << 15, 0, 9)
    assert beats[201 * 64][0] == 1 << 15 | 9 << 36 | 201 << 48 | 9 << 56
    assert len(beats) == model.BEATS_PER_FRAME
    assert [last for _, last in beats[:64]] == [False] * 63 + [True]
    fields = [model.decode_beat(tdata) for tdata, _ in beats]
    assert [(field['range'], field['k']) for field in fields[:130:43]] == [(0, 0), (0, 43), (1, 22), (2, 1)]
    assert all(field['frame'] == 9 for field in fields)
    assert all(tdata >> 60 == 0 and (tdata >> 41) & 1 == 0 for tdata, _ in beats)
    assert all((field['i'], field['q'], field['E']) == (1000, -1000, 0)
               for field in fields[200 * 64:201 * 64])
    assert all((field['i'], field['q']) == (0, 0) for field in fields[:200 * 64])
    assert beats[200 * 64 + 5][0] == (1000 | (-1000 & 0x3FFFF) << 18 | 5 << 42 | 200 << 48 | 9 << 56)
    assert sums.cell(200, 0) == (0, 0)
    assert sums.state == 'idle'
    assert not sums.add(3, 9, 200, 0, 1, 1)


# BLOCK
def make_block(ports, chirps, frame, seed):
    rng = random.Random(seed)
    lanes = {}
    port_regs = {}
    expected = {}
    for port in ports:
        weights = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
        port_regs[port] = {'weights': weights, 'cal_bin': rng.randrange(256)}
        coeffs = model.coefficients(*model.nco_phasor(0), weights)
        lane_a_chirps = []
        lane_b_chirps = []
        for chirp in range(chirps):
            bins = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
                    for _ in range(256)]
            payload_a, payload_b = model.pack_payloads(bins)
            lane_a_chirps.append((chirp, frame, payload_a))
            lane_b_chirps.append((chirp, frame, payload_b))
            for range_bin, samples in enumerate(bins):
                part = model.partial(samples, coeffs)
                total = expected.setdefault((range_bin, chirp), [0, 0])
                total[0] += part[0]
                total[1] += part[1]
        lanes[(port, 'a')] = model.encode_lane(lane_a_chirps, 'a', offset=rng.randrange(16),
                                               lead_idle=rng.randint(1, 8))
        lanes[(port, 'b')] = model.encode_lane(lane_b_chirps, 'b', offset=rng.randrange(16),
                                               lead_idle=rng.randint(1, 8))
    return lanes, port_regs, expected


def test_run_block_against_direct_sum():
    frame = 6
    lanes, port_regs, expected = make_block([0, 3, 5], 4, frame, seed=61)
    beats, stats = model.run_block(lanes, port_regs, (0b00101001, 4, frame))
    assert len(beats) == model.BEATS_PER_FRAME
    assert stats['dropped'] == 0 and stats['saturated'] == 0
    for port in (0, 3, 5):
        counts = stats['ports'][port]
        assert counts['partials'] == counts['accepted'] == 4 * 256
        assert counts['mismatches'] == counts['lost_chirps'] == counts['bad_headers'] == 0

    for range_bin in (0, 77, 255):
        cells = [tuple(expected[(range_bin, chirp)]) if chirp < 4 else (0, 0) for chirp in range(64)]
        mantissas, exponent, _, _, _ = model.fft_range_bin(cells)
        for doppler in range(64):
            tdata, last = beats[range_bin * 64 + doppler]
            assert tdata == model.beat_word(*mantissas[doppler], exponent, doppler, range_bin, frame)
            assert last == (doppler == 63)


def test_run_block_disabled_port_and_short_frame():
    lanes, port_regs, _ = make_block([1, 2], 8, 2, seed=62)
    beats, stats = model.run_block(lanes, port_regs, (0b00000010, 4, 2), num_banks=8)
    assert stats['ports'][1]['accepted'] == 4 * 256
    assert stats['ports'][2]['accepted'] == 0
    assert stats['dropped'] == 8 * 256 + 4 * 256


def test_full_scale_aligned_block():
    samples = [(-32768, -32768)] * 4
    payload_a, payload_b = model.pack_payloads([samples] * 256)
    weights = [(32767, 32767)] * 4
    lanes = {}
    for port in range(8):
        chirps = [(chirp, 1, payload_a) for chirp in range(4)]
        lanes[(port, 'a')] = model.encode_lane(chirps, 'a', offset=port)
        chirps = [(chirp, 1, payload_b) for chirp in range(4)]
        lanes[(port, 'b')] = model.encode_lane(chirps, 'b', offset=15 - port)
    port_regs = {port: {'weights': weights} for port in range(8)}

    port_model = model.PortModel(weights=weights)
    partials = port_model.run(lanes[(0, 'a')], lanes[(0, 'b')])
    assert {part[4] for part in partials} == {-(1 << 28)}

    beats, stats = model.run_block(lanes, port_regs, (0xFF, 4, 1))
    assert stats['saturated'] == 0 and stats['dropped'] == 0
    first = model.decode_beat(beats[0][0])
    assert first['q'] * 2 ** first['E'] == 4 * 8 * -(1 << 28)


def test_block_speed():
    lanes, port_regs, _ = make_block(range(8), 12, 0, seed=63)
    for port in range(8):
        port_regs[port]['track_en'] = 1
    start = time.perf_counter()
    beats, stats = model.run_block(lanes, port_regs, (0xFF, 12, 0))
    elapsed = time.perf_counter() - start
    assert len(beats) == model.BEATS_PER_FRAME
    assert all(stats['ports'][port]['accepted'] == 12 * 256 for port in range(8))
    assert elapsed < 20


def test_track_disable_clears_loop():
    port = model.PortModel(track_en=1)
    port._update_loop(100)
    port._update_loop(300)
    assert port.state == model.TRACK and port.theta != 0
    port.set_track_en(0)
    assert (port.state, port.theta, port.freq, port.integrator) == (model.ACQUIRE0, 0, 0, 0)
    port.set_track_en(1)
    assert port.state == model.ACQUIRE0


def test_bad_header_skips_its_payload():
    rng = random.Random(15)
    chirps = [(chirp, 2, random_payload(rng)) for chirp in range(2)]
    aligned_words = model.encode_lane(chirps, 0)
    first = aligned_words.index(model.header_word(0, 2, 0))
    aligned_words[first] ^= 1
    framer = model.LaneFramer(0)
    entries = []
    for word in shift_stream(aligned_words, 5):
        entries.extend(framer.feed(word))
    assert entries[0] == (model.KIND_ABORT, model.ABORT_BAD_HEADER)
    assert entries[1] == (model.KIND_HEADER, model.header_word(1, 2, 0))
    assert len(entries) == 2 + model.PAYLOAD_WORDS
    assert framer.lock_losses == 0 and framer.locked
