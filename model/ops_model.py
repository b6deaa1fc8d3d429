from collections import namedtuple

BLOCK_SIZE = 4096
WINDOW_SIZE = 512
POOL_STEPS = 512
HEAD_BUCKETS = 1024
MAX_OFFSET = 4095
HASH_MULTIPLIER = 0x9E3779B1
LAST_LITERALS = 5
LAST_MATCH_MARGIN = 12
STORED_SIZE_WORD = 0x80001000
BEAT_BYTES = 32

DEFAULT_DEPTH = 4
DEFAULT_SUFFICIENT = 32
DEPTH_RANGE = (1, 4)
SUFFICIENT_RANGE = (8, 32)

Parse = namedtuple("Parse", "cost run edge record")
LaneResult = namedtuple(
    "LaneResult", "depth sufficient matches parse sequences payload size stored")


# CONFIGURATION

def clamp(value, low, high):
    return max(low, min(high, value))


def clamp_config(depth, sufficient):
    return clamp(depth, *DEPTH_RANGE), clamp(sufficient, *SUFFICIENT_RANGE)


def config_packet(depth, sufficient, other_bits=0):
    """in_data of a configuration packet; fields are not clamped here."""
    keep = ~((0x7 << 0) | (0x3F << 8))
    return (other_bits & keep) | (depth & 0x7) | ((sufficient & 0x3F) << 8)


def decode_config(in_data):
    return clamp_config(in_data & 0x7, (in_data >> 8) & 0x3F)


# HASH

def hash_position(block, position):
    """Return (index, tag) of the 4-byte prefix at position."""
    value = int.from_bytes(block[position:position + 4], "little")
    product = (value * HASH_MULTIPLIER) & 0xFFFFFFFF
    return product >> 22, (product >> 19) & 0x7


def build_chain(block):
    """Chain entries (position, tag) or None, by inserting every position in order."""
    size = len(block)
    head = [None] * HEAD_BUCKETS
    chain = [None] * size
    tags = [0] * size
    for position in range(size - 3):
        index, tag = hash_position(block, position)
        chain[position] = head[index]
        head[index] = (position, tag)
        tags[position] = tag
    return chain, tags


# WINDOWS

def window_end(position, size):
    return min((position // WINDOW_SIZE + 1) * WINDOW_SIZE, size)


def match_cap(position, size):
    end = window_end(position, size)
    if end < size:
        return end - position
    if position <= size - LAST_MATCH_MARGIN:
        return size - LAST_LITERALS - position
    return 0


# MATCH FINDER

def find_matches(block, depth=DEFAULT_DEPTH, sufficient=DEFAULT_SUFFICIENT):
    """Per-position (length, offset); (0, 0) for no match or a skipped position."""
    size = len(block)
    chain, tags = build_chain(block)
    matches = [(0, 0)] * size
    skip_end = 0
    pool = 0

    for position in range(size):
        if position % WINDOW_SIZE == 0:
            pool = POOL_STEPS
        if position < skip_end:
            continue
        limit = min(sufficient, match_cap(position, size))
        if limit < 4:
            continue

        best_length = 0
        best_source = 0
        steps = 0
        previous = position
        entry = chain[position]
        out_of_steps = False

        # candidate walk
        while steps < depth and entry is not None and not out_of_steps:
            candidate, tag = entry
            if candidate >= previous or position - candidate > MAX_OFFSET:
                break
            if steps > 0:
                if pool == 0:
                    break
                pool -= 1
            steps += 1

            if tag == tags[position]:
                # 8-byte compares, each after the first costs a pool step
                length = 0
                while True:
                    chunk_end = min(length + 8, limit)
                    while length < chunk_end and block[position + length] == block[candidate + length]:
                        length += 1
                    if length < chunk_end or length == limit:
                        break
                    if pool == 0:
                        out_of_steps = True
                        break
                    pool -= 1

                if length > best_length:
                    best_length = length
                    best_source = candidate
                if best_length >= limit:
                    break

            previous = candidate
            entry = chain[candidate]

        if best_length >= 4:
            matches[position] = (best_length, position - best_source)
            if best_length == sufficient:
                skip_end = position + sufficient

    return matches


def match_stream(block, depth=DEFAULT_DEPTH, sufficient=DEFAULT_SUFFICIENT):
    """The lane's match stream for a block, one (match_length, match_offset) per position.

    Position p of the list is the entry with match_pos = p. A length of 0
    means no match (positions that were skipped, not searched, or found
    nothing), and a length equal to the sufficient length marks a
    sufficient match. This is what the match finder hands to the forward
    pass, so the finder units can be compared against it entry by entry.
    """
    depth, sufficient = clamp_config(depth, sufficient)
    return find_matches(block, depth, sufficient)


# FORWARD PASS

def ext(count):
    return 0 if count < 15 else 1 + (count - 15) // 255


def literal_price(run):
    return 1 + ext(run + 1) - ext(run)


def match_price(length):
    return 3 + ext(length - 4)


def discarded_nodes(matches, sufficient, size):
    discarded = [False] * (size + 1)
    position = 0
    while position < size:
        if matches[position][0] == sufficient:
            for node in range(position + 1, position + sufficient):
                discarded[node] = True
            position += sufficient
        else:
            position += 1
    return discarded


def node_record(edge, run):
    if edge is None:
        return run & 0x1FFF
    length, offset = edge
    return (1 << 31) | (length << 25) | (offset << 13)


def forward_pass(matches, sufficient, size=None):
    """Costs, runs, reaching edges and node records of nodes 0 to size."""
    if size is None:
        size = len(matches)
    cost = [None] * (size + 1)
    run = [None] * (size + 1)
    edge = [None] * (size + 1)
    record = [None] * (size + 1)
    pending = [None] * (size + 1)
    discarded = discarded_nodes(matches, sufficient, size)

    cost[0] = 0
    run[0] = 0
    for node in range(size + 1):
        # settle
        if node > 0:
            if discarded[node]:
                continue
            literal = None
            if cost[node - 1] is not None:
                literal = cost[node - 1] + literal_price(run[node - 1])
            arrival = pending[node]
            if arrival is not None and (literal is None or arrival[0] <= literal):
                cost[node], edge[node] = arrival[0], arrival[1:]
                run[node] = 0
            else:
                cost[node] = literal
                run[node] = run[node - 1] + 1
            record[node] = node_record(edge[node], run[node])

        # price
        if node == size:
            break
        length, offset = matches[node]
        if length < 4:
            continue
        lengths = [length] if length == sufficient else range(4, length + 1)
        for each in lengths:
            price = cost[node] + match_price(each)
            target = node + each
            if pending[target] is None or price < pending[target][0]:
                pending[target] = (price, each, offset)

    return Parse(cost, run, edge, record)


# TRACE AND ENCODING

def trace(parse, size):
    """Sequences (first literal, literal count, match length, offset); the last has length 0."""
    sequences = []
    for window_start in range(0, size, WINDOW_SIZE):
        node = min(window_start + WINDOW_SIZE, size)
        window_sequences = []
        while node > window_start:
            if parse.edge[node] is None:
                node -= parse.run[node]
                continue
            length, offset = parse.edge[node]
            source = node - length
            literals = parse.run[source]
            window_sequences.append((source - literals, literals, length, offset))
            node = source - literals
        sequences.extend(reversed(window_sequences))

    literals = parse.run[size]
    sequences.append((size - literals, literals, 0, 0))
    return sequences


def length_bytes(count):
    if count < 15:
        return b""
    return b"\xff" * ((count - 15) // 255) + bytes([(count - 15) % 255])


def encode(block, sequences):
    output = bytearray()
    for first, literals, length, offset in sequences:
        match_nibble = min(length - 4, 15) if length else 0
        output.append(min(literals, 15) << 4 | match_nibble)
        output += length_bytes(literals)
        output += block[first:first + literals]
        if length:
            output += offset.to_bytes(2, "little")
            if length - 4 >= 15:
                output.append(length - 19)
    return bytes(output)


# BLOCK LEVEL

def compress_block(block, depth=DEFAULT_DEPTH, sufficient=DEFAULT_SUFFICIENT):
    block = bytes(block)
    depth, sufficient = clamp_config(depth, sufficient)
    size = len(block)
    matches = find_matches(block, depth, sufficient)
    parse = forward_pass(matches, sufficient, size)
    sequences = trace(parse, size)
    payload = encode(block, sequences)
    stored = len(payload) >= BLOCK_SIZE
    return LaneResult(depth, sufficient, matches, parse, sequences,
                      payload, len(payload), stored)


def block_output(block, depth=DEFAULT_DEPTH, sufficient=DEFAULT_SUFFICIENT):
    """Size word and data of one output block."""
    if len(block) != BLOCK_SIZE:
        raise ValueError("the engine takes 4,096-byte blocks only")
    result = compress_block(block, depth, sufficient)
    if result.stored:
        return STORED_SIZE_WORD.to_bytes(4, "little") + bytes(block)
    return result.size.to_bytes(4, "little") + result.payload


def seq_beats(block, depth=DEFAULT_DEPTH, sufficient=DEFAULT_SUFFICIENT):
    """Sequence link beats (seq_data, seq_bytes, seq_last) of a block, stored or not."""
    payload = compress_block(block, depth, sufficient).payload
    return [(int.from_bytes(payload[start:start + 8], "little"),
             min(8, len(payload) - start), int(start + 8 >= len(payload)))
            for start in range(0, len(payload), 8)]


# ENGINE

def pack_beats(data):
    """Egress beats (out_data, out_bytes, out_last) of one output block."""
    beats = []
    for start in range(0, len(data), BEAT_BYTES):
        chunk = data[start:start + BEAT_BYTES]
        last = start + BEAT_BYTES >= len(data)
        beats.append((int.from_bytes(chunk, "little"), len(chunk), int(last)))
    return beats


def split_blocks(beats):
    """Complete blocks and the configuration each one uses, from ingress beats (in_type, in_data)."""
    depth, sufficient = DEFAULT_DEPTH, DEFAULT_SUFFICIENT
    blocks = []
    current = bytearray()
    block_config = None
    for in_type, in_data in beats:
        if in_type:
            depth, sufficient = decode_config(in_data)
            continue
        if not current:
            block_config = (depth, sufficient)
        current += in_data.to_bytes(BEAT_BYTES, "little")
        if len(current) == BLOCK_SIZE:
            blocks.append((bytes(current), block_config))
            current = bytearray()
    return blocks


def run_engine(beats):
    egress = []
    for block, (depth, sufficient) in split_blocks(beats):
        egress.extend(pack_beats(block_output(block, depth, sufficient)))
    return egress


def data_beats(block):
    return [(0, int.from_bytes(block[start:start + BEAT_BYTES], "little"))
            for start in range(0, len(block), BEAT_BYTES)]


# DECODER

def decode_block(data, size=None):
    """Decode one LZ4 block; raise ValueError on a malformed block or broken end rule."""
    output = bytearray()
    position = 0
    last_match_start = None

    def read_count(count):
        nonlocal position
        if count < 15:
            return count
        while True:
            if position >= len(data):
                raise ValueError("truncated length")
            byte = data[position]
            position += 1
            count += byte
            if byte != 255:
                return count

    while True:
        if position >= len(data):
            raise ValueError("missing final sequence")
        token = data[position]
        position += 1

        literals = read_count(token >> 4)
        if position + literals > len(data):
            raise ValueError("truncated literals")
        output += data[position:position + literals]
        position += literals
        if position == len(data):
            break

        if position + 2 > len(data):
            raise ValueError("truncated offset")
        offset = data[position] | data[position + 1] << 8
        position += 2
        length = read_count(token & 0xF) + 4
        if offset == 0:
            raise ValueError("offset 0")
        if offset > len(output):
            raise ValueError("offset reaches before the block start")
        last_match_start = len(output)
        for _ in range(length):
            output.append(output[-offset])

    if last_match_start is not None:
        if last_match_start > len(output) - LAST_MATCH_MARGIN:
            raise ValueError("last match starts less than 12 bytes before the end")
        if literals < LAST_LITERALS:
            raise ValueError("fewer than 5 trailing literals")
    if size is not None and len(output) != size:
        raise ValueError("decoded %d bytes, expected %d" % (len(output), size))
    return bytes(output)


def decode_output_block(data):
    """Decode an output block with its size word; return (block, stored)."""
    word = int.from_bytes(data[:4], "little")
    if word == STORED_SIZE_WORD:
        if len(data) != 4 + BLOCK_SIZE:
            raise ValueError("stored block of wrong length")
        return bytes(data[4:]), True
    if word & (1 << 31) or not 1 <= word < BLOCK_SIZE or len(data) != 4 + word:
        raise ValueError("bad size word")
    return decode_block(data[4:], BLOCK_SIZE), False


# EXHAUSTIVE OPTIMAL PARSE

def match_edges(matches, sufficient, size):
    """Match lengths priced from each node, and the discarded nodes, as the forward pass sees them."""
    discarded = discarded_nodes(matches, sufficient, size)
    edges = [()] * (size + 1)
    for node in range(size):
        length, offset = matches[node]
        if discarded[node] or length < 4:
            continue
        if length == sufficient:
            edges[node] = ((length, offset),)
        else:
            edges[node] = tuple((each, offset) for each in range(4, length + 1))
    return edges, discarded


def optimal_cost(matches, sufficient, size=None, prune=True):
    """Minimum cost at node size over every (node, run length) state.

    With prune set, a state that costs at least 2 more than the cheapest
    state of its node is dropped. That is safe because two runs differ by at
    most one length byte for any number of further literals.
    """
    if size is None:
        size = len(matches)
    edges, discarded = match_edges(matches, sufficient, size)
    states = [None] * (size + 1)
    states[0] = {0: 0}

    for node in range(size + 1):
        here = states[node]
        if discarded[node] or not here:
            continue
        if prune:
            ceiling = min(here.values()) + 1
            here = {run: cost for run, cost in here.items() if cost <= ceiling}
        if node == size:
            return min(here.values())

        if not discarded[node + 1]:
            after = states[node + 1]
            if after is None:
                after = states[node + 1] = {}
            for run, cost in here.items():
                price = cost + literal_price(run)
                if price < after.get(run + 1, price + 1):
                    after[run + 1] = price

        if edges[node]:
            best = min(here.values())
            for length, _ in edges[node]:
                target = node + length
                if states[target] is None:
                    states[target] = {}
                price = best + match_price(length)
                if price < states[target].get(0, price + 1):
                    states[target][0] = price

    raise ValueError("node %d unreachable" % size)
