"""Self-test of the reference model."""

import os
import random
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dme_model as model  # noqa: E402

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print(f"FAIL {name} {detail}".rstrip())


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def random_targets(rng, level, spread=None):
    base = rng.randrange(2048)
    spread = spread if spread is not None else rng.choice((0, 3, 40, 300, 2047))
    return {vertex: min(2047, max(0, base + rng.randint(-spread, spread)))
            for vertex in model.triangle_vertices(level)}


def run(packets):
    beats = [beat for packet in packets for beat in packet]
    encoder = model.Model()
    blocks = []
    for header, payload in model.split_packets(beats):
        block = encoder.feed_packet(header, payload)
        if block is not None:
            blocks.append(block)
    check("encode_stream agrees with Model", model.encode_stream(beats) == blocks)
    return blocks, encoder


def test_quantizer():
    check("example", model.quantize(1000, 990, 2, 4) == (3, 1002, 2), model.quantize(1000, 990, 2, 4))
    check("half rounds up", model.quantize(1002, 1000, 2, 8)[0] == 1)
    check("negative half rounds up", model.quantize(998, 1000, 2, 8)[0] == 0)
    check("negative residual", model.quantize(990, 1000, 2, 8)[:2] == (-2, 992))
    check("shift 0", model.quantize(1234, 1200, 0, 8) == (34, 1234, 0))

    # clamps at 0 and 2047
    check("clamp at 0", model.quantize(0, 5, 3, 8) == (0, 5, 5), model.quantize(0, 5, 3, 8))
    check("clamp at 0 keeps a step", model.quantize(0, 9, 3, 8) == (-1, 1, 1), model.quantize(0, 9, 3, 8))
    check("clamp at 2047", model.quantize(2047, 2040, 3, 8) == (0, 2040, 7), model.quantize(2047, 2040, 3, 8))
    check("clamp at 2047 shift 7", model.quantize(2047, 1900, 7, 11) == (1, 2028, 19),
          model.quantize(2047, 1900, 7, 11))

    # clamps at the code width
    check("width 1 top", model.quantize(1000, 900, 2, 1) == (0, 900, 100), model.quantize(1000, 900, 2, 1))
    check("width 1 bottom", model.quantize(800, 900, 2, 1) == (-1, 896, 96), model.quantize(800, 900, 2, 1))
    check("width 4 top", model.quantize(2000, 1000, 0, 4) == (7, 1007, 993), model.quantize(2000, 1000, 0, 4))
    check("width 4 bottom", model.quantize(0, 1000, 0, 4) == (-8, 992, 992), model.quantize(0, 1000, 0, 4))
    check("width 11 bottom", model.quantize(0, 2047, 0, 11) == (-1024, 1023, 1023),
          model.quantize(0, 2047, 0, 11))

    # every reconstruction in range
    rng = random.Random(7)
    inside = True
    for _ in range(20000):
        target = rng.randrange(2048)
        prediction = rng.randrange(2048)
        q, value, error = model.quantize(target, prediction, rng.randrange(8), rng.choice((1, 2, 4, 7, 8, 10, 11)))
        inside = inside and 0 <= value <= 2047 and error == abs(target - value)
    check("reconstruction in range", inside)


def test_geometry():
    check("vertices per level", [len(model.vertices(level)) for level in range(6)] == [3, 3, 9, 30, 108, 408])
    check("triangle vertices", [len(model.triangle_vertices(level)) for level in range(6)] == [3, 6, 15, 45, 153, 561])
    check("payload beats", [model.payload_beats(level) for level in range(6)] == [2, 2, 2, 6, 17, 58])
    check("slot words", [model.slot_words(level) for level in range(6)] == [3, 3, 4, 11, 34, 115])
    check("D bits used", [model.bits_used(level, 0) for level in range(6)] == [33, 78, 162, 294, 522, 942])
    check("W bits used", [model.bits_used(level, 1) for level in range(6)] == [33, 78, 180, 402, 846, 1674])
    check("level 1 order", model.vertices(1) == [(0, 16), (16, 16), (16, 0)])
    check("level 2 order", model.vertices(2) == [(0, 8), (0, 24), (8, 24), (24, 8), (24, 0), (8, 0),
                                                 (8, 8), (8, 16), (16, 8)], model.vertices(2))
    check("endpoints odd even", model.endpoints(16, 0, 1) == ((0, 0), (32, 0)))
    check("endpoints even odd", model.endpoints(0, 16, 1) == ((0, 0), (0, 32)))
    check("endpoints odd odd", model.endpoints(16, 16, 1) == ((0, 32), (32, 0)))
    check("endpoints level 5", model.endpoints(3, 5, 5) == ((2, 6), (4, 4)))
    counts = [0, 0, 0, 0]
    for vertex in model.triangle_vertices(5)[3:]:
        counts[model.vertex_group(*vertex)] += 1
    check("group sizes", counts == [31, 31, 31, 465], counts)


def test_packets():
    rng = random.Random(11)
    targets = {vertex: (index * 37 + 5) % 2048 for index, vertex in enumerate(model.triangle_vertices(5))}
    packet = model.make_triangle(0xABCDEF, 5, targets, edges=((1, 0x55, 1), (2, 0x2A, 0), (0, 0, 0)))
    header = packet[0]
    check("packet length", len(packet) == 59)
    check("header type", field(header, 3, 0) == 1)
    check("header beats", field(header, 11, 4) == 58)
    check("header tag", field(header, 35, 12) == 0xABCDEF)
    check("header level", field(header, 38, 36) == 5)
    check("edge 0 fields", (field(header, 40, 39), field(header, 47, 41), field(header, 48, 48)) == (1, 0x55, 1))
    check("edge 1 fields", (field(header, 50, 49), field(header, 57, 51), field(header, 58, 58)) == (2, 0x2A, 0))
    check("edge 2 fields", field(header, 68, 59) == 0)

    # region starts: edge 1 at word 7, level 2 interior at word 21
    check("edge 0 first value", field(packet[1], 10, 0) == targets[(0, 0)])
    check("edge 0 second value", field(packet[1], 21, 11) == targets[(0, 1)])
    check("edge 0 sixth value", field(packet[1], 65, 55) == targets[(0, 5)])
    check("edge 1 first value", field(packet[4], 65, 55) == targets[(0, 32)])
    check("edge 2 last value", field(packet[11], 32, 22) == targets[(0, 0)])
    check("interior level 2", field(packet[11], 65, 55) == targets[(8, 8)])
    check("interior level 3", field(packet[12], 10, 0) == targets[(4, 4)])
    check("top bits zero", all(beat >> 110 == 0 for beat in packet[1:]))
    check("last upper word zero", field(packet[58], 109, 55) == 0)
    edges, interior = model.parse_payload(5, packet[1:])
    check("payload round trip", edges[1] == [targets[(k, 32 - k)] for k in range(33)]
          and all(interior[vertex] == targets[vertex] for vertex in interior) and len(interior) == 465)

    config = model.make_config(9, 0x123456, 2, beats_field=3)
    check("config fields", (field(config[0], 3, 0), field(config[0], 11, 4), field(config[0], 35, 12),
                            field(config[0], 59, 36), field(config[0], 61, 60)) == (2, 3, 9, 0x123456, 2))
    check("config payload", config[1:] == [0, 0, 0])
    raw = model.make_raw(7, 4, 2, [5, 6])
    check("raw packet", raw == [7 | (2 << 4) | (4 << 12), 5, 6])
    level_0 = random_targets(rng, 0)
    packet = model.make_triangle(3, 0, level_0, end_corners={1: 77})
    check("end corner override", field(packet[1], 76, 66) == 77 and field(packet[1], 65, 55) == level_0[(0, 32)])


def test_round_trip():
    rng = random.Random(23)
    packets = []
    expected = []
    tag = 0
    for enable, bound in ((1, 0), (2, 0), (3, 0), (3, 1 << 23), (3, 400)):
        packets.append(model.make_config(0, bound, enable))
        for level in range(6):
            for _ in range(3 if level < 5 else 2):
                packets.append(model.make_triangle(tag, level, random_targets(rng, level)))
                expected.append((tag, enable, bound))
                tag += 1
    blocks, encoder = run(packets)
    check("one block per triangle", len(blocks) == len(expected) == len(encoder.triangles))
    formats_seen = set()
    for block, record, (tag, enable, bound) in zip(blocks, encoder.triangles, expected):
        decoded = model.decode_block(block.words)
        chosen = record.formats[record.kept]
        name = f"tag {tag}"
        formats_seen.add((record.level, decoded["format"]))
        check(f"{name} tag", block.tag == tag == decoded["tag"])
        check(f"{name} values", decoded["values"] == chosen.reconstructions)
        check(f"{name} codes", decoded["codes"] == chosen.codes)
        check(f"{name} shifts", decoded["shifts"] == chosen.shifts)
        check(f"{name} padding", decoded["padding_zero"] and decoded["bits"] == model.bits_used(record.level, record.kept))
        check(f"{name} word count", len(block.words) == 1 + model.DATA_WORDS[record.kept][record.level])
        check(f"{name} totals", decoded["total_d"] == record.formats[0].total and decoded["total_w"] == record.formats[1].total)

        # total error equals the error of the decoded values
        for result in record.formats:
            error = sum(abs(record.targets[vertex] - result.reconstructions[vertex]) for vertex in result.codes)
            check(f"{name} total format {result.format}", error == result.total, (error, result.total))

        # least sum, ties to the smaller shift
        selection = True
        for result in record.formats:
            for current, table in result.sums.items():
                for group in range(4):
                    least = min(table[group])
                    selection = selection and result.shifts[current][group] == table[group].index(least)
        check(f"{name} shift select", selection)

        # format decision
        d_total = record.formats[0].total
        if enable == 1:
            want = 0
        elif enable == 2:
            want = 1
        else:
            want = 0 if d_total <= bound else 1
        check(f"{name} format", decoded["format"] == want, (decoded["format"], want, d_total, bound))
        check(f"{name} met bound", decoded["met_bound"] == int(chosen.total <= bound))
        check(f"{name} exact", decoded["exact"] == 1 and decoded["edge_status"] == [0, 0, 0])
    check("every level in both formats", formats_seen == {(level, fmt) for level in range(6) for fmt in (0, 1)},
          sorted(formats_seen))

    # a flat triangle: every sum zero, so every shift is 0
    flat = {vertex: 600 for vertex in model.triangle_vertices(3)}
    blocks, _ = run([model.make_triangle(1, 3, flat)])
    decoded = model.decode_block(blocks[0].words)
    check("flat shifts", all(shifts == [0, 0, 0, 0] for shifts in decoded["shifts"].values()))
    check("flat totals", decoded["total_d"] == 0 and decoded["total_w"] == 0 and decoded["met_bound"] == 1)

    # empty interior at level 1 takes shift 0
    # A residual of 2047 needs shift 1 at width 11.
    peak = {vertex: 0 for vertex in model.triangle_vertices(1)}
    peak[(16, 16)] = 2047
    blocks, _ = run([model.make_triangle(2, 1, peak)])
    decoded = model.decode_block(blocks[0].words)
    check("level 1 shifts", decoded["shifts"] == {1: [0, 1, 0, 0]}, decoded["shifts"])
    check("level 1 value", decoded["values"][(16, 16)] == 2046 and decoded["total_d"] == 1)


def test_header_bits():
    rng = random.Random(5)
    level = 4
    blocks, encoder = run([
        model.make_triangle(0x123456, level, random_targets(rng, level, 300), edges=((1, 7, 0), (0, 0, 0), (2, 9, 0))),
        model.make_triangle(0x000021, level, random_targets(rng, level, 300), edges=((0, 0, 0), (2, 7, 1), (0, 0, 0))),
    ])
    first, second = (block.words[0] for block in blocks)
    record = encoder.triangles[0]
    check("kind", field(first, 3, 0) == 1)
    check("data words", field(first, 7, 4) == model.DATA_WORDS[record.kept][level])
    check("tag", field(first, 31, 8) == 0x123456)
    check("level", field(first, 34, 32) == level)
    check("format", field(first, 35, 35) == record.kept)
    check("edge 0 status stored", field(first, 39, 38) == 1)
    check("edge 1 status none", field(first, 41, 40) == 0)
    check("edge 2 status unmatched", field(first, 43, 42) == 3)
    check("gap bits", field(first, 47, 44) == 0)
    check("total D", field(first, 68, 48) == record.formats[0].total)
    check("total W", field(first, 89, 69) == record.formats[1].total)
    check("upper bits", first >> 90 == 0)
    check("edge 1 status locked", field(second, 41, 40) == 2 and field(second, 37, 37) == 1)


def test_shared_edges():
    rng = random.Random(31)
    trials = 0
    for trial in range(24):
        level = trial % 6
        store_edge = rng.randrange(3)
        load_edge = rng.randrange(3)
        store_reverse = rng.randrange(2)
        load_reverse = rng.randrange(2)
        slot = rng.randrange(128)
        enable = rng.choice((1, 2, 3, 3))
        bound = rng.choice((0, 50, 1 << 23))
        store_ops = [(0, 0, 0)] * 3
        store_ops[store_edge] = (1, slot, store_reverse)
        load_ops = [(0, 0, 0)] * 3
        load_ops[load_edge] = (2, slot, load_reverse)
        blocks, encoder = run([
            model.make_config(0, bound, enable),
            model.make_triangle(10, level, random_targets(rng, level), edges=store_ops),
            model.make_triangle(11, level, random_targets(rng, level), edges=load_ops),
        ])
        storer = model.decode_block(blocks[0].words)
        loader = model.decode_block(blocks[1].words)
        name = f"trial {trial}"
        top = (1 << level)
        stored = [None] * (top + 1)
        for m in range(top + 1):
            stored[top - m if store_reverse else m] = storer["edges"][store_edge][m]
        expected = [stored[top - m if load_reverse else m] for m in range(top + 1)]
        check(f"{name} status", storer["edge_status"][store_edge] == 1 and loader["edge_status"][load_edge] == 2)
        if enable & 2:
            check(f"{name} exact with W enabled", loader["exact"] == 1)
        if loader["exact"]:
            trials += 1
            check(f"{name} bit-exact edge", loader["edges"][load_edge] == expected,
                  (loader["edges"][load_edge], expected))
    check("exact shared edges seen", trials >= 16, trials)

    # the reversed shared edge of two level-5 neighbours
    level = 5
    first = random_targets(rng, level, 300)
    second = random_targets(rng, level, 300)
    blocks, encoder = run([
        model.make_triangle(20, level, first, edges=((0, 0, 0), (1, 40, 0), (0, 0, 0))),
        model.make_triangle(21, level, second, edges=((2, 40, 1), (0, 0, 0), (0, 0, 0))),
    ])
    storer = model.decode_block(blocks[0].words)
    loader = model.decode_block(blocks[1].words)
    check("level 5 reversed load exact", loader["exact"] == 1 and loader["edge_status"] == [2, 0, 0])
    check("level 5 reversed load values", loader["edges"][0] == storer["edges"][1][::-1])
    check("level 5 corners", loader["anchors"][0] == storer["anchors"][2] and loader["anchors"][1] == storer["anchors"][1])
    check("slot holds the decoded edge", encoder.slots[40][0] == 5 and encoder.slots[40][1] == storer["edges"][1])


def test_disagreeing_corners():
    rng = random.Random(41)
    level = 3
    first = random_targets(rng, level, 40)
    second = random_targets(rng, level, 40)
    first[(0, 32)] = 100
    second[(0, 32)] = 900
    third = random_targets(rng, level, 40)
    blocks, encoder = run([
        model.make_config(0, 1 << 23, 3),
        model.make_triangle(1, level, first, edges=((1, 3, 0), (0, 0, 0), (0, 0, 0))),
        model.make_triangle(2, level, second, edges=((0, 0, 0), (1, 4, 0), (0, 0, 0))),
        model.make_triangle(3, level, third, edges=((2, 3, 0), (2, 4, 0), (0, 0, 0))),
    ])
    decoded = model.decode_block(blocks[2].words)
    record = encoder.triangles[2]
    check("both locked", decoded["edge_status"] == [2, 2, 0])
    check("corner B from edge 0", decoded["anchors"][1] == 100)
    check("exact 0", decoded["exact"] == 0)
    check("inexact in both formats", record.exact == [False, False])
    check("W kept", decoded["format"] == 1)
    check("edge 0 still bit-exact", decoded["edges"][0] == model.decode_block(blocks[0].words)["edges"][0])

    # agreeing corners give exact
    second[(0, 32)] = 100
    blocks, _ = run([
        model.make_triangle(1, level, first, edges=((1, 3, 0), (0, 0, 0), (0, 0, 0))),
        model.make_triangle(2, level, second, edges=((0, 0, 0), (1, 4, 0), (0, 0, 0))),
        model.make_triangle(3, level, third, edges=((2, 3, 0), (2, 4, 0), (0, 0, 0))),
    ])
    check("agreeing corners exact", model.decode_block(blocks[2].words)["exact"] == 1)


def test_errors():
    rng = random.Random(53)
    level_5 = random_targets(rng, 5)
    level_2 = random_targets(rng, 2)
    blocks, encoder = run([
        model.make_triangle(0x0A0B0C, 5, level_5, level_field=6),
        model.make_triangle(2, 2, level_2, level_field=7),
        model.make_triangle(3, 2, level_2, beats_field=2, level_field=3),
        model.make_triangle(4, 2, level_2, edges=((3, 0, 0), (0, 0, 0), (0, 0, 0))),
        model.make_triangle(5, 2, level_2, edges=((1, 8, 0), (2, 8, 1), (0, 0, 0))),
        model.make_raw(9, 6, 4, [model.make_config(0, 0, 0)[0]] * 4),
        model.make_config(7, 0, 0, beats_field=2),
        model.make_triangle(8, 2, level_2),
        model.make_config(9, 0, 2),
        model.make_triangle(10, 2, level_2),
    ])
    decoded = [model.decode_block(block.words) for block in blocks]
    check("error block count", len(blocks) == 8, len(blocks))
    check("level 6 code", decoded[0]["kind"] == 2 and decoded[0]["code"] == 2)
    check("level 6 tag", decoded[0]["tag"] == 0x0A0B0C and blocks[0].tag == 0x0A0B0C)
    check("level 6 fields", decoded[0]["type"] == 1 and decoded[0]["level"] == 6 and decoded[0]["data_words"] == 0)
    check("level 6 header bits", blocks[0].words == [2 | (0x0A0B0C << 8) | (2 << 32) | (1 << 36) | (6 << 40)])
    check("level 7 code", decoded[1]["code"] == 2 and decoded[1]["level"] == 7)
    check("length code", decoded[2]["code"] == 3 and decoded[2]["level"] == 3)
    check("operation 3 code", decoded[3]["code"] == 4)
    check("same slot code", decoded[4]["code"] == 4)
    check("unknown type code", (decoded[5]["code"], decoded[5]["type"], decoded[5]["tag"]) == (1, 9, 6))
    check("no format code", decoded[6]["code"] == 5 and decoded[6]["tag"] == 8)
    check("stream continues", decoded[7]["kind"] == 1 and decoded[7]["tag"] == 10 and decoded[7]["format"] == 1)
    check("only the last triangle encoded", len(encoder.triangles) == 1)

    # an unfinished last packet gives no block
    beats = model.make_triangle(1, 2, level_2) + model.make_triangle(2, 2, level_2)[:-1]
    check("unfinished packet", [block.tag for block in model.encode_stream(beats)] == [1])


def test_slot_rules():
    rng = random.Random(61)
    level = 2

    def triangle(tag, edges, targets=None, level_field=None, triangle_level=level):
        return model.make_triangle(tag, triangle_level, targets or random_targets(rng, triangle_level),
                                   edges=edges, level_field=level_field)

    none = (0, 0, 0)
    own = random_targets(rng, level)
    blocks, _ = run([
        triangle(1, ((2, 5, 0), none, none), own),
        triangle(2, (none, none, none), own),
    ])
    first = model.decode_block(blocks[0].words)
    check("empty slot unmatched", first["edge_status"] == [3, 0, 0] and first["exact"] == 1)
    check("unmatched uses own targets", blocks[0].words[1:] == blocks[1].words[1:])

    blocks, _ = run([
        triangle(1, ((1, 5, 0), none, none)),
        triangle(2, (none, (2, 5, 0), none)),
        triangle(3, (none, none, (2, 5, 0))),
    ])
    statuses = [model.decode_block(block.words)["edge_status"] for block in blocks]
    check("load clears the bit", statuses[1] == [0, 2, 0] and statuses[2] == [0, 0, 3], statuses)

    blocks, _ = run([
        triangle(1, ((1, 6, 0), none, none)),
        triangle(2, ((1, 6, 0), none, none), level_field=6),
        triangle(3, (none, (2, 6, 0), none)),
    ])
    check("skipped store clears the bit", model.decode_block(blocks[2].words)["edge_status"] == [0, 3, 0])

    blocks, _ = run([
        triangle(1, ((1, 6, 0), none, none)),
        triangle(2, (none, (2, 6, 0), none), level_field=7),
        triangle(3, (none, (2, 6, 0), none)),
    ])
    check("skipped load has no effect", model.decode_block(blocks[2].words)["edge_status"] == [0, 2, 0])

    blocks, _ = run([
        triangle(1, ((1, 6, 0), none, none), triangle_level=3),
        triangle(2, (none, (2, 6, 0), none)),
        triangle(3, (none, (2, 6, 0), none)),
    ])
    statuses = [model.decode_block(block.words)["edge_status"] for block in blocks]
    check("other level unmatched", statuses[1] == [0, 3, 0] and statuses[2] == [0, 3, 0], statuses)

    blocks, _ = run([
        triangle(1, ((1, 7, 0), none, none)),
        triangle(2, (none, none, (1, 7, 0))),
        triangle(3, (none, (2, 7, 0), none)),
    ])
    later = model.decode_block(blocks[1].words)["edges"][2]
    check("last store wins", model.decode_block(blocks[2].words)["edges"][1] == later)

    blocks, _ = run([
        triangle(1, ((1, 8, 0), none, none)),
        triangle(2, ((2, 8, 0), none, (1, 9, 0))),
        triangle(3, ((1, 8, 0), (2, 9, 0), none)),
        triangle(4, (none, none, (2, 8, 0))),
    ])
    statuses = [model.decode_block(block.words)["edge_status"] for block in blocks]
    check("slot reuse", statuses == [[1, 0, 0], [2, 0, 1], [1, 2, 0], [0, 0, 2]], statuses)

    # an unloaded edge's end corner copy is not used
    blocks, _ = run([
        model.make_triangle(1, level, own),
        model.make_triangle(1, level, own, end_corners={0: 5, 1: 6, 2: 7}),
    ])
    check("end corners ignored", blocks[0] == blocks[1])


def test_speed():
    rng = random.Random(71)
    beats = []
    for tag in range(20):
        beats += model.make_triangle(tag, 5, random_targets(rng, 5))
    start = time.time()
    blocks = model.encode_stream(beats)
    elapsed = time.time() - start
    check("20 level-5 triangles", len(blocks) == 20 and elapsed < 5.0, f"{elapsed:.2f} s")


def main():
    start = time.time()
    for test in (test_quantizer, test_geometry, test_packets, test_round_trip, test_header_bits,
                 test_shared_edges, test_disagreeing_corners, test_errors, test_slot_rules, test_speed):
        before = failed
        try:
            test()
        except Exception as error:
            check(test.__name__, False, f"raised {error!r}")
        if failed != before:
            print(f"{test.__name__}: {failed - before} failed")
    print(f"time {time.time() - start:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
