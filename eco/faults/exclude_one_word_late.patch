deliberate test bug: a word is updated with the LANE_EXCLUDE value of the word accepted before it

--- a/build/eco1/src/rtl/kkr_err_input.sv
+++ b/build/eco1/src/rtl/kkr_err_input.sv
@@ -89,8 +89,15 @@
   end
 
   // Lane k holds sample indices 8k to 8k+7
+  logic [7:0] exclude_last;
+  always_ff @(posedge adapt_clk) begin
+    if (accept) begin
+      exclude_last <= lane_exclude;
+    end
+  end
+
   for (genvar n = 0; n < 4; n++) begin : g_exclude
-    assign excluded[n] = lane_exclude[err_data_q[30*n+19 +: 3]];
+    assign excluded[n] = exclude_last[err_data_q[30*n+19 +: 3]];
   end
 
   // E1 accepted word
