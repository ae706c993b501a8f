// =============================================================================
// kkr_err_input.sv : error port, acceptance checks and sample select
// =============================================================================

module kkr_err_input (
  input  logic         top_clk,
  input  logic         adapt_clk,
  input  logic         core_rst,
  input  logic [119:0] err_data,
  input  logic         err_valid,
  input  logic [7:0]   tag_count,
  input  logic [8:0]   issued,
  input  logic         running,
  input  logic         adapt_blocked,
  input  logic [7:0]   lane_exclude,
  output logic         read_enable,
  output logic [6:0]   read_address,
  input  logic [383:0] read_row_bank0,
  input  logic [383:0] read_row_bank1,
  output logic         accept_event,
  output logic         drop_event,
  output logic [3:0]   drop_cause,
  output logic         e1_valid,
  output logic         e2_valid,
  output logic [23:0]  e2_sample,
  output logic [63:0]  e2_radial,
  output logic [71:0]  e2_radial_triple
);

  logic [119:0]     err_data_q;
  logic             err_valid_q;
  logic [7:0]       tag [4];
  logic             tag_mismatch;
  logic [7:0]       age;
  logic [7:0]       window_limit;
  logic             tag_window;
  logic [3:0]       cause;
  logic             accept;
  logic             e1_bank;
  logic [63:0]      e1_select [4];
  logic [63:0]      e1_radial;
  logic [383:0]     row;
  logic [63:0]      row_terms [4][6];
  logic [5:0]       sample [4];
  logic [17:0]      radial_wide [4];
  logic [3:0]       excluded;

  // E0 port registers
  always_ff @(posedge top_clk) begin
    err_data_q <= err_data;
  end

  always_ff @(posedge top_clk) begin
    if (core_rst) begin
      err_valid_q <= 1'b0;
    end else begin
      err_valid_q <= err_valid;
    end
  end

  // History read of error 0's row, both banks
  assign read_enable  = err_valid_q;
  assign read_address = err_data_q[29:23];

  // Acceptance checks
  for (genvar n = 0; n < 4; n++) begin : g_tag
    assign tag[n] = err_data_q[30*n+29:30*n+22];
  end

  assign tag_mismatch = (tag[1] != tag[0]) | (tag[2] != tag[0]) | (tag[3] != tag[0]);
  assign age          = tag_count + ~tag[0];
  assign window_limit = (issued >= 9'd240) ? 8'd240 : issued[7:0];
  assign tag_window   = (age >= window_limit);

  assign cause  = {~running, adapt_blocked, tag_window, tag_mismatch};
  assign accept = err_valid_q & (cause == 4'd0);

  // Statistics on the free-running clock, so drops count while frozen
  always_ff @(posedge top_clk) begin
    if (core_rst) begin
      accept_event <= 1'b0;
      drop_event   <= 1'b0;
      drop_cause   <= 4'd0;
    end else begin
      accept_event <= accept;
      drop_event   <= err_valid_q & (cause != 4'd0);
      drop_cause   <= cause & {4{err_valid_q}};
    end
  end

  // Lane k holds sample indices 8k to 8k+7
  for (genvar n = 0; n < 4; n++) begin : g_exclude
    assign excluded[n] = lane_exclude[err_data_q[30*n+19 +: 3]];
  end

  // E1 accepted word
  always_ff @(posedge adapt_clk) begin
    if (core_rst) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= accept;
    end
  end

  // The sample index is decoded here, one-hot, so that the select after the
  // SRAM read is a single AND-OR level and the macro output has most of E2.
  // An excluded error enters E1 with a zero radial error, so its eI and
  // rounding bit are zero and it adds nothing to any gradient.
  always_ff @(posedge adapt_clk) begin
    e1_bank <= tag[0][0];
    for (int n = 0; n < 4; n++) begin
      e1_select[n]          <= 64'd1 << err_data_q[30*n+16 +: 6];
      e1_radial[16*n +: 16] <= excluded[n] ? 16'd0 : err_data_q[30*n +: 16];
    end
  end

  // E2 sample select
  assign row = e1_bank ? read_row_bank1 : read_row_bank0;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int b = 0; b < 6; b++) begin
        for (int i = 0; i < 64; i++) begin
          row_terms[n][b][i] = e1_select[n][i] & row[6*i+b];
        end
        sample[n][b] = |row_terms[n][b];
      end
    end
  end

  always_ff @(posedge adapt_clk) begin
    if (core_rst) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  // Three times the radial error is formed here, to keep its carry out of the
  // projection stage.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      radial_wide[n] = {{2{e1_radial[16*n+15]}}, e1_radial[16*n +: 16]};
    end
  end

  always_ff @(posedge adapt_clk) begin
    for (int n = 0; n < 4; n++) begin
      e2_sample[6*n +: 6]          <= sample[n];
      e2_radial_triple[18*n +: 18] <= radial_wide[n] + {radial_wide[n][16:0], 1'b0};
    end
    e2_radial <= e1_radial;
  end

endmodule
