diff -ru a/rtl/kirkwall.v b/rtl/kirkwall.v
--- a/rtl/kirkwall.v
+++ b/rtl/kirkwall.v
@@ -82,8 +82,10 @@
     .refuse  (core_refuse)
   );
 
-  // Commands granted before a core reset still leave with their data, so the
-  // command and TX stages follow the core reset seven cycles late.
+  // Commands granted before a core reset still leave, so the command and TX
+  // stages follow the core reset seven cycles late. The TX lanes also take
+  // core_refuse, which holds tx_valid low from the third edge of the reset,
+  // so the data of the last commands is not sent.
   reset_delay #(
     .STAGES (7)
   ) u_tx_reset (
@@ -394,6 +396,7 @@
   tx_formatter u_tx_a (
     .core_clk    (core_clk),
     .tx_reset    (tx_reset),
+    .core_refuse (core_refuse),
     .scan_en     (scan_en),
     .lane_on     (lane_on[0]),
     .lane_valid  (lane_valid_a),
@@ -444,6 +447,7 @@
   tx_formatter u_tx_b (
     .core_clk    (core_clk),
     .tx_reset    (tx_reset),
+    .core_refuse (core_refuse),
     .scan_en     (scan_en),
     .lane_on     (lane_on[1]),
     .lane_valid  (lane_valid_b),
diff -ru a/rtl/tx_formatter.v b/rtl/tx_formatter.v
--- a/rtl/tx_formatter.v
+++ b/rtl/tx_formatter.v
@@ -2,6 +2,7 @@
 module tx_formatter (
   input  wire         core_clk,
   input  wire         tx_reset,
+  input  wire         core_refuse,
   input  wire         scan_en,
   input  wire         lane_on,
   input  wire         lane_valid,
@@ -55,11 +56,22 @@
   end
 
   // LAUNCH STRIP
+  // The lane clock also runs while the core refuses transfers, so that
+  // tx_valid is cleared from the third edge of a core reset whatever the
+  // lane bit holds, and for one edge after the lane bit clears, so that a
+  // lane is never left off with tx_valid high.
+  reg lane_on_delayed;
+
+  always @(posedge core_clk) begin
+    lane_on_delayed <= lane_on;
+  end
+
   wire lane_clk;
+  wire lane_clock_enable = lane_on | lane_on_delayed | core_refuse;
 
   clock_gate u_lane_clock_gate (
     .clk       (core_clk),
-    .enable    (lane_on),
+    .enable    (lane_clock_enable),
     .scan_en   (scan_en),
     .gated_clk (lane_clk)
   );
@@ -71,7 +83,7 @@
   end
 
   always @(posedge lane_clk) begin
-    if (tx_reset) begin
+    if (tx_reset | core_refuse | ~lane_on) begin
       tx_valid <= 1'b0;
     end else begin
       tx_valid <= formatted_valid;
