diff -ru a/rtl/kirkwall.v b/rtl/kirkwall.v
--- a/rtl/kirkwall.v
+++ b/rtl/kirkwall.v
@@ -501,6 +501,7 @@
   return_buffer u_return_buffer (
     .core_clk        (core_clk),
     .core_reset      (core_reset),
+    .core_refuse     (core_refuse),
     .scan_en         (scan_en),
     .reserve_request_a (reserve_request_a),
     .reserve_grant_a (reserve_grant_a),
diff -ru a/rtl/return_buffer.v b/rtl/return_buffer.v
--- a/rtl/return_buffer.v
+++ b/rtl/return_buffer.v
@@ -2,6 +2,7 @@
 module return_buffer (
   input  wire         core_clk,
   input  wire         core_reset,
+  input  wire         core_refuse,
   input  wire         scan_en,
   input  wire         reserve_request_a,
   output wire         reserve_grant_a,
@@ -576,8 +577,10 @@
   assign egress_take = fab_rdata_valid & fab_rdata_ready;
   assign egress_source_line = skid_valid ? skid_line : staged_line;
 
+  // The port closes with the others at the third edge of a core reset, one
+  // edge before the line store is cleared, so no line leaves after it.
   always @(posedge core_clk) begin
-    if (core_reset) begin
+    if (core_reset | core_refuse) begin
       fab_rdata_valid <= 1'b0;
     end else begin
       fab_rdata_valid <= egress_load | (fab_rdata_valid & ~fab_rdata_ready);
