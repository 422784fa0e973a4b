--- a/rtl/cfr_config.sv
+++ b/rtl/cfr_config.sv
@@ -308,7 +308,7 @@
       output_saturated <= 1'b0;
     end else if (out_saturated) begin
       output_saturated <= 1'b1;
-    end else if ((state == STATE_EXECUTE) & command_write & register_select[STATUS] & command_data[5] & ~cancel) begin
+    end else if (1'b0) begin
       output_saturated <= 1'b0;
     end
   end
