"""Bit-exact reference model of amalthea_ulbf, from its ports in to its ports out."""

from collections import deque
from dataclasses import dataclass, field

ROWS = 4
COLUMNS = 4
RES_PER_PRB = 12
BEATS_PER_PRB = RES_PER_PRB * ROWS
MAX_LAYERS = 16
COUNT_LIMIT = 0xFFFF
SAMPLE_MIN = -(1 << 15)
SAMPLE_MAX = (1 << 15) - 1
RELEASES = ("1.0", "1.1")


# Ramp coefficients

def build_coefficients():
    cosine = [1024, 946, 724, 392]
    sine = [0, 392, 724, 946]
    for k in range(4, 16):
        cosine.append(-sine[k - 4])
        sine.append(cosine[k - 4])
    return tuple(cosine), tuple(sine)


COSINE, SINE = build_coefficients()


# Arithmetic

def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def check_width(value, bits, what):
    if not fits(value, bits):
        raise OverflowError(f"{what} {value} does not fit {bits} bits")
    return value


def ramp(element, k):
    i, q = element
    c = COSINE[k]
    s = SINE[k]
    re = (i * c + q * s + 512) >> 10
    im = (q * c - i * s + 512) >> 10
    return check_width(re, 17, "ramp I"), check_width(im, 17, "ramp Q")


def twiddle(value, t):
    a, b = value
    t %= 4
    if t == 0:
        return a, b
    if t == 1:
        return b, -a
    if t == 2:
        return -a, -b
    return -b, a


def rotation_index(m, n, offset):
    fx, fy = offset
    return (m * fx + n * fy) % 16


def pass_beams(elements, offset):
    """Returns beams[4*kx + ky] = (I, Q) of one RE for one pass."""
    rotated = [[ramp(elements[m][n], rotation_index(m, n, offset)) for n in range(COLUMNS)]
               for m in range(ROWS)]
    beams = []
    for kx in range(4):
        for ky in range(4):
            total_i = 0
            total_q = 0
            for m in range(ROWS):
                for n in range(COLUMNS):
                    a, b = twiddle(rotated[m][n], m * kx + n * ky)
                    total_i += a
                    total_q += b
            beams.append((check_width(total_i, 21, "DFT I"), check_width(total_q, 21, "DFT Q")))
    return beams


def round_shift(value, shift):
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    return (value + rounding) >> shift


def saturate(value, release="1.0"):
    # Release 1.1 stops at -32767 so that every sample can be negated
    if release not in RELEASES:
        raise ValueError(f"unknown release {release}")
    low = SAMPLE_MIN if release == "1.0" else -SAMPLE_MAX
    return max(low, min(SAMPLE_MAX, value))


def scale(value, shift, release="1.0"):
    return saturate(round_shift(value, shift), release)


# Field packing

def to_unsigned16(value):
    return value & 0xFFFF


def to_signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def pack_words(pairs):
    """Packs (I, Q) pairs into 32-bit lanes, I low and Q high, lane 0 lowest."""
    data = 0
    for lane, (i, q) in enumerate(pairs):
        check_width(i, 16, "sample I")
        check_width(q, 16, "sample Q")
        data |= (to_unsigned16(i) | to_unsigned16(q) << 16) << (32 * lane)
    return data


def unpack_words(data, count=4):
    return [(to_signed16(data >> (32 * lane)), to_signed16(data >> (32 * lane + 16)))
            for lane in range(count)]


# Descriptors

@dataclass
class Descriptor:
    layer_count: int
    two_pass: bool
    offsets: tuple
    symbol: int
    beams: tuple
    passes: tuple
    last: bool = False
    beat: int = None

    @property
    def malformed(self):
        # Two passes with every layer on one of them, and repeated beams, are legal
        if self.layer_count == 0 or self.layer_count > MAX_LAYERS:
            return True
        if not self.two_pass and any(self.passes[l] for l in range(self.layer_count)):
            return True
        return False


def decode_descriptor(data, last=False):
    beams = tuple((data >> (32 + 6 * l)) & 0xF for l in range(MAX_LAYERS))
    passes = tuple((data >> (32 + 6 * l + 4)) & 1 for l in range(MAX_LAYERS))
    return Descriptor(
        layer_count=data & 0x1F,
        two_pass=bool((data >> 5) & 1),
        offsets=(((data >> 6) & 3, (data >> 8) & 3), ((data >> 10) & 3, (data >> 12) & 3)),
        symbol=(data >> 16) & 0xF,
        beams=beams,
        passes=passes,
        last=last,
    )


def encode_descriptor(layer_count, two_pass, offsets, symbol, layers, reserved=0, spare_layers=()):
    """Builds descriptor tdata. layers holds (beam, pass) for l < L, and spare_layers
    the raw 6-bit fields of the layers after them. reserved is ORed over the
    reserved bits only."""
    (fx0, fy0), (fx1, fy1) = offsets
    data = (layer_count & 0x1F) | int(bool(two_pass)) << 5
    data |= fx0 << 6 | fy0 << 8 | fx1 << 10 | fy1 << 12
    data |= (symbol & 0xF) << 16
    for l, (beam, pass_index) in enumerate(layers):
        data |= ((beam & 0xF) | (pass_index & 1) << 4) << (32 + 6 * l)
    for l, raw in enumerate(spare_layers, start=len(layers)):
        data |= (raw & 0x3F) << (32 + 6 * l)
    return data | (reserved & RESERVED_MASK)


def reserved_mask():
    mask = 0x3 << 14 | 0xFFF << 20
    for l in range(MAX_LAYERS):
        mask |= 1 << (32 + 6 * l + 5)
    return mask


RESERVED_MASK = reserved_mask()


# Antenna PRBs

@dataclass
class Prb:
    first_beat: int
    symbol: int
    index: int
    rows: list
    last: bool
    short: bool


def prb_elements(prb, re):
    """Returns elements[m][n] = (I, Q) of one RE."""
    return [unpack_words(prb.rows[4 * re + m]) for m in range(ROWS)]


def reset_discard(beats, last_field):
    """Returns the index of the first beat after the first tlast."""
    for position, beat in enumerate(beats):
        if beat[last_field]:
            return position + 1
    return len(beats)


def split_antenna(beats, after_reset):
    """Cuts antenna beats into PRBs. Returns the PRBs and the beats left over
    after the last whole PRB."""
    prbs = []
    position = reset_discard(beats, 2) if after_reset else 0
    index_in_symbol = 0
    rows = []
    first = position
    for beat_index in range(position, len(beats)):
        data, _, last = beats[beat_index]
        if not rows:
            first = beat_index
        rows.append(data)
        if len(rows) < BEATS_PER_PRB and not last:
            continue
        prbs.append(Prb(first_beat=first, symbol=beats[first][1] & 0xF, index=index_in_symbol,
                        rows=rows, last=bool(last), short=len(rows) < BEATS_PER_PRB))
        index_in_symbol = 0 if last else index_in_symbol + 1
        rows = []
    return prbs, len(rows)


def split_descriptors(beats, after_reset):
    position = reset_discard(beats, 1) if after_reset else 0
    units = []
    for beat_index in range(position, len(beats)):
        data, last = beats[beat_index]
        descriptor = decode_descriptor(data, bool(last))
        descriptor.beat = beat_index
        units.append(descriptor)
    return units


# Transform of one paired PRB

def transform(prb, descriptor, shift, release="1.0"):
    """Returns the layer beats (tdata, tuser, tlast) of a processed PRB."""
    layer_count = descriptor.layer_count
    used_passes = (0, 1) if descriptor.two_pass else (0,)
    samples = [[None] * RES_PER_PRB for _ in range(layer_count)]
    for re in range(RES_PER_PRB):
        elements = prb_elements(prb, re)
        beams = {p: pass_beams(elements, descriptor.offsets[p]) for p in used_passes}
        for l in range(layer_count):
            i, q = beams[descriptor.passes[l]][descriptor.beams[l]]
            samples[l][re] = (scale(i, shift, release), scale(q, shift, release))

    beats = []
    for l in range(layer_count):
        for j in range(3):
            data = pack_words(samples[l][4 * j:4 * j + 4])
            user = (prb.symbol & 0xF) << 4 | l
            beats.append((data, user, l == layer_count - 1 and j == 2))
    return beats


# Pairing and resynchronization

@dataclass
class Event:
    kind: str
    prb: Prb = None
    descriptor: Descriptor = None
    first_output: int = None
    output_beats: int = 0


@dataclass
class Result:
    beats: list = field(default_factory=list)
    events: list = field(default_factory=list)
    mismatch_count: int = 0
    symbol_drop_count: int = 0
    malformed_count: int = 0
    short_prb_count: int = 0
    prb_count: int = 0
    output_prbs: int = 0
    pending_prbs: int = 0
    pending_beats: int = 0
    pending_descriptors: int = 0

    def counts(self):
        return (self.mismatch_count, self.symbol_drop_count, self.malformed_count,
                self.short_prb_count, self.prb_count)


# The status counts saturate, except prb_count, which wraps modulo 65536.

def saturating_increment(value):
    return min(value + 1, COUNT_LIMIT)


def shift_for(shift, first_beat):
    """shift is one value, or (antenna beat, shift) pairs in beat order.
    A PRB takes the last change at or before its first beat."""
    if isinstance(shift, int):
        return shift
    current = None
    for start, value in shift:
        if start <= first_beat:
            current = value
    if current is None:
        raise ValueError(f"no shift given for the PRB at beat {first_beat}")
    return current


def run(antenna, descriptors, shift, after_reset=True, release="1.0"):
    """antenna holds (tdata, tuser, tlast) beats, descriptors (tdata, tlast) beats.
    Without after_reset both streams start at a symbol start. release picks the
    saturation of the layer samples."""
    result = Result()
    prbs, result.pending_beats = split_antenna(antenna, after_reset)
    units = split_descriptors(descriptors, after_reset)

    # Short PRBs are counted at the antenna port, whatever their pairing
    for prb in prbs:
        if prb.short:
            result.short_prb_count = saturating_increment(result.short_prb_count)

    antenna_queue = deque(prbs)
    descriptor_queue = deque(units)
    antenna_discarding = False
    descriptor_discarding = False
    antenna_at_start = True
    descriptor_at_start = True

    # Rules act only on a present pair, so a lone stream waits
    while antenna_queue and descriptor_queue:
        prb = antenna_queue[0]
        descriptor = descriptor_queue[0]

        # Rule 1
        if antenna_discarding or descriptor_discarding:
            if antenna_discarding:
                antenna_queue.popleft()
                result.events.append(Event("antenna_discarded", prb=prb))
                antenna_discarding = not prb.last
                antenna_at_start = prb.last
            if descriptor_discarding:
                descriptor_queue.popleft()
                result.events.append(Event("descriptor_discarded", descriptor=descriptor))
                descriptor_discarding = not descriptor.last
                descriptor_at_start = descriptor.last
            continue

        # Rule 2. The older head belongs to the dropped symbol, so rule 1 takes it next.
        if antenna_at_start and descriptor_at_start and prb.symbol != descriptor.symbol:
            if 1 <= (descriptor.symbol - prb.symbol) % 16 <= 8:
                antenna_discarding = True
            else:
                descriptor_discarding = True
            result.symbol_drop_count = saturating_increment(result.symbol_drop_count)
            continue

        antenna_queue.popleft()
        descriptor_queue.popleft()
        antenna_at_start = prb.last
        descriptor_at_start = descriptor.last

        # Rule 3
        if prb.symbol != descriptor.symbol or prb.last != descriptor.last:
            result.mismatch_count = saturating_increment(result.mismatch_count)
            antenna_discarding = not prb.last
            descriptor_discarding = not descriptor.last
            result.events.append(Event("mismatch", prb=prb, descriptor=descriptor))
            continue

        # Rule 4. A malformed descriptor is counted only here, so one that is
        # discarded or meets a mismatch is not, and a short PRB with a
        # malformed descriptor counts in both.
        if descriptor.malformed:
            result.malformed_count = saturating_increment(result.malformed_count)
        if prb.short or descriptor.malformed:
            result.events.append(Event("no_output", prb=prb, descriptor=descriptor))
            continue
        beats = transform(prb, descriptor, shift_for(shift, prb.first_beat), release)
        result.events.append(Event("output", prb=prb, descriptor=descriptor,
                                   first_output=len(result.beats), output_beats=len(beats)))
        result.beats.extend(beats)
        result.prb_count = (result.prb_count + 1) & 0xFFFF
        result.output_prbs += 1

    result.pending_prbs = len(antenna_queue)
    result.pending_descriptors = len(descriptor_queue)
    return result
