"""Bit-exact reference model of the Parowan-DME encoder."""

from collections import namedtuple

Block = namedtuple("Block", "tag words")

FormatResult = namedtuple("FormatResult", "format reconstructions codes shifts sums winning total bits")

TriangleRecord = namedtuple(
    "TriangleRecord",
    "tag level bound enable anchors targets edge_status loaded formats exact kept block decoded_edges",
)

# packet types, edge operations, error codes
TYPE_TRIANGLE = 1
TYPE_CONFIG = 2

OP_NONE = 0
OP_STORE = 1
OP_LOAD = 2

ERR_TYPE = 1
ERR_LEVEL = 2
ERR_LENGTH = 3
ERR_EDGES = 4
ERR_NOFORMAT = 5

# block kinds and edge status
KIND_BLOCK = 1
KIND_ERROR = 2

EDGE_NONE = 0
EDGE_STORED = 1
EDGE_LOCKED = 2
EDGE_UNMATCHED = 3

# format tables
FORMAT_D = 0
FORMAT_W = 1
CODE_WIDTH = ((11, 11, 8, 4, 2, 1), (11, 11, 10, 7, 4, 2))
DATA_WORDS = ((1, 1, 1, 2, 3, 4), (2, 2, 2, 4, 6, 8))

# grid slot layout
EDGE_WORDS = (1, 1, 1, 2, 4, 7)
VALUES_PER_WORD = 5
VALUE_BITS = 11
PAYLOAD_WORD_BITS = 55

MAX_LEVEL = 5
GRID = 32
MAX_VALUE = 2047
SHIFTS = 8
GROUPS = 4
SLOTS = 128
SLOT_VALUES = 33
INTERIOR = 3

RESET_BOUND = 0
RESET_ENABLE = 3

CORNER_A = (0, 0)
CORNER_B = (0, GRID)
CORNER_C = (GRID, 0)
CORNERS = (CORNER_A, CORNER_B, CORNER_C)

# corners of each edge at position 0 and position 32
EDGE_ENDS = ((CORNER_A, CORNER_B), (CORNER_B, CORNER_C), (CORNER_C, CORNER_A))

MASK_128 = (1 << 128) - 1
MASK_256 = (1 << 256) - 1


# grid geometry

def vertex_level(i, j):
    if (i, j) in CORNERS:
        return 0
    for level in range(1, MAX_LEVEL + 1):
        h = 1 << (MAX_LEVEL - level)
        if i % h == 0 and j % h == 0:
            return level
    raise ValueError(f"({i}, {j}) is not a grid vertex")


def vertex_group(i, j):
    if i == 0:
        return 0
    if i + j == GRID:
        return 1
    if j == 0:
        return 2
    return INTERIOR


def edge_vertex(edge, position):
    if edge == 0:
        return (0, position)
    if edge == 1:
        return (position, GRID - position)
    return (GRID - position, 0)


def endpoints(i, j, level):
    h = 1 << (MAX_LEVEL - level)
    odd_i = (i // h) % 2
    odd_j = (j // h) % 2
    if odd_i and not odd_j:
        return (i - h, j), (i + h, j)
    if odd_j and not odd_i:
        return (i, j - h), (i, j + h)
    return (i - h, j + h), (i + h, j - h)


def _level_vertices(level):
    if level == 0:
        return list(CORNERS)
    h = 1 << (MAX_LEVEL - level)
    result = []
    for edge in range(3):
        for position in range(h, GRID, h):
            vertex = edge_vertex(edge, position)
            if vertex_level(*vertex) == level:
                result.append(vertex)
    for i in range(1, GRID):
        for j in range(1, GRID - i):
            if vertex_level(i, j) == level:
                result.append((i, j))
    return result


LEVEL_VERTICES = tuple(tuple(_level_vertices(level)) for level in range(MAX_LEVEL + 1))

# per level: (vertex, group, endpoint a, endpoint b) in level order
LEVEL_PLAN = ((),) + tuple(
    tuple((vertex, vertex_group(*vertex)) + endpoints(*vertex, level) for vertex in LEVEL_VERTICES[level])
    for level in range(1, MAX_LEVEL + 1)
)

INTERIOR_VERTICES = tuple(
    tuple(vertex for vertex in LEVEL_VERTICES[level] if level >= 2 and vertex_group(*vertex) == INTERIOR)
    for level in range(MAX_LEVEL + 1)
)


def vertices(level):
    return list(LEVEL_VERTICES[level])


def triangle_vertices(level):
    result = []
    for lower in range(level + 1):
        result.extend(LEVEL_VERTICES[lower])
    return result


def edge_positions(level):
    step = 1 << (MAX_LEVEL - level)
    return [m * step for m in range(edge_length(level))]


def edge_length(level):
    return (1 << level) + 1


def interior_words(level):
    return sum((len(INTERIOR_VERTICES[lower]) + VALUES_PER_WORD - 1) // VALUES_PER_WORD for lower in range(2, level + 1))


def slot_words(level):
    return 3 * EDGE_WORDS[level] + interior_words(level)


def payload_beats(level):
    return (slot_words(level) + 1) // 2


def slot_index(level, m, reverse):
    return (1 << level) - m if reverse else m


# quantizer

def quantize(target, prediction, shift, width):
    residual = target - prediction
    q0 = (residual + ((1 << shift) >> 1)) >> shift
    hi = min((1 << (width - 1)) - 1, (MAX_VALUE - prediction) >> shift)
    lo = max(-(1 << (width - 1)), -(prediction >> shift))
    q = min(max(q0, lo), hi)
    reconstruction = prediction + q * (1 << shift)
    return q, reconstruction, abs(target - reconstruction)


def encode_format(level, targets, anchors, fmt):
    reconstructions = dict(zip(CORNERS, anchors))
    codes = {}
    shifts = {}
    sums = {}
    winning = {}
    for current in range(1, level + 1):
        width = CODE_WIDTH[fmt][current]
        table = [[0] * SHIFTS for _ in range(GROUPS)]
        choices = []
        for vertex, group, first, second in LEVEL_PLAN[current]:
            prediction = (reconstructions[first] + reconstructions[second] + 1) >> 1
            target = targets[vertex]
            row = table[group]
            options = []
            for shift in range(SHIFTS):
                q, value, error = quantize(target, prediction, shift, width)
                row[shift] += error
                options.append((q, value))
            choices.append((vertex, group, options))

        # least sum, ties to the smaller shift
        best = []
        for group in range(GROUPS):
            sums_of_group = table[group]
            best.append(min(range(SHIFTS), key=lambda shift: (sums_of_group[shift], shift)))

        for vertex, group, options in choices:
            q, value = options[best[group]]
            codes[vertex] = q
            reconstructions[vertex] = value
        shifts[current] = best
        sums[current] = table
        winning[current] = [table[group][best[group]] for group in range(GROUPS)]

    total = sum(sum(row) for row in winning.values())
    bits = _block_bits(level, fmt, anchors, shifts, codes)
    return FormatResult(fmt, reconstructions, codes, shifts, sums, winning, total, bits)


# block bit stream

def _block_bits(level, fmt, anchors, shifts, codes):
    stream = 0
    position = 0

    def put(value, width):
        nonlocal stream, position
        stream |= (value & ((1 << width) - 1)) << position
        position += width

    for anchor in anchors:
        put(anchor, VALUE_BITS)
    for current in range(1, level + 1):
        for group in range(GROUPS):
            put(shifts[current][group], 3)
    for current in range(1, level + 1):
        width = CODE_WIDTH[fmt][current]
        for vertex in LEVEL_VERTICES[current]:
            put(codes[vertex], width)
    return stream, position


def bits_used(level, fmt):
    return 3 * VALUE_BITS + 12 * level + sum(
        len(LEVEL_VERTICES[current]) * CODE_WIDTH[fmt][current] for current in range(1, level + 1)
    )


def block_header(tag, level, fmt, met_bound, exact, edge_status, total_d, total_w):
    word = KIND_BLOCK
    word |= DATA_WORDS[fmt][level] << 4
    word |= tag << 8
    word |= level << 32
    word |= fmt << 35
    word |= int(met_bound) << 36
    word |= int(exact) << 37
    for edge in range(3):
        word |= edge_status[edge] << (38 + 2 * edge)
    word |= total_d << 48
    word |= total_w << 69
    return word


def error_header(tag, code, packet_type, level):
    return KIND_ERROR | (tag << 8) | (code << 32) | (packet_type << 36) | (level << 40)


def _data_words(stream, count):
    return [(stream >> (256 * index)) & MASK_256 for index in range(count)]


# south header fields

def hdr_type(beat):
    return beat & 0xF


def hdr_beats(beat):
    return (beat >> 4) & 0xFF


def hdr_tag(beat):
    return (beat >> 12) & 0xFFFFFF


def hdr_level(beat):
    return (beat >> 36) & 0x7


def hdr_edge(beat, edge):
    base = 39 + 10 * edge
    return (beat >> base) & 0x3, (beat >> (base + 2)) & 0x7F, (beat >> (base + 9)) & 0x1


def hdr_bound(beat):
    return (beat >> 36) & 0xFFFFFF


def hdr_enable(beat):
    return (beat >> 60) & 0x3


def _check_range(name, value, limit):
    if not 0 <= value < limit:
        raise ValueError(f"{name} {value} is outside 0 to {limit - 1}")


def _header(type_field, tag, beats_field):
    _check_range("type", type_field, 1 << 4)
    _check_range("tag", tag, 1 << 24)
    _check_range("beat count", beats_field, 1 << 8)
    return type_field | (beats_field << 4) | (tag << 12)


# payload layout

def _pack_payload(words, beats):
    result = []
    for beat in range(beats):
        low = words[2 * beat] if 2 * beat < len(words) else 0
        high = words[2 * beat + 1] if 2 * beat + 1 < len(words) else 0
        result.append(low | (high << PAYLOAD_WORD_BITS))
    return result


def _region_words(values):
    words = []
    for start in range(0, len(values), VALUES_PER_WORD):
        word = 0
        for index, value in enumerate(values[start:start + VALUES_PER_WORD]):
            word |= value << (VALUE_BITS * index)
        words.append(word)
    return words


def _payload_words(beats):
    words = []
    mask = (1 << PAYLOAD_WORD_BITS) - 1
    for beat in beats:
        words.append(beat & mask)
        words.append((beat >> PAYLOAD_WORD_BITS) & mask)
    return words


def _region_values(words, first, count):
    values = []
    for index in range(count):
        word = words[first + index // VALUES_PER_WORD]
        values.append((word >> (VALUE_BITS * (index % VALUES_PER_WORD))) & MAX_VALUE)
    return values


def parse_payload(level, beats):
    """Edge values by edge index and interior targets of a triangle payload."""
    words = _payload_words(beats)
    length = edge_length(level)
    edges = [_region_values(words, edge * EDGE_WORDS[level], length) for edge in range(3)]
    interior = {}
    first = 3 * EDGE_WORDS[level]
    for current in range(2, level + 1):
        region = INTERIOR_VERTICES[current]
        interior.update(zip(region, _region_values(words, first, len(region))))
        first += (len(region) + VALUES_PER_WORD - 1) // VALUES_PER_WORD
    return edges, interior


# packet builders

def make_triangle(tag, level, targets, edges=((0, 0, 0),) * 3, level_field=None, beats_field=None,
                  type_field=TYPE_TRIANGLE, end_corners=None):
    _check_range("level", level, MAX_LEVEL + 1)
    level_field = level if level_field is None else level_field
    beats = payload_beats(level)
    beats_field = beats if beats_field is None else beats_field
    _check_range("level field", level_field, 1 << 3)
    header = _header(type_field, tag, beats_field) | (level_field << 36)
    for edge, (op, slot, reverse) in enumerate(edges):
        _check_range("edge operation", op, 4)
        _check_range("slot", slot, SLOTS)
        _check_range("reverse bit", reverse, 2)
        header |= (op | (slot << 2) | (reverse << 9)) << (39 + 10 * edge)

    for vertex in triangle_vertices(level):
        if vertex not in targets:
            raise ValueError(f"no target for vertex {vertex}")
        _check_range(f"target of {vertex}", targets[vertex], MAX_VALUE + 1)
    end_corners = end_corners or {}

    words = []
    for edge in range(3):
        values = [targets[edge_vertex(edge, position)] for position in edge_positions(level)]
        if edge in end_corners:
            _check_range("end corner", end_corners[edge], MAX_VALUE + 1)
            values[-1] = end_corners[edge]
        region = _region_words(values)
        words.extend(region + [0] * (EDGE_WORDS[level] - len(region)))
    for current in range(2, level + 1):
        words.extend(_region_words([targets[vertex] for vertex in INTERIOR_VERTICES[current]]))
    return [header] + _pack_payload(words, beats)


def make_config(tag, bound, enable, beats_field=0):
    _check_range("bound", bound, 1 << 24)
    _check_range("enable", enable, 4)
    header = _header(TYPE_CONFIG, tag, beats_field) | (bound << 36) | (enable << 60)
    return [header] + [0] * beats_field


def make_raw(type_field, tag, beats_field, payload=None):
    payload = [0] * beats_field if payload is None else list(payload)
    return [_header(type_field, tag, beats_field)] + payload


# stream model

class Model:
    """South packets in, north blocks out, in stream order."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.bound = RESET_BOUND
        self.enable = RESET_ENABLE
        self.full = [False] * SLOTS
        self.slots = [(None, [0] * SLOT_VALUES) for _ in range(SLOTS)]
        self.triangles = []

    def feed_packet(self, header, payload):
        packet_type = hdr_type(header)
        tag = hdr_tag(header)
        level = hdr_level(header)

        if packet_type == TYPE_CONFIG:
            self.bound = hdr_bound(header)
            self.enable = hdr_enable(header)
            return None
        if packet_type != TYPE_TRIANGLE:
            return self._error(tag, ERR_TYPE, packet_type, level)

        edges = [hdr_edge(header, edge) for edge in range(3)]
        code = self._check(header, edges)
        if code:
            # A skipped triangle empties every slot that it would have stored.
            for op, slot, _ in edges:
                if op == OP_STORE:
                    self.full[slot] = False
            return self._error(tag, code, packet_type, level)
        return self._triangle(tag, level, edges, payload)

    def _check(self, header, edges):
        level = hdr_level(header)
        if level > MAX_LEVEL:
            return ERR_LEVEL
        if hdr_beats(header) != payload_beats(level):
            return ERR_LENGTH
        named = [slot for op, slot, _ in edges if op != OP_NONE]
        if any(op == 3 for op, _, _ in edges) or len(set(named)) != len(named):
            return ERR_EDGES
        if self.enable == 0:
            return ERR_NOFORMAT
        return 0

    def _error(self, tag, code, packet_type, level):
        return Block(tag, [error_header(tag, code, packet_type, level)])

    def _triangle(self, tag, level, edges, payload):
        length = edge_length(level)
        payload_edges, interior = parse_payload(level, payload)

        # loads in edge order
        status = [EDGE_NONE] * 3
        loaded = [None] * 3
        for edge, (op, slot, reverse) in enumerate(edges):
            if op == OP_STORE:
                status[edge] = EDGE_STORED
            if op != OP_LOAD:
                continue
            status[edge] = EDGE_UNMATCHED
            if not self.full[slot]:
                continue
            self.full[slot] = False
            stored_level, values = self.slots[slot]
            if stored_level == level:
                loaded[edge] = [values[slot_index(level, m, reverse)] for m in range(length)]
                status[edge] = EDGE_LOCKED

        # anchors
        edge_values = [payload_edges[edge] if loaded[edge] is None else loaded[edge] for edge in range(3)]
        if loaded[0] is not None:
            anchor_a = loaded[0][0]
        elif loaded[2] is not None:
            anchor_a = loaded[2][-1]
        else:
            anchor_a = payload_edges[0][0]
        anchor_b = edge_values[0][-1] if loaded[0] is not None else edge_values[1][0]
        anchor_c = edge_values[1][-1] if loaded[1] is not None else edge_values[2][0]
        anchors = (anchor_a, anchor_b, anchor_c)

        # targets
        targets = dict(interior)
        positions = edge_positions(level)
        for edge in range(3):
            for m in range(1, length - 1):
                targets[edge_vertex(edge, positions[m])] = edge_values[edge][m]
        targets.update(zip(CORNERS, anchors))

        results = [encode_format(level, targets, anchors, fmt) for fmt in (FORMAT_D, FORMAT_W)]

        # loaded edges exact per format
        exact = []
        for result in results:
            every = True
            for edge in range(3):
                if loaded[edge] is None:
                    continue
                start, end = EDGE_ENDS[edge]
                corners_match = loaded[edge][0] == result.reconstructions[start] and \
                    loaded[edge][-1] == result.reconstructions[end]
                zero = all(result.winning[current][edge] == 0 for current in range(1, level + 1))
                every = every and corners_match and zero
            exact.append(every)

        # format decision
        bound = self.bound
        enable = self.enable
        d_enabled = bool(enable & 1)
        w_enabled = bool(enable & 2)
        if d_enabled and results[FORMAT_D].total <= bound and exact[FORMAT_D]:
            kept = FORMAT_D
        elif w_enabled:
            kept = FORMAT_W
        else:
            kept = FORMAT_D
        chosen = results[kept]

        header = block_header(tag, level, kept, chosen.total <= bound, exact[kept], status,
                              results[FORMAT_D].total, results[FORMAT_W].total)
        stream, _ = chosen.bits
        block = Block(tag, [header] + _data_words(stream, DATA_WORDS[kept][level]))

        # stores in edge order
        decoded_edges = [[chosen.reconstructions[edge_vertex(edge, position)] for position in positions]
                         for edge in range(3)]
        for edge, (op, slot, reverse) in enumerate(edges):
            if op != OP_STORE:
                continue
            values = [0] * SLOT_VALUES
            for m in range(length):
                values[slot_index(level, m, reverse)] = decoded_edges[edge][m]
            self.slots[slot] = (level, values)
            self.full[slot] = True

        self.triangles.append(TriangleRecord(tag, level, bound, enable, anchors, targets, status, loaded,
                                           results, exact, kept, block, decoded_edges))
        return block


def split_packets(beats):
    """Header and payload of every complete packet; an unfinished last packet is dropped."""
    packets = []
    index = 0
    while index < len(beats):
        header = beats[index] & MASK_128
        count = hdr_beats(header)
        if index + 1 + count > len(beats):
            break
        packets.append((header, [beat & MASK_128 for beat in beats[index + 1:index + 1 + count]]))
        index += 1 + count
    return packets


def encode_stream(beats):
    model = Model()
    blocks = []
    for header, payload in split_packets(beats):
        block = model.feed_packet(header, payload)
        if block is not None:
            blocks.append(block)
    return blocks


# block decoder

def decode_block(words):
    header = words[0]
    kind = header & 0xF
    fields = {
        "kind": kind,
        "data_words": (header >> 4) & 0xF,
        "tag": (header >> 8) & 0xFFFFFF,
    }
    if kind == KIND_ERROR:
        fields["code"] = (header >> 32) & 0x7
        fields["type"] = (header >> 36) & 0xF
        fields["level"] = (header >> 40) & 0x7
        if len(words) != 1:
            raise ValueError(f"error block with {len(words) - 1} data words")
        return fields
    if kind != KIND_BLOCK:
        raise ValueError(f"unknown block kind {kind}")

    level = (header >> 32) & 0x7
    fmt = (header >> 35) & 0x1
    fields.update({
        "level": level,
        "format": fmt,
        "met_bound": (header >> 36) & 0x1,
        "exact": (header >> 37) & 0x1,
        "edge_status": [(header >> (38 + 2 * edge)) & 0x3 for edge in range(3)],
        "total_d": (header >> 48) & 0x1FFFFF,
        "total_w": (header >> 69) & 0x1FFFFF,
    })
    if level > MAX_LEVEL:
        raise ValueError(f"block level {level}")
    count = DATA_WORDS[fmt][level]
    if fields["data_words"] != count or len(words) != count + 1:
        raise ValueError(f"level {level} format {fmt} block with {len(words) - 1} data words")

    stream = 0
    for index, word in enumerate(words[1:]):
        stream |= (word & MASK_256) << (256 * index)
    position = 0

    def take(width, signed=False):
        nonlocal position
        value = (stream >> position) & ((1 << width) - 1)
        position += width
        if signed and value >> (width - 1):
            value -= 1 << width
        return value

    anchors = tuple(take(VALUE_BITS) for _ in CORNERS)
    shifts = {current: [take(3) for _ in range(GROUPS)] for current in range(1, level + 1)}
    codes = {}
    for current in range(1, level + 1):
        width = CODE_WIDTH[fmt][current]
        for vertex in LEVEL_VERTICES[current]:
            codes[vertex] = take(width, signed=True)

    values = dict(zip(CORNERS, anchors))
    for current in range(1, level + 1):
        for vertex, group, first, second in LEVEL_PLAN[current]:
            prediction = (values[first] + values[second] + 1) >> 1
            values[vertex] = prediction + codes[vertex] * (1 << shifts[current][group])

    fields.update({
        "anchors": anchors,
        "shifts": shifts,
        "codes": codes,
        "values": values,
        "edges": [[values[edge_vertex(edge, position)] for position in edge_positions(level)]
                  for edge in range(3)],
        "bits": position,
        "padding_zero": stream >> position == 0,
    })
    return fields
