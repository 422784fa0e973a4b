--- a/rtl/cfr_config.sv
+++ b/rtl/cfr_config.sv
@@ -306,7 +306,7 @@
   always_ff @(posedge clk) begin
     if (rst_q) begin
       output_saturated <= 1'b0;
-    end else if (out_saturated) begin
+    end else if (1'b0) begin
       output_saturated <= 1'b1;
     end else if ((state == STATE_EXECUTE) & command_write & register_select[STATUS] & command_data[5] & ~cancel) begin
       output_saturated <= 1'b0;
