--- a/rtl/common/sram_256x128.sv
+++ b/rtl/common/sram_256x128.sv
@@ -1,6 +1,7 @@
 // Single-port 256x128 SRAM behind one wrapper for the macro.
 module sram_256x128 (
   input  logic           clk,
+  input  logic           test_enable,  // scan_en: the macro is clocked in shift
   input  logic           ce,       // access this cycle
   input  logic           we,       // write when ce is also 1
   input  logic [7:0]     addr,
@@ -8,8 +9,19 @@
   output logic [127:0]    rdata     // valid only in the cycle after a read
 );
 
+  logic macro_clk;
+
+  // CLOCK GATE
+  // The macro is clocked only in cycles with an access, or while the chains shift.
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -17,4 +29,35 @@
     .rd_out  (rdata)
   );
 
+`ifndef SYNTHESIS
+  // ACCESS CHECK
+  // The gate must pass exactly the edges at which ce or test_enable is 1, so that the macro reads
+  // and writes in the same cycles as on the free clock. Edges with either input unknown resynchronize
+  // the two counts instead of being checked.
+  int unsigned enabled_edges = 0;
+  int unsigned macro_edges = 0;
+  int unsigned unchecked_edges = 0;
+  logic        enable_known = 1'b0;
+
+  always @(posedge clk) begin
+    enable_known <= !$isunknown(ce | test_enable);
+    if ((ce | test_enable) === 1'b1) begin
+      enabled_edges <= enabled_edges + 1;
+    end
+  end
+
+  always @(posedge macro_clk) begin
+    macro_edges <= macro_edges + 1;
+  end
+
+  always @(negedge clk) begin
+    if (enable_known) begin
+      assert (macro_edges - unchecked_edges == enabled_edges)
+        else $error("%m: %0d macro clock edges for %0d accesses", macro_edges - unchecked_edges, enabled_edges);
+    end else begin
+      unchecked_edges <= macro_edges - enabled_edges;
+    end
+  end
+`endif
+
 endmodule
--- a/rtl/common/sram_256x256.sv
+++ b/rtl/common/sram_256x256.sv
@@ -1,6 +1,7 @@
 // Single-port 256x256 SRAM behind one wrapper for the macro.
 module sram_256x256 (
   input  logic           clk,
+  input  logic           test_enable,  // scan_en: the macro is clocked in shift
   input  logic           ce,       // access this cycle
   input  logic           we,       // write when ce is also 1
   input  logic [7:0]     addr,
@@ -8,8 +9,19 @@
   output logic [255:0]    rdata     // valid only in the cycle after a read
 );
 
+  logic macro_clk;
+
+  // CLOCK GATE
+  // The macro is clocked only in cycles with an access, or while the chains shift.
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x256 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -17,4 +29,35 @@
     .rd_out  (rdata)
   );
 
+`ifndef SYNTHESIS
+  // ACCESS CHECK
+  // The gate must pass exactly the edges at which ce or test_enable is 1, so that the macro reads
+  // and writes in the same cycles as on the free clock. Edges with either input unknown resynchronize
+  // the two counts instead of being checked.
+  int unsigned enabled_edges = 0;
+  int unsigned macro_edges = 0;
+  int unsigned unchecked_edges = 0;
+  logic        enable_known = 1'b0;
+
+  always @(posedge clk) begin
+    enable_known <= !$isunknown(ce | test_enable);
+    if ((ce | test_enable) === 1'b1) begin
+      enabled_edges <= enabled_edges + 1;
+    end
+  end
+
+  always @(posedge macro_clk) begin
+    macro_edges <= macro_edges + 1;
+  end
+
+  always @(negedge clk) begin
+    if (enable_known) begin
+      assert (macro_edges - unchecked_edges == enabled_edges)
+        else $error("%m: %0d macro clock edges for %0d accesses", macro_edges - unchecked_edges, enabled_edges);
+    end else begin
+      unchecked_edges <= macro_edges - enabled_edges;
+    end
+  end
+`endif
+
 endmodule
--- a/rtl/common/sram_256x64.sv
+++ b/rtl/common/sram_256x64.sv
@@ -1,6 +1,7 @@
 // Single-port 256x64 SRAM behind one wrapper for the macro.
 module sram_256x64 (
   input  logic           clk,
+  input  logic           test_enable,  // scan_en: the macro is clocked in shift
   input  logic           ce,       // access this cycle
   input  logic           we,       // write when ce is also 1
   input  logic [7:0]     addr,
@@ -8,8 +9,19 @@
   output logic [63:0]    rdata     // valid only in the cycle after a read
 );
 
+  logic macro_clk;
+
+  // CLOCK GATE
+  // The macro is clocked only in cycles with an access, or while the chains shift.
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -17,4 +29,35 @@
     .rd_out  (rdata)
   );
 
+`ifndef SYNTHESIS
+  // ACCESS CHECK
+  // The gate must pass exactly the edges at which ce or test_enable is 1, so that the macro reads
+  // and writes in the same cycles as on the free clock. Edges with either input unknown resynchronize
+  // the two counts instead of being checked.
+  int unsigned enabled_edges = 0;
+  int unsigned macro_edges = 0;
+  int unsigned unchecked_edges = 0;
+  logic        enable_known = 1'b0;
+
+  always @(posedge clk) begin
+    enable_known <= !$isunknown(ce | test_enable);
+    if ((ce | test_enable) === 1'b1) begin
+      enabled_edges <= enabled_edges + 1;
+    end
+  end
+
+  always @(posedge macro_clk) begin
+    macro_edges <= macro_edges + 1;
+  end
+
+  always @(negedge clk) begin
+    if (enable_known) begin
+      assert (macro_edges - unchecked_edges == enabled_edges)
+        else $error("%m: %0d macro clock edges for %0d accesses", macro_edges - unchecked_edges, enabled_edges);
+    end else begin
+      unchecked_edges <= macro_edges - enabled_edges;
+    end
+  end
+`endif
+
 endmodule
--- a/rtl/lane/ops_lane.sv
+++ b/rtl/lane/ops_lane.sv
@@ -153,6 +153,7 @@
 
   sram_256x64 u_window_even (
     .clk   (clk),
+    .test_enable (scan_en),
     .ce    (even_ce),
     .we    (even_we),
     .addr  (even_addr),
@@ -162,6 +163,7 @@
 
   sram_256x64 u_window_odd (
     .clk   (clk),
+    .test_enable (scan_en),
     .ce    (odd_ce),
     .we    (odd_we),
     .addr  (odd_addr),
@@ -171,6 +173,7 @@
 
   sram_256x64 u_head (
     .clk   (clk),
+    .test_enable (scan_en),
     .ce    (head_ce),
     .we    (head_we),
     .addr  (head_addr),
@@ -180,6 +183,7 @@
 
   sram_256x128 u_chain0 (
     .clk   (clk),
+    .test_enable (scan_en),
     .ce    (chain0_ce),
     .we    (chain0_we),
     .addr  (chain0_addr),
@@ -189,6 +193,7 @@
 
   sram_256x128 u_chain1 (
     .clk   (clk),
+    .test_enable (scan_en),
     .ce    (chain1_ce),
     .we    (chain1_we),
     .addr  (chain1_addr),
@@ -198,6 +203,7 @@
 
   sram_256x64 u_node0 (
     .clk   (clk),
+    .test_enable (scan_en),
     .ce    (node0_ce),
     .we    (node0_we),
     .addr  (node0_addr),
@@ -207,6 +213,7 @@
 
   sram_256x64 u_node1 (
     .clk   (clk),
+    .test_enable (scan_en),
     .ce    (node1_ce),
     .we    (node1_we),
     .addr  (node1_addr),
--- a/rtl/top/ops_top.sv
+++ b/rtl/top/ops_top.sv
@@ -138,6 +138,7 @@
 
   sram_256x256 u_ingress_ram0 (
     .clk   (clk),
+    .test_enable (scan_en),
     .ce    (ingress_ce[0]),
     .we    (ingress_we[0]),
     .addr  (ingress_addr[0]),
@@ -147,6 +148,7 @@
 
   sram_256x256 u_ingress_ram1 (
     .clk   (clk),
+    .test_enable (scan_en),
     .ce    (ingress_ce[1]),
     .we    (ingress_we[1]),
     .addr  (ingress_addr[1]),
@@ -270,6 +272,7 @@
 
   sram_256x256 u_egress_ram0 (
     .clk   (clk),
+    .test_enable (scan_en),
     .ce    (egress_ce[0]),
     .we    (egress_we[0]),
     .addr  (egress_addr[0]),
@@ -279,6 +282,7 @@
 
   sram_256x256 u_egress_ram1 (
     .clk   (clk),
+    .test_enable (scan_en),
     .ce    (egress_ce[1]),
     .we    (egress_we[1]),
     .addr  (egress_addr[1]),
