deliberate test bug: the lane exclusion is ignored, every error updates the coefficients

--- a/build/eco1/src/rtl/kkr_err_input.sv
+++ b/build/eco1/src/rtl/kkr_err_input.sv
@@ -110,7 +110,7 @@
     e1_bank <= tag[0][0];
     for (int n = 0; n < 4; n++) begin
       e1_select[n]          <= 64'd1 << err_data_q[30*n+16 +: 6];
-      e1_radial[16*n +: 16] <= excluded[n] ? 16'd0 : err_data_q[30*n +: 16];
+      e1_radial[16*n +: 16] <= err_data_q[30*n +: 16];
     end
   end
 
