diff -ru a/rtl/kirkwall.v b/rtl/kirkwall.v
--- a/rtl/kirkwall.v
+++ b/rtl/kirkwall.v
@@ -82,10 +82,11 @@
     .refuse  (core_refuse)
   );
 
-  // Commands granted before a core reset still leave, so the command and TX
-  // stages follow the core reset seven cycles late. The TX lanes also take
-  // core_refuse, which holds tx_valid low from the third edge of the reset,
-  // so the data of the last commands is not sent.
+  // The write-buffer reads and the TX stages follow the core reset seven
+  // cycles late. The command stage and the TX lanes also take core_refuse,
+  // which holds cmd_valid and tx_valid low from the third edge of the reset,
+  // so no command leaves after it and the data of the last commands is not
+  // sent.
   reset_delay #(
     .STAGES (7)
   ) u_tx_reset (
@@ -267,6 +268,7 @@
     .core_clk         (core_clk),
     .core_reset       (core_reset),
     .tx_reset         (tx_reset),
+    .core_refuse      (core_refuse),
     .scan_en          (scan_en),
     .slot_phase       (slot_phase),
     .params_valid     (params_valid),
@@ -319,6 +321,7 @@
     .core_clk         (core_clk),
     .core_reset       (core_reset),
     .tx_reset         (tx_reset),
+    .core_refuse      (core_refuse),
     .scan_en          (scan_en),
     .slot_phase       (slot_phase),
     .params_valid     (params_valid),
diff -ru a/rtl/scheduler.v b/rtl/scheduler.v
--- a/rtl/scheduler.v
+++ b/rtl/scheduler.v
@@ -6,6 +6,7 @@
   input  wire        core_clk,
   input  wire        core_reset,
   input  wire        tx_reset,
+  input  wire        core_refuse,
   input  wire        scan_en,
   input  wire        slot_phase,
 
@@ -211,17 +212,27 @@
   assign reserve_request = reserve_empty;
 
   // COMMAND REGISTER
-  // The command stage takes the delayed reset because a grant made just
-  // before a core reset must still reach the lane with its data.
+  // The write-buffer reads take the delayed reset, so the write buffer sees
+  // every grant made before a core reset. cmd_valid is also cleared while
+  // the core refuses transfers, so the command port is 0 from the third edge
+  // of a core reset whatever the stage held at power-up. The two grants that
+  // would have left at the third and fourth edges are dropped, and the TX
+  // lanes no longer send their write data.
   reg [5:0] grant_line_q;
 
   always @(posedge core_clk) begin
-    if (tx_reset) begin
+    if (tx_reset | core_refuse) begin
       cmd_valid <= 1'b0;
+    end else begin
+      cmd_valid <= granted;
+    end
+  end
+
+  always @(posedge core_clk) begin
+    if (tx_reset) begin
       wb_read_valid <= 1'b0;
       wb_release_valid <= 1'b0;
     end else begin
-      cmd_valid <= granted;
       wb_read_valid <= granted & grant_write;
       wb_release_valid <= granted & grant_write & grant_last;
     end
