--- a/rtl/cfr_config.sv
+++ b/rtl/cfr_config.sv
@@ -291,7 +291,7 @@
   always_ff @(posedge clk) begin
     if (rst_q) begin
       peak_missed <= 1'b0;
-    end else if (peak_dropped_q | peak_blocked_q) begin
+    end else if (peak_blocked_q) begin
       peak_missed <= 1'b1;
     end else if ((state == STATE_EXECUTE) & command_write & register_select[STATUS] & command_data[4] & ~cancel) begin
       peak_missed <= 1'b0;
