# (1,7) code, sync search and sliding decoder

IDLE, HUNTING, LOCKED = 0, 1, 2

SYNC_PATTERN = 0x802004
SYNC_BITS = [(SYNC_PATTERN >> (23 - i)) & 1 for i in range(24)]
POSTAMBLE_BITS = [0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]

CODE_WORD = {0: (1, 0, 1), 1: (1, 0, 0), 2: (0, 0, 1), 3: (0, 1, 0)}
SUBSTITUTE = {(0, 0): (1, 0, 1, 0, 0, 0), (0, 1): (1, 0, 0, 0, 0, 0),
              (2, 0): (0, 0, 1, 0, 0, 0), (2, 1): (0, 1, 0, 0, 0, 0)}


def byte_pairs(data):
    pairs = []
    for value in data:
        pairs += [(value >> 6) & 3, (value >> 4) & 3, (value >> 2) & 3, value & 3]
    return pairs


def encode(data):
    pairs = byte_pairs(data)
    bits = []
    index = 0

    # parse pairs greedily, substitution first
    while index < len(pairs):
        if index + 1 < len(pairs) and (pairs[index], pairs[index + 1]) in SUBSTITUTE:
            bits += SUBSTITUTE[(pairs[index], pairs[index + 1])]
            index += 2
        else:
            bits += CODE_WORD[pairs[index]]
            index += 1
    return bits


def decode_pair(predecessor, word, successor):
    if word == 0:
        return 0 if predecessor & 1 else 1
    if successor == 0:
        return 0 if word & 4 else 2
    return {5: 0, 4: 1, 1: 2, 2: 3}.get(word, 0)


def frame_bits(data, preamble=64):
    return [1 - (i & 1) for i in range(preamble)] + SYNC_BITS + encode(data) + POSTAMBLE_BITS


class SyncDecoder:
    """Sync search and decoder fields of one track."""

    def __init__(self):
        self.sync_shift = 0
        self.mode = IDLE
        self.phase = 0
        self.have_word = 0
        self.byte_bits = 0
        self.pairs = 0
        self.first = 0

    def step(self, bit, frame, lost=False, pattern=SYNC_PATTERN):
        """Take one code bit. Returns None, ('end',) or ('byte', value, sync)."""
        self.sync_shift = ((self.sync_shift << 1) | bit) & 0xFFFFFF

        # Drop the bits before a gap, because the equalizer's delay line still holds the
        # samples before it and could complete a cut sync mark at a wrong bit position
        if lost:
            self.sync_shift = 0
            self.mode = HUNTING if frame else IDLE
            return None

        if not frame:
            event = ('end',) if self.mode == LOCKED else None
            self.mode = IDLE
            return event

        if self.mode != LOCKED:
            if self.sync_shift == pattern:
                self.mode = LOCKED
                self.phase = 0
                self.have_word = 0
                self.pairs = 0
                self.byte_bits = 0
                self.first = 1
            else:
                self.mode = HUNTING
            return None

        if self.sync_shift & 0x1FF == 0:
            self.mode = HUNTING
            return ('end',)

        if self.phase != 2:
            self.phase += 1
            return None
        self.phase = 0
        if not self.have_word:
            self.have_word = 1
            return None

        # decode the word before the newest one
        shift = self.sync_shift
        pair = decode_pair((shift >> 6) & 7, (shift >> 3) & 7, shift & 7)
        if self.pairs == 3:
            value = (self.byte_bits << 2) | pair
            sync = self.first
            self.first = 0
            self.pairs = 0
            return ('byte', value, sync)
        self.byte_bits = ((self.byte_bits << 2) | pair) & 0x3F
        self.pairs += 1
        return None


def decode_stream(bits, pattern=SYNC_PATTERN):
    """Decode code bits with the read gate high; returns frames as byte lists."""
    decoder = SyncDecoder()
    frames = []
    current = None
    for bit in bits:
        event = decoder.step(bit, 1, pattern=pattern)
        if event is None:
            continue
        if event[0] == 'end':
            if current is not None:
                frames.append(current)
            current = None
        elif event[2]:
            if current is not None:
                frames.append(current)
            current = [event[1]]
        elif current is not None:
            current.append(event[1])
    if current is not None:
        frames.append(current)
    return frames
