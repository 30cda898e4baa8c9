# ----------------------------------------------------------------------------
# stream.py : primitive-list record encoder and placement
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

from gardiner_pa_model import (
    BEAT_BITS, KIND_BLOCK, KIND_END, KIND_LIST, KIND_PRIM, KIND_STRIP,
    RULE_FIXED, RULE_RELEASE, Rebuilder, Record, record_length, rule_sensitive)

WIDTH_CODES = {4: 0, 8: 1, 16: 2}


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

@dataclass
class End:
    reserved: int = 0
    ignored: int = 0


@dataclass
class List:
    triangles: list
    width: int = None
    reserved: int = 0


@dataclass
class Strip:
    mask: int
    deltas: list
    width: int = None
    reserved: int = 0


@dataclass
class Block:
    index: int
    reserved: int = 0
    ignored: int = 0


@dataclass
class Prim:
    value: int
    reserved: int = 0
    ignored: int = 0


@dataclass
class Raw:
    value: int
    length: int


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

def narrowest_width(deltas):
    for width in (4, 8, 16):
        limit = 1 << (width - 1)
        if all(-limit <= delta < limit for delta in deltas):
            return width
    raise ValueError(f"delta out of 16-bit range: {deltas}")


def header(kind, width_code=0, count_field=0, reserved=0):
    return kind | (width_code << 4) | (count_field << 6) | (reserved << 10)


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, width):
        self.value |= (value & ((1 << width) - 1)) << self.length
        self.length += width


def list_deltas(record):
    return [delta for triangle in record.triangles for delta in triangle[1:]]


def record_width(record):
    deltas = list_deltas(record) if isinstance(record, List) else record.deltas
    if record.width is None:
        return narrowest_width(deltas)
    assert narrowest_width(deltas) <= record.width, f"delta does not fit {record.width} bits"
    return record.width


def encode(record):
    if isinstance(record, Raw):
        return record.value, record.length

    writer = BitWriter()
    if isinstance(record, End):
        writer.put(header(KIND_END, 0, 0, record.reserved) | (record.ignored << 4), 16)

    elif isinstance(record, List):
        count = len(record.triangles)
        assert 1 <= count <= 4
        width = record_width(record)
        writer.put(header(KIND_LIST, WIDTH_CODES[width], count - 1, record.reserved), 16)
        for step, *deltas in record.triangles:
            assert 0 <= step <= 15 and len(deltas) == 3
            writer.put(step, 4)
            for delta in deltas:
                writer.put(delta, width)

    elif isinstance(record, Strip):
        count = len(record.deltas) - 2
        assert 1 <= count <= 16 and 0 <= record.mask < (1 << 16)
        width = record_width(record)
        writer.put(header(KIND_STRIP, WIDTH_CODES[width], count - 1, record.reserved), 16)
        writer.put(record.mask, 16)
        for delta in record.deltas:
            writer.put(delta, width)

    elif isinstance(record, Block):
        writer.put(header(KIND_BLOCK, 0, 0, record.reserved) | (record.ignored << 4), 16)
        writer.put(record.index, 28)

    elif isinstance(record, Prim):
        writer.put(header(KIND_PRIM, 0, 0, record.reserved) | (record.ignored << 4), 16)
        writer.put(record.value, 24)

    else:
        raise TypeError(record)
    return writer.value, writer.length


def model_record(record, position):
    if isinstance(record, List):
        width = record_width(record)
        count = len(record.triangles)
        result = Record(KIND_LIST, position, record_length(KIND_LIST, width, count), width, count)
        result.steps = [triangle[0] for triangle in record.triangles]
        result.deltas = list_deltas(record)
    elif isinstance(record, Strip):
        width = record_width(record)
        count = len(record.deltas) - 2
        result = Record(KIND_STRIP, position, record_length(KIND_STRIP, width, count), width, count)
        result.mask = record.mask
        result.deltas = list(record.deltas)
    elif isinstance(record, Block):
        result = Record(KIND_BLOCK, position, 44, value=record.index)
    elif isinstance(record, Prim):
        result = Record(KIND_PRIM, position, 40, value=record.value)
    else:
        result = Record(KIND_END, position, 16)
    return result


# ----------------------------------------------------------------------------
# Stream builder
# ----------------------------------------------------------------------------

@dataclass
class Span:
    record: object
    position: int
    length: int
    triangles: list = field(default_factory=list)


class StreamBuilder:
    """Packs records and follows the running state under both delta rules."""

    def __init__(self, vertex_base=0):
        self.vertex_base = vertex_base
        self.value = 0
        self.length = 0
        self.spans = []
        self.state = {rule: Rebuilder(vertex_base, rule) for rule in (RULE_RELEASE, RULE_FIXED)}
        self.ended = False

    # state seen by the generator

    def position(self, rule=RULE_RELEASE):
        state = self.state[rule]
        return state.block, state.offset

    def linear(self, rule=RULE_RELEASE):
        block, offset = self.position(rule)
        return block * 16 + offset

    @property
    def prim_id(self):
        return self.state[RULE_RELEASE].prim_id

    # packing

    def add(self, record):
        assert not self.ended
        value, length = encode(record)
        span = Span(record, self.length, length)
        self.value |= value << self.length
        self.length += length
        self.spans.append(span)
        if isinstance(record, Raw):
            self.ended = True
            return span
        if isinstance(record, End):
            self.ended = True
        converted = model_record(record, span.position)
        for rule, state in self.state.items():
            triangles = state.rebuild(converted, len(self.spans) - 1)
            if rule == RULE_RELEASE:
                span.triangles = triangles
        return span

    def pad(self, nibbles):
        assert nibbles == 0 or nibbles >= 10
        while nibbles > 26:
            self.add(Prim(self.prim_id))
            nibbles -= 10
        if nibbles == 10:
            self.add(Prim(self.prim_id))
        elif nibbles > 10:
            self.add(Strip(0, [0] * (nibbles - 8), width=4))

    def align(self, offset, modulus):
        """Pads so that the next record starts at bit offset modulo modulus."""
        assert offset % 4 == 0 and modulus % 4 == 0
        nibbles = ((offset - self.length) % modulus) // 4
        while 0 < nibbles < 10:
            nibbles += modulus // 4
        self.pad(nibbles)

    def straddle(self, boundary, before):
        """Pads so that the next record starts this many bits before a
        multiple of boundary (128 for a beat, 512 for the decoder window,
        16384 for the ring)."""
        self.align(-before % boundary, boundary)

    def end(self, **fields):
        return self.add(End(**fields))

    @property
    def beat_count(self):
        return (self.length + BEAT_BITS - 1) // BEAT_BITS

    def beats(self):
        mask = (1 << BEAT_BITS) - 1
        return [(self.value >> (BEAT_BITS * beat)) & mask for beat in range(self.beat_count)]


# ----------------------------------------------------------------------------
# Delta helpers
# ----------------------------------------------------------------------------

def deltas_through(start, targets):
    """Deltas that walk from linear position start through the targets."""
    deltas = []
    current = start
    for target in targets:
        deltas.append(target - current)
        current = target
    return deltas


def walk_is_exact(start, deltas):
    """True when every delta gives the same vertex under both rules."""
    offset = start & 15
    for delta in deltas:
        if rule_sensitive(offset, delta):
            return False
        offset = (offset + delta) & 15
    return True
