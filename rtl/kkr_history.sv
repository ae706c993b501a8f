// =============================================================================
// kkr_history.sv : raw sample history, write pipeline and SRAM array
// =============================================================================

module kkr_history (
  input  logic         write_clk,
  input  logic         read_clk,
  input  logic         core_rst,
  input  logic         history_write,
  input  logic [7:0]   history_row,
  input  logic [383:0] raw_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [383:0] read_row_bank0,
  output logic [383:0] read_row_bank1
);

  logic         write_valid_q1;
  logic [7:0]   write_row_q1;
  logic [383:0] write_data_q1;
  logic [1:0]   bank_write_q2;
  logic [6:0]   write_address_q2;
  logic [383:0] write_data_q2;

  // Write pipeline across the spine
  always_ff @(posedge write_clk) begin
    write_row_q1     <= history_row;
    write_data_q1    <= raw_data;
    write_address_q2 <= write_row_q1[7:1];
    write_data_q2    <= write_data_q1;
  end

  always_ff @(posedge write_clk) begin
    if (core_rst) begin
      write_valid_q1 <= 1'b0;
      bank_write_q2  <= 2'b00;
    end else begin
      write_valid_q1   <= history_write;
      bank_write_q2[0] <= write_valid_q1 & ~write_row_q1[0];
      bank_write_q2[1] <= write_valid_q1 & write_row_q1[0];
    end
  end

  // Bank 0
  kkr_hist_ram u_ram_b0_c0 (
    .write_clk     (write_clk),
    .write_enable  (bank_write_q2[0]),
    .write_address (write_address_q2),
    .write_data    (write_data_q2[63:0]),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_row_bank0[63:0])
  );

  kkr_hist_ram u_ram_b0_c1 (
    .write_clk     (write_clk),
    .write_enable  (bank_write_q2[0]),
    .write_address (write_address_q2),
    .write_data    (write_data_q2[127:64]),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_row_bank0[127:64])
  );

  kkr_hist_ram u_ram_b0_c2 (
    .write_clk     (write_clk),
    .write_enable  (bank_write_q2[0]),
    .write_address (write_address_q2),
    .write_data    (write_data_q2[191:128]),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_row_bank0[191:128])
  );

  kkr_hist_ram u_ram_b0_c3 (
    .write_clk     (write_clk),
    .write_enable  (bank_write_q2[0]),
    .write_address (write_address_q2),
    .write_data    (write_data_q2[255:192]),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_row_bank0[255:192])
  );

  kkr_hist_ram u_ram_b0_c4 (
    .write_clk     (write_clk),
    .write_enable  (bank_write_q2[0]),
    .write_address (write_address_q2),
    .write_data    (write_data_q2[319:256]),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_row_bank0[319:256])
  );

  kkr_hist_ram u_ram_b0_c5 (
    .write_clk     (write_clk),
    .write_enable  (bank_write_q2[0]),
    .write_address (write_address_q2),
    .write_data    (write_data_q2[383:320]),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_row_bank0[383:320])
  );

  // Bank 1
  kkr_hist_ram u_ram_b1_c0 (
    .write_clk     (write_clk),
    .write_enable  (bank_write_q2[1]),
    .write_address (write_address_q2),
    .write_data    (write_data_q2[63:0]),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_row_bank1[63:0])
  );

  kkr_hist_ram u_ram_b1_c1 (
    .write_clk     (write_clk),
    .write_enable  (bank_write_q2[1]),
    .write_address (write_address_q2),
    .write_data    (write_data_q2[127:64]),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_row_bank1[127:64])
  );

  kkr_hist_ram u_ram_b1_c2 (
    .write_clk     (write_clk),
    .write_enable  (bank_write_q2[1]),
    .write_address (write_address_q2),
    .write_data    (write_data_q2[191:128]),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_row_bank1[191:128])
  );

  kkr_hist_ram u_ram_b1_c3 (
    .write_clk     (write_clk),
    .write_enable  (bank_write_q2[1]),
    .write_address (write_address_q2),
    .write_data    (write_data_q2[255:192]),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_row_bank1[255:192])
  );

  kkr_hist_ram u_ram_b1_c4 (
    .write_clk     (write_clk),
    .write_enable  (bank_write_q2[1]),
    .write_address (write_address_q2),
    .write_data    (write_data_q2[319:256]),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_row_bank1[319:256])
  );

  kkr_hist_ram u_ram_b1_c5 (
    .write_clk     (write_clk),
    .write_enable  (bank_write_q2[1]),
    .write_address (write_address_q2),
    .write_data    (write_data_q2[383:320]),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_row_bank1[383:320])
  );

endmodule
