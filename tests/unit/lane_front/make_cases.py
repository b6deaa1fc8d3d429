#!/usr/bin/env python3

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import ops_model  # noqa: E402

BLOCK = ops_model.BLOCK_SIZE


def text_block(rng):
    words = [b"the", b"lane", b"window", b"match", b"chain", b"head", b"of", b"a",
             b"compression", b"block", b"position", b"sequence", b"literal", b"and"]
    data = bytearray()
    while len(data) < BLOCK:
        data += rng.choice(words) + rng.choice([b" ", b" ", b", ", b".\n"])
    return bytes(data[:BLOCK])


def repeat_block(rng):
    data = bytearray()
    while len(data) < BLOCK:
        period = rng.randint(1, 7)
        unit = bytes(rng.randrange(256) for _ in range(period))
        run = unit * rng.randint(4, 30)
        data += run
        if rng.random() < 0.5:
            data += bytes([rng.randrange(256)])
    data = data[:BLOCK]
    for _ in range(200):
        data[rng.randrange(BLOCK)] ^= 1 << rng.randrange(8)
    return bytes(data)


def near_block(rng):
    base = bytes(rng.randrange(4) + 0x41 for _ in range(64))
    data = bytearray()
    while len(data) < BLOCK:
        piece = bytearray(base[:rng.randint(8, 40)])
        piece[rng.randrange(len(piece))] ^= 0x20
        data += piece
    return bytes(data[:BLOCK])


def cases(rng):
    yield "zero", bytes(BLOCK), 4, 32
    yield "aaaaab", (b"aaaaab" * BLOCK)[:BLOCK], 4, 32
    yield "random", bytes(rng.randrange(256) for _ in range(BLOCK)), 4, 32
    yield "text", text_block(rng), 4, 32
    yield "repeat", repeat_block(rng), 4, 32
    yield "near", near_block(rng), 4, 32
    yield "text_d1_s8", text_block(rng), 1, 8
    yield "repeat_d2_s16", repeat_block(rng), 2, 16
    yield "near_d3_s20", near_block(rng), 3, 20
    yield "equal", bytes([0x61]) * BLOCK, 4, 32
    yield "small_random", bytes(rng.randrange(3) for _ in range(BLOCK)), 4, 32
    yield "text_d4_s9", text_block(rng), 4, 9
    yield "repeat_clamped", repeat_block(rng), 0, 63


def write_case(path, block, raw_depth, raw_sufficient):
    depth, sufficient = ops_model.clamp_config(raw_depth, raw_sufficient)
    stream = ops_model.match_stream(block, depth, sufficient)
    lines = []
    for word in range(BLOCK // 8):
        lines.append("%016x" % int.from_bytes(block[8 * word:8 * word + 8], "little"))
    # raw fields for the ring, clamped fields for the finder alone
    lines.append("%016x" % (raw_depth | raw_sufficient << 8 | depth << 16 | sufficient << 24))
    for length, offset in stream:
        lines.append("%016x" % (length << 12 | offset))
    path.write_text("\n".join(lines) + "\n")

    payload = ops_model.compress_block(block, depth, sufficient).payload
    words = [len(payload)]
    padded = payload + bytes(-len(payload) % 8)
    for start in range(0, len(padded), 8):
        words.append(int.from_bytes(padded[start:start + 8], "little"))
    path.with_suffix(".seq.hex").write_text("".join("%016x\n" % word for word in words))
    return sum(1 for length, _ in stream if length), len(payload)


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(7)
    names = []
    for index, (name, block, depth, sufficient) in enumerate(cases(rng)):
        found, size = write_case(out / ("case%d.hex" % index), block, depth, sufficient)
        names.append("%d %s depth %d S %d matches %d bytes %d" % (index, name, depth, sufficient, found, size))
    (out / "cases.txt").write_text("\n".join(names) + "\n")
    print(len(names))


if __name__ == "__main__":
    main()
