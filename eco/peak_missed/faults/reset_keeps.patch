--- a/rtl/cfr_config.sv
+++ b/rtl/cfr_config.sv
@@ -290,7 +290,7 @@
   // with bit 4 set; an event in the clearing write's cycle leaves it set.
   always_ff @(posedge clk) begin
     if (rst_q) begin
-      peak_missed <= 1'b0;
+      peak_missed <= peak_missed;
     end else if (peak_dropped_q | peak_blocked_q) begin
       peak_missed <= 1'b1;
     end else if ((state == STATE_EXECUTE) & command_write & register_select[STATUS] & command_data[4] & ~cancel) begin
