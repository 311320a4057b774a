# Lane datapath model

from .code17 import SyncDecoder, SYNC_PATTERN, LOCKED

FFE_TAPS = 8
FFE_FIELD = 0
FB_FIELD = 16
CONFIG_FIELD = 20
STATUS_FIELD = 21


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Track:
    def __init__(self, taps=FFE_TAPS):
        self.delay = [0] * taps
        self.ffe_c = [0] * taps
        self.ffe_c[2] = 4096
        self.fb_d = [0, 0, 0]
        self.history = [-1, -1, -1, -1]
        self.u_last = 0
        self.v_last = 0
        self.timing_acc = 0
        self.gain_acc = 0
        self.offset_acc = 0
        self.decoder = SyncDecoder()
        self.config = 0x24


class Lane:
    def __init__(self, taps=FFE_TAPS):
        self.taps = taps
        self.tracks = [Track(taps) for _ in range(8)]
        self.sync_pattern = SYNC_PATTERN
        self.t1 = 32
        self.weight = 48
        self.frame_count = 0
        self.lock_lost = False

    # register access, lane-local address
    def write(self, address, data):
        address &= 0x3FF
        if address == 0x000 and data & 0x2:
            self.lock_lost = False
        elif address == 0x001:
            self.sync_pattern = data & 0xFFFFFF
        elif address == 0x002:
            self.t1 = data & 0xFF
            self.weight = (data >> 8) & 0xFF
        elif address >= 0x200:
            slot = (address >> 5) & 0xF
            targets = range(8) if slot >= 8 else [slot]
            for track in targets:
                self.write_field(self.tracks[track], address & 0x1F, data)

    def write_field(self, track, field, data):
        if field < self.taps:
            track.ffe_c[field] = signed(data, 16)
        elif FB_FIELD <= field < FB_FIELD + 3:
            track.fb_d[field - FB_FIELD] = signed(data, 14)
        elif field == CONFIG_FIELD:
            track.config = data & 0x3F

    def read(self, address):
        address &= 0x3FF
        if address == 0x000:
            locked = sum(1 << t for t in range(8) if self.tracks[t].decoder.mode == LOCKED)
            return (locked << 8) | (int(self.lock_lost) << 1)
        if address == 0x001:
            return self.sync_pattern
        if address == 0x002:
            return (self.weight << 8) | self.t1
        if address == 0x003:
            return self.frame_count & 0xFFFFFFFF
        if address == 0x005:
            return 8
        if address < 0x200 or (address >> 5) & 0xF >= 8:
            return 0
        track = self.tracks[(address >> 5) & 7]
        field = address & 0x1F
        if field < self.taps:
            return track.ffe_c[field] & 0xFFFFFFFF
        if FB_FIELD <= field < FB_FIELD + 3:
            return track.fb_d[field - FB_FIELD] & 0xFFFFFFFF
        if field == CONFIG_FIELD:
            return track.config
        if field == STATUS_FIELD:
            return track.decoder.mode | (int(track.history[0] > 0) << 8)
        return 0

    def sample(self, track, x, frame, lost=False):
        """Process sample x(k) of one track. Returns (event, decision a(k-1))."""

        # equalizer
        window = [x] + track.delay
        y = sat(sum(sample * (c >> 6) for sample, c in zip(window, track.ffe_c)) >> 6, 12)

        # feedback filter
        a2, a3, a4, a5 = track.history
        g = [d >> 4 for d in track.fb_d]
        u = y - (g[0] * a2 + g[1] * a3 + g[2] * a4)

        # detector
        v1 = track.u_last - self.t1 * a2
        discriminant = u + ((self.weight * v1) >> 5)
        a1 = 1 if discriminant >= 0 else -1
        e1 = v1 - 64 * a1

        # sign-error LMS
        if track.config & 0x20:
            s = 1 if e1 >= 0 else -1
            mu = track.config & 7
            dstep = 1 << ((track.config >> 3) & 3)
            track.ffe_c = [min(32767, max(-32768, c - s * (sample >> mu)))
                           for c, sample in zip(track.ffe_c, track.delay)]
            past = (a3, a4, a5)
            track.fb_d = [sat(track.fb_d[j] + s * past[j] * dstep, 14) for j in range(3)]

        # loop errors
        track.timing_acc = sat(track.timing_acc + a2 * v1 - a1 * track.v_last, 18)
        track.gain_acc = sat(track.gain_acc + a1 * e1, 18)
        track.offset_acc = sat(track.offset_acc + e1, 18)

        # lock lost before the end-of-data mark
        if track.decoder.mode == LOCKED and (lost or not frame):
            self.lock_lost = True

        # sync search and decoding
        bit = int(a1 != a2)
        event = track.decoder.step(bit, frame, lost, self.sync_pattern)

        # write-back
        track.delay = [x] + track.delay[:-1]
        track.history = [a1, a2, a3, a4]
        track.u_last = u
        track.v_last = v1
        return event, a1

    def error_word(self, index):
        track = self.tracks[index]
        timing = sat(track.timing_acc >> 5, 10) & 0x3FF
        gain = sat(track.gain_acc >> 6, 9) & 0x1FF
        offset = sat(track.offset_acc >> 6, 9) & 0x1FF
        track.timing_acc = track.gain_acc = track.offset_acc = 0
        return (1 << 31) | (index << 28) | (timing << 18) | (gain << 9) | offset

    def word(self, samples, frame, lost=False):
        """Process one sample word (eight signed samples, track 0 first).

        Returns the deskew events in slot order as (track, kind, byte, sync),
        the loop error word and the eight decisions a(k-1).
        """
        events = []
        decisions = []
        for track in range(8):
            event, decision = self.sample(self.tracks[track], samples[track], frame, lost)
            decisions.append(decision)
            if event is None:
                continue
            if event[0] == 'end':
                events.append((track, 'end', 0, 0))
            else:
                events.append((track, 'byte', event[1], event[2]))
        error = self.error_word(self.frame_count % 8)
        self.frame_count += 1
        return events, error, decisions


def unpack_word(word):
    return [signed(word >> (8 * t), 8) for t in range(8)]


def pack_word(samples):
    return sum((s & 0xFF) << (8 * t) for t, s in enumerate(samples))
