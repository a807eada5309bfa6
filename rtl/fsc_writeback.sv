// Write-back: lane results, texture returns and launch writes into per-bank write buffers
//
// A lane result is registered where it enters the partition. It reaches the partition pins
// late in the cycle, after the top's lane wires, so the generation check, the entry rules
// and the straight write to an idle bank start from these registers in the next cycle.
// Each bank has a four-entry circular buffer. Every write that arrives enters at the write
// pointer, a lane result first, and the head is written to the bank whenever the bank is
// not read, or before the read once the buffer holds three. A write that arrives at an
// empty buffer while the bank is idle is taken from the incoming bus in the same cycle.
// Returns and launch writes need two free entries, and a return also needs the bank free
// of lane results, so up to four entries can be held.
module fsc_writeback
  import fsc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,
  input  logic [GENERATION_BITS-1:0]            generation,

  // Lane result port
  input  logic                                  lane_result_valid,
  output logic                                  lane_result_ready,
  input  logic [WORD-1:0]                       lane_result_data,
  input  logic [GROUP_BITS-1:0]                 lane_result_group,
  input  logic [REGISTER_BITS-1:0]              lane_result_register,
  input  logic [GENERATION_BITS-1:0]            lane_result_generation,

  // Launch writes, r0 on beat 0 and r1 on beat 1
  input  logic                                  launch_first,
  input  logic                                  launch_second,
  input  logic [GROUP_BITS-1:0]                 launch_group,
  input  logic [WORD-1:0]                       launch_data,
  output logic                                  launch_room,

  // Return queue head
  input  logic                                  return_valid,
  input  logic [GROUP_BITS-1:0]                 return_group,
  input  logic [REGISTER_BITS-1:0]              return_register,
  input  logic [WORD-1:0]                       return_data,
  output logic                                  return_pop,

  // Banks
  input  logic [BANKS-1:0]                      read_valid,
  output logic [BANKS-1:0]                      write_priority,
  output logic [BANKS-1:0]                      write_valid,
  output logic [BANKS-1:0][BANK_ROW_BITS-1:0]   write_row,
  output logic [BANKS-1:0][WORD-1:0]            write_data,

  // Scoreboard clears
  output logic [BANKS-1:0]                      clear_valid,
  output logic [BANKS-1:0]                      clear_texture,
  output logic [BANKS-1:0][GROUP_BITS-1:0]      clear_group,
  output logic [BANKS-1:0][REGISTER_BITS-1:0]   clear_register
);

  // Buffer entry: {texture, row, data}
  localparam int ENTRY = 1 + BANK_ROW_BITS + WORD;

  logic                         lane_current;
  logic                         lane_valid_q;
  logic [WORD-1:0]              lane_data_q;
  logic [GROUP_BITS-1:0]        lane_group_q;
  logic [REGISTER_BITS-1:0]     lane_register_q;
  logic [ENTRY-1:0]             lane_entry;
  logic [BANKS-1:0]             lane_hit;
  logic [BANKS-1:0]             launch_hit;
  logic [BANKS-1:0]             return_hit;
  logic [BANKS-1:0][2:0]        count;

  assign lane_result_ready = reset_n;

  // Lane result registers. A result of an older generation is dropped here, and so is one
  // that meets the first cycle of a core reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= lane_result_valid && lane_result_generation == generation;
    end
  end

  always_ff @(posedge clk) begin
    lane_data_q <= lane_result_data;
    lane_group_q <= lane_result_group;
    lane_register_q <= lane_result_register;
  end

  assign lane_current = reset_n && lane_valid_q;
  assign lane_entry = {1'b0, lane_group_q, lane_register_q[REGISTER_BITS-1:2], lane_data_q};

  // Entry rules
  for (genvar b = 0; b < BANKS; b++) begin : g_hit
    assign lane_hit[b] = lane_current && lane_register_q[1:0] == 2'(b);
    assign return_hit[b] = return_valid
                        && return_register[1:0] == 2'(b)
                        && count[b] <= 3'd2
                        && !lane_hit[b]
                        && !launch_hit[b];
  end

  assign launch_hit = {2'b00, launch_second, launch_first};
  assign launch_room = count[0] <= 3'd2 && count[1] <= 3'd2;
  assign return_pop = return_hit != '0;

  // Write buffers
  for (genvar b = 0; b < BANKS; b++) begin : g_buffer
    logic [WRITE_BUFFER-1:0][ENTRY-1:0]  entry;
    logic [WRITE_BUFFER-1:0]             entry_load;
    logic [ENTRY-1:0]                    other_entry;
    logic [1:0][ENTRY-1:0]               incoming;
    logic [ENTRY-1:0]                    first;
    logic [ENTRY-1:0]                    selected;
    logic                                other_hit;
    logic                                arrive_one;
    logic                                arrive_two;
    logic [1:0]                          head;
    logic [1:0]                          tail;
    logic                                write;

    assign other_hit = launch_hit[b] || return_hit[b];
    assign other_entry = launch_hit[b] ? {1'b0, launch_group, 2'b00, launch_data}
                                       : {1'b1, return_group, return_register[REGISTER_BITS-1:2], return_data};
    assign arrive_one = lane_hit[b] || other_hit;
    assign arrive_two = lane_hit[b] && other_hit;

    // Banks 0 and 1 can take a lane result and a launch write in one cycle. The two go to
    // adjacent entries, so even and odd entries each get their own incoming bus.
    if (b < 2) begin : g_two_buses
      for (genvar p = 0; p < 2; p++) begin : g_parity
        assign incoming[p] = lane_hit[b] && tail[0] == 1'(p) ? lane_entry : other_entry;
      end
      assign first = incoming[tail[0]];
    end else begin : g_one_bus
      assign incoming[0] = lane_hit[b] ? lane_entry : other_entry;
      assign incoming[1] = incoming[0];
      assign first = incoming[0];
    end

    for (genvar e = 0; e < WRITE_BUFFER; e++) begin : g_entry
      logic             entry_clock;
      logic [ENTRY-1:0] stored;

      assign entry_load[e] = arrive_one && tail == 2'(e) || arrive_two && tail + 2'd1 == 2'(e);

      fsc_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load[e] || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= incoming[e % 2];
      end

      assign entry[e] = stored;
    end

    // An empty buffer passes its first arrival straight to an idle bank. That arrival is
    // also written at the tail, which the head pointer then skips.
    assign write = (count[b] != 3'd0 || arrive_one) && !read_valid[b];
    assign selected = count[b] != 3'd0 ? entry[head] : first;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head <= 2'd0;
        tail <= 2'd0;
        count[b] <= 3'd0;
      end else begin
        head <= head + 2'(write);
        tail <= tail + 2'(arrive_one) + 2'(arrive_two);
        count[b] <= count[b] + 3'(arrive_one) + 3'(arrive_two) - 3'(write);
      end
    end

    assign write_priority[b] = count[b] >= 3'd3;
    assign write_valid[b] = write;
    assign {clear_texture[b], write_row[b], write_data[b]} = selected;
    assign clear_valid[b] = write;
    assign clear_group[b] = write_row[b][BANK_ROW_BITS-1:2];
    assign clear_register[b] = {write_row[b][1:0], 2'(b)};
  end

endmodule
