// =============================================================================
// kkr_freeze.sv : adaptation freeze sequence and adaptation gate enable
// =============================================================================

module kkr_freeze (
  input  logic clk,
  input  logic core_rst,
  input  logic freeze,
  input  logic pipeline_busy,
  output logic adapt_gate_enable,
  output logic adapt_blocked,
  output logic frozen,
  output logic freezing
);

  localparam logic [1:0] ACTIVE    = 2'd0;
  localparam logic [1:0] FREEZING  = 2'd1;
  localparam logic [1:0] FROZEN    = 2'd2;
  localparam logic [1:0] REOPENING = 2'd3;

  logic [1:0] state_q;
  logic [1:0] state_next;
  logic       reopen_wait_q;

  always_comb begin
    state_next = state_q;
    case (state_q)
      ACTIVE: begin
        if (freeze) begin
          state_next = FREEZING;
        end
      end
      FREEZING: begin
        if (~freeze) begin
          state_next = ACTIVE;
        end else if (~pipeline_busy) begin
          state_next = FROZEN;
        end
      end
      FROZEN: begin
        if (~freeze) begin
          state_next = REOPENING;
        end
      end
      default: begin
        if (freeze) begin
          state_next = FREEZING;
        end else if (reopen_wait_q) begin
          state_next = ACTIVE;
        end
      end
    endcase
  end

  // Acceptance waits two cycles after the gate reopens
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state_q           <= ACTIVE;
      reopen_wait_q     <= 1'b0;
      adapt_gate_enable <= 1'b1;
    end else begin
      state_q           <= state_next;
      reopen_wait_q     <= (state_q == REOPENING);
      adapt_gate_enable <= (state_next != FROZEN);
    end
  end

  assign adapt_blocked = freeze | (state_q != ACTIVE);
  assign frozen        = ~adapt_gate_enable;
  assign freezing      = (state_q == FREEZING);

endmodule
