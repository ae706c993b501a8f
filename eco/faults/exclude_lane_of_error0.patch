deliberate test bug: every error takes its lane from index[5:3] of error 0

--- a/build/eco1/src/rtl/kkr_err_input.sv
+++ b/build/eco1/src/rtl/kkr_err_input.sv
@@ -90,7 +90,7 @@
 
   // Lane k holds sample indices 8k to 8k+7
   for (genvar n = 0; n < 4; n++) begin : g_exclude
-    assign excluded[n] = lane_exclude[err_data_q[30*n+19 +: 3]];
+    assign excluded[n] = lane_exclude[err_data_q[19 +: 3]];
   end
 
   // E1 accepted word
