--- a/rtl/cfr_output.sv
+++ b/rtl/cfr_output.sv
@@ -105,7 +105,7 @@
 
   always_comb begin
     for (int c = 0; c < 4; c++) begin
-      clipped[c] = (difference[c] > MAXIMUM) | (difference[c] < MINIMUM);
+      clipped[c] = (difference[c] >= MAXIMUM) | (difference[c] < MINIMUM);
     end
   end
 
