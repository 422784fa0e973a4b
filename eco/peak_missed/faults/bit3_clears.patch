--- a/rtl/cfr_config.sv
+++ b/rtl/cfr_config.sv
@@ -293,7 +293,7 @@
       peak_missed <= 1'b0;
     end else if (peak_dropped_q | peak_blocked_q) begin
       peak_missed <= 1'b1;
-    end else if ((state == STATE_EXECUTE) & command_write & register_select[STATUS] & command_data[4] & ~cancel) begin
+    end else if ((state == STATE_EXECUTE) & command_write & register_select[STATUS] & command_data[3] & ~cancel) begin
       peak_missed <= 1'b0;
     end
   end
