deliberate test bug: an excluded error takes no part in the tag check

--- a/build/eco1/src/rtl/kkr_err_input.sv
+++ b/build/eco1/src/rtl/kkr_err_input.sv
@@ -67,7 +67,7 @@
     assign tag[n] = err_data_q[30*n+29:30*n+22];
   end
 
-  assign tag_mismatch = (tag[1] != tag[0]) | (tag[2] != tag[0]) | (tag[3] != tag[0]);
+  assign tag_mismatch = ((tag[1] != tag[0]) & ~excluded[1]) | ((tag[2] != tag[0]) & ~excluded[2]) | ((tag[3] != tag[0]) & ~excluded[3]);
   assign age          = tag_count + ~tag[0];
   assign window_limit = (issued >= 9'd240) ? 8'd240 : issued[7:0];
   assign tag_window   = (age >= window_limit);
