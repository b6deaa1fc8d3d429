diff --git a/model/ops_model.py b/model/ops_model.py
index 4d33b5d..b147c00 100644
--- a/model/ops_model.py
+++ b/model/ops_model.py
@@ -13,12 +13,15 @@ BEAT_BYTES = 32
 
 DEFAULT_DEPTH = 4
 DEFAULT_SUFFICIENT = 32
+DEFAULT_MARGIN = 0
 DEPTH_RANGE = (1, 4)
 SUFFICIENT_RANGE = (8, 32)
+MARGIN_RANGE = (0, 7)
+MARGIN_STEP = 512
 
 Parse = namedtuple("Parse", "cost run edge record")
 LaneResult = namedtuple(
-    "LaneResult", "depth sufficient matches parse sequences payload size stored")
+    "LaneResult", "depth sufficient matches parse sequences payload size stored margin")
 
 
 # CONFIGURATION
@@ -31,14 +34,38 @@ def clamp_config(depth, sufficient):
     return clamp(depth, *DEPTH_RANGE), clamp(sufficient, *SUFFICIENT_RANGE)
 
 
-def config_packet(depth, sufficient, other_bits=0):
-    """in_data of a configuration packet; fields are not clamped here."""
-    keep = ~((0x7 << 0) | (0x3F << 8))
-    return (other_bits & keep) | (depth & 0x7) | ((sufficient & 0x3F) << 8)
+def check_margin(margin):
+    if not MARGIN_RANGE[0] <= margin <= MARGIN_RANGE[1]:
+        raise ValueError("store margin %r is outside 0 to 7" % (margin,))
+    return margin
+
+
+def config_packet(depth, sufficient, other_bits=0, margin=DEFAULT_MARGIN):
+    """in_data of a configuration packet; depth and sufficient are not clamped here.
+
+    other_bits fills the bits that hold no field, and its bits in [2:0],
+    [13:8] and [18:16] are dropped. The margin is set only by margin,
+    because junk in [18:16] would change which blocks are stored. A margin
+    outside 0 to 7 raises ValueError.
+    """
+    keep = ~((0x7 << 0) | (0x3F << 8) | (0x7 << 16))
+    return ((other_bits & keep) | (depth & 0x7) | ((sufficient & 0x3F) << 8)
+            | (check_margin(margin) << 16))
 
 
 def decode_config(in_data):
-    return clamp_config(in_data & 0x7, (in_data >> 8) & 0x3F)
+    """(depth, sufficient, margin) of a configuration packet, depth and sufficient clamped."""
+    depth, sufficient = clamp_config(in_data & 0x7, (in_data >> 8) & 0x3F)
+    return depth, sufficient, (in_data >> 16) & 0x7
+
+
+def store_threshold(margin=DEFAULT_MARGIN):
+    """Smallest compressed size that is stored under margin."""
+    return BLOCK_SIZE - MARGIN_STEP * check_margin(margin)
+
+
+def is_stored(size, margin=DEFAULT_MARGIN):
+    return size >= store_threshold(margin)
 
 
 # HASH
@@ -286,7 +313,8 @@ def encode(block, sequences):
 
 # BLOCK LEVEL
 
-def compress_block(block, depth=DEFAULT_DEPTH, sufficient=DEFAULT_SUFFICIENT):
+def compress_block(block, depth=DEFAULT_DEPTH, sufficient=DEFAULT_SUFFICIENT, margin=DEFAULT_MARGIN):
+    """The lane's result for a block. The payload never depends on margin, which only sets stored."""
     block = bytes(block)
     depth, sufficient = clamp_config(depth, sufficient)
     size = len(block)
@@ -294,16 +322,16 @@ def compress_block(block, depth=DEFAULT_DEPTH, sufficient=DEFAULT_SUFFICIENT):
     parse = forward_pass(matches, sufficient, size)
     sequences = trace(parse, size)
     payload = encode(block, sequences)
-    stored = len(payload) >= BLOCK_SIZE
+    stored = is_stored(len(payload), margin)
     return LaneResult(depth, sufficient, matches, parse, sequences,
-                      payload, len(payload), stored)
+                      payload, len(payload), stored, margin)
 
 
-def block_output(block, depth=DEFAULT_DEPTH, sufficient=DEFAULT_SUFFICIENT):
+def block_output(block, depth=DEFAULT_DEPTH, sufficient=DEFAULT_SUFFICIENT, margin=DEFAULT_MARGIN):
     """Size word and data of one output block."""
     if len(block) != BLOCK_SIZE:
         raise ValueError("the engine takes 4,096-byte blocks only")
-    result = compress_block(block, depth, sufficient)
+    result = compress_block(block, depth, sufficient, margin)
     if result.stored:
         return STORED_SIZE_WORD.to_bytes(4, "little") + bytes(block)
     return result.size.to_bytes(4, "little") + result.payload
@@ -329,18 +357,22 @@ def pack_beats(data):
     return beats
 
 
-def split_blocks(beats):
-    """Complete blocks and the configuration each one uses, from ingress beats (in_type, in_data)."""
-    depth, sufficient = DEFAULT_DEPTH, DEFAULT_SUFFICIENT
+def split_blocks(beats, with_margin=False):
+    """Complete blocks and the configuration each one uses, from ingress beats (in_type, in_data).
+
+    The configuration is (depth, sufficient), as the lanes take it, or
+    (depth, sufficient, margin) with with_margin set.
+    """
+    depth, sufficient, margin = DEFAULT_DEPTH, DEFAULT_SUFFICIENT, DEFAULT_MARGIN
     blocks = []
     current = bytearray()
     block_config = None
     for in_type, in_data in beats:
         if in_type:
-            depth, sufficient = decode_config(in_data)
+            depth, sufficient, margin = decode_config(in_data)
             continue
         if not current:
-            block_config = (depth, sufficient)
+            block_config = (depth, sufficient, margin) if with_margin else (depth, sufficient)
         current += in_data.to_bytes(BEAT_BYTES, "little")
         if len(current) == BLOCK_SIZE:
             blocks.append((bytes(current), block_config))
@@ -350,8 +382,8 @@ def split_blocks(beats):
 
 def run_engine(beats):
     egress = []
-    for block, (depth, sufficient) in split_blocks(beats):
-        egress.extend(pack_beats(block_output(block, depth, sufficient)))
+    for block, (depth, sufficient, margin) in split_blocks(beats, with_margin=True):
+        egress.extend(pack_beats(block_output(block, depth, sufficient, margin)))
     return egress
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 745fca2..b4e6c4b 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,4 +1,5 @@
 import bisect
+import functools
 import os
 import random
 import sys
@@ -181,6 +182,55 @@ def short_block(rng, size):
     return (words + generate.random_block(rng, 20) + words)[:size]
 
 
+@functools.lru_cache(maxsize=None)
+def sized_block(target, seed=1):
+    """A random block that ends in zeros and holds one copied span, with compressed size exactly target.
+
+    The zeros set the size to within a few bytes above target, and each byte
+    added to the span then takes about one byte off. The span is cut into
+    copies of at most 32 bytes so that each stays one match.
+    """
+    base = generate.random_block(random.Random(seed))
+
+    def build(zeros, span):
+        block = bytearray(base[:4096 - zeros] + bytes(zeros))
+        start = (4096 - zeros) // 2
+        for offset in range(0, span, 32):
+            piece = min(32, span - offset)
+            if piece >= 4:
+                block[start + offset:start + offset + piece] = base[:piece]
+        return bytes(block)
+
+    def size(zeros, span=0):
+        return model.compress_block(build(zeros, span)).size
+
+    low, high = 0, 4000
+    while high - low > 1:
+        middle = (low + high) // 2
+        if size(middle) >= target + 16:
+            low = middle
+        else:
+            high = middle
+    for zeros in range(low, max(low - 64, -1), -1):
+        if size(zeros) < target:
+            continue
+        for span in range(96):
+            if size(zeros, span) == target:
+                return build(zeros, span)
+    raise RuntimeError("no block of compressed size %d" % target)
+
+
+def size_words(egress):
+    """The size word of each output block in a list of egress beats."""
+    words = []
+    first = True
+    for data, _, last in egress:
+        if first:
+            words.append(data & 0xFFFFFFFF)
+        first = bool(last)
+    return words
+
+
 def sample_blocks():
     rng = random.Random(11)
     return [
@@ -532,11 +582,133 @@ def test_overlap_case_lengths():
 # ENGINE
 
 def test_config_clamp():
-    assert model.decode_config(model.config_packet(0, 63)) == (1, 32)
-    assert model.decode_config(model.config_packet(7, 0)) == (4, 8)
-    assert model.decode_config(model.config_packet(5, 40)) == (4, 32)
-    assert model.decode_config(model.config_packet(2, 17, (1 << 256) - 1)) == (2, 17)
-    assert model.decode_config((1 << 256) - 1) == (4, 32)
+    assert model.decode_config(model.config_packet(0, 63)) == (1, 32, 0)
+    assert model.decode_config(model.config_packet(7, 0)) == (4, 8, 0)
+    assert model.decode_config(model.config_packet(5, 40)) == (4, 32, 0)
+
+    # every ignored bit set, the margin set on purpose
+    ones = (1 << 256) - 1
+    fields = 0x7 | 0x3F << 8 | 0x7 << 16
+    for margin in range(8):
+        packet = model.config_packet(2, 17, ones, margin)
+        assert packet & ~fields == ones & ~fields
+        assert model.decode_config(packet) == (2, 17, margin)
+    assert model.decode_config(ones) == (4, 32, 7)
+    assert model.decode_config(ones & ~(0x7 << 16)) == (4, 32, 0)
+
+    # other_bits never sets the margin
+    assert model.decode_config(model.config_packet(2, 17, ones)) == (2, 17, 0)
+    for margin in (-1, 8):
+        try:
+            model.config_packet(2, 17, 0, margin)
+        except ValueError:
+            continue
+        raise AssertionError("margin %d accepted" % margin)
+
+
+# STORE MARGIN
+
+def test_margin_decode():
+    for margin in range(8):
+        assert model.decode_config(margin << 16) == (1, 8, margin)
+    assert model.decode_config(1 << 15 | 1 << 19)[2] == 0
+    assert [model.store_threshold(margin) for margin in range(8)] == \
+        [4096, 3584, 3072, 2560, 2048, 1536, 1024, 512]
+
+    # reset value, then a packet
+    block = sized_block(3584)
+    assert model.split_blocks(model.data_beats(block), with_margin=True) == [(block, (4, 32, 0))]
+    egress = model.run_engine(model.data_beats(block) + [(1, model.config_packet(4, 32, 0, 1))]
+                              + model.data_beats(block))
+    assert egress == model.pack_beats(model.block_output(block)) + \
+        model.pack_beats(model.block_output(block, 4, 32, 1))
+    assert size_words(egress) == [3584, 0x80001000]
+
+
+def test_margin_threshold_rule():
+    for margin in range(8):
+        threshold = 4096 - 512 * margin
+        assert [model.is_stored(size, margin) for size in (threshold - 1, threshold, threshold + 1)] \
+            == [False, True, True]
+
+
+def test_margin_thresholds():
+    for margin in (0, 1, 6):
+        threshold = 4096 - 512 * margin
+        for size in (threshold - 1, threshold, threshold + 1):
+            block = sized_block(size)
+            result = model.compress_block(block, 4, 32, margin)
+            assert result.size == size
+            assert result.stored == (size >= threshold), (margin, size)
+
+            output = model.block_output(block, 4, 32, margin)
+            word = int.from_bytes(output[:4], "little")
+            if size >= threshold:
+                assert word == 0x80001000 and output[4:] == block
+            else:
+                assert word == size and output[4:] == result.payload
+            assert model.decode_output_block(output) == (block, size >= threshold)
+
+            beats = [(1, model.config_packet(4, 32, 0, margin))] + model.data_beats(block)
+            assert model.run_engine(beats) == model.pack_beats(output)
+
+
+def test_margin_seven_stores_every_block():
+    # The smallest compressed size is 519 bytes: one literal, 128 matches
+    # of 32 bytes or fewer at 4 bytes each, and the 5 final literals with
+    # their token. The 512-byte threshold of M = 7 is therefore never missed.
+    block = generate.equal_block(0)
+    assert model.compress_block(block).size == 519
+    assert model.compress_block(block, 4, 32, 7).stored
+    assert not model.compress_block(block, 4, 32, 6).stored
+    assert model.block_output(block, 4, 32, 7) == (0x80001000).to_bytes(4, "little") + block
+
+
+def test_margin_order():
+    blocks = [sized_block(2600, seed) for seed in (1, 2)]
+    assert all(model.compress_block(block).size == 2600 for block in blocks)
+
+    def packet(margin):
+        return (1, model.config_packet(4, 32, 0, margin))
+
+    beats = model.data_beats(blocks[0])
+    middle = model.data_beats(blocks[1])
+    beats += [packet(3)] + middle[:1] + [packet(0)] + middle[1:]
+    beats += model.data_beats(blocks[0])
+    beats += [packet(2), packet(7), packet(3)] + model.data_beats(blocks[1])
+    beats += [packet(7), packet(2)] + model.data_beats(blocks[0])
+    last = model.data_beats(blocks[1])
+    beats += last[:127] + [packet(5)] + last[127:]
+    beats += model.data_beats(blocks[0])
+
+    margins = [config[2] for _, config in model.split_blocks(beats, with_margin=True)]
+    assert margins == [0, 3, 0, 3, 2, 2, 5]
+
+    egress = model.run_engine(beats)
+    expected = []
+    for index, margin in enumerate(margins):
+        expected += model.pack_beats(model.block_output(blocks[index % 2], 4, 32, margin))
+    assert egress == expected
+    stored = 0x80001000
+    assert size_words(egress) == [2600, stored, 2600, stored, 2600, 2600, stored]
+
+
+def test_junk_margin_stores():
+    rng = random.Random(95)
+    block = generate.text_block(rng)
+    size = model.compress_block(block).size
+    assert 512 <= size < 4096
+
+    # a packet of random bits, with 7 in [18:16]
+    junk = rng.getrandbits(256) | 0x7 << 16
+    egress = model.run_engine([(1, junk)] + model.data_beats(block))
+    assert egress == model.pack_beats(model.block_output(block, *model.decode_config(junk)))
+    assert size_words(egress) == [0x80001000]
+    assert size_words(model.run_engine(model.data_beats(block))) == [size]
+
+    # the same junk as other_bits leaves M at 0
+    packet = model.config_packet(4, 32, junk)
+    assert size_words(model.run_engine([(1, packet)] + model.data_beats(block))) == [size]
 
 
 def test_engine_configuration_order():
