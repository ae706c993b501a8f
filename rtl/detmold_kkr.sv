// =============================================================================
// detmold_kkr.sv : Detmold-KKR top level
// =============================================================================

module detmold_kkr (
  input  logic                          core_clk,
  input  logic [7:0]                    lane_clk,
  input  logic                          cfg_clk,
  input  logic                          scan_clk,
  input  logic                          core_rst_n,
  input  logic                          lane_rst_n,
  input  logic                          cfg_rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [kkr_pkg::TOP_SCAN-1:0]  scan_in,
  output logic [kkr_pkg::TOP_SCAN-1:0]  scan_out,
  input  logic [383:0]                  adc_data,
  input  logic [7:0]                    adc_valid,
  output logic [1023:0]                 fld_data,
  output logic                          fld_valid,
  input  logic [119:0]                  err_data,
  input  logic                          err_valid,
  input  logic                          reg_req,
  input  logic                          reg_we,
  input  logic [11:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic [31:0]                   reg_rdata,
  output logic                          reg_ack
);

  localparam int OVERLAP_W = kkr_pkg::OVERLAP_W;

  logic                 top_clk;
  logic [7:0]           lane_core_clk;
  logic                 adapt_clk;
  logic                 cfg_tree_clk;
  logic                 core_rst_sync;
  logic                 lane_rst;
  logic                 cfg_rst;
  logic                 core_rst_q;
  logic [7:0]           partition_rst_q;
  logic [7:0]           lane_gate_enable;
  logic                 adapt_gate_enable;
  logic [23:0]          wr_gray;
  logic [7:0]           word_ok;
  logic [383:0]         raw_data;
  logic                 rd_load;
  logic [2:0]           rd_start;
  logic [7:0][63:0]     coef_broadcast;
  logic [OVERLAP_W-1:0] head_now [8];
  logic [OVERLAP_W-1:0] head_old [8];
  logic [OVERLAP_W-1:0] tail_old [8];
  logic [OVERLAP_W-1:0] wrap_west_tail_q;
  logic [OVERLAP_W-1:0] wrap_east_head_q;
  logic [7:0]           lane_healthy;
  logic                 running;
  logic                 lane_fault;
  logic [7:0]           tag_count;
  logic [8:0]           issued;
  logic                 history_write;
  logic [7:0]           history_row;
  logic                 read_enable;
  logic [6:0]           read_address;
  logic [383:0]         read_row_bank0;
  logic [383:0]         read_row_bank1;
  logic                 accept_event;
  logic                 drop_event;
  logic [3:0]           drop_cause_event;
  logic                 e1_valid;
  logic                 e2_valid;
  logic [23:0]          e2_sample;
  logic [71:0]          e2_radial_triple;
  logic [63:0]          e2_radial;
  logic                 e3_valid;
  logic                 e4_valid;
  logic                 e5_valid;
  logic                 e6_valid;
  logic                 e7_valid;
  logic [67:0]          e7_step;
  logic                 freeze;
  logic [3:0]           mu;
  logic [7:0]           lane_exclude;
  logic                 adapt_blocked;
  logic                 frozen;
  logic                 freezing;
  logic [63:0]          coefficients;
  logic [3:0]           coef_write;
  logic [15:0]          coef_write_data;
  logic                 request;
  logic                 hold_we;
  logic [11:0]          hold_addr;
  logic [15:0]          hold_wdata;
  logic                 core_ack;
  logic [31:0]          core_read_data;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  kkr_clock u_clock (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .lane_gate_enable  (lane_gate_enable),
    .adapt_gate_enable (adapt_gate_enable),
    .top_clk           (top_clk),
    .lane_core_clk     (lane_core_clk),
    .adapt_clk         (adapt_clk),
    .cfg_tree_clk      (cfg_tree_clk)
  );

  kkr_rst_sync u_core_rst_sync (
    .clk       (top_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_sync)
  );

  kkr_rst_sync u_lane_rst_sync (
    .clk       (top_clk),
    .rst_n_pin (lane_rst_n),
    .test_mode (test_mode),
    .rst       (lane_rst)
  );

  kkr_rst_sync u_cfg_rst_sync (
    .clk       (cfg_tree_clk),
    .rst_n_pin (cfg_rst_n),
    .test_mode (test_mode),
    .rst       (cfg_rst)
  );

  (* keep *) always_ff @(posedge top_clk) begin
    core_rst_q <= core_rst_sync;
  end

  // One copy a partition, placed at its south edge
  for (genvar k = 0; k < 8; k++) begin : g_partition_rst
    (* keep *) always_ff @(posedge top_clk) begin
      partition_rst_q[k] <= core_rst_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane status and history
  // ---------------------------------------------------------------------------

  kkr_lane_status u_lane_status (
    .clk              (top_clk),
    .core_rst         (core_rst_q),
    .lane_rst         (lane_rst),
    .wr_gray          (wr_gray),
    .word_ok          (word_ok),
    .lane_healthy     (lane_healthy),
    .running          (running),
    .lane_fault       (lane_fault),
    .rd_load          (rd_load),
    .rd_start         (rd_start),
    .lane_gate_enable (lane_gate_enable),
    .fld_valid        (fld_valid),
    .tag_count        (tag_count),
    .issued           (issued),
    .history_write    (history_write),
    .history_row      (history_row)
  );

  kkr_history u_history (
    .write_clk      (top_clk),
    .read_clk       (adapt_clk),
    .core_rst       (core_rst_q),
    .history_write  (history_write),
    .history_row    (history_row),
    .raw_data       (raw_data),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_row_bank0 (read_row_bank0),
    .read_row_bank1 (read_row_bank1)
  );

  // ---------------------------------------------------------------------------
  // Adaptation
  // ---------------------------------------------------------------------------

  kkr_err_input u_err_input (
    .top_clk          (top_clk),
    .adapt_clk        (adapt_clk),
    .core_rst         (core_rst_q),
    .err_data         (err_data),
    .err_valid        (err_valid),
    .tag_count        (tag_count),
    .issued           (issued),
    .running          (running),
    .adapt_blocked    (adapt_blocked),
    .lane_exclude     (lane_exclude),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_row_bank0   (read_row_bank0),
    .read_row_bank1   (read_row_bank1),
    .accept_event     (accept_event),
    .drop_event       (drop_event),
    .drop_cause       (drop_cause_event),
    .e1_valid         (e1_valid),
    .e2_valid         (e2_valid),
    .e2_sample        (e2_sample),
    .e2_radial        (e2_radial),
    .e2_radial_triple (e2_radial_triple)
  );

  kkr_lms u_lms (
    .adapt_clk        (adapt_clk),
    .core_rst         (core_rst_q),
    .mu               (mu),
    .e2_valid         (e2_valid),
    .e2_sample        (e2_sample),
    .e2_radial        (e2_radial),
    .e2_radial_triple (e2_radial_triple),
    .e3_valid         (e3_valid),
    .e4_valid         (e4_valid),
    .e5_valid         (e5_valid),
    .e6_valid         (e6_valid),
    .e7_valid         (e7_valid),
    .e7_step          (e7_step)
  );

  kkr_freeze u_freeze (
    .clk               (top_clk),
    .core_rst          (core_rst_q),
    .freeze            (freeze),
    .pipeline_busy     (e1_valid | e2_valid | e3_valid | e4_valid | e5_valid | e6_valid | e7_valid),
    .adapt_gate_enable (adapt_gate_enable),
    .adapt_blocked     (adapt_blocked),
    .frozen            (frozen),
    .freezing          (freezing)
  );

  kkr_coef u_coef (
    .clk            (top_clk),
    .core_rst       (core_rst_q),
    .update_valid   (e7_valid),
    .update_step    (e7_step),
    .write_enable   (coef_write),
    .write_data     (coef_write_data),
    .coefficients   (coefficients),
    .coef_broadcast (coef_broadcast)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  kkr_reg_port u_reg_port (
    .cfg_clk        (cfg_tree_clk),
    .cfg_rst        (cfg_rst),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata[15:0]),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .request        (request),
    .hold_we        (hold_we),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .core_ack       (core_ack),
    .core_read_data (core_read_data)
  );

  kkr_reg_file u_reg_file (
    .clk              (top_clk),
    .core_rst         (core_rst_q),
    .request          (request),
    .hold_we          (hold_we),
    .hold_addr        (hold_addr),
    .hold_wdata       (hold_wdata),
    .core_ack         (core_ack),
    .core_read_data   (core_read_data),
    .lane_healthy     (lane_healthy),
    .running          (running),
    .lane_fault       (lane_fault),
    .frozen           (frozen),
    .freezing         (freezing),
    .tag_count        (tag_count),
    .issued           (issued),
    .coefficients     (coefficients),
    .accept_event     (accept_event),
    .drop_event       (drop_event),
    .drop_cause_event (drop_cause_event),
    .freeze           (freeze),
    .mu               (mu),
    .lane_exclude     (lane_exclude),
    .coef_write       (coef_write),
    .coef_write_data  (coef_write_data)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  // Wrap links
  always_ff @(posedge top_clk) begin
    wrap_west_tail_q <= tail_old[7];
    wrap_east_head_q <= head_now[0];
  end

  // Top chains are stitched after placement
  assign scan_out[kkr_pkg::TOP_SCAN-1:kkr_pkg::LANES*kkr_pkg::LANE_SCAN] = '0;

  kkr_lane u_lane0 (
    .core_clk   (lane_core_clk[0]),
    .lane_clk   (lane_clk[0]),
    .scan_clk   (lane_core_clk[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4:0]),
    .scan_out   (scan_out[4:0]),
    .lane_rst_n (lane_rst_n),
    .core_rst   (partition_rst_q[0]),
    .adc_data   (adc_data[47:0]),
    .adc_valid  (adc_valid[0]),
    .wr_gray    (wr_gray[2:0]),
    .rd_load    (rd_load),
    .rd_start   (rd_start),
    .word_ok    (word_ok[0]),
    .raw_data   (raw_data[47:0]),
    .coef       (coef_broadcast[0]),
    .head_now   (head_now[0]),
    .head_old   (head_old[0]),
    .tail_old   (tail_old[0]),
    .west_tail  (wrap_west_tail_q),
    .east_head  (head_old[1]),
    .fld_data   (fld_data[127:0])
  );

  kkr_lane u_lane1 (
    .core_clk   (lane_core_clk[1]),
    .lane_clk   (lane_clk[1]),
    .scan_clk   (lane_core_clk[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:5]),
    .scan_out   (scan_out[9:5]),
    .lane_rst_n (lane_rst_n),
    .core_rst   (partition_rst_q[1]),
    .adc_data   (adc_data[95:48]),
    .adc_valid  (adc_valid[1]),
    .wr_gray    (wr_gray[5:3]),
    .rd_load    (rd_load),
    .rd_start   (rd_start),
    .word_ok    (word_ok[1]),
    .raw_data   (raw_data[95:48]),
    .coef       (coef_broadcast[1]),
    .head_now   (head_now[1]),
    .head_old   (head_old[1]),
    .tail_old   (tail_old[1]),
    .west_tail  (tail_old[0]),
    .east_head  (head_old[2]),
    .fld_data   (fld_data[255:128])
  );

  kkr_lane u_lane2 (
    .core_clk   (lane_core_clk[2]),
    .lane_clk   (lane_clk[2]),
    .scan_clk   (lane_core_clk[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[14:10]),
    .scan_out   (scan_out[14:10]),
    .lane_rst_n (lane_rst_n),
    .core_rst   (partition_rst_q[2]),
    .adc_data   (adc_data[143:96]),
    .adc_valid  (adc_valid[2]),
    .wr_gray    (wr_gray[8:6]),
    .rd_load    (rd_load),
    .rd_start   (rd_start),
    .word_ok    (word_ok[2]),
    .raw_data   (raw_data[143:96]),
    .coef       (coef_broadcast[2]),
    .head_now   (head_now[2]),
    .head_old   (head_old[2]),
    .tail_old   (tail_old[2]),
    .west_tail  (tail_old[1]),
    .east_head  (head_old[3]),
    .fld_data   (fld_data[383:256])
  );

  kkr_lane u_lane3 (
    .core_clk   (lane_core_clk[3]),
    .lane_clk   (lane_clk[3]),
    .scan_clk   (lane_core_clk[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:15]),
    .scan_out   (scan_out[19:15]),
    .lane_rst_n (lane_rst_n),
    .core_rst   (partition_rst_q[3]),
    .adc_data   (adc_data[191:144]),
    .adc_valid  (adc_valid[3]),
    .wr_gray    (wr_gray[11:9]),
    .rd_load    (rd_load),
    .rd_start   (rd_start),
    .word_ok    (word_ok[3]),
    .raw_data   (raw_data[191:144]),
    .coef       (coef_broadcast[3]),
    .head_now   (head_now[3]),
    .head_old   (head_old[3]),
    .tail_old   (tail_old[3]),
    .west_tail  (tail_old[2]),
    .east_head  (head_old[4]),
    .fld_data   (fld_data[511:384])
  );

  kkr_lane u_lane4 (
    .core_clk   (lane_core_clk[4]),
    .lane_clk   (lane_clk[4]),
    .scan_clk   (lane_core_clk[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[24:20]),
    .scan_out   (scan_out[24:20]),
    .lane_rst_n (lane_rst_n),
    .core_rst   (partition_rst_q[4]),
    .adc_data   (adc_data[239:192]),
    .adc_valid  (adc_valid[4]),
    .wr_gray    (wr_gray[14:12]),
    .rd_load    (rd_load),
    .rd_start   (rd_start),
    .word_ok    (word_ok[4]),
    .raw_data   (raw_data[239:192]),
    .coef       (coef_broadcast[4]),
    .head_now   (head_now[4]),
    .head_old   (head_old[4]),
    .tail_old   (tail_old[4]),
    .west_tail  (tail_old[3]),
    .east_head  (head_old[5]),
    .fld_data   (fld_data[639:512])
  );

  kkr_lane u_lane5 (
    .core_clk   (lane_core_clk[5]),
    .lane_clk   (lane_clk[5]),
    .scan_clk   (lane_core_clk[5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[29:25]),
    .scan_out   (scan_out[29:25]),
    .lane_rst_n (lane_rst_n),
    .core_rst   (partition_rst_q[5]),
    .adc_data   (adc_data[287:240]),
    .adc_valid  (adc_valid[5]),
    .wr_gray    (wr_gray[17:15]),
    .rd_load    (rd_load),
    .rd_start   (rd_start),
    .word_ok    (word_ok[5]),
    .raw_data   (raw_data[287:240]),
    .coef       (coef_broadcast[5]),
    .head_now   (head_now[5]),
    .head_old   (head_old[5]),
    .tail_old   (tail_old[5]),
    .west_tail  (tail_old[4]),
    .east_head  (head_old[6]),
    .fld_data   (fld_data[767:640])
  );

  kkr_lane u_lane6 (
    .core_clk   (lane_core_clk[6]),
    .lane_clk   (lane_clk[6]),
    .scan_clk   (lane_core_clk[6]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[34:30]),
    .scan_out   (scan_out[34:30]),
    .lane_rst_n (lane_rst_n),
    .core_rst   (partition_rst_q[6]),
    .adc_data   (adc_data[335:288]),
    .adc_valid  (adc_valid[6]),
    .wr_gray    (wr_gray[20:18]),
    .rd_load    (rd_load),
    .rd_start   (rd_start),
    .word_ok    (word_ok[6]),
    .raw_data   (raw_data[335:288]),
    .coef       (coef_broadcast[6]),
    .head_now   (head_now[6]),
    .head_old   (head_old[6]),
    .tail_old   (tail_old[6]),
    .west_tail  (tail_old[5]),
    .east_head  (head_old[7]),
    .fld_data   (fld_data[895:768])
  );

  kkr_lane u_lane7 (
    .core_clk   (lane_core_clk[7]),
    .lane_clk   (lane_clk[7]),
    .scan_clk   (lane_core_clk[7]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:35]),
    .scan_out   (scan_out[39:35]),
    .lane_rst_n (lane_rst_n),
    .core_rst   (partition_rst_q[7]),
    .adc_data   (adc_data[383:336]),
    .adc_valid  (adc_valid[7]),
    .wr_gray    (wr_gray[23:21]),
    .rd_load    (rd_load),
    .rd_start   (rd_start),
    .word_ok    (word_ok[7]),
    .raw_data   (raw_data[383:336]),
    .coef       (coef_broadcast[7]),
    .head_now   (head_now[7]),
    .head_old   (head_old[7]),
    .tail_old   (tail_old[7]),
    .west_tail  (tail_old[6]),
    .east_head  (wrap_east_head_q),
    .fld_data   (fld_data[1023:896])
  );

endmodule
