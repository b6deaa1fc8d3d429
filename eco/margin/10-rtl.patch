diff --git a/rtl/top/ops_top.sv b/rtl/top/ops_top.sv
index 789efb3..a466255 100644
--- a/rtl/top/ops_top.sv
+++ b/rtl/top/ops_top.sv
@@ -44,6 +44,7 @@ module ops_top (
   // SPINE LINKS
   logic [3:0]             slot_full;
   logic [3:0][8:0]        slot_config;
+  logic [3:0][2:0]        slot_margin;
   logic [3:0]             slot_release;
   logic [3:0]             egress_free;
   logic                   dispatch_read;
@@ -119,6 +120,7 @@ module ops_top (
     .in_data       (in_data),
     .slot_full     (slot_full),
     .slot_config   (slot_config),
+    .slot_margin   (slot_margin),
     .slot_release  (slot_release),
     .dispatch_read (dispatch_read),
     .dispatch_ram  (dispatch_ram),
@@ -210,6 +212,7 @@ module ops_top (
     .start            (start),
     .start_slot       (start_slot),
     .start_lane       (start_lane),
+    .slot_margin      (slot_margin),
     .lane_draining    (lane_draining),
     .write_target     (merge_write),
     .write_addr       (merge_addr),
diff --git a/rtl/top/top_ingress.sv b/rtl/top/top_ingress.sv
index adc57e0..1665168 100644
--- a/rtl/top/top_ingress.sv
+++ b/rtl/top/top_ingress.sv
@@ -11,6 +11,7 @@ module top_ingress (
 
   output logic [3:0]          slot_full,
   output logic [3:0][8:0]     slot_config,     // {S, D} of the block in each slot
+  output logic [3:0][2:0]     slot_margin,     // store margin M of the block in each slot
   input  logic [3:0]          slot_release,
 
   input  logic                dispatch_read,
@@ -38,11 +39,13 @@ module top_ingress (
 
   logic [2:0]             pending_depth;
   logic [5:0]             pending_sufficient;
+  logic [2:0]             pending_margin;
   logic [2:0]             packet_depth;
   logic [5:0]             packet_sufficient;
 
   logic [255:0]           queue_data [2];
   logic [8:0]             queue_config [2];
+  logic [2:0]             queue_margin [2];
   logic                   queue_write_ptr;
   logic                   queue_read_ptr;
   logic [1:0]             queue_count;
@@ -53,6 +56,7 @@ module top_ingress (
 
   logic                   head_valid;
   logic [8:0]             head_config;
+  logic [2:0]             head_margin;
   logic [1:0]             write_slot;
   logic [6:0]             write_beat;
   logic [3:0]             slot_busy;
@@ -106,9 +110,11 @@ module top_ingress (
     if (!rst_n) begin
       pending_depth      <= 3'd4;
       pending_sufficient <= 6'd32;
+      pending_margin     <= 3'd0;
     end else if (take_q && type_q) begin
       pending_depth      <= packet_depth;
       pending_sufficient <= packet_sufficient;
+      pending_margin     <= data_q[18:16];
     end
   end
 
@@ -125,6 +131,7 @@ module top_ingress (
     if (push) begin
       queue_data[queue_write_ptr]   <= data_q;
       queue_config[queue_write_ptr] <= {pending_sufficient, pending_depth};
+      queue_margin[queue_write_ptr] <= pending_margin;
     end
   end
 
@@ -156,6 +163,7 @@ module top_ingress (
   // STAGING WRITE
   assign head_valid    = queue_count != 2'd0 || data_beat;
   assign head_config   = (queue_count != 2'd0) ? queue_config[queue_read_ptr] : {pending_sufficient, pending_depth};
+  assign head_margin   = (queue_count != 2'd0) ? queue_margin[queue_read_ptr] : pending_margin;
   assign head_ram      = write_slot[0];
   assign head_addr     = {write_slot[1], write_beat};
   assign slot_open     = (write_beat != 7'd0) | !slot_busy[write_slot];
@@ -194,6 +202,7 @@ module top_ingress (
   always_ff @(posedge gated_clk) begin
     if (write_go && write_beat == 7'd0) begin
       slot_config[write_slot] <= head_config;
+      slot_margin[write_slot] <= head_margin;
     end
   end
 
diff --git a/rtl/top/top_merge.sv b/rtl/top/top_merge.sv
index 2bf2924..87391d6 100644
--- a/rtl/top/top_merge.sv
+++ b/rtl/top/top_merge.sv
@@ -13,6 +13,7 @@ module top_merge (
   input  logic                start,
   input  logic [1:0]          start_slot,
   input  logic [1:0]          start_lane,
+  input  logic [3:0][2:0]     slot_margin,     // store margin M of the block in each slot
   output logic [3:0]          lane_draining,   // block or credits of the lane not finished
 
   output logic [1:0]          write_target,    // egress RAM written this cycle, one-hot
@@ -65,6 +66,8 @@ module top_merge (
   logic [3:0][13:0]       total;
   logic [3:0]             discard;
   logic [3:0]             discard_final;
+  logic [3:0][2:0]        lane_margin;
+  logic [3:0][3:0]        margin_sum;
 
   logic [1:0]             turn;
   logic                   grant_valid;
@@ -125,6 +128,17 @@ module top_merge (
     end
   end
 
+  // STORE THRESHOLD
+  // A block is stored from 4,096 - 512 M bytes on. The threshold is a multiple of 512, so below
+  // 4,096 it is reached when bits 11:9 of the count and M add up to 8 or more. The slot's margin
+  // stands from its beat 0 until the slot is released, which comes after this decision.
+  always_comb begin
+    for (int l = 0; l < 4; l++) begin
+      lane_margin[l] = slot_margin[lane_slot[l]];
+      margin_sum[l]  = {1'b0, total[l][11:9]} + {1'b0, lane_margin[l]};
+    end
+  end
+
   always_ff @(posedge gated_clk) begin
     for (int l = 0; l < 4; l++) begin
       if (seq_valid_q[l] && in_range[l]) begin
@@ -204,7 +218,7 @@ module top_merge (
 
         if (seq_valid_q[l]) begin
           lane_count[l] <= total[l][12:0];
-          lane_over[l]  <= lane_over[l] || total[l][13] || total[l][12];
+          lane_over[l]  <= lane_over[l] || total[l][13] || total[l][12] || margin_sum[l][3];
           if (in_range[l]) begin
             lane_beat[l] <= lane_beat[l] + 10'd1;
             if (lane_beat[l][1:0] == 2'd3 || seq_last_q[l]) begin
@@ -247,7 +261,7 @@ module top_merge (
   end
 
   // COMPLETION
-  // A block ending past 4,096 bytes ends on a dropped beat or on a word whose
+  // A block ending past its threshold ends on a dropped beat or on a word whose
   // count is already over, and both go to the stored copy.
   assign release_compressed = grant_final && !lane_over[grant_lane];
 
