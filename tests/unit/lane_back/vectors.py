#!/usr/bin/env python3
import argparse
import importlib.util
import os
import random
import sys

BLOCK = 4096


REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))


def load_model(path):
    spec = importlib.util.spec_from_file_location("ops_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def compress(model, data, matches, s):
    parse = model.forward_pass(matches, s, BLOCK)
    return model.encode(data, model.trace(parse, BLOCK))


def text_block(rng):
    words = [bytes(rng.choice(b"etaoinshrdlucmfw") for _ in range(rng.randint(2, 9)))
             for _ in range(rng.randint(20, 200))]
    out = bytearray()
    while len(out) < BLOCK:
        out += rng.choice(words) + rng.choice([b" ", b" ", b", ", b".\n"])
    return bytes(out[:BLOCK])


def random_block(rng):
    return bytes(rng.getrandbits(8) for _ in range(BLOCK))


def equal_block(rng):
    return bytes([rng.getrandbits(8)]) * BLOCK


def repeat_block(rng):
    out = bytearray()
    while len(out) < BLOCK:
        period = rng.randint(1, 7)
        unit = bytes(rng.getrandbits(8) for _ in range(period))
        count = rng.randint(4, 80)
        chunk = bytearray(unit * (count // period + 1))[:count]
        if rng.random() < 0.5 and len(chunk) > 10:
            chunk[rng.randrange(len(chunk))] ^= 1
        out += chunk
    return bytes(out[:BLOCK])


def sparse_block(rng):
    """Long random stretches (over 15 and over 270 bytes) between copies."""
    out = bytearray()
    while len(out) < BLOCK:
        gap = rng.choice([rng.randint(15, 40), rng.randint(270, 700), rng.randint(0, 14)])
        out += bytes(rng.getrandbits(8) for _ in range(gap))
        if len(out) > 64:
            start = rng.randrange(max(1, len(out) - 4000), len(out) - 32)
            size = rng.randint(4, 60)
            out += out[start:start + size]
    return bytes(out[:BLOCK])


def synthetic_stream(rng, model, s):
    """Random lengths and offsets within the caps, not tied to the data.

    Skipped positions sometimes carry a match, which the forward pass must ignore.
    """
    length = [0] * BLOCK
    offset = [0] * BLOCK
    density = rng.choice([0.05, 0.3, 0.8])
    skip_to = 0
    for p in range(BLOCK):
        limit = min(s, model.match_cap(p, BLOCK))
        if p < skip_to:
            if rng.random() < 0.2 and limit >= 4:
                length[p] = rng.randint(4, limit)
                offset[p] = rng.randint(1, 4095)
            continue
        if limit < 4 or rng.random() > density:
            continue
        roll = rng.random()
        if roll < 0.15:
            l = limit
        elif roll < 0.5:
            l = rng.randint(max(4, min(19, limit)), limit)
        else:
            l = rng.randint(4, min(limit, 12))
        length[p] = l
        offset[p] = rng.randint(1, 4095)
        if l == s:
            skip_to = p + s
    return list(zip(length, offset))


def directed_streams(model, rng):
    """Short matches at every position, no matches, and the longest match at every position."""
    data = random_block(rng)
    caps = [model.match_cap(p, BLOCK) for p in range(BLOCK)]
    short = [(4, 100) if cap >= 4 else (0, 0) for cap in caps]
    none = [(0, 0)] * BLOCK
    longest = [(min(31, cap), 7) if cap >= 4 else (0, 0) for cap in caps]
    return [("short", data, short, 32), ("literal", data, none, 32), ("longest", data, longest, 32)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.path.join(REPOSITORY, "model", "ops_model.py"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=8)
    parser.add_argument("--directed", action="store_true")
    args = parser.parse_args()

    model = load_model(args.model)
    rng = random.Random(args.seed)
    kinds = ["text", "random", "equal", "repeat", "sparse", "synthetic"]
    makers = {"text": text_block, "random": random_block, "equal": equal_block,
              "repeat": repeat_block, "sparse": sparse_block, "synthetic": random_block}

    cases = []
    if args.directed:
        cases = directed_streams(model, rng)
    for index in range(0 if args.directed else args.blocks):
        kind = kinds[index % len(kinds)] if index < len(kinds) else rng.choice(kinds)
        data = makers[kind](rng)
        s = rng.choice([32, 32, 8, 12, 16, 19, 20, 24, 31, rng.randint(8, 32)])
        depth = rng.randint(1, 4)
        if kind == "synthetic":
            matches = synthetic_stream(rng, model, s)
        else:
            matches = model.match_stream(data, depth, s)
        cases.append((f"{kind} depth {depth}", data, matches, s))

    data_lines, match_lines, config_lines, expect_lines, size_lines = [], [], [], [], []
    for index, (name, data, matches, s) in enumerate(cases):
        out = compress(model, data, matches, s)
        if name.split()[0] not in ("synthetic", "short", "longest"):
            assert model.decode_block(out) == data
        print(f"block {index}: {name}, S {s}, {len(out)} bytes")

        for w in range(BLOCK // 8):
            data_lines.append(data[8 * w:8 * w + 8][::-1].hex())
        for length, offset in matches:
            match_lines.append(f"{length << 12 | offset:06x}")
        config_lines.append(f"{s:02x}")
        expect_lines.extend(f"{value:02x}" for value in out)
        size_lines.append(f"{len(out):04x}")

    os.makedirs(args.out, exist_ok=True)
    for name, lines in [("data", data_lines), ("matches", match_lines), ("config", config_lines),
                        ("expect", expect_lines), ("sizes", size_lines)]:
        with open(os.path.join(args.out, name + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
