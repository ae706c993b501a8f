deliberate test bug: LANE_EXCLUDE reads as zero

--- a/build/eco1/src/rtl/kkr_reg_file.sv
+++ b/build/eco1/src/rtl/kkr_reg_file.sv
@@ -146,7 +146,6 @@
       ADDR_ERR_ACCEPT: read_value = {16'd0, accept_count_q};
       ADDR_ERR_DROP:   read_value = {16'd0, drop_count_q};
       ADDR_DROP_CAUSE: read_value = {28'd0, drop_cause_q};
-      ADDR_LANE_EXCL:  read_value = {24'd0, lane_exclude};
       default:         read_value = 32'd0;
     endcase
   end
