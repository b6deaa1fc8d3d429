diff --git a/rtl/top/top_ingress.sv b/rtl/top/top_ingress.sv
index 1665168..8e9ab12 100644
--- a/rtl/top/top_ingress.sv
+++ b/rtl/top/top_ingress.sv
@@ -112,9 +112,10 @@ module top_ingress (
       pending_sufficient <= 6'd32;
       pending_margin     <= 3'd0;
     end else if (take_q && type_q) begin
-      pending_depth      <= packet_depth;
-      pending_sufficient <= packet_sufficient;
-      pending_margin     <= data_q[18:16];
+      // A field whose keep bit is set is not read, and its setting stands.
+      if (!data_q[3])  pending_depth      <= packet_depth;
+      if (!data_q[14]) pending_sufficient <= packet_sufficient;
+      if (!data_q[19]) pending_margin     <= data_q[18:16];
     end
   end
 
