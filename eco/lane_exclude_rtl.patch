diff -ru a/rtl/detmold_kkr.sv b/rtl/detmold_kkr.sv
--- a/rtl/detmold_kkr.sv	2026-12-26 04:33:08.285844464 +0000
+++ b/rtl/detmold_kkr.sv	2026-12-26 04:33:08.590019020 +0000
@@ -79,6 +79,7 @@
   logic [67:0]          e7_step;
   logic                 freeze;
   logic [3:0]           mu;
+  logic [7:0]           lane_exclude;
   logic                 adapt_blocked;
   logic                 frozen;
   logic                 freezing;
@@ -191,6 +192,7 @@
     .issued           (issued),
     .running          (running),
     .adapt_blocked    (adapt_blocked),
+    .lane_exclude     (lane_exclude),
     .read_enable      (read_enable),
     .read_address     (read_address),
     .read_row_bank0   (read_row_bank0),
@@ -286,6 +288,7 @@
     .drop_cause_event (drop_cause_event),
     .freeze           (freeze),
     .mu               (mu),
+    .lane_exclude     (lane_exclude),
     .coef_write       (coef_write),
     .coef_write_data  (coef_write_data)
   );
diff -ru a/rtl/kkr_err_input.sv b/rtl/kkr_err_input.sv
--- a/rtl/kkr_err_input.sv	2026-12-26 04:33:08.285768757 +0000
+++ b/rtl/kkr_err_input.sv	2026-12-26 04:33:08.589731308 +0000
@@ -12,6 +12,7 @@
   input  logic [8:0]   issued,
   input  logic         running,
   input  logic         adapt_blocked,
+  input  logic [7:0]   lane_exclude,
   output logic         read_enable,
   output logic [6:0]   read_address,
   input  logic [383:0] read_row_bank0,
@@ -42,6 +43,7 @@
   logic [63:0]      row_terms [4][6];
   logic [5:0]       sample [4];
   logic [17:0]      radial_wide [4];
+  logic [3:0]       excluded;
 
   // E0 port registers
   always_ff @(posedge top_clk) begin
@@ -86,6 +88,11 @@
     end
   end
 
+  // Lane k holds sample indices 8k to 8k+7
+  for (genvar n = 0; n < 4; n++) begin : g_exclude
+    assign excluded[n] = lane_exclude[err_data_q[30*n+19 +: 3]];
+  end
+
   // E1 accepted word
   always_ff @(posedge adapt_clk) begin
     if (core_rst) begin
@@ -97,11 +104,13 @@
 
   // The sample index is decoded here, one-hot, so that the select after the
   // SRAM read is a single AND-OR level and the macro output has most of E2.
+  // An excluded error enters E1 with a zero radial error, so its eI and
+  // rounding bit are zero and it adds nothing to any gradient.
   always_ff @(posedge adapt_clk) begin
     e1_bank <= tag[0][0];
     for (int n = 0; n < 4; n++) begin
       e1_select[n]          <= 64'd1 << err_data_q[30*n+16 +: 6];
-      e1_radial[16*n +: 16] <= err_data_q[30*n +: 16];
+      e1_radial[16*n +: 16] <= excluded[n] ? 16'd0 : err_data_q[30*n +: 16];
     end
   end
 
diff -ru a/rtl/kkr_reg_file.sv b/rtl/kkr_reg_file.sv
--- a/rtl/kkr_reg_file.sv	2026-12-26 04:33:08.285667976 +0000
+++ b/rtl/kkr_reg_file.sv	2026-12-26 04:33:08.589447942 +0000
@@ -24,6 +24,7 @@
   input  logic [3:0]  drop_cause_event,
   output logic        freeze,
   output logic [3:0]  mu,
+  output logic [7:0]  lane_exclude,
   output logic [3:0]  coef_write,
   output logic [15:0] coef_write_data
 );
@@ -39,8 +40,9 @@
   localparam logic [11:0] ADDR_ERR_ACCEPT = 12'h020;
   localparam logic [11:0] ADDR_ERR_DROP   = 12'h024;
   localparam logic [11:0] ADDR_DROP_CAUSE = 12'h028;
+  localparam logic [11:0] ADDR_LANE_EXCL  = 12'h02C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B4B5201;
+  localparam logic [31:0] ID_VALUE = 32'h4B4B5202;
 
   logic        request_sync;
   logic        access;
@@ -82,6 +84,15 @@
     end
   end
 
+  // Lane exclusion
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      lane_exclude <= 8'd0;
+    end else if (write & (hold_addr == ADDR_LANE_EXCL)) begin
+      lane_exclude <= hold_wdata[7:0];
+    end
+  end
+
   // Coefficient writes
   assign coef_write[0]   = write & (hold_addr == ADDR_COEF0);
   assign coef_write[1]   = write & (hold_addr == ADDR_COEF1);
@@ -135,6 +146,7 @@
       ADDR_ERR_ACCEPT: read_value = {16'd0, accept_count_q};
       ADDR_ERR_DROP:   read_value = {16'd0, drop_count_q};
       ADDR_DROP_CAUSE: read_value = {28'd0, drop_cause_q};
+      ADDR_LANE_EXCL:  read_value = {24'd0, lane_exclude};
       default:         read_value = 32'd0;
     endcase
   end
