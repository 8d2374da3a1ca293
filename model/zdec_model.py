"""Bit-exact reference model of the Kalispell-ZDEC decompression engine.

The block decoder follows the ZFP library's fixed-accuracy decoder for
three-dimensional doubles (ZFP 1.0), with the block length from the chunk
index as the bit budget. The engine model adds the chunk parser, the checks,
the end-of-chunk rules, the round-robin lane assignment and the counters of
the interface document (Kalispell-ZDEC interface).

Doubles are handled as 64-bit IEEE patterns held in Python ints. Pure Python,
no third-party module.
"""

import math
from collections import namedtuple

LANES = 8
MAGIC = 0x5A46
MAX_BLOCKS = 64
MAX_BLOCK_BITS = 8064
MAX_PAYLOAD_BITS = MAX_BLOCKS * MAX_BLOCK_BITS
MINEXP_RESET = -1074
STATUS_CORE_READY = 1
STATUS_STOPPED = 4
BEAT_BITS = 512
INDEX_ENTRIES = 16

MASK64 = (1 << 64) - 1
NBMASK = 0xAAAAAAAAAAAAAAAA
EBITS = 11
EBIAS = 1023
POSITIVE_INFINITY = 0x7FF0000000000000
SIGN_BIT = 1 << 63

COUNTER_NAMES = (
    "CHUNKS",
    "BLOCKS_IN",
    "BLOCKS_OUT",
    "HEADER_ERRORS",
    "TRUNCATED",
    "OVERLONG",
    "DECODE_ERRORS",
    "BEATS_DISCARDED",
)


def _place(x, y, z):
    return x + 4 * y + 16 * z


# ZFP's perm_3: sequency position -> spatial place x + 4y + 16z
PERM_3 = (
    _place(0, 0, 0),
    _place(1, 0, 0), _place(0, 1, 0), _place(0, 0, 1),
    _place(0, 1, 1), _place(1, 0, 1), _place(1, 1, 0),
    _place(2, 0, 0), _place(0, 2, 0), _place(0, 0, 2),
    _place(1, 1, 1),
    _place(2, 1, 0), _place(2, 0, 1), _place(0, 2, 1),
    _place(1, 2, 0), _place(1, 0, 2), _place(0, 1, 2),
    _place(3, 0, 0), _place(0, 3, 0), _place(0, 0, 3),
    _place(2, 1, 1), _place(1, 2, 1), _place(1, 1, 2),
    _place(0, 2, 2), _place(2, 0, 2), _place(2, 2, 0),
    _place(3, 1, 0), _place(3, 0, 1), _place(0, 3, 1),
    _place(1, 3, 0), _place(1, 0, 3), _place(0, 1, 3),
    _place(1, 2, 2), _place(2, 1, 2), _place(2, 2, 1),
    _place(3, 1, 1), _place(1, 3, 1), _place(1, 1, 3),
    _place(3, 2, 0), _place(3, 0, 2), _place(0, 3, 2),
    _place(2, 3, 0), _place(2, 0, 3), _place(0, 2, 3),
    _place(2, 2, 2),
    _place(3, 2, 1), _place(3, 1, 2), _place(1, 3, 2),
    _place(2, 3, 1), _place(2, 1, 3), _place(1, 2, 3),
    _place(0, 3, 3), _place(3, 0, 3), _place(3, 3, 0),
    _place(3, 2, 2), _place(2, 3, 2), _place(2, 2, 3),
    _place(1, 3, 3), _place(3, 1, 3), _place(3, 3, 1),
    _place(2, 3, 3), _place(3, 2, 3), _place(3, 3, 2),
    _place(3, 3, 3),
)


def s64(value):
    """Wrap an integer to a signed 64-bit value."""
    return ((value + SIGN_BIT) & MASK64) - SIGN_BIT


def sign_extend(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def uint2int(u):
    """Negabinary to two's complement, as a signed 64-bit value."""
    return s64((u ^ NBMASK) - NBMASK)


def int2uint(i):
    """Two's complement to negabinary."""
    return ((i + NBMASK) & MASK64) ^ NBMASK


def precision(emax, minexp):
    return min(64, max(0, emax - minexp + 8))


class BitReader:
    """Reads bits from an int, the first bit in bit 0; bits past the end read 0."""

    def __init__(self, value, position=0):
        self.value = value
        self.position = position

    def read(self, count):
        bits = (self.value >> self.position) & ((1 << count) - 1)
        self.position += count
        return bits


class BitWriter:
    def __init__(self):
        self.value = 0
        self.position = 0

    def write(self, bits, count):
        self.value |= (bits & ((1 << count) - 1)) << self.position
        self.position += count


# transform

def inv_lift(p, start, stride):
    """ZFP's inverse lifting step on four values, wrapping at 64 bits."""
    x = p[start]
    y = p[start + stride]
    z = p[start + 2 * stride]
    w = p[start + 3 * stride]

    y = s64(y + (w >> 1))
    w = s64(w - (y >> 1))
    y = s64(y + w)
    w = s64(w << 1)
    w = s64(w - y)
    z = s64(z + x)
    x = s64(x << 1)
    x = s64(x - z)
    y = s64(y + z)
    z = s64(z << 1)
    z = s64(z - y)
    w = s64(w + x)
    x = s64(x << 1)
    x = s64(x - w)

    p[start] = x
    p[start + stride] = y
    p[start + 2 * stride] = z
    p[start + 3 * stride] = w


def fwd_lift(p, start, stride):
    x = p[start]
    y = p[start + stride]
    z = p[start + 2 * stride]
    w = p[start + 3 * stride]

    x = s64(x + w)
    x >>= 1
    w = s64(w - x)
    z = s64(z + y)
    z >>= 1
    y = s64(y - z)
    x = s64(x + z)
    x >>= 1
    z = s64(z - x)
    w = s64(w + y)
    w >>= 1
    y = s64(y - w)
    w = s64(w + (y >> 1))
    y = s64(y - (w >> 1))

    p[start] = x
    p[start + stride] = y
    p[start + 2 * stride] = z
    p[start + 3 * stride] = w


def inv_xform(p):
    """Inverse decorrelating transform in place: along z, then y, then x."""
    for y in range(4):
        for x in range(4):
            inv_lift(p, x + 4 * y, 16)
    for x in range(4):
        for z in range(4):
            inv_lift(p, 16 * z + x, 4)
    for z in range(4):
        for y in range(4):
            inv_lift(p, 4 * y + 16 * z, 1)


def fwd_xform(p):
    for z in range(4):
        for y in range(4):
            fwd_lift(p, 4 * y + 16 * z, 1)
    for x in range(4):
        for z in range(4):
            fwd_lift(p, 16 * z + x, 4)
    for y in range(4):
        for x in range(4):
            fwd_lift(p, x + 4 * y, 16)


def inv_order(coefficients):
    """Sequency-ordered negabinary coefficients -> spatial signed ints."""
    ints = [0] * 64
    for position, u in enumerate(coefficients):
        ints[PERM_3[position]] = uint2int(u)
    return ints


def fwd_order(ints):
    return [int2uint(ints[PERM_3[position]]) for position in range(64)]


# restore

def _shift_right_rounded(value, shift, rounding):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    if rounding == "toward_zero":
        return quotient
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def restore(i, emax, rounding="nearest"):
    """ZFP's inv_cast for one value: double(i) * 2^(emax - 62) as a bit pattern.

    The int is rounded to 53 bits first. The product is then exact unless it
    overflows, because a scale that is not zero is a multiple of 2^-1074. The
    second rounding is still written out as IEEE defines it. rounding selects
    the first step only and exists to show that the cross-check catches a
    wrong mode.
    """
    if i == 0:
        return 0
    sign = SIGN_BIT if i < 0 else 0
    scale_exponent = emax - 62
    if scale_exponent < -1074:
        return sign

    magnitude = -i if i < 0 else i
    shift = max(0, magnitude.bit_length() - 53)
    mantissa = _shift_right_rounded(magnitude, shift, rounding)
    exponent = shift + scale_exponent
    if mantissa >> 53:
        mantissa >>= 1
        exponent += 1

    top_exponent = mantissa.bit_length() - 1 + exponent
    if top_exponent > 1023:
        return sign | POSITIVE_INFINITY
    if top_exponent >= -1022:
        fraction = (mantissa << (52 - (mantissa.bit_length() - 1))) & ((1 << 52) - 1)
        return sign | ((top_exponent + 1023) << 52) | fraction
    subnormal = _shift_right_rounded(mantissa, -(exponent + 1074), "nearest")
    return sign | subnormal


# block decoder

DecodedBlock = namedtuple(
    "DecodedBlock",
    "values error used emax kmin coefficients ints stop",
)
DecodedBlock.__doc__ = """Result of decode_block.

values: 64 doubles as bit patterns, value x + 4y + 16z. coefficients: the 64
negabinary coefficients in sequency order as decoded (planes below kmin and
planes never reached are zero). ints: spatial ints after the inverse
transform. stop: why decoding ended ('zero', 'exponent', 'done', 'verbatim',
'group', 'run', 'plane').
"""


def decode_planes(reader, budget, kmin):
    """ZFP's decode_few_ints with its bit budget.

    Returns (coefficients, bits used, stop) where stop is 'done' when plane
    kmin was finished, else where the budget ran out: in the verbatim bits,
    at a group test, in the zero run after a group test, or between planes.
    Note that when the budget runs out inside a zero run, the library still
    marks the coefficient at the end of the run as significant.
    """
    coefficients = [0] * 64
    bits = budget
    n = 0
    k = 64
    stop = "done"
    while k > kmin:
        if not bits:
            stop = "plane"
            break
        k -= 1
        start_n = n
        m = min(n, bits)
        bits -= m
        x = reader.read(m)
        if m < start_n:
            stop = "verbatim"

        in_run = False
        plane_end = n >= 64
        while n < 64 and bits:
            bits -= 1
            if not reader.read(1):
                plane_end = True
                break
            in_run = False
            while n < 63 and bits:
                bits -= 1
                if reader.read(1):
                    break
                n += 1
            else:
                in_run = n < 63
            x += 1 << n
            n += 1
            plane_end = n >= 64

        if stop == "done" and not plane_end:
            stop = "run" if in_run else "group"

        plane = 1 << k
        position = 0
        while x:
            if x & 1:
                coefficients[position] += plane
            x >>= 1
            position += 1

        if stop != "done":
            break

    return coefficients, budget - bits, stop


def decode_block(bits, length, minexp, truncated=False, rounding="nearest"):
    """Decode one block of `length` bits (the first in bit 0 of `bits`)."""
    reader = BitReader(bits & ((1 << length) - 1))
    zeros = [0] * 64

    if not reader.read(1):
        return DecodedBlock(zeros, truncated or length != 1, 1, None, None,
                            None, None, "zero")
    if length < 1 + EBITS:
        return DecodedBlock(zeros, True, length, None, None, None, None,
                            "exponent")

    emax = reader.read(EBITS) - EBIAS
    kmin = 64 - precision(emax, minexp)
    budget = length - 1 - EBITS
    coefficients, used, stop = decode_planes(reader, budget, kmin)

    ints = inv_order(coefficients)
    inv_xform(ints)
    values = [restore(i, emax, rounding) for i in ints]
    error = truncated or stop != "done" or used != budget
    return DecodedBlock(values, error, 1 + EBITS + used, emax, kmin,
                        coefficients, ints, stop)


def block_length(stream, offset, minexp):
    """Length in bits of the block that starts at `offset` in a ZFP stream.

    The stream is an int with the first bit in bit 0. The block is decoded
    with an unlimited budget, as the library's fixed-accuracy mode does.
    """
    window = (stream >> offset) & ((1 << (2 * MAX_BLOCK_BITS)) - 1)
    reader = BitReader(window)
    if not reader.read(1):
        return 1
    emax = reader.read(EBITS) - EBIAS
    kmin = 64 - precision(emax, minexp)
    _, used, _ = decode_planes(reader, 1 << 30, kmin)
    return 1 + EBITS + used


# block encoder

def _exponent(x):
    if x > 0:
        return max(math.frexp(x)[1], 1 - EBIAS)
    return -EBIAS


def _to_int64(value):
    """C's (int64)value as x86-64 gives it: out of range and NaN give INT64_MIN."""
    if value != value or abs(value) >= 2.0 ** 63:
        return -SIGN_BIT
    return int(value)


def encode_planes(writer, coefficients, kmin, budget=None):
    """ZFP's encode_few_ints; returns the bits written."""
    bits = budget if budget is not None else 1 << 30
    start = bits
    n = 0
    for k in range(63, kmin - 1, -1):
        if not bits:
            break
        x = 0
        for position in range(64):
            x |= ((coefficients[position] >> k) & 1) << position

        m = min(n, bits)
        bits -= m
        writer.write(x, m)
        x >>= m

        while n < 64 and bits:
            bits -= 1
            flag = 1 if x else 0
            writer.write(flag, 1)
            if not flag:
                break
            while n < 63 and bits:
                bits -= 1
                bit = x & 1
                writer.write(bit, 1)
                if bit:
                    break
                x >>= 1
                n += 1
            x >>= 1
            n += 1
    return start - bits


def encode_coefficients(emax, coefficients, minexp, maxbits=None):
    """Write a nonzero block from its sequency-ordered negabinary coefficients.

    The exponent field is emax + 1023 and must fit in 11 bits. With maxbits
    the planes stop when the block reaches maxbits, and a shorter block is
    padded with zero bits to maxbits, as the library's fixed-rate mode does.
    Returns (bits, length).
    """
    assert 0 <= emax + EBIAS < 1 << EBITS
    writer = BitWriter()
    writer.write(2 * (emax + EBIAS) + 1, 1 + EBITS)
    budget = None if maxbits is None else maxbits - 1 - EBITS
    encode_planes(writer, coefficients, 64 - precision(emax, minexp), budget)
    if maxbits is not None:
        writer.position = maxbits
    return writer.value, writer.position


def encode_ints(emax, ints, minexp, maxbits=None):
    """Encode spatial signed ints as a block of exponent emax."""
    transformed = [s64(i) for i in ints]
    fwd_xform(transformed)
    return encode_coefficients(emax, fwd_order(transformed), minexp, maxbits)


def encode_block(values, minexp, maxbits=None):
    """ZFP's encode_block for 64 doubles (value x + 4y + 16z).

    Fixed-accuracy mode by default. With maxbits every block takes exactly
    maxbits bits, as in fixed-rate mode (where minexp is -1074). Returns
    (bits, length). Values of at most about 2^-962 make the library's scale
    factor infinite, and the conversion to int64 then gives INT64_MIN on
    x86-64. This is reproduced so that such blocks match the library.
    """
    largest = 0.0
    for value in values:
        magnitude = abs(value)
        if largest < magnitude:
            largest = magnitude
    emax = _exponent(largest)
    if not precision(emax, minexp) or emax + EBIAS == 0:
        return 0, 1 if maxbits is None else maxbits

    exponent = 62 - emax
    scale = math.inf if exponent > 1023 else math.ldexp(1.0, exponent)
    ints = [_to_int64(scale * value) for value in values]
    return encode_ints(emax, ints, minexp, maxbits)


def minexp_for_tolerance(tolerance):
    """The library's minexp for a fixed-accuracy tolerance."""
    if tolerance > 0:
        return math.frexp(tolerance)[1] - 1
    return MINEXP_RESET


# chunk format

def header_beat(count, first_index, payload_bits, magic=MAGIC, reserved=0):
    """Header beat; `reserved` is OR-ed in as a raw bit pattern."""
    return (magic
            | (count & 0x7F) << 16
            | (first_index & 0xFFFFFFFF) << 32
            | (payload_bits & 0xFFFFFFFF) << 64
            | reserved)


def index_beats(offsets, filler=None):
    """Index beats for a list of offsets; filler(slot) fills unused entries."""
    beats = []
    for first in range(0, max(len(offsets), 1), INDEX_ENTRIES):
        beat = 0
        for slot in range(INDEX_ENTRIES):
            position = first + slot
            if position < len(offsets):
                entry = offsets[position]
            elif filler is not None:
                entry = filler(slot)
            else:
                entry = 0
            beat |= (entry & 0xFFFFFFFF) << (32 * slot)
        beats.append(beat)
    return beats


def payload_beats(payload, payload_bits, filler=None):
    """Payload beats; filler(bits) gives the junk past the payload length."""
    count = -(-payload_bits // BEAT_BITS)
    beats = []
    for number in range(count):
        beat = (payload >> (BEAT_BITS * number)) & ((1 << BEAT_BITS) - 1)
        beats.append(beat)
    unused = count * BEAT_BITS - payload_bits
    if unused and filler is not None:
        beats[-1] |= (filler(unused) & ((1 << unused) - 1)) << (BEAT_BITS - unused)
    return beats


def pack_blocks(blocks):
    """Concatenate (bits, length) blocks; returns (payload, offsets, total)."""
    payload = 0
    offsets = []
    position = 0
    for bits, length in blocks:
        offsets.append(position)
        payload |= (bits & ((1 << length) - 1)) << position
        position += length
    return payload, offsets, position


def chunk_beats(blocks, first_index, filler=None):
    """A well-formed chunk as (tdata, tlast, tuser) beats."""
    payload, offsets, total = pack_blocks(blocks)
    beats = [(header_beat(len(blocks), first_index, total), 0, 1)]
    beats += [(beat, 0, 0) for beat in index_beats(offsets, filler)]
    beats += [(beat, 0, 0) for beat in payload_beats(payload, total, filler)]
    tdata, _, tuser = beats[-1]
    beats[-1] = (tdata, 1, tuser)
    return beats


# engine

OutputBlock = namedtuple("OutputBlock", "index lane error values")
Dispatch = namedtuple("Dispatch", "index lane minexp bits length truncated decoded")


def link_words(index, bits, length, minexp, truncated):
    """The words of one block on a lane link: header, payload, trailer."""
    header = (index & 0xFFFFFFFF) | length << 32 | (minexp & 0xFFF) << 45
    payload = [(bits >> (64 * number)) & MASK64
               for number in range(-(-length // 64))]
    return [header] + payload + [int(truncated)]


class _Chunk:
    def __init__(self, count, first_index, payload_bits, minexp):
        self.count = count
        self.first_index = first_index
        self.payload_bits = payload_bits
        self.minexp = minexp
        self.offsets = []
        self.index_needed = -(-count // INDEX_ENTRIES)
        self.index_received = 0
        self.payload_needed = -(-payload_bits // BEAT_BITS)
        self.payload = []


class Engine:
    """The whole engine: feed beats and register writes in order.

    revision "zdec_meco" adds CONTROL.STOP at chunk boundaries and
    STATUS.STOPPED. Beats are then offered with offer(): one offered while
    STOP holds the input waits in `waiting`, in order, until STOP is cleared.
    The base revision takes every beat, as before, and reads STATUS bit 2 as 0.

    Decisions the interface document leaves to the reader:
    - BEATS_DISCARDED counts the beats after the one on which a header error
      becomes known: after the header beat for a header field error, after
      the last index beat for an index error.
    - CHUNKS counts a chunk once its whole index has passed the checks, so a
      chunk truncated on its header or index beats is counted in TRUNCATED
      only.
    - A truncated chunk that received no payload beat outputs no block.
    - STOP holds the input only after a beat with tlast, or before the first
      beat since the core reset, as the condition for STOPPED reads. Beats
      without tlast after a header error or outside a chunk keep it open.
    """

    def __init__(self, lanes=LANES, rounding="nearest", revision="zdec"):
        self.lanes = lanes
        self.rounding = rounding
        self.revision = revision
        self.minexp = MINEXP_RESET
        self.stop = False
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.blocks = []
        self.dispatches = []
        self.waiting = []
        self.state = "header"
        self.chunk = None
        self.closed = True

    def write_minexp(self, value):
        self.minexp = sign_extend(value, 12)

    def write_control(self, value):
        self.stop = bool(value & 1)
        self._take_waiting()

    def stopped(self):
        return self.revision == "zdec_meco" and self.stop and self.closed

    def status(self):
        return STATUS_CORE_READY | (STATUS_STOPPED if self.stopped() else 0)

    def core_reset(self):
        """Counters cleared and the parser between chunks; settings kept,
        since the core fetches them again."""
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.state = "header"
        self.chunk = None
        self.closed = True

    def apb_reset(self):
        self.minexp = MINEXP_RESET
        self.stop = False
        self._take_waiting()

    def offer(self, tdata, tlast, tuser):
        self.waiting.append((tdata, tlast, tuser))
        self._take_waiting()

    def _take_waiting(self):
        while self.waiting and not self.stopped():
            self.beat(*self.waiting.pop(0))

    def counter_values(self):
        return [self.counters[name] & 0xFFFFFFFF for name in COUNTER_NAMES]

    def beat(self, tdata, tlast, tuser):
        self.closed = bool(tlast)
        if tuser:
            if self.state == "chunk":
                self._end_truncated()
            self._start(tdata, tlast)
            return

        if self.state != "chunk":
            self.counters["BEATS_DISCARDED"] += 1
            if tlast and self.state == "discard":
                self.state = "header"
            return

        chunk = self.chunk
        if chunk.index_received < chunk.index_needed:
            self._index(chunk, tdata, tlast)
            return

        chunk.payload.append(tdata)
        if len(chunk.payload) == chunk.payload_needed:
            self._dispatch(chunk, truncated=False)
            if tlast:
                self.state = "header"
            else:
                self.counters["OVERLONG"] += 1
                self.state = "discard"
        elif tlast:
            self._end_truncated()
            self.state = "header"

    def _start(self, tdata, tlast):
        count = (tdata >> 16) & 0x7F
        payload_bits = (tdata >> 64) & 0xFFFFFFFF
        reserved = (tdata >> 23) & 0x1FF or tdata >> 96
        good = ((tdata & 0xFFFF) == MAGIC
                and not reserved
                and 1 <= count <= MAX_BLOCKS
                and 1 <= payload_bits <= MAX_PAYLOAD_BITS)
        if not good:
            self.counters["HEADER_ERRORS"] += 1
            self.state = "header" if tlast else "discard"
            return

        first_index = (tdata >> 32) & 0xFFFFFFFF
        self.chunk = _Chunk(count, first_index, payload_bits, self.minexp)
        self.state = "chunk"
        if tlast:
            self._end_truncated()
            self.state = "header"

    def _index(self, chunk, tdata, tlast):
        for slot in range(INDEX_ENTRIES):
            if len(chunk.offsets) < chunk.count:
                chunk.offsets.append((tdata >> (32 * slot)) & 0xFFFFFFFF)
        chunk.index_received += 1
        if chunk.index_received < chunk.index_needed:
            if tlast:
                self._end_truncated()
                self.state = "header"
            return

        if not self._index_good(chunk):
            self.counters["HEADER_ERRORS"] += 1
            self.state = "header" if tlast else "discard"
            return
        self.counters["CHUNKS"] += 1
        if tlast:
            self._end_truncated()
            self.state = "header"

    @staticmethod
    def _index_good(chunk):
        offsets = chunk.offsets
        if offsets[0] != 0:
            return False
        ends = offsets[1:] + [chunk.payload_bits]
        for start, end in zip(offsets, ends):
            if end <= start or end - start > MAX_BLOCK_BITS:
                return False
        return True

    def _end_truncated(self):
        chunk = self.chunk
        self.counters["TRUNCATED"] += 1
        if chunk.index_received == chunk.index_needed and chunk.payload:
            self._dispatch(chunk, truncated=True)

    def _dispatch(self, chunk, truncated):
        payload = 0
        for number, beat in enumerate(chunk.payload):
            payload |= beat << (BEAT_BITS * number)
        received = BEAT_BITS * len(chunk.payload)
        ends = chunk.offsets[1:] + [chunk.payload_bits]

        for number, (start, end) in enumerate(zip(chunk.offsets, ends)):
            cut = truncated and end > received
            stop = received if cut else end
            bits = (payload >> start) & ((1 << (stop - start)) - 1)
            decoded = decode_block(bits, end - start, chunk.minexp, cut,
                                   self.rounding)
            index = (chunk.first_index + number) & 0xFFFFFFFF
            lane = self.counters["BLOCKS_IN"] % self.lanes
            self.counters["BLOCKS_IN"] += 1
            self.counters["BLOCKS_OUT"] += 1
            if decoded.error:
                self.counters["DECODE_ERRORS"] += 1
            self.blocks.append(OutputBlock(index, lane, decoded.error,
                                           decoded.values))
            self.dispatches.append(Dispatch(index, lane, chunk.minexp, bits,
                                            end - start, cut, decoded))
            if cut:
                break


def feed(items, lanes=LANES, rounding="nearest", revision="zdec"):
    """An engine that has taken a list of items.

    Items are ('beat', tdata, tlast, tuser), ('minexp', value), ('drain',),
    and ('control', value), ('core_reset',) and ('apb_reset',). A beat is
    offered, so that on zdec_meco it may wait for STOP to clear.
    """
    engine = Engine(lanes, rounding, revision)
    for item in items:
        if item[0] == "beat":
            engine.offer(item[1], item[2], item[3])
        elif item[0] == "minexp":
            engine.write_minexp(item[1])
        elif item[0] == "control":
            engine.write_control(item[1])
        elif item[0] == "core_reset":
            engine.core_reset()
        elif item[0] == "apb_reset":
            engine.apb_reset()
    return engine


def run(items, lanes=LANES, rounding="nearest", revision="zdec"):
    """Output blocks in dispatch order and counter values in register order."""
    engine = feed(items, lanes, rounding, revision)
    return engine.blocks, engine.counter_values()
