# Reference model tests

import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from fdts_model import code17, deskew  # noqa: E402
from fdts_model import lane as lane_model  # noqa: E402

CASES = os.path.join(ROOT, 'tests', 'cases')


def random_data(seed, count):
    rng = random.Random(seed)
    return [rng.randrange(256) for _ in range(count)]


def longest_zero_run(bits):
    longest = run = 0
    for bit in bits:
        run = 0 if bit else run + 1
        longest = max(longest, run)
    return longest


# (1,7) code

@pytest.mark.parametrize('seed', range(6))
def test_round_trip(seed):
    frames = [random_data(seed * 10 + i, 1 + 37 * i) for i in range(4)]
    frames.append([0x00] * 24)
    frames.append([0xFF, 0x00, 0x88, 0x22, 0x80, 0x01] * 4)
    bits = [0] * 20
    for data in frames:
        bits += code17.frame_bits(data) + [0] * 30
    assert code17.decode_stream(bits) == frames


def test_every_pair_sequence():
    # all 256 byte values in every neighbour pairing
    data = [value for first in range(256) for value in (first, (first * 7 + 3) & 0xFF)]
    data += list(range(256))[::-1]
    assert code17.decode_stream(code17.frame_bits(data)) == [data]


@pytest.mark.parametrize('seed', range(4))
def test_run_length_limits(seed):
    data = random_data(100 + seed, 3000)
    data += [0x00] * 16 + [0xA0] * 16 + [0x88] * 16 + [0x11] * 16
    bits = code17.frame_bits(data)
    text = ''.join(str(b) for b in bits)
    assert '11' not in text
    coded = code17.encode(data)
    assert longest_zero_run(coded + code17.POSTAMBLE_BITS[:2]) <= 7


def test_sync_mark_only_at_sync():
    data = random_data(7, 4000) + [0x00] * 40 + [0xFF] * 40
    bits = code17.frame_bits(data, preamble=64)
    matches = []
    shift = 0
    for index, bit in enumerate(bits):
        shift = ((shift << 1) | bit) & 0xFFFFFF
        if index >= 23 and shift == code17.SYNC_PATTERN:
            matches.append(index)
    assert matches == [64 + 23]
    assert longest_zero_run(code17.encode(data)) < 9


def test_postamble_drops_partial_byte():
    decoder = code17.SyncDecoder()
    bits = code17.frame_bits([0x5A, 0x3C]) + [0] * 4
    events = [e for e in (decoder.step(b, 1) for b in bits) if e]
    assert events == [('byte', 0x5A, 1), ('byte', 0x3C, 0), ('end',)]
    assert decoder.pairs == 2 and decoder.mode == code17.HUNTING


def test_gate_low_ends_frame():
    decoder = code17.SyncDecoder()
    bits = code17.frame_bits([0x12, 0x34, 0x56])[:-12]
    events = [e for e in (decoder.step(b, 1) for b in bits) if e]
    assert events == [('byte', 0x12, 1), ('byte', 0x34, 0)]
    assert decoder.step(0, 0) == ('end',)
    assert decoder.mode == code17.IDLE
    assert decoder.step(0, 0) is None


@pytest.mark.parametrize('cut', range(1, 24))
def test_lost_word_cuts_sync_mark(cut):
    decoder = code17.SyncDecoder()
    data = [0x3C, 0xA5, 0x0F]
    cut_frame = code17.frame_bits(random_data(cut, 12), 16)

    # take bit number cut of the mark in the lost word
    events = [decoder.step(b, 1) for b in cut_frame[:16 + cut]]
    events.append(decoder.step(cut_frame[16 + cut], 1, lost=True))
    events += [decoder.step(b, 1) for b in cut_frame[16 + cut + 1:]]
    assert [e for e in events if e] == []
    assert decoder.mode == code17.HUNTING

    # the next whole mark locks
    events = [decoder.step(b, 1) for b in [0] * 12 + code17.frame_bits(data, 16)]
    assert [e for e in events if e] == [('byte', 0x3C, 1), ('byte', 0xA5, 0),
                                        ('byte', 0x0F, 0), ('end',)]


# lane datapath

def test_datapath_step_by_hand():
    lane = lane_model.Lane()
    track = lane.tracks[0]
    track.delay = [40, -30, 20, -10, 0, 0, 0, 0, 0, -128]
    track.ffe_c = [-100, 4096, 8191, -65, 0, 0, 0, 0, 0, 640]
    track.fb_d = [-800, 333, -17]
    track.history = [1, -1, 1, 1]
    track.u_last = -70
    track.v_last = 33
    track.timing_acc = 1000
    track.gain_acc = -70
    track.offset_acc = -131060

    # h = -2 64 127 -2 0 .. 10, S = -1390, y = -22
    # g = -50 20 -2, u = -22 + 72 = 50
    # v(k-1) = -70 - 32 = -102, L = 50 - 153 = -103, decision -1, e = -38
    event, decision = lane.sample(track, 50, 0)
    assert (event, decision) == (None, -1)
    assert track.u_last == 50 and track.v_last == -102
    assert track.history == [-1, 1, -1, 1]
    assert track.delay == [50, 40, -30, 20, -10, 0, 0, 0, 0, 0]

    # s = -1, so c(i) += x(k-1-i) >>> 4 and d(j) -= a(k-2-j)
    assert track.ffe_c == [-98, 4094, 8192, -66, 0, 0, 0, 0, 0, 632]
    assert track.fb_d == [-799, 332, -18]

    # timing -102 - 33 = -69, gain 38, offset -38 saturating
    assert (track.timing_acc, track.gain_acc, track.offset_acc) == (931, -32, -131072)
    assert track.decoder.sync_shift == 1
    assert lane.error_word(0) == 0x8077FF00
    assert (track.timing_acc, track.gain_acc, track.offset_acc) == (0, 0, 0)


def test_equalizer_saturates():
    lane = lane_model.Lane()
    track = lane.tracks[3]
    track.config = 0x04
    track.ffe_c = [32767] * 10
    track.delay = [127] * 10
    lane.sample(track, 127, 1)
    assert track.u_last == 2047
    track.delay = [-128] * 10
    lane.sample(track, -128, 1)
    assert track.u_last == -2048


def test_adaptation_off_keeps_coefficients():
    lane = lane_model.Lane()
    lane.write(0x200 + 32 * 8 + lane_model.CONFIG_FIELD, 0x04)
    for index in range(50):
        lane.word([(index * 37) % 90 - 45] * 8, 1)
    for track in lane.tracks:
        assert track.ffe_c == [0, 0, 4096] + [0] * (lane_model.FFE_TAPS - 3)
        assert track.fb_d == [0, 0, 0]


def test_register_fields():
    lane = lane_model.Lane()
    lane.write(0x200 + 32 * 9 + 1, 0xFFFF8000)
    lane.write(0x200 + 32 * 2 + 16, 0x2000)
    lane.write(0x200 + 32 * 2 + 12, 0x1234)
    assert all(lane.read(0x200 + 32 * t + 1) == 0xFFFF8000 for t in range(8))
    assert lane.read(0x200 + 32 * 2 + 16) == 0xFFFFE000
    assert lane.read(0x200 + 32 * 2 + 12) == 0
    assert lane.read(0x200 + 32 * 2 + 20) == 0x24
    assert lane.read(0x200 + 32 * 9 + 1) == 0
    assert lane.read(0x002) == 0x3020


def test_error_word_rotation():
    lane = lane_model.Lane()
    tracks = []
    for index in range(20):
        _, error, _ = lane.word([0] * 8, 0)
        assert error >> 31 == 1
        tracks.append((error >> 28) & 7)
    assert tracks == [i % 8 for i in range(20)]


def ideal_samples(bits, rng):
    # 64 a(k) + 32 a(k-1) with 2 LSB of noise
    level = previous = -1
    samples = []
    for bit in bits:
        level = -level if bit else level
        samples.append(lane_model.sat(64 * level + 32 * previous + round(rng.gauss(0, 2)), 8))
        previous = level
    return samples


@pytest.mark.parametrize('offset', range(5))
@pytest.mark.parametrize('dropped', [6, 7, 8])
def test_lane_reset_after_sync_mark(offset, dropped):
    rng = random.Random(50 + 10 * offset + dropped)
    lead, preamble = 40, 16
    frames = [[random_data(rng.randrange(1000), 30) for _ in range(2)] for _ in range(8)]
    columns = []
    for track in range(8):
        bits = [0] * lead + code17.frame_bits(frames[track][0], preamble) + [0] * 40
        bits += code17.frame_bits(frames[track][1], preamble) + [0] * 40
        columns.append(ideal_samples(bits, rng))
    mark_end = lead + preamble + len(code17.SYNC_BITS) - 1

    # drop samples from just after the first mark, and flag the next word lost
    lane = lane_model.Lane()
    events = []
    for index in range(len(columns[0])):
        if mark_end + offset <= index < mark_end + offset + dropped:
            continue
        lost = index == mark_end + offset + dropped
        made, _, _ = lane.word([column[index] for column in columns], 1, lost)
        events += made

    # frame B alone on every track
    for track in range(8):
        expected = [('byte', value, int(i == 0)) for i, value in enumerate(frames[track][1])]
        assert [event[1:] for event in events if event[0] == track] == expected + [('end', 0, 0)]


# deskew

def frames_from(lengths, enable_mask=0xFFFFFFFF):
    tracks = []
    for track, lengths_of_track in enumerate(lengths):
        frames = deskew.TrackFrames()
        for frame, length in enumerate(lengths_of_track):
            for index in range(length):
                frames.event('byte', (track + 16 * frame + index) & 0xFF, int(index == 0))
            frames.event('end')
        tracks.append(frames)
    return tracks


def test_deskew_padding_and_zero_words():
    lengths = [[16, 3]] * 32
    lengths[0] = [10, 3]
    lengths[1] = [3, 3]
    tracks = frames_from(lengths)
    enable = 0xFFFFFFFF & ~(1 << 2)
    beats = deskew.c1_beats(tracks, enable)
    assert len(beats) == 32 * 2 + 32 * 1

    # frame 0, word 0 and word 1
    assert beats[0] == deskew.pack_bytes(range(8))
    assert beats[1] == 0x030201
    assert beats[2] == 0
    assert beats[3] == deskew.pack_bytes(range(3, 11))
    assert beats[32] == 0x0908
    assert beats[33] == 0
    assert beats[32 + 31] == deskew.pack_bytes(range(31 + 8, 31 + 16))

    # frame 1, three bytes everywhere
    assert beats[64] == 0x121110
    assert beats[66] == 0


def test_deskew_drops_bytes_after_end():
    frames = deskew.TrackFrames()
    for kind, value, sync in [('byte', 1, 0), ('byte', 2, 1), ('byte', 3, 0), ('end', 0, 0),
                              ('byte', 4, 0), ('byte', 5, 1), ('end', 0, 0)]:
        frames.event(kind, value, sync)
    assert frames.frames == [[2, 3], [5]]
    assert frames.ended == [True, True]


def test_deskew_rejects_missing_frame():
    lengths = [[8, 8]] * 32
    lengths[5] = [8]
    with pytest.raises(ValueError):
        deskew.c1_beats(frames_from(lengths))


# generated cases against the model

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def test_pattern_case_replays():
    folder = os.path.join(CASES, 'pattern')
    if not os.path.isdir(folder):
        pytest.fail('tests/cases/pattern is missing, run tests/gen/make_cases.py')
    lanes = [lane_model.Lane() for _ in range(4)]
    writes = read_hex(os.path.join(folder, 'regs.hex'))
    assert writes[-1] >> 48 == 0xF
    for line in writes[:-1]:
        address, data = (line >> 32) & 0xFFFF, line & 0xFFFFFFFF
        for number, lane in enumerate(lanes):
            if address >> 12 in (5, number + 1):
                lane.write(address & 0x3FF, data)

    tracks = []
    for number, lane in enumerate(lanes):
        words = read_hex(os.path.join(folder, 'lane%d.hex' % number))
        assert words[-1] >> 67 == 1
        events, errors = [], []
        for line in words[:-1]:
            assert (line >> 65) & 3 == 1
            made, error, _ = lane.word(lane_model.unpack_word(line), (line >> 64) & 1)
            events += made
            errors.append(error)
        assert errors == read_hex(os.path.join(folder, 'errors%d.hex' % number))[:-1]
        packed = [(t << 12) | ((k == 'end') << 9) | (s << 8) | v for t, k, v, s in events]
        assert packed == read_hex(os.path.join(folder, 'events%d.hex' % number))[:-1]
        tracks += deskew.lane_frames(events)

    beats = deskew.c1_beats(tracks)
    assert beats == read_hex(os.path.join(folder, 'c1.hex'))[:-1]
    assert beats[5] == 0x0505050505058505


# LOCK_LOST

def case_words(name, lane_number):
    words = read_hex(os.path.join(CASES, name, 'lane%d.hex' % lane_number))
    return [(lane_model.unpack_word(line), (line >> 64) & 1) for line in words[:-1]]


def case_lane(name, lane_number):
    lane = lane_model.Lane()
    writes = read_hex(os.path.join(CASES, name, 'regs.hex'))
    for line in writes[:-1]:
        address, data = (line >> 32) & 0xFFFF, line & 0xFFFFFFFF
        if address >> 12 in (5, lane_number + 1):
            lane.write(address & 0x3FF, data)
    return lane


def locked_lane():
    lane = case_lane('short', 0)
    for samples, frame in case_words('short', 0):
        lane.word(samples, frame)
        if lane.read(0x000) >> 8 == 0xFF:
            return lane, samples
    pytest.fail('the short case never locks all tracks of lane 0')


@pytest.mark.parametrize('name', ['short', 'pattern'])
def test_lock_lost_stays_clear_in_clean_frames(name):
    for number in range(4):
        lane = case_lane(name, number)
        locked_words = 0
        for samples, frame in case_words(name, number):
            lane.word(samples, frame)
            assert lane.read(0x000) & 0xFF == 0
            locked_words += lane.read(0x000) >> 8 != 0
        assert locked_words > 0


@pytest.mark.parametrize('lost, frame', [(True, 1), (True, 0), (False, 0)])
def test_lock_lost_set_by_locked_track(lost, frame):
    lane, samples = locked_lane()
    lane.word(samples, frame, lost)
    assert lane.read(0x000) == 0x002


def test_lock_lost_set_by_one_track():
    lane, samples = locked_lane()
    for track in lane.tracks[1:]:
        track.decoder.mode = code17.HUNTING
    lane.word(samples, 0)
    assert lane.read(0x000) == 0x002


@pytest.mark.parametrize('mode', [code17.IDLE, code17.HUNTING])
def test_lock_lost_not_set_unlocked(mode):
    lane, samples = locked_lane()
    for track in lane.tracks:
        track.decoder.mode = mode
    lane.word(samples, 1, True)
    lane.word(samples, 0, True)
    lane.word(samples, 0)
    assert lane.read(0x000) == 0


def test_lock_lost_not_set_by_end_mark():
    lane = case_lane('short', 2)
    ends = 0
    for samples, frame in case_words('short', 2):
        events, _, _ = lane.word(samples, frame)
        ends += sum(kind == 'end' for _, kind, _, _ in events)
        assert lane.read(0x000) & 0x2 == 0
    assert ends == 16
    assert all(track.decoder.mode == code17.HUNTING for track in lane.tracks)


def test_lock_lost_write_clears():
    lane, samples = locked_lane()
    lane.word(samples, 0)
    lane.write(0x000, 0xFFFFFFFD)
    lane.write(0x004, 0x2)
    assert lane.read(0x000) == 0x002
    lane.write(0x000, 0x2)
    assert lane.read(0x000) == 0


def test_lock_lost_set_beside_clear():
    lane, samples = locked_lane()
    lane.write(0x000, 0x2)
    lane.word(samples, 1, True)
    assert lane.read(0x000) == 0x002
    assert lane_model.Lane().read(0x000) == 0
