// Return queue: texture returns held in four 64x64 register files until write-back
//
// The texel data of an entry spans the four macros, and its group and register stay in
// flops beside them. A return of an older generation is accepted and never written. The
// head is read ahead into the macros' output registers, except that a return which finds
// the queue empty is offered straight from the macros' write registers. Each group has at
// most one return of the current generation outstanding, so the queue never holds more
// than 2^GROUP_BITS entries and never refuses a return, and the tags need only that many
// flop entries, addressed by the low bits of the pointers.
module fsc_return_queue
  import fsc_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic [GENERATION_BITS-1:0]   generation,

  input  logic                         tex_ret_valid,
  output logic                         tex_ret_ready,
  input  logic [WORD-1:0]              tex_ret_data,
  input  logic [TEX_TAG_BITS-1:0]      tex_ret_tag,

  output logic                         head_valid,
  output logic [GROUP_BITS-1:0]        head_group,
  output logic [REGISTER_BITS-1:0]     head_register,
  output logic [WORD-1:0]              head_data,
  input  logic                         pop
);

  localparam int POINTER_BITS = $clog2(RETURN_ENTRIES);
  localparam int MACROS = WORD / 64;

  localparam int TAGS = 2 ** GROUP_BITS;

  logic [TAGS-1:0][GROUP_BITS+REGISTER_BITS-1:0] tag;
  logic [POINTER_BITS:0]      unread;
  logic [POINTER_BITS-1:0]    write_pointer;
  logic [POINTER_BITS-1:0]    read_pointer;
  logic                       keep;
  logic                       request;
  logic                       bypass;
  logic                       stored_valid;
  logic [GROUP_BITS-1:0]      stored_group;
  logic [REGISTER_BITS-1:0]   stored_register;
  logic [WORD-1:0]            stored_data;
  logic [GROUP_BITS-1:0]      write_group;
  logic [REGISTER_BITS-1:0]   write_register;
  logic                       write_clock;

  // Macro input registers
  logic                       write_enable;
  logic [POINTER_BITS-1:0]    write_address;
  logic [WORD-1:0]            write_data;
  logic                       read_enable;
  logic [POINTER_BITS-1:0]    read_address;

  assign tex_ret_ready = reset_n;
  assign keep = tex_ret_valid && tex_ret_ready && tex_ret_tag[TEX_TAG_BITS-1 -: GENERATION_BITS] == generation;

  // Write side
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      write_pointer <= '0;
    end else begin
      write_enable <= keep;
      write_pointer <= write_pointer + POINTER_BITS'(keep);
    end
  end

  fsc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (keep || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= write_pointer;
    write_data <= tex_ret_data;
    {write_group, write_register} <= tex_ret_tag[GROUP_BITS+REGISTER_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      tag[write_pointer[GROUP_BITS-1:0]] <= tex_ret_tag[GROUP_BITS+REGISTER_BITS-1:0];
    end
  end

  // The entry in the write registers is the whole queue
  assign bypass = write_enable && unread == (POINTER_BITS + 1)'(1) && !stored_valid && !read_enable;

  // Read side; an entry can be read from the cycle after it reaches the write registers
  assign request = unread != '0 && !read_enable && (!stored_valid || pop) && !(bypass && pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
      read_pointer <= '0;
      stored_valid <= 1'b0;
      unread <= '0;
    end else begin
      read_enable <= request;
      read_pointer <= read_pointer + POINTER_BITS'(request || (bypass && pop));
      stored_valid <= read_enable || (stored_valid && !pop);
      unread <= unread + (POINTER_BITS + 1)'(keep) - (POINTER_BITS + 1)'(request || (bypass && pop));
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      read_address <= read_pointer;
      {stored_group, stored_register} <= tag[read_pointer[GROUP_BITS-1:0]];
    end
  end

  // Head of the queue
  assign head_valid = stored_valid || bypass;
  assign head_group = stored_valid ? stored_group : write_group;
  assign head_register = stored_valid ? stored_register : write_register;
  assign head_data = stored_valid ? stored_data : write_data;

  // Macros, 64 bits of each entry apiece
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    fakeregfile_64x64 u_ram (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read_enable),
      .wen_in    (write_enable),
      .raddr_in  (read_address),
      .waddr_in  (write_address),
      .wdata_in  (write_data[64*m +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (stored_data[64*m +: 64])
    );
  end

endmodule
