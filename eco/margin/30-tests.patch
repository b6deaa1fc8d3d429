diff --git a/tb/ops_tb.sv b/tb/ops_tb.sv
index b34d2ca..57a6c52 100644
--- a/tb/ops_tb.sv
+++ b/tb/ops_tb.sv
@@ -13,6 +13,8 @@ module ops_tb;
   localparam int QUIET_CYCLES = 200;       // checked for stray beats after the last block
   localparam longint STALL_CYCLES = 60000; // no transfer at either port
   localparam longint BLOCK_CYCLES = 30000; // run limit per block
+  localparam int MARGIN_STRETCH = 8;       // blocks at M = 7 in a row that give the margin interval
+  localparam longint COPY_LEAD = 128;      // reset this long before a stored block's expected first egress beat
 
   // PLUSARGS
   real period_ns;
@@ -110,6 +112,8 @@ module ops_tb;
   logic [255:0] sent_beats [0:LINES-1];
   longint last_in_cycle [0:MAX_BLOCKS-1];
   longint block_end_cycle [0:MAX_BLOCKS-1];
+  longint first_out_cycle [0:MAX_BLOCKS-1];
+  logic [2:0] block_margin [0:MAX_BLOCKS-1];
 
   // The time step still completes after $finish, so only the first fault is printed.
   bit failed = 1'b0;
@@ -185,6 +189,8 @@ module ops_tb;
   frame_t frame;
   int  frame_length;
   int  stored_blocks;
+  logic [2:0] pending_margin;   // store margin of the next block to start
+  bit  first_out_seen;
   bit  checking;             // outputs are judged once the first reset has acted
   bit  in_reset;
   int  reset_age;            // samples since rst_n fell
@@ -194,6 +200,8 @@ module ops_tb;
   int  resets_done;
   int  reset_trigger_beats;
   int  reset_delay;
+  longint copy_delay;        // block 0's last ingress beat to its first egress beat
+  longint copy_reset_cycle;
   logic ready_before;
   bit  ingress_taken;
   bit  held_valid;
@@ -221,6 +229,8 @@ module ops_tb;
     held_valid = 1'b0;
     release_age = 0;
     ready_seen = 1'b0;
+    pending_margin = 3'd0;
+    first_out_seen = 1'b0;
   endtask
 
   // INGRESS DRIVE
@@ -230,6 +240,7 @@ module ops_tb;
       in_valid = 1'b1;
       in_type = next_random() % 2;
       in_data = {8{next_random()}};
+      in_data[18:16] = 3'd7;
       in_data[13:8] = 6'd8;
       in_data[2:0] = 3'd1;
       return;
@@ -245,6 +256,10 @@ module ops_tb;
       ingress_gap--;
       return;
     end
+    // The reset test sends its first block alone, to time its stored copy on an idle engine.
+    if (test_name == "reset" && resets_done == 1 && data_beats == BLOCK_BEATS && blocks_done == 0) begin
+      return;
+    end
     if (ingress_index < ingress_count) begin
       in_valid = 1'b1;
       in_type = ingress_lines[ingress_index][256];
@@ -299,7 +314,11 @@ module ops_tb;
       last_progress = cycle;
       if (in_type) begin
         config_packets++;
+        pending_margin = in_data[18:16];
       end else begin
+        if (data_beats % BLOCK_BEATS == 0) begin
+          block_margin[data_beats / BLOCK_BEATS] = pending_margin;
+        end
         sent_beats[data_beats] = in_data;
         data_beats++;
         if (data_beats % BLOCK_BEATS == 0) begin
@@ -346,12 +365,13 @@ module ops_tb;
       lane_cycles = span;
     end
     block_end_cycle[blocks_done] = cycle;
-    $display("block %0d out at cycle %0d: %0d bytes, %s, %0d cycles after its last ingress beat",
+    $display("block %0d out at cycle %0d: %0d bytes, %s, margin %0d, %0d cycles after its last ingress beat",
              blocks_done, cycle, frame_length,
-             stored ? "stored" : $sformatf("%0d sequences", sequences), span);
+             stored ? "stored" : $sformatf("%0d sequences", sequences), block_margin[blocks_done], span);
     blocks_done++;
     beat_in_block = 0;
     frame_length = 0;
+    first_out_seen = 1'b0;
   endtask
 
   // EGRESS SAMPLE
@@ -393,6 +413,13 @@ module ops_tb;
     if ($isunknown({out_data, out_last, out_bytes})) begin
       fail($sformatf("egress beat %0d of block %0d holds unknown bits", beat_in_block, blocks_done));
     end
+    if (!first_out_seen) begin
+      first_out_seen = 1'b1;
+      first_out_cycle[blocks_done] = cycle;
+      if (test_name == "reset" && resets_done == 1 && blocks_done == 1) begin
+        fail($sformatf("block 1 started at egress at cycle %0d, before the reset aimed at its stored copy", cycle));
+      end
+    end
     if (!out_ready) begin
       return;
     end
@@ -465,11 +492,11 @@ module ops_tb;
 
   // RESET PLAN
   task automatic plan_reset();
-    if (resets_done != 1 || in_reset || reset_wanted) begin
+    if (in_reset || reset_wanted) begin
       return;
     end
     // Reset at rest once every block is out. An odd block count leaves the dispatcher's last read on the RAM that slot 0 uses.
-    if (test_name == "idle_reset") begin
+    if (test_name == "idle_reset" && resets_done == 1) begin
       if (egress_index >= egress_count && ingress_index >= ingress_count && quiet > QUIET_CYCLES / 4) begin
         reset_wanted = 1'b1;
       end
@@ -478,7 +505,34 @@ module ops_tb;
     if (test_name != "reset") begin
       return;
     end
-    // Reset in mid-traffic, after the first output block and a few beats of the next, while ingress is busy
+
+    // Reset during the stored copy of block 1, which repeats block 0 under the same margin. Block 0 ran alone, and
+    // its copy ends just before its first egress beat, so block 1's copy is expected at the same distance from its
+    // last ingress beat.
+    if (resets_done == 1) begin
+      if (copy_reset_cycle == 0 && blocks_done >= 1 && data_beats >= 2 * BLOCK_BEATS) begin
+        if (stored_blocks == 0) begin
+          fail("block 0 of the reset case is not stored, so there is no stored copy to reset in");
+        end
+        for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
+          if (sent_beats[beat] != sent_beats[BLOCK_BEATS + beat]) begin
+            fail($sformatf("blocks 0 and 1 of the reset case differ at beat %0d", beat));
+          end
+        end
+        copy_delay = first_out_cycle[0] - last_in_cycle[0];
+        copy_reset_cycle = last_in_cycle[1] + copy_delay - COPY_LEAD;
+        $display("reset planned at cycle %0d, %0d cycles before block 1's expected first egress beat", copy_reset_cycle, COPY_LEAD);
+      end
+      if (copy_reset_cycle != 0 && cycle >= copy_reset_cycle) begin
+        reset_wanted = 1'b1;
+      end
+      return;
+    end
+    if (resets_done != 2) begin
+      return;
+    end
+
+    // Reset in mid-traffic, after the first output block and a few beats of the next
     if (blocks_done >= 1 && (beat_in_block >= reset_trigger_beats || egress_index >= egress_count)) begin
       reset_delay++;
       if (data_beats % BLOCK_BEATS != 0 || ingress_index >= ingress_count || reset_delay > 2000) begin
@@ -491,6 +545,9 @@ module ops_tb;
   task automatic finish_run();
     longint interval;
     int first;
+    int stretch_start;
+    int stretch_length;
+    int run_start;
 
     $display("%0d blocks checked, %0d stored, %0d configuration packets", blocks_done, stored_blocks, config_packets);
     if (config_packets != case_configs || data_beats != case_blocks * BLOCK_BEATS) begin
@@ -506,6 +563,24 @@ module ops_tb;
       interval = (block_end_cycle[blocks_done - 1] - block_end_cycle[first]) / (blocks_done - 1 - first);
       $display("FIGURE block_cycles %0d", interval);
     end
+
+    // Margin interval over the longest stretch of blocks at M = 7, leaving out its first three as above
+    stretch_length = 0;
+    run_start = 0;
+    for (int block = 0; block < blocks_done; block++) begin
+      if (block_margin[block] != 3'd7) begin
+        run_start = block + 1;
+      end else if (block - run_start + 1 > stretch_length) begin
+        stretch_start = run_start;
+        stretch_length = block - run_start + 1;
+      end
+    end
+    if (stretch_length >= MARGIN_STRETCH) begin
+      first = stretch_start + 3;
+      interval = (block_end_cycle[stretch_start + stretch_length - 1] - block_end_cycle[first]) / (stretch_start + stretch_length - 1 - first);
+      $display("margin stretch: blocks %0d to %0d at M = 7", stretch_start, stretch_start + stretch_length - 1);
+      $display("FIGURE margin_block_cycles %0d", interval);
+    end
     $display("BENCH PASS");
     $finish;
   endtask
@@ -545,6 +620,8 @@ module ops_tb;
     lane_cycles = 0;
     reset_trigger_beats = 1 + next_random() % 16;
     reset_delay = 0;
+    copy_delay = 0;
+    copy_reset_cycle = 0;
     reset_wanted = 1'b1;
     quiet = 0;
     last_progress = 0;
@@ -569,7 +646,7 @@ module ops_tb;
 
       if (checking && !in_reset && egress_index >= egress_count && ingress_index >= ingress_count) begin
         quiet++;
-        if (quiet > QUIET_CYCLES && !(test_name == "idle_reset" && resets_done == 1)) begin
+        if (quiet > QUIET_CYCLES && !(test_name == "idle_reset" && resets_done == 1) && !(test_name == "reset" && resets_done < 3)) begin
           finish_run();
         end
       end else begin
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index c4bfacc..be2d39f 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -8,8 +8,36 @@ in bits 255:0, ``in_type`` in bit 256) and ``NAME.out.hex`` the expected
 egress beats (``out_data`` in bits 255:0, ``out_bytes`` in bits 261:256,
 ``out_last`` in bit 262), one 264-bit word per line for ``$readmemh``, and a
 last line with bits 263:260 set marks the end. ``NAME.lanes.txt`` lists each
-block's configuration, compressed size and sequences (first literal, literal
-count, match length, offset) for debugging.
+block's configuration with its store margin, compressed size, whether it is
+stored, and sequences (first literal, literal count, match length, offset)
+for debugging.
+
+The store margin cases sit in the existing cases, so that the top's bench
+keeps its runs:
+
+==================  ==============================================================
+Case                Margin content
+==================  ==============================================================
+``stored``          one byte under, at and over the threshold of ``M`` = 0 and 1,
+                    under that of 2 and at that of 4, then twelve blocks at
+                    ``M`` = 7 whose egress interval the bench prints as
+                    ``margin_block_cycles``
+``config_packets``  junk in every bit outside the fields, the margin set in each
+                    packet, changes inside a block and several packets before
+                    one, at the threshold of ``M`` = 2, one byte under that of 4
+                    (twice), and one byte under and at that of 6
+``reuse``           short blocks in slots 0 and 1 at margins of 2 or less, which
+                    compress them, and long blocks in slots 2 and 3 at margins
+                    that store them. Blocks 8 and 9 finish on their lanes
+                    before blocks 6 and 7, and blocks 10 and 11 run on lanes 0
+                    and 1
+``reset_pre``       every block stored under ``M`` = 7. Blocks 0 and 1 are the
+                    same, and the reset test times block 0's stored copy and
+                    resets during block 1's
+==================  ==============================================================
+
+At ``M`` = 7 every block is stored, because no block compresses below 519
+bytes.
 
 Files named ``NAME.lane.hex`` feed the lane's own testbench
 (``tests/lane_bench/lane_tb.sv``). They hold one 64-bit word per line: for
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index da6c829..f6a3da4 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -162,10 +162,40 @@ def stored_boundary_block(rng, target):
     raise RuntimeError("no block of compressed size %d" % target)
 
 
+def sized_block(rng, target, depth=model.DEFAULT_DEPTH, sufficient=model.DEFAULT_SUFFICIENT):
+    """A random block with a repeated region from byte 400, sized so that the compressed size is exactly target.
+
+    Each byte of the region takes about one byte off the size, so a search
+    on its length finds the size, and the steps around it find the exact one.
+    """
+    base = random_block(rng)
+    unit = base[100:132]
+
+    def build(length):
+        block = bytearray(base)
+        block[400:400 + length] = (unit * (length // len(unit) + 1))[:length]
+        return bytes(block)
+
+    def size(length):
+        return model.compress_block(build(length), depth, sufficient).size
+
+    low, high = 0, 3600
+    while high - low > 1:
+        middle = (low + high) // 2
+        if size(middle) >= target:
+            low = middle
+        else:
+            high = middle
+    for length in range(max(0, low - 40), min(3600, low + 40)):
+        if size(length) == target:
+            return build(length)
+    raise RuntimeError("no block of compressed size %d" % target)
+
+
 # STREAMS
 
-def packet(depth, sufficient, other_bits=0):
-    return (1, model.config_packet(depth, sufficient, other_bits))
+def packet(depth, sufficient, other_bits=0, margin=0):
+    return (1, model.config_packet(depth, sufficient, other_bits, margin))
 
 
 def blocks_stream(items):
@@ -228,10 +258,13 @@ def build_cases():
     cases["first_after_reset"] = blocks_stream([
         equal_block(0x00), pattern_block(b"aaaaab"), text_block(rng), text_block(rng)])
 
+    # Every block is stored under M = 7. The reset test times block 0's stored copy alone and resets
+    # during block 1's, which is the same block.
     rng = random.Random(505)
+    first = text_block(rng)
     cases["reset_pre"] = blocks_stream([
-        text_block(rng), short_repeat_block(rng, [2, 5]), random_block(rng),
-        text_block(rng), near_miss_block(rng, 32)])
+        packet(4, 32, margin=7), first, first, short_repeat_block(rng, [2, 5]), random_block(rng),
+        text_block(rng), near_miss_block(rng, 32), text_block(rng)])
 
     rng = random.Random(606)
     cases["stored"] = blocks_stream([
@@ -243,6 +276,33 @@ def build_cases():
         random_block(rng),
         equal_block(0x33),
         random_block(rng),
+
+        # one byte under, at and over the threshold of M = 0 and 1, one under that of 2 and at that of 4
+        stored_boundary_block(rng, 4097),
+        packet(4, 32, margin=1),
+        sized_block(rng, 3583),
+        sized_block(rng, 3584),
+        sized_block(rng, 3585),
+        packet(4, 32, margin=2),
+        sized_block(rng, 3071),
+        packet(4, 32, margin=4),
+        sized_block(rng, 2048),
+
+        # A sustained stretch at M = 7, where every block is stored, for the margin interval. The
+        # smallest compressed size is 519 (the zero block), so no block falls under 512.
+        packet(4, 32, margin=7),
+        equal_block(0x00),
+        text_block(rng),
+        random_block(rng),
+        short_repeat_block(rng, [1, 2, 3, 4, 5, 6, 7]),
+        text_block(rng),
+        near_miss_block(rng, 32),
+        text_block(rng),
+        mixed_near_miss_block(rng),
+        pattern_block(b"aaaaab"),
+        long_run_block(rng),
+        text_block(rng),
+        random_block(rng),
     ])
 
     cases["config_packets"] = config_packet_stream(random.Random(707))
@@ -251,20 +311,25 @@ def build_cases():
     cases["overlap"] = blocks_stream([
         overlap_block(), long_run_block(rng), packet(4, 20), long_run_block(rng)])
 
+    # Slots 0 and 1 take short blocks and slots 2 and 3 long ones, so that blocks 8 and 9 finish on
+    # their lanes before blocks 6 and 7, and blocks 10 and 11 go to lanes 0 and 1. Slots 0 and 1 run
+    # at margins of 2 or less, under which every block here is compressed, and slots 2 and 3 at
+    # margins that store every block here.
     rng = random.Random(909)
-    reuse = []
-    for index in range(10):
-        kind = index % 5
-        if kind == 0:
-            reuse.append(random_block(rng))
-        elif kind == 1:
-            reuse.append(equal_block(0x00))
-        elif kind == 2:
-            reuse.append(text_block(rng))
-        elif kind == 3:
-            reuse.append(short_repeat_block(rng, [rng.randrange(1, 8)]))
-        else:
-            reuse.append(near_miss_block(rng, 32))
+    reuse = [
+        packet(4, 32, margin=0), equal_block(0x00),
+        packet(4, 32, margin=2), short_repeat_block(rng, [rng.randrange(1, 8)]),
+        packet(4, 32, margin=7), text_block(rng),
+        packet(4, 32, margin=5), near_miss_block(rng, 32),
+        packet(4, 32, margin=1), pattern_block(b"aaaaab"),
+        packet(4, 32, margin=0), equal_block(0xFF),
+        packet(4, 32, margin=3), random_block(rng),
+        packet(4, 32, margin=3), text_block(rng),
+        packet(4, 32, margin=2), short_repeat_block(rng, [rng.randrange(1, 8)]),
+        packet(4, 32, margin=1), equal_block(0x41),
+        packet(4, 32, margin=6), text_block(rng),
+        packet(4, 32, margin=5), near_miss_block(rng, 32),
+    ]
     cases["reuse"] = blocks_stream(reuse)
 
     # The third block of a burst goes to lane 2.
@@ -358,34 +423,44 @@ def near_candidate_block(seed=1, size=BLOCK_SIZE, unit_length=32, unit_count=24,
 
 
 def config_packet_stream(rng):
-    texts = [text_block(rng) for _ in range(7)]
-    beats = []
-    beats.append(packet(2, 16))
-    beats.extend(model.data_beats(texts[0]))
+    """Configuration packets with junk in every bit that holds no field, and the margin set on purpose.
 
-    # mid-block packet applies from the next block
-    block = model.data_beats(texts[1])
-    beats.extend(block[:60] + [packet(1, 8)] + block[60:])
+    Every block turns out otherwise under the margin of a packet next to it
+    that must not apply to it.
+    """
+    def junk_packet(depth, sufficient, margin):
+        return packet(depth, sufficient, rng.getrandbits(256), margin)
 
-    # back to back and out of range, last wins (depth 7 gives 4, S 0 gives 8)
-    beats.append(packet(0, 63, rng.getrandbits(256)))
-    beats.append(packet(7, 0, rng.getrandbits(256)))
-    beats.extend(model.data_beats(texts[2]))
+    beats = []
+    beats.append(junk_packet(2, 16, 2))
+    beats.extend(model.data_beats(sized_block(rng, 3072, 2, 16)))
 
-    # five packets inside one block, after its first beat and before its last
-    block = model.data_beats(texts[3])
-    inside = [packet(3, 9), packet(5, 40), packet(1, 31), packet(2, 5), packet(3, 12)]
+    # mid-block packet applies from the next block
+    block = model.data_beats(text_block(rng))
+    beats.extend(block[:60] + [junk_packet(1, 8, 7)] + block[60:])
+
+    # back to back and out of range, last wins (depth 7 gives 4, S 0 gives 8, and M 7 stores the block)
+    beats.append(junk_packet(0, 63, 0))
+    beats.append(junk_packet(5, 20, 1))
+    beats.append(junk_packet(7, 0, 7))
+    beats.extend(model.data_beats(text_block(rng)))
+
+    # five packets inside one block, after its first beat and before its last, each of whose margins
+    # would compress it
+    block = model.data_beats(sized_block(rng, 2047, 4, 8))
+    inside = [junk_packet(3, 9, 0), junk_packet(5, 40, 1), junk_packet(1, 31, 2), junk_packet(2, 5, 3),
+              junk_packet(3, 12, 4)]
     beats.extend(block[:1] + inside[:2] + block[1:64] + inside[2:4] + block[64:127]
                  + inside[4:] + block[127:])
 
-    # packet right after the first beat of a block
-    block = model.data_beats(texts[4])
-    beats.extend(block[:1] + [packet(4, 32)] + block[1:])
-    beats.extend(model.data_beats(texts[5]))
+    # packet right after the first beat of a block, then one byte under and at the threshold of M = 6
+    block = model.data_beats(sized_block(rng, 2047, 3, 12))
+    beats.extend(block[:1] + [junk_packet(4, 32, 6)] + block[1:])
+    beats.extend(model.data_beats(sized_block(rng, 1024)))
 
     # packet after the last block has no output
-    beats.extend(model.data_beats(texts[6]))
-    beats.append(packet(1, 8))
+    beats.extend(model.data_beats(sized_block(rng, 1023)))
+    beats.append(junk_packet(1, 8, 3))
     return beats
 
 
@@ -498,11 +573,11 @@ def write_case(directory, name, beats):
 
     sizes = []
     with open(os.path.join(directory, name + ".lanes.txt"), "w") as stream:
-        for index, (block, (depth, sufficient)) in enumerate(model.split_blocks(beats)):
-            result = model.compress_block(block, depth, sufficient)
+        for index, (block, (depth, sufficient, margin)) in enumerate(model.split_blocks(beats, with_margin=True)):
+            result = model.compress_block(block, depth, sufficient, margin)
             label = "stored" if result.stored else "compressed"
-            stream.write("block %d depth %d sufficient %d size %d %s sequences %d\n"
-                         % (index, depth, sufficient, result.size, label, len(result.sequences)))
+            stream.write("block %d depth %d sufficient %d margin %d size %d %s sequences %d\n"
+                         % (index, depth, sufficient, margin, result.size, label, len(result.sequences)))
             for first, literals, length, offset in result.sequences:
                 stream.write("  %4d %4d %2d %4d\n" % (first, literals, length, offset))
             sizes.append("%d%s" % (result.size, "s" if result.stored else ""))
