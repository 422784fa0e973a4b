--- a/rtl/cfr_output.sv
+++ b/rtl/cfr_output.sv
@@ -109,7 +109,7 @@
     end
   end
 
-  assign out_saturated = difference_valid & ~rst_q & (|clipped);
+  assign out_saturated = ~rst_q & (|clipped);
 
   // out_data is zero whenever out_valid is low, in reset as well.
   always_ff @(posedge clk) begin
