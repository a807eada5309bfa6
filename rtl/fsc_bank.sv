// Register bank: one 64x256 macro with its input registers behind clock gates
module fsc_bank
  import fsc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     permit,

  input  logic                     read,
  input  logic [BANK_ROW_BITS-1:0] read_row,
  input  logic                     write,
  input  logic [BANK_ROW_BITS-1:0] write_row,
  input  logic [WORD-1:0]          write_data,
  output logic [WORD-1:0]          read_data
);

  logic                     bank_clock;
  logic                     data_clock;
  logic                     enable;
  logic                     access_q;
  logic                     write_q;
  logic [BANK_ROW_BITS-1:0] row_q;
  logic [WORD-1:0]          data_q;

  // The gate stays open for the edge after an access, when the macro samples its pins
  assign enable = read || write || access_q || !reset_n || !permit;

  fsc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clock)
  );

  // Macro input registers
  always_ff @(posedge bank_clock) begin
    if (!reset_n) begin
      access_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      access_q <= read || write;
      write_q <= write;
    end
  end

  always_ff @(posedge bank_clock) begin
    row_q <= write ? write_row : read_row;
  end

  // The write data has its own gate, so that reads leave its 256 flops quiet
  fsc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_q <= write_data;
  end

  fakeram7_64x256 u_ram (
    .clk     (bank_clock),
    .ce_in   (access_q),
    .we_in   (write_q),
    .addr_in (row_q),
    .wd_in   (data_q),
    .rd_out  (read_data)
  );

endmodule
