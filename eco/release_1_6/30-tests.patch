--- a/tb/ops_tb.sv
+++ b/tb/ops_tb.sv
@@ -15,6 +15,10 @@
   localparam longint BLOCK_CYCLES = 30000; // run limit per block
   localparam int MARGIN_STRETCH = 8;       // blocks at M = 7 in a row that give the margin interval
   localparam longint COPY_LEAD = 128;      // reset this long before a stored block's expected first egress beat
+  localparam int ENTRY_RESETS = 5;
+  localparam int ENTRY_PHASES [ENTRY_RESETS] = '{10, 30, 50, 70, 95};  // rst_n falling, percent of the period after a rising edge
+  localparam int ENTRY_SKIP = 128;         // edges in the entry state let pass first, at most
+  localparam int ENTRY_PORT_EDGE = 2;      // first edge after rst_n falls with in_ready and out_valid at 0
 
   // PLUSARGS
   real period_ns;
@@ -197,7 +201,7 @@
   int  release_age;          // samples since rst_n rose
   bit  ready_seen;
   bit  reset_wanted;
-  int  resets_done;
+  int  resets_done;          // entry resets left out
   int  reset_trigger_beats;
   int  reset_delay;
   longint copy_delay;        // block 0's last ingress beat to its first egress beat
@@ -215,6 +219,18 @@
   int  ready_burst;
   int  gap_one_in;
   int  quiet;                // cycles with nothing left to send or receive
+  int  reset_length;         // rising edges with rst_n at 0
+  bit  entry_reset;          // the reset in progress is an entry reset
+  int  entry_resets;         // entry resets ended
+  bit  entry_pending;
+  int  entry_phase;
+  int  entry_skip;
+  string entry_misses;
+
+  // The reset test starts with its entry resets, each on a fresh run of its case.
+  function automatic bit entry_flow();
+    return test_name == "reset" && entry_resets < ENTRY_RESETS;
+  endfunction
 
   task automatic start_epoch(input string name);
     load_case(name);
@@ -243,6 +259,10 @@
       if (reset_age <= RESET_LATENCY || reset_age >= RESET_CYCLES - 2) begin
         in_type = 1'b1;
       end
+      // An entry reset cuts into a block, so it offers data beats only.
+      if (entry_reset) begin
+        in_type = 1'b0;
+      end
       in_data = {8{next_random()}};
       in_data[18:16] = 3'd7;
       in_data[13:8] = 6'd8;
@@ -259,12 +279,12 @@
     if (in_valid) begin
       return;
     end
-    if (ingress_gap > 0) begin
+    if (ingress_gap > 0 && !entry_pending) begin
       ingress_gap--;
       return;
     end
     // The reset test sends its first block alone, to time its stored copy on an idle engine.
-    if (test_name == "reset" && resets_done == 1 && data_beats == BLOCK_BEATS && blocks_done == 0) begin
+    if (test_name == "reset" && !entry_flow() && resets_done == 1 && data_beats == BLOCK_BEATS && blocks_done == 0) begin
       return;
     end
     if (ingress_index < ingress_count) begin
@@ -276,7 +296,7 @@
 
   // EGRESS DRIVE
   task automatic drive_egress();
-    if (in_reset || test_name == "worst") begin
+    if (in_reset || entry_pending || test_name == "worst") begin
       out_ready = 1'b1;
     end else if (test_name == "backpressure") begin
       if (ready_burst == 0) begin
@@ -425,7 +445,7 @@
     if (!first_out_seen) begin
       first_out_seen = 1'b1;
       first_out_cycle[blocks_done] = cycle;
-      if (test_name == "reset" && resets_done == 1 && blocks_done == 1) begin
+      if (test_name == "reset" && !entry_flow() && resets_done == 1 && blocks_done == 1) begin
         fail($sformatf("block 1 started at egress at cycle %0d, before the reset aimed at its stored copy", cycle));
       end
     end
@@ -480,24 +500,86 @@
       reset_wanted = 1'b0;
       in_reset = 1'b1;
       reset_age = 0;
+      reset_length = RESET_CYCLES;
       rst_n = 1'b0;
       ingress_taken = 1'b0;
       $display("reset at cycle %0d: ingress line %0d (block %0d beat %0d), egress block %0d beat %0d",
                cycle, ingress_index, data_beats / BLOCK_BEATS, data_beats % BLOCK_BEATS, blocks_done, beat_in_block);
-    end else if (in_reset && reset_age == RESET_CYCLES) begin
+    end else if (in_reset && reset_age == reset_length) begin
       in_reset = 1'b0;
       rst_n = 1'b1;
       in_valid = 1'b0;
       ingress_taken = 1'b0;
-      resets_done++;
-      if (resets_done == 1) begin
+      if (entry_reset) begin
+        entry_reset = 1'b0;
+        entry_resets++;
         start_epoch(case_name);
-        checking = 1'b1;
-      end else if (test_name == "reset" && resets_done == 3) begin
-        start_epoch("keep_after_reset");
+        // Blocks stored before the last entry reset must not stand in for block 0 of the stored copy check.
+        if (entry_resets == ENTRY_RESETS) begin
+          stored_blocks = 0;
+        end
       end else begin
-        start_epoch("first_after_reset");
+        resets_done++;
+        if (resets_done == 1) begin
+          start_epoch(case_name);
+          checking = 1'b1;
+        end else if (test_name == "reset" && resets_done == 3) begin
+          start_epoch("keep_after_reset");
+        end else begin
+          start_epoch("first_after_reset");
+        end
+      end
+    end
+  endtask
+
+  // RESET ENTRY
+  // An entry reset waits for an edge that would take a data beat at ingress and a beat at egress, and rst_n falls
+  // at entry_phase percent of the period after the rising edge before it. edge_one_sampled tells that the sample of
+  // the first edge after the fall is already past, so that reset_age counts edges after the fall at every sample.
+  task automatic try_entry_reset(input bit edge_one_sampled);
+    if (!(in_valid === 1'b1 && in_type === 1'b0 && in_ready === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1)) begin
+      return;
+    end
+    if (entry_skip > 0) begin
+      entry_skip--;
+      return;
+    end
+    entry_pending = 1'b0;
+    entry_misses = "";
+    entry_reset = 1'b1;
+    in_reset = 1'b1;
+    reset_age = edge_one_sampled ? 1 : 0;
+    // A fall after mid-cycle holds one more edge, to keep the pulse at its minimum length.
+    reset_length = entry_phase > 50 ? RESET_CYCLES + 1 : RESET_CYCLES;
+    rst_n = 1'b0;
+    ingress_taken = 1'b0;
+    $display("reset at cycle %0d, %0d%% into the period: ingress line %0d (block %0d beat %0d), egress block %0d beat %0d",
+             cycle, entry_phase, ingress_index, data_beats / BLOCK_BEATS, data_beats % BLOCK_BEATS, blocks_done, beat_in_block);
+  endtask
+
+  // Both ports are judged from ENTRY_PORT_EDGE up to the last edge before rst_n rises.
+  task automatic check_entry_reset();
+    string misses;
+
+    if (!entry_reset || !in_reset) begin
+      return;
+    end
+    misses = "";
+    if (reset_age >= ENTRY_PORT_EDGE) begin
+      if (in_ready !== 1'b0) begin
+        misses = {misses, $sformatf(" in_ready %b", in_ready)};
       end
+      if (out_valid !== 1'b0) begin
+        misses = {misses, $sformatf(" out_valid %b", out_valid)};
+      end
+    end
+    if (misses != "") begin
+      entry_misses = {entry_misses, $sformatf("\n  edge %0d at cycle %0d:%s", reset_age, cycle + 1, misses)};
+    end
+
+    if (reset_age == reset_length && entry_misses != "") begin
+      $error("reset %0d%% into the period: a port is active after rst_n fell%s", entry_phase, entry_misses);
+      fail($sformatf("reset %0d%% into the period left a port active", entry_phase));
     end
   endtask
 
@@ -506,6 +588,18 @@
     if (in_reset || reset_wanted) begin
       return;
     end
+    if (entry_flow()) begin
+      if (resets_done == 1 && !entry_pending) begin
+        entry_pending = 1'b1;
+        entry_phase = ENTRY_PHASES[entry_resets];
+        entry_skip = next_random() % ENTRY_SKIP;
+      end
+      if (entry_pending && egress_index >= egress_count) begin
+        fail($sformatf("case %s ran out without an edge that takes a data beat and an egress beat together", case_name));
+      end
+      return;
+    end
+
     // Reset at rest once every block is out. An odd block count leaves the dispatcher's last read on the RAM that slot 0 uses.
     if (test_name == "idle_reset" && resets_done == 1) begin
       if (egress_index >= egress_count && ingress_index >= ingress_count && quiet > QUIET_CYCLES / 4) begin
@@ -634,6 +728,10 @@
     copy_delay = 0;
     copy_reset_cycle = 0;
     reset_wanted = 1'b1;
+    reset_length = RESET_CYCLES;
+    entry_reset = 1'b0;
+    entry_resets = 0;
+    entry_pending = 1'b0;
     quiet = 0;
     last_progress = 0;
 
@@ -644,7 +742,14 @@
       drive_ingress();
       drive_egress();
 
-      #(period_ns / 4.0);
+      // Entry reset between the falling edge and the sample
+      if (entry_pending && entry_phase >= 50 && entry_phase < 75) begin
+        #(period_ns * (entry_phase - 50) / 100.0);
+        try_entry_reset(1'b0);
+        #(period_ns * (75 - entry_phase) / 100.0);
+      end else begin
+        #(period_ns / 4.0);
+      end
       if (in_reset) begin
         reset_age++;
         if (reset_age == RESET_LATENCY + 1) begin
@@ -653,6 +758,7 @@
       end
       sample_ingress();
       sample_egress();
+      check_entry_reset();
       plan_reset();
 
       if (checking && !in_reset && egress_index >= egress_count && ingress_index >= ingress_count) begin
@@ -670,6 +776,17 @@
       if (cycle > BLOCK_CYCLES * (case_blocks + 8)) begin
         fail($sformatf("run limit of %0d cycles reached", BLOCK_CYCLES * (case_blocks + 8)));
       end
+
+      // Entry reset between the sample and the next falling edge
+      if (entry_pending && (entry_phase >= 75 || entry_phase < 50)) begin
+        if (entry_phase >= 75) begin
+          #(period_ns * (entry_phase - 75) / 100.0);
+          try_entry_reset(1'b1);
+        end else begin
+          #(period_ns * (entry_phase + 25) / 100.0);
+          try_entry_reset(1'b0);
+        end
+      end
     end
   end
 
