// Sequencer partition: group table, ready selector, fetch, register banks and write-back
//
// Up to GROUPS groups are in flight. Each cycle the oldest ready group issues one decoded
// instruction, which reads its sources from four single-port banks through the operand
// collector and leaves five cycles later on the lane, texture or export port. Results
// and texels return through per-bank write buffers, which clear the scoreboard.
module fsc_seq
  import fsc_pkg::*;
(
  input  logic                               clk,
  input  logic                               ring_clk,
  input  logic                               reset_n,
  input  logic                               ring_reset_n,
  input  logic                               config_reset_n,

  input  logic                               scan_en,
  input  logic [SEQ_SCAN_CHAINS-1:0]         scan_in,
  output logic [SEQ_SCAN_CHAINS-1:0]         scan_out,

  input  logic                               quad_valid,
  output logic                               quad_ready,
  input  logic [WORD-1:0]                    quad_data,
  input  logic                               quad_last,
  input  logic [PC_BITS-1:0]                 quad_pc,
  input  logic [FRAGMENTS-1:0]               quad_mask,
  output logic                               group_done_valid,

  input  logic [1:0]                         fetch_bank,
  output logic                               fetch_req_valid,
  input  logic                               fetch_req_ready,
  output logic [PC_BITS-1:0]                 fetch_req_pc,
  output logic [GROUP_BITS-1:0]              fetch_req_group,
  input  logic                               fetch_rsp_valid,
  input  logic [INSTRUCTION-1:0]             fetch_rsp_data,
  input  logic [GROUP_BITS-1:0]              fetch_rsp_group,

  output logic                               lane_operand_valid,
  output logic [3*WORD-1:0]                  lane_operand_data,
  output logic [OPCODE_BITS-1:0]             lane_operand_opcode,
  output logic [GROUP_BITS-1:0]              lane_operand_group,
  output logic [REGISTER_BITS-1:0]           lane_operand_register,
  output logic [GENERATION_BITS-1:0]         lane_operand_generation,
  output logic [FRAGMENTS-1:0]               lane_operand_mask,

  input  logic                               lane_result_valid,
  output logic                               lane_result_ready,
  input  logic [WORD-1:0]                    lane_result_data,
  input  logic [GROUP_BITS-1:0]              lane_result_group,
  input  logic [REGISTER_BITS-1:0]           lane_result_register,
  input  logic [GENERATION_BITS-1:0]         lane_result_generation,

  output logic                               tex_req_valid,
  input  logic                               tex_req_ready,
  output logic [WORD-1:0]                    tex_req_data,
  output logic [TEX_TAG_BITS-1:0]            tex_req_tag,

  input  logic                               tex_ret_valid,
  output logic                               tex_ret_ready,
  input  logic [WORD-1:0]                    tex_ret_data,
  input  logic [TEX_TAG_BITS-1:0]            tex_ret_tag,

  output logic                               shade_valid,
  input  logic                               shade_ready,
  output logic [WORD-1:0]                    shade_data,
  output logic [GROUP_BITS-1:0]              shade_group,
  output logic [EXPORT_INDEX_BITS-1:0]       shade_index,
  output logic [FRAGMENTS-1:0]               shade_mask,

  input  logic                               ring_in_valid,
  output logic                               ring_in_ready,
  input  logic [7:0]                         ring_in_data,
  output logic                               ring_out_valid,
  input  logic                               ring_out_ready,
  output logic [7:0]                         ring_out_data
);

  localparam logic [8*RING_REGISTERS-1:0] RING_DEFAULTS = {8'h0F, 8'hFF, 8'hFF, 8'd16};

  logic [8*RING_REGISTERS-1:0]              settings;
  logic [7:0]                               group_limit;
  logic [GROUPS-1:0]                        slot_permit;
  logic [BANKS-1:0]                         bank_permit;

  logic                                     reset_n_delayed;
  logic [GENERATION_BITS-1:0]               generation;

  logic                                     launch_room;
  logic                                     launch_first;
  logic                                     launch_second;
  logic [GROUP_BITS-1:0]                    launch_group;

  logic [GROUPS-1:0]                        fetch_accept;
  logic [GROUPS-1:0]                        fetch_room;
  logic [GROUPS-1:0][PC_BITS-1:0]           fetch_pc;
  logic                                     response_valid;
  logic [GROUP_BITS-1:0]                    response_group;
  decoded_t                                 response_instruction;

  logic [GROUPS-1:0]                        active;
  logic [GROUPS-1:0]                        head_valid;
  decoded_t [GROUPS-1:0]                    head;
  logic [GROUPS-1:0][REGISTERS-1:0]         scoreboard;
  logic [GROUPS-1:0]                        texture_wait;
  logic [GROUPS-1:0]                        fetch_idle;
  logic [GROUPS-1:0][FRAGMENTS-1:0]         mask;
  logic [GROUPS-1:0][GROUPS-1:0]            older;

  logic [GROUPS-1:0]                        grant;
  logic [GROUP_BITS-1:0]                    grant_group;
  decoded_t                                 grant_instruction;
  logic [FRAGMENTS-1:0]                     grant_mask;
  logic                                     stage_free;
  logic [GROUPS-1:0]                        busy;
  logic                                     texture_pop;
  logic                                     export_pop;

  logic [BANKS-1:0]                         read_valid;
  logic [BANKS-1:0][BANK_ROW_BITS-1:0]      read_row;
  logic [BANKS-1:0][WORD-1:0]               read_data;
  logic [BANKS-1:0]                         write_priority;
  logic [BANKS-1:0]                         write_valid;
  logic [BANKS-1:0][BANK_ROW_BITS-1:0]      write_row;
  logic [BANKS-1:0][WORD-1:0]               write_data;

  logic [BANKS-1:0]                         clear_valid;
  logic [BANKS-1:0]                         clear_texture;
  logic [BANKS-1:0][GROUP_BITS-1:0]         clear_group;
  logic [BANKS-1:0][REGISTER_BITS-1:0]      clear_register;

  logic                                     return_valid;
  logic [GROUP_BITS-1:0]                    return_group;
  logic [REGISTER_BITS-1:0]                 return_register;
  logic [WORD-1:0]                          return_data;
  logic                                     return_pop;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Ring registers
  fsc_ring_node #(
    .DEFAULTS (RING_DEFAULTS),
    .PRESENT  (4'b1111)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .clk            (clk),
    .config_reset_n (config_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .settings       (settings)
  );

  assign group_limit = settings[8*RING_GROUP_LIMIT +: 8];
  assign slot_permit = settings[8*RING_SLOT_GATE_LOW +: GROUPS];
  assign bank_permit = settings[8*RING_BANK_GATE +: BANKS];

  // Generation: cleared while both resets are asserted, and advanced in the first cycle of a
  // core reset, so it is settled in a flop well before a stale return can be accepted
  always_ff @(posedge clk) begin
    reset_n_delayed <= reset_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n && !config_reset_n) begin
      generation <= '0;
    end else if (!reset_n && reset_n_delayed) begin
      generation <= generation + 1'b1;
    end
  end

  // Group slots and launch
  fsc_group_table u_group_table (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .slot_permit          (slot_permit),
    .group_limit          (group_limit),
    .quad_valid           (quad_valid),
    .quad_ready           (quad_ready),
    .quad_pc              (quad_pc),
    .quad_mask            (quad_mask),
    .launch_room          (launch_room),
    .launch_first         (launch_first),
    .launch_second        (launch_second),
    .launch_group         (launch_group),
    .group_done_valid     (group_done_valid),
    .fetch_accept         (fetch_accept),
    .response_valid       (response_valid),
    .response_group       (response_group),
    .response_instruction (response_instruction),
    .fetch_room           (fetch_room),
    .fetch_pc             (fetch_pc),
    .grant                (grant),
    .active               (active),
    .head_valid           (head_valid),
    .head                 (head),
    .scoreboard           (scoreboard),
    .texture_wait         (texture_wait),
    .fetch_idle           (fetch_idle),
    .mask                 (mask),
    .clear_valid          (clear_valid),
    .clear_texture        (clear_texture),
    .clear_group          (clear_group),
    .clear_register       (clear_register)
  );

  // Instruction fetch
  fsc_fetch u_fetch (
    .reset_n              (reset_n),
    .fetch_room           (fetch_room),
    .fetch_pc             (fetch_pc),
    .older                (older),
    .fetch_accept         (fetch_accept),
    .fetch_bank           (fetch_bank),
    .fetch_req_valid      (fetch_req_valid),
    .fetch_req_ready      (fetch_req_ready),
    .fetch_req_pc         (fetch_req_pc),
    .fetch_req_group      (fetch_req_group),
    .fetch_rsp_valid      (fetch_rsp_valid),
    .fetch_rsp_data       (fetch_rsp_data),
    .fetch_rsp_group      (fetch_rsp_group),
    .response_valid       (response_valid),
    .response_group       (response_group),
    .response_instruction (response_instruction)
  );

  // Issue
  fsc_ready_select u_ready_select (
    .clk               (clk),
    .reset_n           (reset_n),
    .active            (active),
    .head_valid        (head_valid),
    .head              (head),
    .scoreboard        (scoreboard),
    .texture_wait      (texture_wait),
    .fetch_idle        (fetch_idle),
    .mask              (mask),
    .busy              (busy),
    .stage_free        (stage_free),
    .texture_pop       (texture_pop),
    .export_pop        (export_pop),
    .activate          (launch_second),
    .activate_group    (launch_group),
    .grant             (grant),
    .grant_group       (grant_group),
    .grant_instruction (grant_instruction),
    .grant_mask        (grant_mask),
    .older             (older)
  );

  fsc_operand_collector u_operand_collector (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_en                 (scan_en),
    .generation              (generation),
    .grant_group             (grant_group),
    .grant_instruction       (grant_instruction),
    .grant_mask              (grant_mask),
    .stage_free              (stage_free),
    .busy                    (busy),
    .write_priority          (write_priority),
    .read_valid              (read_valid),
    .read_row                (read_row),
    .read_data               (read_data),
    .lane_operand_valid      (lane_operand_valid),
    .lane_operand_data       (lane_operand_data),
    .lane_operand_opcode     (lane_operand_opcode),
    .lane_operand_group      (lane_operand_group),
    .lane_operand_register   (lane_operand_register),
    .lane_operand_generation (lane_operand_generation),
    .lane_operand_mask       (lane_operand_mask),
    .tex_req_valid           (tex_req_valid),
    .tex_req_ready           (tex_req_ready),
    .tex_req_data            (tex_req_data),
    .tex_req_tag             (tex_req_tag),
    .texture_pop             (texture_pop),
    .shade_valid             (shade_valid),
    .shade_ready             (shade_ready),
    .shade_data              (shade_data),
    .shade_group             (shade_group),
    .shade_index             (shade_index),
    .shade_mask              (shade_mask),
    .export_pop              (export_pop)
  );

  // Register banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fsc_bank u_bank (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .permit     (bank_permit[b]),
      .read       (read_valid[b]),
      .read_row   (read_row[b]),
      .write      (write_valid[b]),
      .write_row  (write_row[b]),
      .write_data (write_data[b]),
      .read_data  (read_data[b])
    );
  end

  // Write-back
  fsc_writeback u_writeback (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .generation             (generation),
    .lane_result_valid      (lane_result_valid),
    .lane_result_ready      (lane_result_ready),
    .lane_result_data       (lane_result_data),
    .lane_result_group      (lane_result_group),
    .lane_result_register   (lane_result_register),
    .lane_result_generation (lane_result_generation),
    .launch_first           (launch_first),
    .launch_second          (launch_second),
    .launch_group           (launch_group),
    .launch_data            (quad_data),
    .launch_room            (launch_room),
    .return_valid           (return_valid),
    .return_group           (return_group),
    .return_register        (return_register),
    .return_data            (return_data),
    .return_pop             (return_pop),
    .read_valid             (read_valid),
    .write_priority         (write_priority),
    .write_valid            (write_valid),
    .write_row              (write_row),
    .write_data             (write_data),
    .clear_valid            (clear_valid),
    .clear_texture          (clear_texture),
    .clear_group            (clear_group),
    .clear_register         (clear_register)
  );

  fsc_return_queue u_return_queue (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .generation    (generation),
    .tex_ret_valid (tex_ret_valid),
    .tex_ret_ready (tex_ret_ready),
    .tex_ret_data  (tex_ret_data),
    .tex_ret_tag   (tex_ret_tag),
    .head_valid    (return_valid),
    .head_group    (return_group),
    .head_register (return_register),
    .head_data     (return_data),
    .pop           (return_pop)
  );

endmodule
