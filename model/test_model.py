import bisect
import os
import random
import sys
import tempfile
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")
sys.path.insert(0, HERE)
sys.path.insert(0, CASES)

import ops_model as model  # noqa: E402
import generate  # noqa: E402


# REFERENCE IMPLEMENTATIONS

def length_field_bytes(count):
    return 0 if count < 15 else (count - 15) // 255 + 1


def reference_matches(block, depth, sufficient, pool_steps=512):
    """Match finder written from the rules with per-bucket position lists and a step count per compare."""
    size = len(block)
    keys = []
    for position in range(size - 3):
        product = int.from_bytes(block[position:position + 4], "little") * 0x9E3779B1 % (1 << 32)
        keys.append((product >> 22, (product >> 19) & 7))
    bucket_positions = {}
    for position, (index, _) in enumerate(keys):
        bucket_positions.setdefault(index, []).append(position)

    result = [(0, 0)] * size
    last_start = (size - 1) // 512 * 512
    for window_start in range(0, size, 512):
        window_stop = min(window_start + 512, size)
        budget = pool_steps
        position = window_start
        while position < window_stop:
            if window_start == last_start:
                cap = size - 5 - position if position <= size - 12 else 0
            else:
                cap = window_stop - position
            limit = min(sufficient, cap)
            if limit < 4:
                position += 1
                continue

            same = bucket_positions[keys[position][0]]
            nearer = bisect.bisect_left(same, position)
            candidates = same[max(0, nearer - depth):nearer][::-1]
            best, source, free = 0, None, True
            for candidate in candidates:
                if free:
                    free = False
                elif budget:
                    budget -= 1
                else:
                    break
                if keys[candidate][1] != keys[position][1]:
                    continue
                agree = 0
                while agree < limit and block[position + agree] == block[candidate + agree]:
                    agree += 1
                needed = agree // 8 if agree < limit else (limit + 7) // 8 - 1
                cut = needed > budget
                length = 8 * (budget + 1) if cut else agree
                budget = 0 if cut else budget - needed
                if length > best:
                    best, source = length, candidate
                if cut or best >= limit:
                    break

            if best >= 4:
                result[position] = (best, position - source)
            position += sufficient if best == sufficient else 1
    return result


def reference_forward(matches, sufficient, size, match_on_tie=True):
    """Forward pass that keeps every arrival and picks (cost, source) at settle time."""
    arrivals = {}
    settled = {0: (0, 0, None)}
    dead = set()
    for node in range(size + 1):
        if node > 0 and node not in dead:
            literal = None
            if node - 1 in settled:
                cost, run, _ = settled[node - 1]
                literal = (cost + 1 + length_field_bytes(run + 1) - length_field_bytes(run), run + 1)
            best = min(arrivals.get(node, []), default=None)
            tie_to_match = match_on_tie and literal is not None and best is not None and best[0] == literal[0]
            if best is not None and (literal is None or best[0] < literal[0] or tie_to_match):
                settled[node] = (best[0], 0, (best[2], best[3]))
            else:
                settled[node] = (literal[0], literal[1], None)
        if node == size or node not in settled:
            continue
        length, offset = matches[node]
        if length < 4:
            continue
        lengths = [length] if length == sufficient else range(4, length + 1)
        if length == sufficient:
            dead.update(range(node + 1, node + sufficient))
        for each in lengths:
            price = settled[node][0] + 3 + length_field_bytes(each - 4)
            arrivals.setdefault(node + each, []).append((price, node, each, offset))
    return settled


def brute_force_size(matches, sufficient, size, limit=200000):
    """Smallest encoded size over every parse, measured by encoding each one."""
    discarded = [False] * (size + 1)
    options = [[] for _ in range(size + 1)]
    node = 0
    while node < size:
        length, offset = matches[node]
        if length == sufficient:
            options[node] = [(length, offset)]
            for inside in range(node + 1, node + length):
                discarded[inside] = True
            node += length
            continue
        if length >= 4:
            options[node] = [(each, offset) for each in range(4, length + 1)]
        node += 1

    filler = bytes(size)
    best = [None]
    count = [0]

    def walk(node, run_start, sequences):
        if node == size:
            count[0] += 1
            if count[0] > limit:
                raise RuntimeError("too many parses")
            final = sequences + [(run_start, size - run_start, 0, 0)]
            encoded = len(model.encode(filler, final))
            if best[0] is None or encoded < best[0]:
                best[0] = encoded
            return
        if not discarded[node + 1]:
            walk(node + 1, run_start, sequences)
        for length, offset in options[node]:
            sequence = (run_start, node - run_start, length, offset)
            walk(node + length, node + length, sequences + [sequence])

    walk(0, 0, [])
    return best[0]


# INSTANCES

def synthetic_matches(rng, size, sufficient, density):
    matches = [(0, 0)] * size
    for position in range(size - 3):
        if rng.random() < density:
            length = rng.randrange(4, min(sufficient, size - position) + 1)
            matches[position] = (length, rng.randrange(1, 4096))
    return matches


def short_block(rng, size):
    kind = rng.randrange(5)
    if kind == 0:
        return generate.text_block(rng, size)
    if kind == 1:
        return generate.short_repeat_block(rng, [rng.randrange(1, 8) for _ in range(3)], size)
    if kind == 2:
        return generate.near_miss_block(rng, rng.randrange(8, 33), size)
    if kind == 3:
        block = bytearray(generate.random_block(rng, size))
        for _ in range(rng.randrange(1, 6)):
            length = rng.randrange(4, min(40, size // 2))
            source = rng.randrange(0, size - length)
            target = rng.randrange(0, size - length)
            block[target:target + length] = block[source:source + length]
        return bytes(block)
    words = generate.text_block(rng, size // 2)
    return (words + generate.random_block(rng, 20) + words)[:size]


def sample_blocks():
    rng = random.Random(11)
    return [
        ("text", generate.text_block(rng)),
        ("random", generate.random_block(rng)),
        ("zero", generate.equal_block(0)),
        ("aaaaab", generate.pattern_block(b"aaaaab")),
        ("repeat", generate.short_repeat_block(rng, [1, 2, 3, 4, 5, 6, 7])),
        ("near_miss", generate.near_miss_block(rng, 32)),
        ("mixed", generate.mixed_near_miss_block(rng)),
        ("long_runs", generate.long_run_block(rng)),
        ("overlap", generate.overlap_block()),
    ]


def long_run_ties(parse, size):
    """Nodes settled as a match on a tie with a literal whose run would reach 15."""
    ties = []
    for node in range(1, size + 1):
        if parse.edge[node] is None or parse.cost[node - 1] is None:
            continue
        run = parse.run[node - 1]
        if parse.cost[node - 1] + model.literal_price(run) == parse.cost[node] and run + 1 >= 15:
            ties.append(node)
    return ties


# HASH AND FINDER

def test_hash_vectors():
    assert model.hash_position(b"abcd", 0) == (396, 1)
    assert model.hash_position(bytes(4), 0) == (0, 0)
    assert model.hash_position(b"\xff\xff\xff\xff", 0) == (391, 1)


def test_match_cap():
    assert model.match_cap(0, 4096) == 512
    assert model.match_cap(511, 4096) == 1
    assert model.match_cap(3584, 4096) == 507
    assert model.match_cap(4084, 4096) == 7
    assert model.match_cap(4085, 4096) == 0


def test_finder_against_reference():
    rng = random.Random(21)
    for name, block in sample_blocks():
        for depth, sufficient in [(4, 32), (1, 8), (2, 13), (3, 24)]:
            assert model.find_matches(block, depth, sufficient) == \
                reference_matches(block, depth, sufficient), (name, depth, sufficient)
    for _ in range(40):
        size = rng.randrange(16, 1500)
        block = short_block(rng, size)
        depth, sufficient = rng.randrange(1, 5), rng.randrange(8, 33)
        assert model.find_matches(block, depth, sufficient) == reference_matches(block, depth, sufficient)


def test_step_pool_is_exercised():
    block = generate.near_miss_block(random.Random(5), 32)
    limited = model.find_matches(block, 4, 32)
    assert limited == reference_matches(block, 4, 32)
    assert limited != reference_matches(block, 4, 32, pool_steps=1 << 20)


def test_match_stream_rules():
    for name, block in sample_blocks():
        for depth, sufficient in [(4, 32), (2, 8)]:
            stream = model.match_stream(block, depth, sufficient)
            assert len(stream) == 4096
            skip_end = 0
            for position, (length, offset) in enumerate(stream):
                if position < skip_end:
                    assert (length, offset) == (0, 0), (name, position)
                    continue
                if length == 0:
                    assert offset == 0
                    continue
                assert 4 <= length <= min(sufficient, model.match_cap(position, 4096))
                assert 1 <= offset <= min(position, 4095)
                assert block[position:position + length] == block[position - offset:position - offset + length]
                if length == sufficient:
                    skip_end = position + sufficient
            assert all(entry == (0, 0) for entry in stream[4085:])


def test_match_stream_clamps():
    block = generate.text_block(random.Random(3))
    assert model.match_stream(block, 0, 63) == model.find_matches(block, 1, 32)
    assert model.match_stream(block, 7, 2) == model.find_matches(block, 4, 8)


# FORWARD PASS AND TRACE

def test_forward_golden():
    matches = [(0, 0)] * 24
    matches[1] = (4, 1)
    matches[3] = (4, 3)
    matches[5] = (5, 7)
    matches[8] = (6, 4)
    matches[9] = (5, 2)
    parse = model.forward_pass(matches, 32, 24)

    def match(length, offset):
        return 1 << 31 | length << 25 | offset << 13

    expected = [1, 2, 3, 4, match(4, 1), 1, match(4, 3), 1, match(4, 7), match(5, 7), 1, 2,
                match(5, 4), match(6, 4)] + list(range(1, 11))
    assert parse.record[1:] == expected
    assert parse.cost[24] == 20
    sequences = model.trace(parse, 24)
    assert sequences == [(0, 3, 4, 3), (7, 1, 6, 4), (14, 10, 0, 0)]
    assert len(model.encode(bytes(24), sequences)) == 21


def test_forward_against_reference():
    rng = random.Random(31)
    instances = []
    for name, block in sample_blocks():
        for depth, sufficient in [(4, 32), (2, 8)]:
            instances.append((model.find_matches(block, depth, sufficient), sufficient, 4096))
    for _ in range(300):
        size = rng.randrange(8, 200)
        sufficient = rng.choice([8, 12, 32])
        instances.append((synthetic_matches(rng, size, sufficient, rng.choice([0.05, 0.3])), sufficient, size))
    for matches, sufficient, size in instances:
        parse = model.forward_pass(matches, sufficient, size)
        reference = reference_forward(matches, sufficient, size)
        for node in range(size + 1):
            if node in reference:
                assert (parse.cost[node], parse.run[node], parse.edge[node]) == reference[node]
            else:
                assert parse.cost[node] is None and parse.record[node] is None


def test_node_records():
    block = generate.long_run_block(random.Random(8))
    result = model.compress_block(block, 4, 32)
    for node in range(1, 4097):
        record = result.parse.record[node]
        if record is None:
            continue
        if record >> 31:
            assert result.parse.edge[node] == ((record >> 25) & 0x3F, (record >> 13) & 0xFFF)
            assert record & 0x1FFF == 0
        else:
            assert record == result.parse.run[node] and result.parse.edge[node] is None
    assert result.parse.run[4096] >= 5


def test_window_trace_equals_full_trace():
    for name, block in sample_blocks():
        result = model.compress_block(block, 3, 20)
        parse = result.parse
        backward = []
        node = 4096 - parse.run[4096]
        while node > 0:
            length, offset = parse.edge[node]
            source = node - length
            backward.append((source - parse.run[source], parse.run[source], length, offset))
            node = source - parse.run[source]
        assert result.sequences[:-1] == backward[::-1], name
        position = 0
        for first, literals, length, _ in result.sequences:
            assert first == position
            position += literals + length
        assert position == 4096


# ROUND TRIP AND STORED FALLBACK

def test_round_trip():
    for name, block in sample_blocks():
        for depth, sufficient in [(4, 32), (1, 8), (2, 19), (3, 31)]:
            result = model.compress_block(block, depth, sufficient)
            assert result.size == result.parse.cost[4096] + 1
            assert model.decode_block(result.payload, 4096) == block, (name, depth, sufficient)
            assert result.stored == (result.size >= 4096)
            output = model.block_output(block, depth, sufficient)
            assert model.decode_output_block(output) == (block, result.stored)


def test_round_trip_short_blocks():
    rng = random.Random(41)
    for _ in range(200):
        size = rng.randrange(1, 700)
        block = short_block(rng, size) if size >= 16 else generate.random_block(rng, size)
        result = model.compress_block(block, rng.randrange(1, 5), rng.randrange(8, 33))
        assert model.decode_block(result.payload, size) == block


def test_stored_boundary():
    rng = random.Random(51)
    below = generate.stored_boundary_block(rng, 4095)
    at = generate.stored_boundary_block(rng, 4096)
    output = model.block_output(below)
    assert int.from_bytes(output[:4], "little") == 4095 and len(output) == 4099
    output = model.block_output(at)
    assert int.from_bytes(output[:4], "little") == 0x80001000 and output[4:] == at
    random_output = model.block_output(generate.random_block(rng))
    assert int.from_bytes(random_output[:4], "little") == 0x80001000


# DECODER

def expect_rejected(data, reason, size=None):
    try:
        model.decode_block(bytes(data), size)
    except ValueError as error:
        assert reason in str(error), (reason, str(error))
        return
    raise AssertionError("decoder accepted %r" % bytes(data))


def test_decoder_rejects():
    literals = b"0123456789abcdefghij"
    good = bytes([0x40]) + literals[:4] + b"\x04\x00" + bytes([0xC0]) + literals[:12]
    assert model.decode_block(good) == literals[:4] * 2 + literals[:12]

    expect_rejected(bytes([0x40]) + literals[:4] + b"\x00\x00" + bytes([0xC0]) + literals[:12], "offset 0")
    expect_rejected(bytes([0x40]) + literals[:4] + b"\x05\x00" + bytes([0xC0]) + literals[:12], "before")
    expect_rejected(bytes([0x40]) + literals[:4] + b"\x04\x00" + bytes([0x60]) + literals[:6], "12 bytes")
    expect_rejected(bytes([0xC4]) + literals[:12] + b"\x04\x00" + bytes([0x40]) + literals[:4], "5 trailing")
    expect_rejected(good, "expected", 19)
    expect_rejected(good[:7], "final")
    expect_rejected(b"", "final")
    expect_rejected(good, "expected", 21)
    edge = bytes([0xC4]) + literals[:12] + b"\x04\x00" + bytes([0x50]) + literals[:5]
    assert len(model.decode_block(edge)) == 25


def test_decoder_long_lengths():
    rng = random.Random(61)
    block = generate.random_block(rng, 600) + bytes(40)
    result = model.compress_block(block)
    assert any(literals >= 270 for _, literals, _, _ in result.sequences)
    assert any(length >= 19 for _, _, length, _ in result.sequences)
    assert model.decode_block(result.payload, len(block)) == block


# EXHAUSTIVE OPTIMAL PARSE

def test_exhaustive_against_brute_force():
    rng = random.Random(71)
    checked = 0
    while checked < 150:
        size = rng.randrange(5, 26)
        sufficient = rng.choice([8, 32])
        matches = synthetic_matches(rng, size, sufficient, rng.choice([0.1, 0.2]))
        try:
            smallest = brute_force_size(matches, sufficient, size, limit=20000)
        except RuntimeError:
            continue
        assert model.optimal_cost(matches, sufficient, size, prune=False) + 1 == smallest
        assert model.optimal_cost(matches, sufficient, size) + 1 == smallest
        checked += 1


def test_forward_pass_is_optimal():
    # The forward pass keeps one run length per node and takes the match on a
    # tie. It can only lose where it settles a match on a tie with a literal
    # whose run would reach 15, because the dropped run could then save a
    # length byte later. With every length of a match of at most 32 bytes
    # priced, that tie cannot occur: a node at most 17 bytes before the start
    # of a run is never 12 or more bytes dearer than that start.
    rng = random.Random(81)
    instances = []
    for _ in range(150):
        size = rng.randrange(16, 600)
        block = short_block(rng, size)
        sufficient = rng.randrange(8, 33)
        instances.append((model.find_matches(block, rng.randrange(1, 5), sufficient), sufficient, size))
    for _ in range(1500):
        size = rng.randrange(12, 160)
        sufficient = rng.choice([8, 12, 20, 32])
        instances.append((synthetic_matches(rng, size, sufficient, rng.choice([0.02, 0.06, 0.15, 0.4])),
                          sufficient, size))

    with_long_runs = 0
    for matches, sufficient, size in instances:
        parse = model.forward_pass(matches, sufficient, size)
        optimum = model.optimal_cost(matches, sufficient, size, prune=size >= 200)
        assert parse.cost[size] >= optimum
        assert long_run_ties(parse, size) == []
        assert parse.cost[size] == optimum
        with_long_runs += any(run >= 15 for run in parse.run if run is not None)
    print("forward pass equals the optimum on %d of %d instances (%d with runs of 15 or more)"
          % (len(instances), len(instances), with_long_runs))


def test_tie_rule_matters():
    # Taking the literal on a tie keeps a longer run, which can cost a length
    # byte later, so the exhaustive search must see such a pass lose.
    rng = random.Random(83)
    losses = []
    for _ in range(3000):
        size = rng.randrange(20, 120)
        sufficient = rng.choice([8, 12, 32])
        matches = synthetic_matches(rng, size, sufficient, rng.choice([0.03, 0.08, 0.2]))
        optimum = model.optimal_cost(matches, sufficient, size, prune=False)
        assert reference_forward(matches, sufficient, size)[size][0] == optimum
        losses.append(reference_forward(matches, sufficient, size, match_on_tie=False)[size][0] - optimum)
    assert min(losses) == 0 and max(losses) >= 1
    print("literal on a tie loses on %d of %d instances, largest loss in bytes %d"
          % (sum(1 for loss in losses if loss), len(losses), max(losses)))


def test_forward_pass_optimal_on_full_blocks():
    for name, block in sample_blocks():
        for depth, sufficient in [(4, 32), (1, 8), (4, 16)]:
            result = model.compress_block(block, depth, sufficient)
            assert result.parse.cost[4096] == model.optimal_cost(result.matches, sufficient), name


def test_overlap_case():
    block = generate.overlap_block()
    start = generate.OVERLAP_POSITION
    result = model.compress_block(block, 4, 32)
    assert result.matches[start][0] == 24
    assert result.matches[start + 1][0] == 28
    assert result.matches[start + 24][0] == 32
    optimum = model.optimal_cost(result.matches, 32, prune=False)
    assert result.parse.cost[4096] == optimum
    assert result.parse.edge[start + 24] == (24, result.matches[start][1])
    assert result.parse.edge[start + 56] == (32, result.matches[start + 24][1])

    path = os.path.join(CASES, "overlap.out.hex")
    if os.path.exists(path):
        beats = read_hex(path)
        first = bytearray()
        for value in beats:
            count = (value >> 256) & 0x3F
            first += (value & ((1 << 256) - 1)).to_bytes(32, "little")[:count]
            if value >> 262 & 1:
                break
        assert bytes(first) == model.block_output(block, 4, 32)


def test_overlap_case_lengths():
    blocks = model.split_blocks(generate.build_cases()["overlap"])
    runs = set()
    lengths = set()
    for block, config in blocks[1:]:
        for _, literals, length, _ in model.compress_block(block, *config).sequences:
            runs.add(literals)
            lengths.add(length)
    assert {15, 270} <= runs and max(runs) >= 525
    assert max(lengths) == 32 and any(19 <= length < 32 for length in lengths)


# ENGINE

def test_config_clamp():
    assert model.decode_config(model.config_packet(0, 63)) == (1, 32)
    assert model.decode_config(model.config_packet(7, 0)) == (4, 8)
    assert model.decode_config(model.config_packet(5, 40)) == (4, 32)
    assert model.decode_config(model.config_packet(2, 17, (1 << 256) - 1)) == (2, 17)
    assert model.decode_config((1 << 256) - 1) == (4, 32)


def test_engine_configuration_order():
    rng = random.Random(91)
    blocks = [generate.text_block(rng) for _ in range(4)]
    beats = [generate.packet(2, 16)]
    beats += model.data_beats(blocks[0])
    middle = model.data_beats(blocks[1])
    beats += middle[:1] + [generate.packet(1, 8)] + middle[1:]
    beats += [generate.packet(3, 40), generate.packet(0, 12)]
    beats += model.data_beats(blocks[2])
    beats += model.data_beats(blocks[3])[:100]
    egress = model.run_engine(beats)

    expected = []
    for block, config in zip(blocks, [(2, 16), (2, 16), (1, 12)]):
        expected.extend(model.pack_beats(model.block_output(block, *config)))
    assert egress == expected
    assert model.block_output(blocks[2], 1, 12) != model.block_output(blocks[2], 4, 32)


def test_egress_packing():
    rng = random.Random(93)
    stored = generate.random_block(rng)
    text = generate.text_block(rng)
    egress = model.run_engine(model.data_beats(stored) + model.data_beats(text))
    assert len(egress) > 129
    assert egress[0][0] & 0xFFFFFFFF == 0x80001000
    assert [beat[1] for beat in egress[:129]] == [32] * 128 + [4]
    assert [beat[2] for beat in egress[:129]] == [0] * 128 + [1]
    size = model.compress_block(text).size
    rest = egress[129:]
    assert len(rest) == (size + 4 + 31) // 32
    assert rest[-1][1] == (size + 4 - 1) % 32 + 1 and rest[-1][2] == 1
    for data, count, last in egress:
        assert data >> (8 * count) == 0

    beats = model.seq_beats(text)
    assert [count for _, count, _ in beats[:-1]] == [8] * (len(beats) - 1)
    assert [last for _, _, last in beats] == [0] * (len(beats) - 1) + [1]
    payload = b"".join(data.to_bytes(8, "little")[:count] for data, count, _ in beats)
    assert payload == model.compress_block(text).payload


# GENERATED CASES

def read_hex(path):
    with open(path) as stream:
        values = [int(line, 16) for line in stream if line.strip() and not line.startswith("//")]
    assert values[-1] == 0xF << 260
    return values[:-1]


def test_generated_cases_are_current():
    names = sorted(name[:-7] for name in os.listdir(CASES) if name.endswith(".in.hex"))
    if not names:
        return
    cases = generate.build_cases()
    assert sorted(cases) == names
    with tempfile.TemporaryDirectory() as directory:
        for name, beats in cases.items():
            generate.write_case(directory, name, beats)
            for suffix in (".in.hex", ".out.hex"):
                with open(os.path.join(directory, name + suffix)) as fresh, \
                        open(os.path.join(CASES, name + suffix)) as kept:
                    assert fresh.read() == kept.read(), name + suffix

            ingress = [(value >> 256 & 1, value & ((1 << 256) - 1))
                       for value in read_hex(os.path.join(CASES, name + ".in.hex"))]
            egress = [(value & ((1 << 256) - 1), value >> 256 & 0x3F, value >> 262 & 1)
                      for value in read_hex(os.path.join(CASES, name + ".out.hex"))]
            assert model.run_engine(ingress) == egress
            assert len(ingress) < 4096 and len(egress) < 4096


def test_first_after_reset_blocks():
    beats = generate.build_cases()["first_after_reset"]
    blocks = model.split_blocks(beats)
    assert blocks[0][0] == bytes(4096)
    assert blocks[1][0][:12] == b"aaaaabaaaaab"
    for block, config in blocks:
        assert config == (4, 32)
        assert model.decode_output_block(model.block_output(block, *config))[0] == block


def test_config_packets_case():
    beats = generate.build_cases()["config_packets"]
    configs = [config for _, config in model.split_blocks(beats)]
    assert configs == [(2, 16), (2, 16), (4, 8), (4, 8), (3, 12), (4, 32), (4, 32)]
    for block, config in model.split_blocks(beats):
        if config != (4, 32):
            assert model.block_output(block, *config) != model.block_output(block)


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("PASS", name)
        except Exception:
            failed += 1
            print("FAIL", name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
