--- a/rtl/cfr_config.sv
+++ b/rtl/cfr_config.sv
@@ -289,7 +289,7 @@
   // which PEAKS_DROPPED or PEAKS_BLOCKED advances, cleared by a STATUS write
   // with bit 4 set; an event in the clearing write's cycle leaves it set.
   always_ff @(posedge clk) begin
-    if (rst_q) begin
+    if (cancel) begin
       peak_missed <= 1'b0;
     end else if (peak_dropped_q | peak_blocked_q) begin
       peak_missed <= 1'b1;
