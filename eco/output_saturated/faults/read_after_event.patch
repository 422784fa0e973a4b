--- a/rtl/cfr_config.sv
+++ b/rtl/cfr_config.sv
@@ -441,7 +441,7 @@
   // Register read
   // ==========================================================================
 
-  assign status_value = {16'd0, swap_count, 2'd0, output_saturated, peak_missed, table_refused, engine_busy, kernel_ready, kernel_valid};
+  assign status_value = {16'd0, swap_count, 2'd0, output_saturated | out_saturated, peak_missed, table_refused, engine_busy, kernel_ready, kernel_valid};
 
   always_comb begin
     read_value = '0;
