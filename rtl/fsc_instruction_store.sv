// Instruction store: four 256x64 banks behind their input registers
//
// Bank b holds the instructions whose pc[1:0] is b, at row pc[9:2]. The macros are clocked
// ahead of the input registers, so a request registered at one edge is sampled by the macro
// at the next and its word stands on read_data in the cycle after that. A store write takes
// all four banks at once and the fetch crossbar keeps reads off that cycle.
module fsc_instruction_store
  import fsc_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  input  logic [STORE_BANKS-1:0]              read_valid,
  input  logic [STORE_BANKS*(PC_BITS-2)-1:0]  read_row,

  input  logic                                write_valid,
  input  logic [PC_BITS-3:0]                  write_row,
  input  logic [STORE_BANKS*INSTRUCTION-1:0]  write_data,

  output logic [STORE_BANKS*INSTRUCTION-1:0]  read_data
);

  localparam int ROW_BITS = PC_BITS - 2;

  for (genvar b = 0; b < STORE_BANKS; b++) begin : g_bank
    logic                   enable;
    logic                   write;
    logic [ROW_BITS-1:0]    address;
    logic [INSTRUCTION-1:0] data;
    logic                   data_clk;

    // Macro input registers
    always_ff @(posedge clk) begin
      enable <= read_valid[b] || write_valid;
      write <= write_valid;
    end

    always_ff @(posedge clk) begin
      if (write_valid) begin
        address <= write_row;
      end else if (read_valid[b]) begin
        address <= read_row[ROW_BITS*b +: ROW_BITS];
      end
    end

    fsc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (write_valid || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= write_data[INSTRUCTION*b +: INSTRUCTION];
    end

    fakeram_256x64 u_bank (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (data),
      .rd_out  (read_data[INSTRUCTION*b +: INSTRUCTION])
    );
  end

endmodule
