// =============================================================================
// kkr_reg_file.sv : core side of the register port, register map
// =============================================================================

module kkr_reg_file (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        request,
  input  logic        hold_we,
  input  logic [11:0] hold_addr,
  input  logic [15:0] hold_wdata,
  output logic        core_ack,
  output logic [31:0] core_read_data,
  input  logic [7:0]  lane_healthy,
  input  logic        running,
  input  logic        lane_fault,
  input  logic        frozen,
  input  logic        freezing,
  input  logic [7:0]  tag_count,
  input  logic [8:0]  issued,
  input  logic [63:0] coefficients,
  input  logic        accept_event,
  input  logic        drop_event,
  input  logic [3:0]  drop_cause_event,
  output logic        freeze,
  output logic [3:0]  mu,
  output logic [7:0]  lane_exclude,
  output logic [3:0]  coef_write,
  output logic [15:0] coef_write_data
);

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_TAG        = 12'h00C;
  localparam logic [11:0] ADDR_COEF0      = 12'h010;
  localparam logic [11:0] ADDR_COEF1      = 12'h014;
  localparam logic [11:0] ADDR_COEF2      = 12'h018;
  localparam logic [11:0] ADDR_COEF3      = 12'h01C;
  localparam logic [11:0] ADDR_ERR_ACCEPT = 12'h020;
  localparam logic [11:0] ADDR_ERR_DROP   = 12'h024;
  localparam logic [11:0] ADDR_DROP_CAUSE = 12'h028;
  localparam logic [11:0] ADDR_LANE_EXCL  = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h4B4B5202;

  logic        request_sync;
  logic        access;
  logic        write;
  logic [15:0] accept_count_q;
  logic [15:0] drop_count_q;
  logic [3:0]  drop_cause_q;
  logic [3:0]  cause_clear;
  logic [31:0] read_value;

  kkr_sync2 #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Handshake, idle while in reset
  assign access = request_sync & ~core_ack & ~core_rst;
  assign write  = access & hold_we;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_ack <= 1'b0;
    end else if (access) begin
      core_ack <= 1'b1;
    end else if (~request_sync) begin
      core_ack <= 1'b0;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (core_rst) begin
      freeze <= 1'b0;
      mu     <= 4'd6;
    end else if (write & (hold_addr == ADDR_CTRL)) begin
      freeze <= hold_wdata[0];
      mu     <= hold_wdata[11:8];
    end
  end

  // Lane exclusion
  always_ff @(posedge clk) begin
    if (core_rst) begin
      lane_exclude <= 8'd0;
    end else if (write & (hold_addr == ADDR_LANE_EXCL)) begin
      lane_exclude <= hold_wdata[7:0];
    end
  end

  // Coefficient writes
  assign coef_write[0]   = write & (hold_addr == ADDR_COEF0);
  assign coef_write[1]   = write & (hold_addr == ADDR_COEF1);
  assign coef_write[2]   = write & (hold_addr == ADDR_COEF2);
  assign coef_write[3]   = write & (hold_addr == ADDR_COEF3);
  assign coef_write_data = hold_wdata;

  // Error counters, a write clears and wins over a count
  always_ff @(posedge clk) begin
    if (core_rst) begin
      accept_count_q <= 16'd0;
    end else if (write & (hold_addr == ADDR_ERR_ACCEPT)) begin
      accept_count_q <= 16'd0;
    end else if (accept_event & (accept_count_q != 16'hFFFF)) begin
      accept_count_q <= accept_count_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      drop_count_q <= 16'd0;
    end else if (write & (hold_addr == ADDR_ERR_DROP)) begin
      drop_count_q <= 16'd0;
    end else if (drop_event & (drop_count_q != 16'hFFFF)) begin
      drop_count_q <= drop_count_q + 16'd1;
    end
  end

  // Drop causes, a new cause wins over its clear
  assign cause_clear = hold_wdata[3:0] & {4{write & (hold_addr == ADDR_DROP_CAUSE)}};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      drop_cause_q <= 4'd0;
    end else begin
      drop_cause_q <= (drop_cause_q & ~cause_clear) | drop_cause_event;
    end
  end

  // Read
  always_comb begin
    case (hold_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CTRL:       read_value = {20'd0, mu, 7'd0, freeze};
      ADDR_STATUS:     read_value = {20'd0, freezing, frozen, lane_fault, running, lane_healthy};
      ADDR_TAG:        read_value = {15'd0, issued, tag_count};
      ADDR_COEF0:      read_value = {{16{coefficients[15]}}, coefficients[15:0]};
      ADDR_COEF1:      read_value = {{16{coefficients[31]}}, coefficients[31:16]};
      ADDR_COEF2:      read_value = {{16{coefficients[47]}}, coefficients[47:32]};
      ADDR_COEF3:      read_value = {{16{coefficients[63]}}, coefficients[63:48]};
      ADDR_ERR_ACCEPT: read_value = {16'd0, accept_count_q};
      ADDR_ERR_DROP:   read_value = {16'd0, drop_count_q};
      ADDR_DROP_CAUSE: read_value = {28'd0, drop_cause_q};
      ADDR_LANE_EXCL:  read_value = {24'd0, lane_exclude};
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      core_read_data <= hold_we ? 32'd0 : read_value;
    end
  end

endmodule
