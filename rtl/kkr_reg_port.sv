// =============================================================================
// kkr_reg_port.sv : cfg side of the register handshake
// =============================================================================

module kkr_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        request,
  output logic        hold_we,
  output logic [11:0] hold_addr,
  output logic [15:0] hold_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_read_data
);

  logic        req_q;
  logic        we_q;
  logic [11:0] addr_q;
  logic [15:0] wdata_q;
  logic        ack_sync;
  logic        start;
  logic        done;

  kkr_sync2 #(.WIDTH(1)) u_ack_sync (
    .clk      (cfg_clk),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  // Port registers
  always_ff @(posedge cfg_clk) begin
    we_q    <= reg_we;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  assign start = req_q & ~request & ~reg_ack & ~ack_sync;
  assign done  = request & ack_sync;

  // The hold registers have no reset, so that a cfg reset cannot change them
  // while the core side performs the access.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      hold_we    <= we_q;
      hold_addr  <= addr_q;
      hold_wdata <= wdata_q;
    end
  end

  // Request and acknowledge levels
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (done) begin
        request <= 1'b0;
      end
      if (done) begin
        reg_ack <= 1'b1;
      end else if (~req_q & ~ack_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reg_rdata <= 32'd0;
    end else if (done) begin
      reg_rdata <= core_read_data;
    end
  end

endmodule
