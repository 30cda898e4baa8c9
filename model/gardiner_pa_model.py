# ----------------------------------------------------------------------------
# gardiner_pa_model.py : reference model of the primitive-list assembler
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
MASK128 = (1 << 128) - 1

BEAT_BITS   = 128
BEAT_BYTES  = 16
BLOCK_BEATS = 16

KIND_END   = 0
KIND_LIST  = 1
KIND_STRIP = 2
KIND_BLOCK = 3
KIND_PRIM  = 4

WIDTHS = {0: 4, 1: 8, 2: 16}

FLAG_LAST         = 1 << 0
FLAG_EMPTY        = 1 << 1
FLAG_VERTEX_ERROR = 1 << 2
FLAG_STREAM_ERROR = 1 << 3

RESP_OKAY   = 0
RESP_SLVERR = 2
RESP_DECERR = 3

ERROR_STREAM_SLVERR = 1
ERROR_STREAM_DECERR = 2
ERROR_FILL_SLVERR   = 3
ERROR_FILL_DECERR   = 4
ERROR_MALFORMED     = 5
ERROR_RAN_OUT       = 6

RULE_RELEASE = "1.0"
RULE_FIXED   = "fixed"
DEFAULT_RULE = RULE_RELEASE


class AmbiguousError(Exception):
    pass


# ----------------------------------------------------------------------------
# Vertex position arithmetic
# ----------------------------------------------------------------------------

def apply_delta(block, offset, delta, rule=DEFAULT_RULE):
    if delta >= 0 or rule == RULE_FIXED:
        total = offset + delta
        return (block + (total >> 4)) & MASK32, total & 15

    # Release 1.0 takes a negative delta as sign and magnitude and never
    # borrows from the offset into the block number.
    magnitude = -delta
    return (block - (magnitude >> 4)) & MASK32, (offset - (magnitude & 15)) & 15


def block_index_position(vertex_base, index):
    block = ((vertex_base >> 8) + ((index >> 4) & 0xFFFFFF)) & MASK32
    return block, index & 15


def vertex_address(block, offset):
    return (block << 8) | (offset << 4)


def sign_extend(value, width):
    if value & (1 << (width - 1)):
        return value - (1 << width)
    return value


def rule_sensitive(offset, delta):
    return delta < 0 and offset < ((-delta) & 15)


# ----------------------------------------------------------------------------
# Memory
# ----------------------------------------------------------------------------

class Memory:
    def __init__(self):
        self.beats = {}
        self.responses = {}

    def write(self, address, value):
        assert address % BEAT_BYTES == 0 and 0 <= address <= MASK40
        self.beats[address] = value & MASK128

    def read(self, address):
        return self.beats.get(address, 0)

    def set_response(self, address, response):
        assert address % BEAT_BYTES == 0 and response in (RESP_SLVERR, RESP_DECERR)
        self.responses[address] = response

    def response(self, address):
        return self.responses.get(address, RESP_OKAY)

    def block_error(self, block):
        base = block << 8
        for beat in range(BLOCK_BEATS):
            address = base + beat * BEAT_BYTES
            if address in self.responses:
                return self.responses[address], address
        return None


# ----------------------------------------------------------------------------
# Tile command and packet
# ----------------------------------------------------------------------------

@dataclass
class TileCommand:
    base: int
    length: int
    tile_id: int

    @property
    def word(self):
        return (self.tile_id << 48) | (self.length << 36) | self.base

    @property
    def address(self):
        return self.base * BEAT_BYTES

    @classmethod
    def from_word(cls, word):
        return cls(word & ((1 << 36) - 1), (word >> 36) & 0xFFF, (word >> 48) & 0xFFFF)


@dataclass
class Packet:
    vertices: tuple = (0, 0, 0)
    prim_id: int = 0
    flags: int = 0
    tile_id: int = 0

    @property
    def is_end(self):
        return bool(self.flags & FLAG_LAST)

    @property
    def value(self):
        if self.is_end:
            body = self.tile_id & 0xFFFF
        else:
            body = self.vertices[0] | (self.vertices[1] << 128) | (self.vertices[2] << 256)
            body |= (self.prim_id & MASK24) << 384
        return body | (self.flags << 408)

    def hex(self):
        return f"{self.value:0104x}"


# ----------------------------------------------------------------------------
# Records and results
# ----------------------------------------------------------------------------

@dataclass
class Record:
    kind: int
    position: int
    length: int
    width: int = 0
    count: int = 0
    steps: list = field(default_factory=list)
    deltas: list = field(default_factory=list)
    mask: int = 0
    value: int = 0


@dataclass
class Triangle:
    positions: tuple
    prim_id: int
    reuse: tuple
    record_index: int


@dataclass
class ErrorEvent:
    kind: int
    address: int
    tile: int
    source: str
    shared_triangle: bool = False


@dataclass
class TileResult:
    command: TileCommand
    vertex_base: int
    packets: list
    triangles: list
    records: list
    stream_error: ErrorEvent = None

    @property
    def triangle_packets(self):
        return [packet for packet in self.packets if not packet.is_end]

    def record_last_beat_address(self, record):
        return self.command.address + BEAT_BYTES * ((record.position + record.length - 1) // BEAT_BITS)


# ----------------------------------------------------------------------------
# Record decoder
# ----------------------------------------------------------------------------

class StreamError(Exception):
    def __init__(self, kind, address):
        super().__init__(kind, address)
        self.kind = kind
        self.address = address


class ListReader:
    def __init__(self, memory, command):
        self.memory = memory
        self.address = command.address
        self.length = command.length
        self.total_bits = command.length * BEAT_BITS

    def beat_address(self, beat):
        return (self.address + beat * BEAT_BYTES) & MASK40

    def bits(self, position, count):
        value = 0
        first_beat = position // BEAT_BITS
        last_beat = (position + count - 1) // BEAT_BITS
        for beat in range(first_beat, last_beat + 1):
            value |= self.memory.read(self.beat_address(beat)) << (BEAT_BITS * (beat - first_beat))
        value >>= position % BEAT_BITS
        return value & ((1 << count) - 1)

    def check_beats(self, position, count):
        first_beat = position // BEAT_BITS
        last_beat = min((position + count - 1) // BEAT_BITS, self.length - 1)
        for beat in range(first_beat, last_beat + 1):
            response = self.memory.response(self.beat_address(beat))
            if response == RESP_SLVERR:
                raise StreamError(ERROR_STREAM_SLVERR, self.beat_address(beat))
            if response == RESP_DECERR:
                raise StreamError(ERROR_STREAM_DECERR, self.beat_address(beat))

    def check_end(self, position, count):
        if position + count > self.total_bits:
            raise StreamError(ERROR_RAN_OUT, self.beat_address(self.length))


def record_length(kind, width, count):
    if kind == KIND_END:
        return 16
    if kind == KIND_LIST:
        return 16 + count * (4 + 3 * width)
    if kind == KIND_STRIP:
        return 32 + (count + 2) * width
    if kind == KIND_BLOCK:
        return 44
    return 40


def decode_record(reader, position):
    # Checks run in stream order: header beats, header end, header fields,
    # then body beats and body end.
    reader.check_beats(position, 16)
    reader.check_end(position, 16)
    header = reader.bits(position, 16)
    kind = header & 15
    width_code = (header >> 4) & 3
    count = ((header >> 6) & 15) + 1 if kind in (KIND_LIST, KIND_STRIP) else 0
    malformed = StreamError(ERROR_MALFORMED, reader.beat_address(position // BEAT_BITS))
    if kind > KIND_PRIM:
        raise malformed
    if kind in (KIND_LIST, KIND_STRIP) and width_code == 3:
        raise malformed
    if kind == KIND_LIST and count > 4:
        raise malformed

    width = WIDTHS[width_code] if kind in (KIND_LIST, KIND_STRIP) else 0
    length = record_length(kind, width, count)
    reader.check_beats(position, length)
    reader.check_end(position, length)

    record = Record(kind, position, length, width, count)
    cursor = position + 16
    if kind == KIND_LIST:
        for _ in range(count):
            record.steps.append(reader.bits(cursor, 4))
            cursor += 4
            for _ in range(3):
                record.deltas.append(sign_extend(reader.bits(cursor, width), width))
                cursor += width
    elif kind == KIND_STRIP:
        record.mask = reader.bits(cursor, 16)
        cursor += 16
        for _ in range(count + 2):
            record.deltas.append(sign_extend(reader.bits(cursor, width), width))
            cursor += width
    elif kind == KIND_BLOCK:
        record.value = reader.bits(cursor, 28)
    elif kind == KIND_PRIM:
        record.value = reader.bits(cursor, 24)
    return record


# ----------------------------------------------------------------------------
# Triangle rebuilder
# ----------------------------------------------------------------------------

class Rebuilder:
    def __init__(self, vertex_base, rule=DEFAULT_RULE):
        self.vertex_base = vertex_base
        self.rule = rule
        self.block = (vertex_base >> 8) & MASK32
        self.offset = 0
        self.prim_id = 0

    def move(self, delta):
        self.block, self.offset = apply_delta(self.block, self.offset, delta, self.rule)
        return self.block, self.offset

    def rebuild(self, record, record_index):
        triangles = []
        if record.kind == KIND_LIST:
            for t in range(record.count):
                positions = tuple(self.move(delta) for delta in record.deltas[3 * t:3 * t + 3])
                step = record.steps[t]
                triangles.append(Triangle(positions, (self.prim_id + step) & MASK24,
                                          (False, False, False), record_index))
                self.prim_id = (self.prim_id + step + 1) & MASK24

        elif record.kind == KIND_STRIP:
            positions = [self.move(delta) for delta in record.deltas]
            previous_emitted = False
            for k in range(record.count):
                if not (record.mask >> k) & 1:
                    previous_emitted = False
                    continue
                if k % 2 == 0:
                    vertices = (positions[k], positions[k + 1], positions[k + 2])
                    reuse = (previous_emitted, previous_emitted, False)
                else:
                    vertices = (positions[k], positions[k + 2], positions[k + 1])
                    reuse = (previous_emitted, False, previous_emitted)
                triangles.append(Triangle(vertices, (self.prim_id + k) & MASK24, reuse, record_index))
                previous_emitted = True
            self.prim_id = (self.prim_id + record.count) & MASK24

        elif record.kind == KIND_BLOCK:
            self.block, self.offset = block_index_position(self.vertex_base, record.value)

        elif record.kind == KIND_PRIM:
            self.prim_id = record.value
        return triangles


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class Model:
    def __init__(self, memory, rule=DEFAULT_RULE):
        assert rule in (RULE_RELEASE, RULE_FIXED)
        self.memory = memory
        self.rule = rule
        self.results = []
        self.events = []
        self.referenced_blocks = set()

    @property
    def tile_count(self):
        return len(self.results)

    @property
    def triangle_count(self):
        return sum(len(result.triangle_packets) for result in self.results)

    def run_tile(self, command, vertex_base):
        assert vertex_base & 0xFF == 0 and 0 <= vertex_base <= MASK40
        tile = len(self.results)
        result = TileResult(command, vertex_base, [], [], [])
        self.results.append(result)
        if command.length == 0:
            result.packets.append(Packet(flags=FLAG_LAST | FLAG_EMPTY, tile_id=command.tile_id))
            return result

        # decode and rebuild
        reader = ListReader(self.memory, command)
        rebuilder = Rebuilder(vertex_base, self.rule)
        position = 0
        while True:
            try:
                record = decode_record(reader, position)
            except StreamError as error:
                result.stream_error = ErrorEvent(error.kind, error.address, tile, "stream")
                self.events.append(result.stream_error)
                break
            record_index = len(result.records)
            result.records.append(record)
            if record.kind == KIND_END:
                break
            for triangle in rebuilder.rebuild(record, record_index):
                self.emit_triangle(result, triangle, tile)
            position += record.length

        # end-of-tile packet
        flags = FLAG_LAST
        if not result.triangles:
            flags |= FLAG_EMPTY
        if result.stream_error:
            flags |= FLAG_STREAM_ERROR
        result.packets.append(Packet(flags=flags, tile_id=command.tile_id))
        return result

    def emit_triangle(self, result, triangle, tile):
        vertices = []
        flags = 0
        new_error_blocks = []
        for block, offset in triangle.positions:
            vertices.append(self.memory.read(vertex_address(block, offset)))
            block_error = self.memory.block_error(block)
            if block_error:
                flags |= FLAG_VERTEX_ERROR
                if block not in self.referenced_blocks and block not in new_error_blocks:
                    new_error_blocks.append(block)
            self.referenced_blocks.add(block)

        # The first fill of a block with an error beat reports it. Fills
        # leave in lookup order, but two new blocks of one triangle have no
        # stated order, so such a pair is marked.
        for block in new_error_blocks:
            response, address = self.memory.block_error(block)
            kind = ERROR_FILL_SLVERR if response == RESP_SLVERR else ERROR_FILL_DECERR
            self.events.append(ErrorEvent(kind, address, tile, "fill", len(new_error_blocks) > 1))

        result.triangles.append(triangle)
        result.packets.append(Packet(tuple(vertices), triangle.prim_id, flags))

    def run(self, tiles):
        for command, vertex_base in tiles:
            self.run_tile(command, vertex_base)
        return self.results

    def first_error(self):
        if not self.events:
            return None
        first = self.events[0]
        if first.source == "stream":
            return first

        # A fill error is reported when its beat returns, which can come after
        # the decoder reaches a later stream error.
        if any(event.source == "stream" for event in self.events):
            raise AmbiguousError("fill error before a stream error")
        if first.shared_triangle:
            raise AmbiguousError("two new error blocks in one triangle")
        return first
