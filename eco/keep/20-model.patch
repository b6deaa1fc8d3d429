diff --git a/model/ops_model.py b/model/ops_model.py
index b147c00..9a92522 100644
--- a/model/ops_model.py
+++ b/model/ops_model.py
@@ -18,6 +18,14 @@ DEPTH_RANGE = (1, 4)
 SUFFICIENT_RANGE = (8, 32)
 MARGIN_RANGE = (0, 7)
 MARGIN_STEP = 512
+DEFAULT_CONFIG = (DEFAULT_DEPTH, DEFAULT_SUFFICIENT, DEFAULT_MARGIN)
+
+# keep bits of a configuration packet, in the order of the fields they keep
+KEEP_DEPTH = 1 << 3
+KEEP_SUFFICIENT = 1 << 14
+KEEP_MARGIN = 1 << 19
+KEEP_BITS = (KEEP_DEPTH, KEEP_SUFFICIENT, KEEP_MARGIN)
+KEEP_ALL = KEEP_DEPTH | KEEP_SUFFICIENT | KEEP_MARGIN
 
 Parse = namedtuple("Parse", "cost run edge record")
 LaneResult = namedtuple(
@@ -40,25 +48,40 @@ def check_margin(margin):
     return margin
 
 
-def config_packet(depth, sufficient, other_bits=0, margin=DEFAULT_MARGIN):
+def config_packet(depth, sufficient, other_bits=0, margin=DEFAULT_MARGIN, keep=0):
     """in_data of a configuration packet; depth and sufficient are not clamped here.
 
-    other_bits fills the bits that hold no field, and its bits in [2:0],
-    [13:8] and [18:16] are dropped. The margin is set only by margin,
-    because junk in [18:16] would change which blocks are stored. A margin
-    outside 0 to 7 raises ValueError.
+    other_bits fills the bits that hold no field and no keep bit, and its
+    bits in [3:0], [14:8] and [19:16] are dropped. The margin is set only by
+    margin and the keep bits only by keep (a mask of KEEP_DEPTH,
+    KEEP_SUFFICIENT and KEEP_MARGIN), because junk there would change the
+    configuration. A margin outside 0 to 7 or another bit in keep raises
+    ValueError.
     """
-    keep = ~((0x7 << 0) | (0x3F << 8) | (0x7 << 16))
-    return ((other_bits & keep) | (depth & 0x7) | ((sufficient & 0x3F) << 8)
-            | (check_margin(margin) << 16))
+    if keep & ~KEEP_ALL:
+        raise ValueError("keep %#x sets a bit that keeps no field" % (keep,))
+    fields = (0x7 << 0) | (0x3F << 8) | (0x7 << 16) | KEEP_ALL
+    return ((other_bits & ~fields) | (depth & 0x7) | ((sufficient & 0x3F) << 8)
+            | (check_margin(margin) << 16) | keep)
 
 
 def decode_config(in_data):
-    """(depth, sufficient, margin) of a configuration packet, depth and sufficient clamped."""
+    """(depth, sufficient, margin) that a packet writes, depth and sufficient clamped, keep bits aside."""
     depth, sufficient = clamp_config(in_data & 0x7, (in_data >> 8) & 0x3F)
     return depth, sufficient, (in_data >> 16) & 0x7
 
 
+def apply_config(in_data, standing=DEFAULT_CONFIG):
+    """(depth, sufficient, margin) pending after a packet, from the one that stood before it.
+
+    A field whose keep bit is 1 is not read, so it is neither clamped nor
+    taken, and its setting stands. Release 1.4 and earlier ignore the keep
+    bits, which is the same as all three at 0.
+    """
+    written = decode_config(in_data)
+    return tuple(old if in_data & bit else new for old, new, bit in zip(standing, written, KEEP_BITS))
+
+
 def store_threshold(margin=DEFAULT_MARGIN):
     """Smallest compressed size that is stored under margin."""
     return BLOCK_SIZE - MARGIN_STEP * check_margin(margin)
@@ -360,19 +383,19 @@ def pack_beats(data):
 def split_blocks(beats, with_margin=False):
     """Complete blocks and the configuration each one uses, from ingress beats (in_type, in_data).
 
-    The configuration is (depth, sufficient), as the lanes take it, or
-    (depth, sufficient, margin) with with_margin set.
+    The beats start from reset. The configuration is (depth, sufficient), as
+    the lanes take it, or (depth, sufficient, margin) with with_margin set.
     """
-    depth, sufficient, margin = DEFAULT_DEPTH, DEFAULT_SUFFICIENT, DEFAULT_MARGIN
+    pending = DEFAULT_CONFIG
     blocks = []
     current = bytearray()
     block_config = None
     for in_type, in_data in beats:
         if in_type:
-            depth, sufficient, margin = decode_config(in_data)
+            pending = apply_config(in_data, pending)
             continue
         if not current:
-            block_config = (depth, sufficient, margin) if with_margin else (depth, sufficient)
+            block_config = pending if with_margin else pending[:2]
         current += in_data.to_bytes(BEAT_BYTES, "little")
         if len(current) == BLOCK_SIZE:
             blocks.append((bytes(current), block_config))
diff --git a/model/test_model.py b/model/test_model.py
index b4e6c4b..d423cd9 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -588,7 +588,7 @@ def test_config_clamp():
 
     # every ignored bit set, the margin set on purpose
     ones = (1 << 256) - 1
-    fields = 0x7 | 0x3F << 8 | 0x7 << 16
+    fields = 0x7 | 0x3F << 8 | 0x7 << 16 | model.KEEP_ALL
     for margin in range(8):
         packet = model.config_packet(2, 17, ones, margin)
         assert packet & ~fields == ones & ~fields
@@ -699,18 +699,142 @@ def test_junk_margin_stores():
     size = model.compress_block(block).size
     assert 512 <= size < 4096
 
-    # a packet of random bits, with 7 in [18:16]
-    junk = rng.getrandbits(256) | 0x7 << 16
+    # a packet of random bits, with 7 in [18:16] and no keep bit
+    drawn = rng.getrandbits(256) | 0x7 << 16
+    junk = drawn & ~model.KEEP_ALL
     egress = model.run_engine([(1, junk)] + model.data_beats(block))
     assert egress == model.pack_beats(model.block_output(block, *model.decode_config(junk)))
     assert size_words(egress) == [0x80001000]
     assert size_words(model.run_engine(model.data_beats(block))) == [size]
 
+    # as drawn, all three keep bits are set, so the packet changes nothing
+    assert drawn & model.KEEP_ALL == model.KEEP_ALL
+    assert size_words(model.run_engine([(1, drawn)] + model.data_beats(block))) == [size]
+
     # the same junk as other_bits leaves M at 0
     packet = model.config_packet(4, 32, junk)
     assert size_words(model.run_engine([(1, packet)] + model.data_beats(block))) == [size]
 
 
+# KEEP BITS
+
+def keep_masks():
+    """Every combination of the three keep bits, with its (depth, sufficient, margin) flags."""
+    for flags in range(8):
+        mask = sum(bit for index, bit in enumerate(model.KEEP_BITS) if flags >> index & 1)
+        yield mask, tuple(bool(flags >> index & 1) for index in range(3))
+
+
+def test_keep_bit_positions():
+    assert (model.KEEP_DEPTH, model.KEEP_SUFFICIENT, model.KEEP_MARGIN) == (0x8, 0x4000, 0x80000)
+    for mask, _ in keep_masks():
+        packet = model.config_packet(3, 20, 0, 5, mask)
+        assert packet == 3 | 20 << 8 | 5 << 16 | mask
+        assert model.decode_config(packet) == (3, 20, 5)
+
+    # other_bits never sets a keep bit, and keep takes no other bit
+    ones = (1 << 256) - 1
+    assert model.config_packet(3, 20, ones) & model.KEEP_ALL == 0
+    assert model.apply_config(model.config_packet(3, 20, ones), (1, 8, 7)) == (3, 20, 0)
+    for keep in (1 << 2, 1 << 15, 1 << 20, model.KEEP_ALL | 1):
+        try:
+            model.config_packet(3, 20, 0, 0, keep)
+        except ValueError:
+            continue
+        raise AssertionError("keep %#x accepted" % keep)
+
+
+def test_keep_fields():
+    rng = random.Random(97)
+    raw_fields = [(0, 63, 7), (7, 0, 0), (5, 40, 3), (2, 17, 1), (1, 8, 6), (4, 32, 0)]
+    standings = [(4, 32, 0), (1, 8, 7), (2, 12, 3), (3, 31, 1)]
+    for mask, kept in keep_masks():
+        for depth, sufficient, margin in raw_fields:
+            for standing in standings:
+                packet = model.config_packet(depth, sufficient, rng.getrandbits(256), margin, mask)
+                written = (min(max(depth, 1), 4), min(max(sufficient, 8), 32), margin)
+                expected = tuple(standing[index] if kept[index] else written[index] for index in range(3))
+                assert model.apply_config(packet, standing) == expected, (mask, packet, standing)
+
+    # a kept field out of range is not clamped
+    assert model.apply_config(model.config_packet(7, 63, 0, 2, model.KEEP_DEPTH | model.KEEP_SUFFICIENT),
+                              (2, 12, 5)) == (2, 12, 2)
+    assert model.apply_config(model.config_packet(0, 0, 0, 7, model.KEEP_ALL), (3, 9, 1)) == (3, 9, 1)
+
+    # a packet without keep bits reads as in release 1.4
+    for depth, sufficient, margin in raw_fields:
+        packet = model.config_packet(depth, sufficient, 0, margin)
+        for standing in standings:
+            assert model.apply_config(packet, standing) == model.decode_config(packet)
+
+
+def test_keep_reset_values():
+    rng = random.Random(98)
+    block = generate.text_block(rng)
+    reset = model.pack_beats(model.block_output(block))
+
+    # a packet that keeps every field, first after reset, leaves D = 4, S = 32 and M = 0
+    beats = [(1, model.config_packet(1, 8, rng.getrandbits(256), 7, model.KEEP_ALL))] + model.data_beats(block)
+    assert model.split_blocks(beats, with_margin=True) == [(block, (4, 32, 0))]
+    assert model.run_engine(beats) == reset
+
+    # a packet that keeps two fields and writes the third
+    beats = [(1, model.config_packet(1, 8, 0, 7, model.KEEP_DEPTH | model.KEEP_MARGIN))] + model.data_beats(block)
+    assert model.split_blocks(beats, with_margin=True) == [(block, (4, 8, 0))]
+    assert model.run_engine(beats) != reset
+
+
+def test_keep_all_changes_nothing():
+    rng = random.Random(99)
+    blocks = [generate.text_block(rng) for _ in range(3)]
+    plain = [generate.packet(2, 16, margin=1)] + model.data_beats(blocks[0])
+    plain += [generate.packet(3, 12, margin=0)] + model.data_beats(blocks[1]) + model.data_beats(blocks[2])
+
+    def keep_all():
+        return (1, model.config_packet(rng.randrange(8), rng.randrange(64), rng.getrandbits(256),
+                                       rng.randrange(8), model.KEEP_ALL))
+
+    # one or two such packets before every beat of the stream
+    mixed = []
+    for beat in plain:
+        mixed += [keep_all() for _ in range(rng.randrange(3))]
+        mixed.append(beat)
+    mixed.append(keep_all())
+    assert len(mixed) > len(plain) + 100
+    assert model.split_blocks(mixed, with_margin=True) == model.split_blocks(plain, with_margin=True)
+    assert model.run_engine(mixed) == model.run_engine(plain)
+
+
+def test_keep_last_writer():
+    rng = random.Random(100)
+    block = generate.text_block(rng)
+
+    def packet(depth, sufficient, margin, keep):
+        return (1, model.config_packet(depth, sufficient, 0, margin, keep))
+
+    # D from the second packet, S from the third, M from the second; the fourth keeps all
+    packets = [packet(3, 24, 6, 0), packet(1, 10, 4, model.KEEP_SUFFICIENT),
+               packet(2, 16, 7, model.KEEP_DEPTH | model.KEEP_MARGIN), packet(3, 40, 7, model.KEEP_ALL)]
+    beats = packets + model.data_beats(block)
+    assert model.split_blocks(beats, with_margin=True) == [(block, (1, 16, 4))]
+    assert model.run_engine(beats) == model.pack_beats(model.block_output(block, 1, 16, 4))
+
+    # the same packets in the reverse order
+    beats = packets[::-1] + model.data_beats(block)
+    assert model.split_blocks(beats, with_margin=True) == [(block, (3, 24, 6))]
+
+
+def test_keep_mid_block():
+    rng = random.Random(101)
+    blocks = [generate.text_block(rng) for _ in range(2)]
+    second = model.data_beats(blocks[1])
+    beats = [(1, model.config_packet(1, 16, 0, 2))] + model.data_beats(blocks[0])
+    beats += second[:1] + [(1, model.config_packet(3, 8, 0, 0, model.KEEP_SUFFICIENT))] + second[1:]
+    beats += model.data_beats(blocks[0])
+    configs = [config for _, config in model.split_blocks(beats, with_margin=True)]
+    assert configs == [(1, 16, 2), (1, 16, 2), (3, 16, 0)]
+
+
 def test_engine_configuration_order():
     rng = random.Random(91)
     blocks = [generate.text_block(rng) for _ in range(4)]
