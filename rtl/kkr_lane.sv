// =============================================================================
// kkr_lane.sv : lane partition of Detmold-KKR
// =============================================================================

module kkr_lane
  import kkr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 lane_clk,
  input  logic                 scan_clk,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [LANE_SCAN-1:0] scan_in,
  output logic [LANE_SCAN-1:0] scan_out,
  input  logic                 lane_rst_n,
  input  logic                 core_rst,
  input  logic [47:0]          adc_data,
  input  logic                 adc_valid,
  output logic [2:0]           wr_gray,
  input  logic                 rd_load,
  input  logic [2:0]           rd_start,
  output logic                 word_ok,
  output logic [47:0]          raw_data,
  input  logic [63:0]          coef,
  output logic [OVERLAP_W-1:0] head_now,
  output logic [OVERLAP_W-1:0] head_old,
  output logic [OVERLAP_W-1:0] tail_old,
  input  logic [OVERLAP_W-1:0] west_tail,
  input  logic [OVERLAP_W-1:0] east_head,
  output logic [127:0]         fld_data
);

  localparam int AMPLITUDE_DELAY = 5;

  logic                             lane_clock;
  logic                             lane_rst;
  logic                             core_rst_q;
  logic [7:0][48:0]                 ring;
  logic [47:0]                      read_data;
  logic [95:0]                      intensity;
  logic [95:0]                      log_intensity;
  logic [63:0]                      amplitude;
  logic [AMPLITUDE_DELAY-1:0][63:0] amplitude_delay;
  logic [79:0]                      phase;
  logic [63:0]                      cosine;
  logic [63:0]                      sine;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Lane clock and reset
  kkr_clk_mux u_lane_clk_mux (
    .func_clk  (lane_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clock)
  );

  kkr_rst_sync u_lane_rst_sync (
    .clk       (lane_clock),
    .rst_n_pin (lane_rst_n),
    .test_mode (test_mode),
    .rst       (lane_rst)
  );

  kkr_lane_rx u_lane_rx (
    .lane_clock (lane_clock),
    .lane_rst   (lane_rst),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .ring       (ring),
    .wr_gray    (wr_gray)
  );

  // Core side
  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst;
  end

  kkr_lane_read u_lane_read (
    .clk       (core_clk),
    .rst       (core_rst_q),
    .rd_load   (rd_load),
    .rd_start  (rd_start),
    .ring      (ring),
    .read_data (read_data),
    .word_ok   (word_ok),
    .raw_data  (raw_data)
  );

  kkr_linearizer u_linearizer (
    .clk       (core_clk),
    .coef      (coef),
    .read_data (read_data),
    .intensity (intensity)
  );

  kkr_log_sqrt u_log_sqrt (
    .clk           (core_clk),
    .intensity     (intensity),
    .log_intensity (log_intensity),
    .amplitude     (amplitude)
  );

  assign head_now = log_intensity[OVERLAP_W-1:0];

  kkr_hilbert u_hilbert (
    .clk           (core_clk),
    .log_intensity (log_intensity),
    .west_tail     (west_tail),
    .east_head     (east_head),
    .head_old      (head_old),
    .tail_old      (tail_old),
    .phase         (phase)
  );

  // Amplitude delay to meet the phase, from stage P6 to P11
  always_ff @(posedge core_clk) begin
    amplitude_delay <= {amplitude_delay[AMPLITUDE_DELAY-2:0], amplitude};
  end

  kkr_phase u_phase (
    .clk    (core_clk),
    .phase  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  kkr_field u_field (
    .clk       (core_clk),
    .amplitude (amplitude_delay[AMPLITUDE_DELAY-1]),
    .cosine    (cosine),
    .sine      (sine),
    .fld_data  (fld_data)
  );

endmodule
