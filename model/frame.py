"""PHY frame model: PSBd, superframe counter structure, scrambler, frame
builder, word splitting at a bit offset and a parser for tests."""

import rs

PSYNC = 0xC5E51840FD59BB49
COUNTER_BITS = 51
COUNTER_MASK = (1 << COUNTER_BITS) - 1
CHECK_BITS = 12
# g(x) = x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1
CHECK_POLY = 0x1539
PON_ID = 0x5A5A5A5A5A5A5

PSBD_BYTES = 24
FULL_CODEWORDS = 1567
CODEWORDS = FULL_CODEWORDS + 1
PAYLOAD_BYTES = FULL_CODEWORDS * rs.FULL_LENGTH + rs.SHORT_LENGTH
FRAME_BYTES = PSBD_BYTES + PAYLOAD_BYTES
FRAME_WORDS = FRAME_BYTES // 4
WORD_BITS = 32


def codeword_length(c):
    return rs.SHORT_LENGTH if c == FULL_CODEWORDS else rs.FULL_LENGTH


# Superframe counter structure

def _check_remainder(value):
    # value holds bits 63 to 1 of the structure, bit 62 of value is x^62
    for bit in range(62, CHECK_BITS - 1, -1):
        if value >> bit & 1:
            value ^= CHECK_POLY << (bit - CHECK_BITS)
    return value


def counter_structure(count):
    """64-bit structure: count in bits 63 to 13, check bits 12 to 1, parity bit 0."""
    shifted = (count & COUNTER_MASK) << CHECK_BITS
    upper = shifted | _check_remainder(shifted)
    return upper << 1 | bin(upper).count("1") & 1


def structure_ok(structure):
    return _check_remainder(structure >> 1) == 0 and bin(structure).count("1") % 2 == 0


def structure_count(structure):
    return structure >> (CHECK_BITS + 1)


class CounterCheck:
    """sfc_mismatch pulses in PRESYNC and SYNC. The local counter is loaded at
    the lock and steps at every frame start. A frame whose structure passes
    its check pulses when its counter differs from the local one and the
    checked frame before it matched, or when it is the first checked frame
    since the lock. A frame that fails its check leaves the run as it stands."""

    def __init__(self):
        self.local = None
        self.differed = False

    def lock(self, structure):
        self.local = structure_count(structure)
        self.differed = False

    def frame(self, structure):
        """One frame start at which delineation stays. Returns the pulse, 0 or 1."""
        self.local = (self.local + 1) & COUNTER_MASK
        if not structure_ok(structure):
            return 0
        differs = structure_count(structure) != self.local
        pulse = differs and not self.differed
        self.differed = differs
        return int(pulse)

    def hunt(self):
        """A return to HUNT or a core reset forgets the last checked frame."""
        self.local = None
        self.differed = False


# Scrambler x^58 + x^39 + 1

def scrambler_preset(count):
    """P = {sfc[50:0], 7'b1111111}; s(n) = P[57 - n] for n < 58."""
    return (count & COUNTER_MASK) << 7 | 0x7F


def scrambler_sequence(count, length):
    """s(0) to s(length - 1) as an integer, s(0) in the most significant bit."""
    # s(n) = s(n-58) ^ s(n-19) gives 19 new bits at a time from the last 58,
    # newest bit in bit 0 of state
    state = scrambler_preset(count)
    chunks = [format(state, "058b")]
    produced = 58
    while produced < length:
        block = ((state >> 39) ^ state) & 0x7FFFF
        state = ((state << 19) | block) & ((1 << 58) - 1)
        chunks.append(format(block, "019b"))
        produced += 19
    return int("".join(chunks)[:length], 2)


def scrambler_bits(count, length):
    """Bit-by-bit reference for scrambler_sequence, as a list."""
    preset = scrambler_preset(count)
    bits = [preset >> (57 - n) & 1 for n in range(min(58, length))]
    for n in range(58, length):
        bits.append(bits[n - 58] ^ bits[n - 19])
    return bits


def scramble(payload, count):
    """XOR the payload bytes with s(0) onward; the same call descrambles."""
    length = 8 * len(payload)
    value = int.from_bytes(bytes(payload), "big") ^ scrambler_sequence(count, length)
    return value.to_bytes(len(payload), "big")


# Frame builder and parser

def build_frame(count, data, pon_id=PON_ID):
    """Frame bytes for superframe count `count`; data[c] holds codeword c's
    data bytes (216, or 128 for the last one)."""
    if len(data) != CODEWORDS:
        raise ValueError(f"{len(data)} codewords, a frame holds {CODEWORDS}")
    payload = bytearray()
    for c, block in enumerate(data):
        payload += bytes(rs.encode(block, codeword_length(c)))
    psbd = (PSYNC.to_bytes(8, "big") + counter_structure(count).to_bytes(8, "big")
            + counter_structure(pon_id).to_bytes(8, "big"))
    return psbd + scramble(payload, count)


def split_words(stream, offset, before=0, fill=0):
    """Cut a byte stream into 32-bit words, its first bit at bit 31 - offset of
    the first word. `before` gives the `offset` bits ahead of it, `fill` pads the
    last word."""
    if not 0 <= offset < WORD_BITS:
        raise ValueError(f"offset {offset} outside 0 to 31")
    bits = 8 * len(stream)
    words = -(-(offset + bits) // WORD_BITS)
    pad = WORD_BITS * words - offset - bits
    value = (before & ((1 << offset) - 1)) << bits | int.from_bytes(bytes(stream), "big")
    value = value << pad | (fill & ((1 << pad) - 1))
    raw = value.to_bytes(4 * words, "big")
    return [int.from_bytes(raw[4 * w:4 * w + 4], "big") for w in range(words)]


def raw_mark(marks, q):
    # byte b of a word has its mark in bits 2b + 1 and 2b
    return marks[q // 4] >> (2 * (q % 4)) & 3


def parse_frame(words, offset, marks=None):
    """Delineate a frame at a known offset, check the PSBd and descramble.

    Returns a dict with psync_errors, counter, counter_ok, pon_id_structure,
    codewords (descrambled byte lists) and, when per-word marks are given,
    codeword_marks (an aligned byte takes the lower mark of the raw bytes it
    spans).
    """
    total = WORD_BITS * len(words)
    if offset + 8 * FRAME_BYTES > total:
        raise ValueError("too few words for a frame at this offset")
    value = int.from_bytes(b"".join(word.to_bytes(4, "big") for word in words), "big")
    frame = (value >> (total - offset - 8 * FRAME_BYTES)) & ((1 << (8 * FRAME_BYTES)) - 1)
    frame = frame.to_bytes(FRAME_BYTES, "big")

    psync = int.from_bytes(frame[0:8], "big")
    structure = int.from_bytes(frame[8:16], "big")
    count = structure_count(structure)
    payload = scramble(frame[PSBD_BYTES:], count)

    aligned_marks = None
    if marks is not None:
        aligned_marks = []
        for m in range(FRAME_BYTES):
            q = (offset + 8 * m) // 8
            mark = raw_mark(marks, q)
            if offset % 8:
                mark = min(mark, raw_mark(marks, q + 1))
            aligned_marks.append(mark)

    codewords = []
    codeword_marks = []
    start = 0
    for c in range(CODEWORDS):
        n = codeword_length(c)
        codewords.append(list(payload[start:start + n]))
        if aligned_marks is not None:
            codeword_marks.append(aligned_marks[PSBD_BYTES + start:PSBD_BYTES + start + n])
        start += n

    result = {
        "psync_errors": bin(psync ^ PSYNC).count("1"),
        "counter": count,
        "counter_ok": structure_ok(structure),
        "pon_id_structure": int.from_bytes(frame[16:24], "big"),
        "codewords": codewords,
    }
    if aligned_marks is not None:
        result["codeword_marks"] = codeword_marks
    return result
