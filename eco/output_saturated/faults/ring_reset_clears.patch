--- a/rtl/cfr_config.sv
+++ b/rtl/cfr_config.sv
@@ -304,7 +304,7 @@
   // at which the output stage registers a clipped component, cleared by a
   // STATUS write with bit 5 set; an event in the clearing write's cycle wins.
   always_ff @(posedge clk) begin
-    if (rst_q) begin
+    if (cancel) begin
       output_saturated <= 1'b0;
     end else if (out_saturated) begin
       output_saturated <= 1'b1;
