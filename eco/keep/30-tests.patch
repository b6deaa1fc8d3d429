diff --git a/model/test_model.py b/model/test_model.py
index d423cd9..6bf1ca7 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -910,22 +910,49 @@ def test_generated_cases_are_current():
 
 def test_first_after_reset_blocks():
     beats = generate.build_cases()["first_after_reset"]
-    blocks = model.split_blocks(beats)
+    assert beats[0][0] == 1 and beats[0][1] & model.KEEP_ALL == model.KEEP_ALL
+    blocks = model.split_blocks(beats, with_margin=True)
     assert blocks[0][0] == bytes(4096)
     assert blocks[1][0][:12] == b"aaaaabaaaaab"
+    assert [config for _, config in blocks] == [(4, 32, 0)] * 3 + [(3, 16, 1)]
     for block, config in blocks:
-        assert config == (4, 32)
         assert model.decode_output_block(model.block_output(block, *config))[0] == block
 
 
+def test_keep_after_reset_blocks():
+    beats = generate.build_cases()["keep_after_reset"]
+    assert beats[0][0] == 1 and beats[0][1] & model.KEEP_ALL == model.KEEP_DEPTH | model.KEEP_MARGIN
+    blocks = model.split_blocks(beats, with_margin=True)
+    assert [config for _, config in blocks] == [(4, 20, 0)] * 2
+
+    # the reset values of D and M, the packet's S and the previous epoch's settings all show in block 0
+    block = blocks[0][0]
+    output = model.block_output(block, 4, 20, 0)
+    for fault in [(1, 20, 0), (3, 20, 0), (4, 32, 0), (4, 20, 1), (4, 20, 7)]:
+        assert model.block_output(block, *fault) != output, fault
+
+
 def test_config_packets_case():
     beats = generate.build_cases()["config_packets"]
-    configs = [config for _, config in model.split_blocks(beats)]
-    assert configs == [(2, 16), (2, 16), (4, 8), (4, 8), (3, 12), (4, 32), (4, 32)]
+    configs = [config for _, config in model.split_blocks(beats, with_margin=True)]
+    assert configs[:7] == [(2, 16, 2), (2, 16, 2), (4, 8, 7), (4, 8, 7), (3, 12, 4), (4, 32, 6), (4, 32, 6)]
     for block, config in model.split_blocks(beats):
         if config != (4, 32):
             assert model.block_output(block, *config) != model.block_output(block)
 
+    # The keep bits' blocks: D, M and S kept alone, all three kept, four packets before one block, D 7
+    # and S 63 kept, packets at beats 60 and 100 of blocks 12 and 13, and M = 5 written, then kept.
+    assert configs[7:] == [(2, 20, 1), (3, 9, 1), (1, 9, 0), (1, 9, 0), (1, 16, 4), (1, 16, 2), (1, 16, 2),
+                           (3, 16, 0), (3, 16, 0), (3, 16, 5), (3, 16, 5)]
+    packets = [in_data for in_type, in_data in beats if in_type]
+    assert sum(1 for in_data in packets if in_data & model.KEEP_ALL) == 11
+
+    # The block after M is kept at 5 is stored, and would be compressed if M were 0.
+    block, config = model.split_blocks(beats, with_margin=True)[-1]
+    assert config == (3, 16, 5)
+    assert model.compress_block(block, *config).stored and not model.compress_block(block, 3, 16, 0).stored
+    assert beats[-1][0] == 1 and beats[-1][1] & model.KEEP_ALL == 0
+
 
 def main():
     tests = [(name, value) for name, value in sorted(globals().items())
diff --git a/tb/ops_tb.sv b/tb/ops_tb.sv
index 57a6c52..5e44461 100644
--- a/tb/ops_tb.sv
+++ b/tb/ops_tb.sv
@@ -236,13 +236,20 @@ module ops_tb;
   // INGRESS DRIVE
   task automatic drive_ingress();
     if (in_reset) begin
-      // Offer a beat through the whole reset, so that an accepted one shows as a fault.
+      // Offer a beat through the whole reset, so that an accepted one shows as a fault. A packet that keeps
+      // every field stands while in_ready may still be 1 and before rst_n rises, and the reset must still win.
       in_valid = 1'b1;
       in_type = next_random() % 2;
+      if (reset_age <= RESET_LATENCY || reset_age >= RESET_CYCLES - 2) begin
+        in_type = 1'b1;
+      end
       in_data = {8{next_random()}};
       in_data[18:16] = 3'd7;
       in_data[13:8] = 6'd8;
       in_data[2:0] = 3'd1;
+      in_data[19] = 1'b1;   // keep M, S and D
+      in_data[14] = 1'b1;
+      in_data[3] = 1'b1;
       return;
     end
     if (ingress_taken) begin
@@ -314,7 +321,9 @@ module ops_tb;
       last_progress = cycle;
       if (in_type) begin
         config_packets++;
-        pending_margin = in_data[18:16];
+        if (!in_data[19]) begin
+          pending_margin = in_data[18:16];
+        end
       end else begin
         if (data_beats % BLOCK_BEATS == 0) begin
           block_margin[data_beats / BLOCK_BEATS] = pending_margin;
@@ -484,6 +493,8 @@ module ops_tb;
       if (resets_done == 1) begin
         start_epoch(case_name);
         checking = 1'b1;
+      end else if (test_name == "reset" && resets_done == 3) begin
+        start_epoch("keep_after_reset");
       end else begin
         start_epoch("first_after_reset");
       end
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index be2d39f..b3eef02 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -39,6 +39,46 @@ Case                Margin content
 At ``M`` = 7 every block is stored, because no block compresses below 519
 bytes.
 
+The keep bits of release 1.5 are tested in the same runs, apart from one
+case that the reset test sends after its last reset. Junk packets get 0 in
+bits 3, 14 and 19, so that the cases above keep their meaning. In
+``config_packets`` and ``keep_after_reset``, each block after a packet with
+keep bits is chosen so that its output changes if any one keep bit of a
+packet since the previous block started were read the other way, or if a
+packet inside the block applied to it at once. The block compresses under
+its own configuration, so that ``D`` and ``S`` show in its sequences, and
+every such fault that raises ``M`` stores it. The last two blocks of
+``config_packets`` are the other way round: ``M`` = 5 is written and then
+kept by a packet whose ``M`` field is 0, and each block is stored at
+``M`` = 5 and compressed at ``M`` = 0, which a kept ``M`` that lost its
+value gives. In ``first_after_reset``, each
+field of the configuration before the reset, and of the first packet, alone
+changes one of the blocks that run at the reset values.
+
+======================  ==========================================================
+Case                    Keep content
+======================  ==========================================================
+``config_packets``      from block 7: ``D``, ``M`` and ``S`` kept alone, all three
+                        kept with 7 and 63 in ``D`` and ``S``, four packets before
+                        one block that each keep other fields, ``D`` = 7 and
+                        ``S`` = 63 kept with ``M`` written, a packet that keeps
+                        ``S`` at beat 60 of block 12, and one that keeps every
+                        field (0 and 5 in ``D`` and ``S``) at beat 100 of block 13;
+                        then ``M`` = 5 written, and kept over an ``M`` field of 0
+``reset_pre``           sets ``D`` = 2, ``S`` = 12 and ``M`` = 7, so that a field
+                        that misses a reset changes the next case's output
+``first_after_reset``   follows a reset during which a packet that keeps every
+                        field stands on ``in_data``. Its first packet, taken in
+                        the first cycle of ``in_ready``, keeps every field too, so
+                        blocks 0 to 2 run at the reset values. A packet before
+                        block 3 sets (3, 16, 1)
+``keep_after_reset``    follows the reset test's third reset, in
+                        ``first_after_reset``. Its first packet keeps ``D`` and
+                        ``M`` and writes ``S`` = 20, and block 0 changes if
+                        either kept field held its value from before the reset,
+                        took the packet's field, or if ``S`` stayed at 32
+======================  ==========================================================
+
 Files named ``NAME.lane.hex`` feed the lane's own testbench
 (``tests/lane_bench/lane_tb.sv``). They hold one 64-bit word per line: for
 each block a header, the 512 fill beats and the payload padded to whole
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index f6a3da4..04a5ec4 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -50,6 +50,15 @@ def text_block(rng, size=BLOCK_SIZE):
     return "".join(output).encode()[:size]
 
 
+def phrase_block(rng, size=BLOCK_SIZE):
+    """Text with a copy of 48 earlier bytes every 256 bytes, so that both D and S change its parse."""
+    block = bytearray(text_block(rng, size))
+    for start in range(300, size - 48, 256):
+        source = rng.randrange(0, start - 48)
+        block[start:start + 48] = block[source:source + 48]
+    return bytes(block)
+
+
 def random_block(rng, size=BLOCK_SIZE):
     return bytes(rng.randrange(256) for _ in range(size))
 
@@ -194,8 +203,8 @@ def sized_block(rng, target, depth=model.DEFAULT_DEPTH, sufficient=model.DEFAULT
 
 # STREAMS
 
-def packet(depth, sufficient, other_bits=0, margin=0):
-    return (1, model.config_packet(depth, sufficient, other_bits, margin))
+def packet(depth, sufficient, other_bits=0, margin=0, keep=0):
+    return (1, model.config_packet(depth, sufficient, other_bits, margin, keep))
 
 
 def blocks_stream(items):
@@ -254,16 +263,31 @@ def build_cases():
         short_repeat_block(rng, [7, 6, 5, 4, 3, 2, 1]),
     ])
 
+    # The benches reset during reset_pre, which sets (2, 12, 7), while a packet that keeps every field
+    # stands on in_data, then send this case. Its first packet keeps every field too, so the first three
+    # blocks run at the reset values. The reset test resets again during block 1's output, after the
+    # packet before block 3 has set (3, 16, 1).
     rng = random.Random(404)
     cases["first_after_reset"] = blocks_stream([
-        equal_block(0x00), pattern_block(b"aaaaab"), text_block(rng), text_block(rng)])
+        packet(1, 8, rng.getrandbits(256), 7, model.KEEP_ALL),
+        equal_block(0x00), pattern_block(b"aaaaab"), text_block(rng),
+        packet(3, 16, margin=1), text_block(rng)])
+    check_reset(cases["first_after_reset"], [(2, 12, 7), (1, 8, 7)])
+
+    # Sent after the reset test's last reset. The first packet keeps D and M and writes S, so block 0
+    # shows both the reset values and the packet taken in the first cycle.
+    rng = random.Random(405)
+    first = packet(1, 20, margin=7, keep=model.KEEP_DEPTH | model.KEEP_MARGIN)
+    cases["keep_after_reset"] = blocks_stream([
+        first, after_reset_block(rng, first[1], (3, 16, 1)), text_block(rng)])
+    check_reset(cases["keep_after_reset"], [(3, 16, 1), (1, 8, 7)])
 
     # Every block is stored under M = 7. The reset test times block 0's stored copy alone and resets
     # during block 1's, which is the same block.
     rng = random.Random(505)
     first = text_block(rng)
     cases["reset_pre"] = blocks_stream([
-        packet(4, 32, margin=7), first, first, short_repeat_block(rng, [2, 5]), random_block(rng),
+        packet(2, 12, margin=7), first, first, short_repeat_block(rng, [2, 5]), random_block(rng),
         text_block(rng), near_miss_block(rng, 32), text_block(rng)])
 
     rng = random.Random(606)
@@ -458,12 +482,170 @@ def config_packet_stream(rng):
     beats.extend(block[:1] + [junk_packet(4, 32, 6)] + block[1:])
     beats.extend(model.data_beats(sized_block(rng, 1024)))
 
-    # packet after the last block has no output
     beats.extend(model.data_beats(sized_block(rng, 1023)))
+    beats.extend(keep_stream(rng, (4, 32, 6)))
+
+    # packet after the last block has no output
     beats.append(junk_packet(1, 8, 3))
     return beats
 
 
+# KEEP BITS
+
+def config_after(standing, packets):
+    for in_data in packets:
+        standing = model.apply_config(in_data, standing)
+    return standing
+
+
+def keep_faults(standing, before, inside=()):
+    """The configuration of a block, and those it would take if one keep bit of one packet were read the other way.
+
+    before holds the in_data of the packets since the previous block started,
+    which had the configuration standing, and inside those within the block.
+    A packet inside that applied at once is a fault too.
+    """
+    expected = config_after(standing, before)
+    faults = set()
+    for index in range(len(before)):
+        for bit in model.KEEP_BITS:
+            flipped = list(before)
+            flipped[index] ^= bit
+            faults.add(config_after(standing, flipped))
+    for count in range(1, len(inside) + 1):
+        faults.add(config_after(expected, inside[:count]))
+    faults.discard(expected)
+    return expected, sorted(faults)
+
+
+def observable_block(rng, config, faults, source):
+    """A block that config compresses and whose output every fault changes.
+
+    The block is a prefix from source ahead of random bytes. Its compressed
+    size is aimed between the threshold of the highest margin among the
+    faults, which must store it, and that of config's own margin.
+    """
+    depth, sufficient, margin = config
+    high = model.store_threshold(margin)
+    low = max([model.store_threshold(fault[2]) for fault in faults if fault[2] > margin], default=0)
+    if faults and all(fault[:2] == config[:2] and fault[2] < margin for fault in faults):
+        # Every fault only lowers M: config stores the block and every fault compresses it.
+        low, high = high, min(model.store_threshold(fault[2]) for fault in faults)
+    target = (low + high) // 2
+    for _ in range(20):
+        prefix = source(rng)
+        tail = random_block(rng)
+
+        def build(length):
+            return prefix[:length] + tail[length:]
+
+        # a longer prefix gives a smaller size
+        shorter, longer = 0, BLOCK_SIZE
+        while longer - shorter > 1:
+            middle = (shorter + longer) // 2
+            if model.compress_block(build(middle), depth, sufficient).size >= target:
+                shorter = middle
+            else:
+                longer = middle
+        block = build(shorter)
+        if not low <= model.compress_block(block, depth, sufficient).size < high:
+            continue
+        output = model.block_output(block, *config)
+        if all(model.block_output(block, *fault) != output for fault in faults):
+            return block
+    raise RuntimeError("no block shows every fault of %r: %r" % (config, faults))
+
+
+def keep_stream(rng, standing):
+    """Packets with keep bits, each block chosen so that a keep bit read the other way changes its output.
+
+    Every fault that changes M raises it, because a block that its own
+    configuration stores would hide D and S, but for the last two blocks,
+    where D and S stay as they stand and every fault lowers M.
+    """
+    def keep_packet(depth, sufficient, margin, keep):
+        return packet(depth, sufficient, rng.getrandbits(256), margin, keep)
+
+    beats = []
+    carried = []                # packets inside the previous block
+
+    def add_block(before, source, inside=None, at=0):
+        nonlocal standing, carried
+        inside = [inside] if inside else []
+        config, faults = keep_faults(standing, carried + [in_data for _, in_data in before],
+                                     [in_data for _, in_data in inside])
+        block = model.data_beats(observable_block(rng, config, faults, source))
+        beats.extend(before + block[:at] + inside + block[at:])
+        standing = config
+        carried = [in_data for _, in_data in inside]
+
+    # each keep bit alone: D, then M, then S
+    add_block([keep_packet(2, 12, 3, 0), keep_packet(1, 20, 1, model.KEEP_DEPTH)], phrase_block)
+    add_block([keep_packet(3, 9, 6, model.KEEP_MARGIN)], phrase_block)
+    add_block([keep_packet(1, 28, 0, model.KEEP_SUFFICIENT)], phrase_block)
+
+    # all three, with D and S out of range
+    add_block([keep_packet(7, 63, 7, model.KEEP_ALL)], phrase_block)
+
+    # four packets before one block: D from the second, S from the third, M from the second
+    add_block([keep_packet(3, 24, 6, 0), keep_packet(1, 10, 4, model.KEEP_SUFFICIENT),
+               keep_packet(2, 16, 7, model.KEEP_DEPTH | model.KEEP_MARGIN),
+               keep_packet(3, 40, 7, model.KEEP_ALL)], mixed_near_miss_block)
+
+    # D 7 and S 63 kept, M written
+    add_block([keep_packet(7, 63, 2, model.KEEP_DEPTH | model.KEEP_SUFFICIENT)], phrase_block)
+
+    # A packet at beat 60 that keeps S applies from the next block, and a packet at beat 100 of that
+    # block keeps every field, D 0 and S 5 among them.
+    add_block([], phrase_block, keep_packet(3, 8, 0, model.KEEP_SUFFICIENT), 60)
+    add_block([], phrase_block, keep_packet(0, 5, 7, model.KEEP_ALL), 100)
+    add_block([], phrase_block)
+
+    # M written to 5, then kept at 5 by a packet whose M field is 0 and whose D and S are those that
+    # stand. Both blocks are stored at M = 5 and compressed at M = 0, which a kept M that lost its
+    # value would give as well as a keep bit read the other way.
+    add_block([keep_packet(3, 16, 5, 0)], phrase_block)
+    add_block([keep_packet(3, 16, 0, model.KEEP_MARGIN)], phrase_block)
+    return beats
+
+
+def check_reset(beats, before):
+    """Raise unless each field of each configuration in before, alone, changes a block that runs at its reset value.
+
+    Only the blocks ahead of the first packet that writes the field count,
+    and a field that is written before the first block is not checked.
+    """
+    blocks = model.split_blocks(beats, with_margin=True)
+    for config in before:
+        for field in range(3):
+            reached = False
+            shown = False
+            for block, expected in blocks:
+                if expected[field] != model.DEFAULT_CONFIG[field]:
+                    break
+                reached = True
+                fault = expected[:field] + (config[field],) + expected[field + 1:]
+                if model.block_output(block, *fault) != model.block_output(block, *expected):
+                    shown = True
+                    break
+            if reached and not shown and config[field] != model.DEFAULT_CONFIG[field]:
+                raise RuntimeError("no block after reset shows field %d of %r" % (field, config))
+
+
+def after_reset_block(rng, first, before):
+    """A block for the first packet after a reset, whose output changes with a fault of that packet.
+
+    A field that the packet keeps changes the output too if it still held
+    its value from before the reset.
+    """
+    config, faults = keep_faults(model.DEFAULT_CONFIG, [first])
+    for field, bit in enumerate(model.KEEP_BITS):
+        if first & bit:
+            faults.append(config[:field] + (before[field],) + config[field + 1:])
+    faults = sorted(set(faults) - {config})
+    return observable_block(rng, config, faults, phrase_block)
+
+
 # LANE CASES
 # Each lane case is a list of blocks, each with the raw configuration fields that the ring carries
 # and optional flags for the lane bench's reset and configuration tests.
