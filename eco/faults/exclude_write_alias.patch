deliberate test bug: the LANE_EXCLUDE write decodes reg_addr[5:0] alone

--- a/build/eco1/src/rtl/kkr_reg_file.sv
+++ b/build/eco1/src/rtl/kkr_reg_file.sv
@@ -88,7 +88,7 @@
   always_ff @(posedge clk) begin
     if (core_rst) begin
       lane_exclude <= 8'd0;
-    end else if (write & (hold_addr == ADDR_LANE_EXCL)) begin
+    end else if (write & (hold_addr[5:0] == ADDR_LANE_EXCL[5:0])) begin
       lane_exclude <= hold_wdata[7:0];
     end
   end
