--- a/rtl/lane/lane_emit.sv
+++ b/rtl/lane/lane_emit.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        port_rst_n,         // the lane's reset pin, an edge ahead of rst_n
   input  logic        scan_en,
 
   input  logic        block_start,
@@ -431,6 +432,9 @@
       seq_last <= send && send_last;
       block_done <= seq_valid && seq_last;
     end
+    if (!port_rst_n) begin
+      seq_valid <= 1'b0;
+    end
   end
 
   always_ff @(posedge gated_clk) begin
--- a/rtl/lane/lane_fill.sv
+++ b/rtl/lane/lane_fill.sv
@@ -2,6 +2,7 @@
 module lane_fill (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        port_rst_n,         // the lane's reset pin, an edge ahead of rst_n
   input  logic        scan_en,
 
   input  logic        fill_valid,
@@ -32,6 +33,9 @@
       beat_valid  <= fill_valid;
       fill_credit <= beat_valid;
     end
+    if (!port_rst_n) begin
+      fill_credit <= 1'b0;
+    end
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/lane/lane_ring.sv
+++ b/rtl/lane/lane_ring.sv
@@ -2,6 +2,7 @@
 module lane_ring (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        port_rst_n,         // the lane's reset pin, an edge ahead of rst_n
 
   input  logic [15:0] ring_in,
   output logic [15:0] ring_out,
@@ -89,6 +90,9 @@
         end
       end
     end
+    if (!port_rst_n) begin
+      ring_out <= 16'd0;
+    end
   end
 
 endmodule
--- a/rtl/lane/ops_lane.sv
+++ b/rtl/lane/ops_lane.sv
@@ -24,7 +24,8 @@
   // RESET
 
   // The reset is registered at the pin like every other port and then
-  // fans out from that flop.
+  // fans out from that flop. The link registers also clear on the pin itself,
+  // so that no link presents a beat or a credit once the lane is in reset.
   logic lane_rst_n;
 
   always_ff @(posedge clk) begin
@@ -226,6 +227,7 @@
   lane_fill u_fill (
     .clk          (clk),
     .rst_n        (lane_rst_n),
+    .port_rst_n   (rst_n),
     .scan_en      (scan_en),
     .fill_valid   (fill_valid),
     .fill_data    (fill_data),
@@ -414,6 +416,7 @@
   lane_emit u_emit (
     .clk             (clk),
     .rst_n           (lane_rst_n),
+    .port_rst_n      (rst_n),
     .scan_en         (scan_en),
     .block_start     (block_start),
     .desc_valid      (desc_valid),
@@ -459,6 +462,7 @@
   lane_ring u_ring (
     .clk                (clk),
     .rst_n              (lane_rst_n),
+    .port_rst_n         (rst_n),
     .ring_in            (ring_in),
     .ring_out           (ring_out),
     .block_done         (block_done),
--- a/rtl/top/ops_top.sv
+++ b/rtl/top/ops_top.sv
@@ -92,7 +92,10 @@
 
   // RESET
   // The synchronizer flops are the only ones with an asynchronous reset. Every
-  // unit and lane takes a registered copy two cycles behind them.
+  // unit and lane takes a registered copy two cycles behind them. The port and
+  // link handshake registers also clear on the synchronizer output itself, and
+  // the lanes' reset falls one edge after it, so that no port or link takes a
+  // transfer while the logic behind it is in reset. Release keeps its latency.
   reset_sync u_reset_sync (
     .clk         (clk),
     .rst_n_async (rst_n),
@@ -106,13 +109,14 @@
     ring_rst_n     <= reset_stage_n;
     merge_rst_n    <= reset_stage_n;
     egress_rst_n   <= reset_stage_n;
-    lane_rst_n     <= {4{reset_stage_n}};
+    lane_rst_n     <= {4{reset_stage_n & reset_sync_n}};
   end
 
   // INGRESS
   top_ingress u_ingress (
     .clk           (clk),
     .rst_n         (ingress_rst_n),
+    .port_rst_n    (reset_sync_n),
     .scan_en       (scan_en),
     .in_valid      (in_valid),
     .in_ready      (in_ready),
@@ -160,6 +164,7 @@
   top_dispatch u_dispatch (
     .clk           (clk),
     .rst_n         (dispatch_rst_n),
+    .port_rst_n    (reset_sync_n),
     .scan_en       (scan_en),
     .slot_full     (slot_full),
     .slot_config   (slot_config),
@@ -188,6 +193,7 @@
   top_ring u_ring (
     .clk          (clk),
     .rst_n        (ring_rst_n),
+    .port_rst_n   (reset_sync_n),
     .scan_en      (scan_en),
     .ring_in      (ring[4]),
     .ring_out     (ring[0]),
@@ -205,6 +211,7 @@
   top_merge u_merge (
     .clk              (clk),
     .rst_n            (merge_rst_n),
+    .port_rst_n       (reset_sync_n),
     .scan_en          (scan_en),
     .seq_valid        (seq_valid),
     .seq_data         (seq_data),
@@ -241,6 +248,7 @@
   top_egress u_egress (
     .clk              (clk),
     .rst_n            (egress_rst_n),
+    .port_rst_n       (reset_sync_n),
     .scan_en          (scan_en),
     .out_valid        (out_valid),
     .out_ready        (out_ready),
@@ -375,4 +383,30 @@
     (|$past(lane_read, 5)) |-> ($past(lane_read, 5) & ~(fill_credit | $past(fill_credit))) == 4'd0
   );
 
+  // LINK CHECK
+  // The spine's link registers are 0 from the second edge after rst_n falls, and every lane's
+  // from the third, until release. A random start state is never judged: the check arms once
+  // a first reset has ended.
+  bit reset_seen = 1'b0;
+  bit link_checks_armed = 1'b0;
+  bit reset_stage_low = 1'b0;
+
+  always_ff @(posedge clk) begin
+    reset_stage_low <= !reset_stage_n;
+    if (!reset_stage_n) begin
+      reset_seen <= 1'b1;
+    end
+    if (reset_seen && reset_stage_n) begin
+      link_checks_armed <= 1'b1;
+    end
+    if (link_checks_armed && !reset_stage_n) begin
+      assert (fill_valid == 4'd0 && seq_credit == 4'd0 && ring[0] == 16'd0)
+        else $error("ops_top: the spine presents a link beat or credit in reset");
+    end
+    if (link_checks_armed && !reset_stage_n && reset_stage_low) begin
+      assert (fill_credit == 4'd0 && seq_valid == 4'd0 && ring[4:1] == '0)
+        else $error("ops_top: a lane presents a link beat or credit in reset");
+    end
+  end
+
 endmodule
--- a/rtl/top/top_dispatch.sv
+++ b/rtl/top/top_dispatch.sv
@@ -2,6 +2,7 @@
 module top_dispatch (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                port_rst_n,      // falls with the synchronizer, two edges ahead of rst_n
   input  logic                scan_en,
 
   input  logic [3:0]          slot_full,
@@ -211,7 +212,7 @@
 
   always_ff @(posedge gated_clk) begin
     for (int l = 0; l < 4; l++) begin
-      if (!rst_n) begin
+      if (!rst_n || !port_rst_n) begin
         fill_valid[l] <= 1'b0;
       end else begin
         fill_valid[l] <= hold_valid && hold_lane == 2'(l);
--- a/rtl/top/top_egress.sv
+++ b/rtl/top/top_egress.sv
@@ -2,6 +2,7 @@
 module top_egress (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                port_rst_n,      // falls with the synchronizer, two edges ahead of rst_n
   input  logic                scan_en,
 
   output logic                out_valid,
@@ -293,6 +294,9 @@
     end else begin
       skid_valid <= skid_valid || beat_load;
     end
+    if (!port_rst_n) begin
+      out_valid <= 1'b0;
+    end
   end
 
   always_ff @(posedge gated_clk) begin
--- a/rtl/top/top_ingress.sv
+++ b/rtl/top/top_ingress.sv
@@ -2,6 +2,7 @@
 module top_ingress (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                port_rst_n,      // falls with the synchronizer, two edges ahead of rst_n
   input  logic                scan_en,
 
   input  logic                in_valid,
@@ -154,7 +155,7 @@
   // The register counts one more beat in every cycle that in_ready is 1,
   // because a beat taken now reaches the queue two cycles later at worst.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || !port_rst_n) begin
       in_ready <= 1'b0;
     end else begin
       in_ready <= ({1'b0, queue_count_next} + {2'b00, in_ready}) <= 3'd1;
--- a/rtl/top/top_merge.sv
+++ b/rtl/top/top_merge.sv
@@ -2,6 +2,7 @@
 module top_merge (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                port_rst_n,      // falls with the synchronizer, two edges ahead of rst_n
   input  logic                scan_en,
 
   input  logic [3:0]          seq_valid,
@@ -253,7 +254,7 @@
   assign lane_draining = lane_active | owed_left;
 
   always_ff @(posedge gated_clk) begin
-    if (!rst_n) begin
+    if (!rst_n || !port_rst_n) begin
       seq_credit <= 4'd0;
     end else begin
       seq_credit <= owing;
--- a/rtl/top/top_ring.sv
+++ b/rtl/top/top_ring.sv
@@ -2,6 +2,7 @@
 module top_ring (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                port_rst_n,      // falls with the synchronizer, two edges ahead of rst_n
   input  logic                scan_en,
 
   input  logic [15:0]         ring_in,
@@ -94,7 +95,7 @@
 
   // RING OUTPUT
   always_ff @(posedge gated_clk) begin
-    if (!rst_n) begin
+    if (!rst_n || !port_rst_n) begin
       ring_out <= 16'd0;
     end else if (number_send) begin
       ring_out <= {TYPE_NUMBER, 13'd0};
