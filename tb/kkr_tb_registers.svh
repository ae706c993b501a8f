// =============================================================================
// kkr_tb_registers.svh : register port requester and handshake checker
// =============================================================================

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_TAG          = 12'h00c;
  localparam logic [11:0] ADDR_COEF0        = 12'h010;
  localparam logic [11:0] ADDR_ERR_ACCEPT   = 12'h020;
  localparam logic [11:0] ADDR_ERR_DROP     = 12'h024;
  localparam logic [11:0] ADDR_DROP_CAUSE   = 12'h028;
  localparam logic [11:0] ADDR_LANE_EXCLUDE = 12'h02c;

  localparam logic [31:0] ID_VALUE   = 32'h4b4b_5202;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0600;

  localparam int CAUSE_TAG_MISMATCH = 1;
  localparam int CAUSE_TAG_WINDOW   = 2;
  localparam int CAUSE_FROZEN       = 4;
  localparam int CAUSE_NOT_RUNNING  = 8;

  bit      cfg_monitor_on = 1'b0;
  int      cfg_low_edges = 0;
  bit      ack_before = 1'b0;
  longint  ack_rise_ps = 0;
  int      reg_wait_limit = 100;
  bit      reg_start_now = 1'b0;
  longint  req_rise_cycle = 0;
  longint  ack_cycle = 0;

  // A transfer in flight when the core reset takes effect may still be acknowledged
  function automatic longint core_ack_lag_ps();
    return 4 * longint'(period_ps) + 3 * longint'(cfg_period_ps);
  endfunction

  bit      req_at_edge = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_low_edges = cfg_rst_n ? 0 : cfg_low_edges + 1;
    req_at_edge = reg_req;
  end

  always @(negedge cfg_clk) begin
    if (cfg_monitor_on) begin
      if (cfg_low_edges >= 4 && (reg_ack || reg_rdata != 0))
        fail($sformatf("cfg reset leaves reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
      if (reg_ack && !ack_before) begin
        ack_rise_ps = now_ps();
        // The requester drops reg_req as cfg_rst_n falls, while the port
        // still completes for the few edges that the synchronizer takes
        if (!req_at_edge && !(!cfg_rst_n && cfg_low_edges < 4))
          fail("reg_ack rose with no request");
        if (!core_rst_n && now_ps() - core_reset_fall_ps > core_ack_lag_ps())
          fail("reg_ack rose during core reset");
      end
    end
    ack_before = reg_ack;
  end

  // Four-phase transfer, driven and sampled at the falling edge of cfg_clk
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = '0;
    if (reg_start_now)
      reg_start_now = 1'b0;
    else
      @(negedge cfg_clk);
    if (!cfg_rst_n)
      return;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    req_rise_cycle = core_cycle;

    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) begin
        read_data = reg_rdata;
        ack_cycle = core_cycle;
        break;
      end
      waited++;
      if (waited > reg_wait_limit) begin
        fail($sformatf("no reg_ack for the %s of 0x%03h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > reg_wait_limit) begin
        fail($sformatf("reg_ack stays high after the access of 0x%03h", address));
        return;
      end
    end
    reg_we = random_word() % 2 == 0;
    reg_addr = random_word();
    reg_wdata = random_word();
    done = 1'b1;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    reg_access(1'b1, address, data, unused, done);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    check(value == expected, $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  function automatic logic [31:0] sign_extend(input int value);
    logic [15:0] low;
    low = value[15:0];
    return {{16{low[15]}}, low};
  endfunction

  task automatic write_coefficients(input int values [4]);
    for (int k = 0; k < 4; k++)
      reg_write(ADDR_COEF0 + 12'(4 * k), {16'h0, values[k][15:0]});
    for (int k = 0; k < 4; k++)
      model_coef[k] = values[k];
  endtask

  task automatic expect_coefficients(input string what);
    for (int k = 0; k < 4; k++)
      reg_expect(ADDR_COEF0 + 12'(4 * k), sign_extend(model_coef[k]), $sformatf("%s, c%0d", what, k));
  endtask

  task automatic expect_counters(input string what);
    reg_expect(ADDR_ERR_ACCEPT, model_accept, $sformatf("%s, ERR_ACCEPT", what));
    reg_expect(ADDR_ERR_DROP, model_drop, $sformatf("%s, ERR_DROP", what));
    reg_expect(ADDR_DROP_CAUSE, {28'h0, model_cause}, $sformatf("%s, DROP_CAUSE", what));
  endtask

  task automatic clear_counters();
    reg_write(ADDR_ERR_ACCEPT, 32'h0);
    reg_write(ADDR_ERR_DROP, 32'h0);
    reg_write(ADDR_DROP_CAUSE, 32'hf);
    model_accept = 0;
    model_drop = 0;
    model_cause = 4'h0;
  endtask

  task automatic write_lane_exclude(input logic [7:0] value);
    reg_write(ADDR_LANE_EXCLUDE, {24'h0, value});
    model_exclude = value;
  endtask

  task automatic write_mu(input int value);
    reg_write(ADDR_CTRL, {20'h0, 4'(value), 8'h00});
    model_mu = value;
  endtask

  // Coefficient set A of the workload again, with the table back once it reaches the output
  task automatic restore_workload_coefficients();
    int values [4];
    table_now = TABLE_NONE;
    for (int k = 0; k < 4; k++)
      values[k] = int'($signed(workload_coef[k]));
    write_coefficients(values);
    expect_table_after(TABLE_WORKLOAD, 20);
  endtask
