deliberate test bug: LANE_EXCLUDE is not cleared by core_rst_n

--- a/build/eco1/src/rtl/kkr_reg_file.sv
+++ b/build/eco1/src/rtl/kkr_reg_file.sv
@@ -86,9 +86,7 @@
 
   // Lane exclusion
   always_ff @(posedge clk) begin
-    if (core_rst) begin
-      lane_exclude <= 8'd0;
-    end else if (write & (hold_addr == ADDR_LANE_EXCL)) begin
+    if (write & (hold_addr == ADDR_LANE_EXCL)) begin
       lane_exclude <= hold_wdata[7:0];
     end
   end
