module fsc_cluster
  import fsc_pkg::*;
(
  input  logic                               clk,
  input  logic                               ring_clk,
  input  logic                               rst_n,
  input  logic                               ring_rst_n,

  input  logic                               scan_en,
  input  logic [CLUSTER_SCAN_CHAINS-1:0]     scan_in,
  output logic [CLUSTER_SCAN_CHAINS-1:0]     scan_out,

  input  logic                               quad_valid,
  output logic                               quad_ready,
  input  logic                               quad_kind,
  input  logic [PC_BITS-1:0]                 quad_pc,
  input  logic                               quad_last,
  input  logic [WORD-1:0]                    quad_data,

  output logic                               lane0_operand_valid,
  output logic [3*WORD-1:0]                  lane0_operand_data,
  output logic [OPCODE_BITS-1:0]             lane0_operand_opcode,
  output logic [GROUP_BITS-1:0]              lane0_operand_group,
  output logic [REGISTER_BITS-1:0]           lane0_operand_register,
  output logic [GENERATION_BITS-1:0]         lane0_operand_generation,
  output logic [FRAGMENTS-1:0]               lane0_operand_mask,
  input  logic                               lane0_result_valid,
  output logic                               lane0_result_ready,
  input  logic [WORD-1:0]                    lane0_result_data,
  input  logic [GROUP_BITS-1:0]              lane0_result_group,
  input  logic [REGISTER_BITS-1:0]           lane0_result_register,
  input  logic [GENERATION_BITS-1:0]         lane0_result_generation,

  output logic                               lane1_operand_valid,
  output logic [3*WORD-1:0]                  lane1_operand_data,
  output logic [OPCODE_BITS-1:0]             lane1_operand_opcode,
  output logic [GROUP_BITS-1:0]              lane1_operand_group,
  output logic [REGISTER_BITS-1:0]           lane1_operand_register,
  output logic [GENERATION_BITS-1:0]         lane1_operand_generation,
  output logic [FRAGMENTS-1:0]               lane1_operand_mask,
  input  logic                               lane1_result_valid,
  output logic                               lane1_result_ready,
  input  logic [WORD-1:0]                    lane1_result_data,
  input  logic [GROUP_BITS-1:0]              lane1_result_group,
  input  logic [REGISTER_BITS-1:0]           lane1_result_register,
  input  logic [GENERATION_BITS-1:0]         lane1_result_generation,

  output logic                               lane2_operand_valid,
  output logic [3*WORD-1:0]                  lane2_operand_data,
  output logic [OPCODE_BITS-1:0]             lane2_operand_opcode,
  output logic [GROUP_BITS-1:0]              lane2_operand_group,
  output logic [REGISTER_BITS-1:0]           lane2_operand_register,
  output logic [GENERATION_BITS-1:0]         lane2_operand_generation,
  output logic [FRAGMENTS-1:0]               lane2_operand_mask,
  input  logic                               lane2_result_valid,
  output logic                               lane2_result_ready,
  input  logic [WORD-1:0]                    lane2_result_data,
  input  logic [GROUP_BITS-1:0]              lane2_result_group,
  input  logic [REGISTER_BITS-1:0]           lane2_result_register,
  input  logic [GENERATION_BITS-1:0]         lane2_result_generation,

  output logic                               lane3_operand_valid,
  output logic [3*WORD-1:0]                  lane3_operand_data,
  output logic [OPCODE_BITS-1:0]             lane3_operand_opcode,
  output logic [GROUP_BITS-1:0]              lane3_operand_group,
  output logic [REGISTER_BITS-1:0]           lane3_operand_register,
  output logic [GENERATION_BITS-1:0]         lane3_operand_generation,
  output logic [FRAGMENTS-1:0]               lane3_operand_mask,
  input  logic                               lane3_result_valid,
  output logic                               lane3_result_ready,
  input  logic [WORD-1:0]                    lane3_result_data,
  input  logic [GROUP_BITS-1:0]              lane3_result_group,
  input  logic [REGISTER_BITS-1:0]           lane3_result_register,
  input  logic [GENERATION_BITS-1:0]         lane3_result_generation,

  output logic                               shade_valid,
  input  logic                               shade_ready,
  output logic [WORD-1:0]                    shade_data,
  output logic [1:0]                         shade_sequencer,
  output logic [GROUP_BITS-1:0]              shade_group,
  output logic [EXPORT_INDEX_BITS-1:0]       shade_index,
  output logic [FRAGMENTS-1:0]               shade_mask,

  output logic                               tex_req_valid,
  input  logic                               tex_req_ready,
  output logic [WORD-1:0]                    tex_req_data,
  output logic [CLUSTER_TEX_TAG_BITS-1:0]    tex_req_tag,

  input  logic                               tex_ret_valid,
  output logic                               tex_ret_ready,
  input  logic [WORD-1:0]                    tex_ret_data,
  input  logic [CLUSTER_TEX_TAG_BITS-1:0]    tex_ret_tag,

  input  logic                               ring_in_valid,
  output logic                               ring_in_ready,
  input  logic [7:0]                         ring_in_data,
  output logic                               ring_out_valid,
  input  logic                               ring_out_ready,
  output logic [7:0]                         ring_out_data
);

  localparam int SEQUENCERS = 4;
  localparam int USERS = SEQUENCERS + 1;
  localparam int TOP = SEQUENCERS;
  localparam int ROW_BITS = PC_BITS - 2;

  // Resets, one register of each per partition and one for the top
  logic [USERS-1:0]                         reset_n;
  logic                                     port_reset_n;
  logic [USERS-1:0]                         config_reset_n;
  logic [USERS-1:0]                         ring_reset_n;

  // Ring hops: 0 top node to u_seq0, 1 to u_seq1, 2 to u_seq3, 3 to u_seq2, 4 to ring_out
  logic [4:0]                               ring_valid;
  logic [4:0]                               ring_ready;
  logic [5*8-1:0]                           ring_data;
  logic [8*RING_REGISTERS-1:0]              top_settings;

  // Group launch
  logic [SEQUENCERS-1:0]                    launch_valid;
  logic [SEQUENCERS-1:0]                    launch_ready;
  logic [SEQUENCERS*WORD-1:0]               launch_data;
  logic [SEQUENCERS-1:0]                    launch_last;
  logic [SEQUENCERS*PC_BITS-1:0]            launch_pc;
  logic [SEQUENCERS*FRAGMENTS-1:0]          launch_mask;
  logic [SEQUENCERS-1:0]                    group_done_valid;

  // Instruction fetch and store writes
  logic [2*SEQUENCERS-1:0]                  fetch_bank;
  logic [SEQUENCERS-1:0]                    fetch_req_valid;
  logic [SEQUENCERS-1:0]                    fetch_req_ready;
  logic [SEQUENCERS*PC_BITS-1:0]            fetch_req_pc;
  logic [SEQUENCERS*GROUP_BITS-1:0]         fetch_req_group;
  logic [SEQUENCERS-1:0]                    fetch_rsp_valid;
  logic [SEQUENCERS*INSTRUCTION-1:0]        fetch_rsp_data;
  logic [SEQUENCERS*GROUP_BITS-1:0]         fetch_rsp_group;
  logic [STORE_BANKS-1:0]                   read_valid;
  logic [STORE_BANKS*ROW_BITS-1:0]          read_row;
  logic [STORE_BANKS*INSTRUCTION-1:0]       read_data;
  logic                                     store_request;
  logic                                     store_valid;
  logic [ROW_BITS-1:0]                      store_row;
  logic [WORD-1:0]                          store_data;

  // Texture links
  logic [SEQUENCERS-1:0]                    seq_tex_req_valid;
  logic [SEQUENCERS-1:0]                    seq_tex_req_ready;
  logic [SEQUENCERS*WORD-1:0]               seq_tex_req_data;
  logic [SEQUENCERS*TEX_TAG_BITS-1:0]       seq_tex_req_tag;
  logic [SEQUENCERS-1:0]                    seq_tex_ret_valid;
  logic [SEQUENCERS-1:0]                    seq_tex_ret_ready;
  logic [SEQUENCERS*WORD-1:0]               seq_tex_ret_data;
  logic [SEQUENCERS*TEX_TAG_BITS-1:0]       seq_tex_ret_tag;

  // Texture beats across the row channel
  logic                                     request_beat_valid;
  logic                                     request_beat_ready_next;
  logic [WORD/2-1:0]                        request_beat_data;
  logic [CLUSTER_TEX_TAG_BITS-1:0]          request_beat_tag;
  logic                                     return_beat_valid;
  logic                                     return_beat_ready;
  logic [WORD/2-1:0]                        return_beat_data;
  logic [CLUSTER_TEX_TAG_BITS-1:0]          return_beat_tag;

  // Shaded links
  logic [SEQUENCERS-1:0]                    seq_shade_valid;
  logic [SEQUENCERS-1:0]                    seq_shade_ready;
  logic [SEQUENCERS*WORD-1:0]               seq_shade_data;
  logic [SEQUENCERS*GROUP_BITS-1:0]         seq_shade_group;
  logic [SEQUENCERS*EXPORT_INDEX_BITS-1:0]  seq_shade_index;
  logic [SEQUENCERS*FRAGMENTS-1:0]          seq_shade_mask;

  fsc_reset_sync #(
    .USERS (USERS)
  ) u_reset_sync (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .reset_n        (reset_n),
    .port_reset_n   (port_reset_n),
    .config_reset_n (config_reset_n),
    .ring_reset_n   (ring_reset_n)
  );

  // The top's own scan chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // Top ring node, hop 0
  fsc_ring_node #(
    .DEFAULTS (32'h0000_000F),
    .PRESENT  (4'b0001)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n[TOP]),
    .clk            (clk),
    .config_reset_n (config_reset_n[TOP]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_ready (ring_ready[0]),
    .ring_out_data  (ring_data[7:0]),
    .settings       (top_settings)
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_ready[4] = ring_out_ready;
  assign ring_out_data = ring_data[39:32];

  fsc_quad_distributor #(
    .SEQUENCERS (SEQUENCERS)
  ) u_quad_distributor (
    .clk              (clk),
    .reset_n          (reset_n[TOP]),
    .port_reset_n     (port_reset_n),
    .scan_en          (scan_en),
    .quad_valid       (quad_valid),
    .quad_ready       (quad_ready),
    .quad_kind        (quad_kind),
    .quad_pc          (quad_pc),
    .quad_last        (quad_last),
    .quad_data        (quad_data),
    .sequencer_enable (top_settings[8*RING_SEQUENCER_ENABLE +: SEQUENCERS]),
    .launch_valid     (launch_valid),
    .launch_ready     (launch_ready),
    .launch_data      (launch_data),
    .launch_last      (launch_last),
    .launch_pc        (launch_pc),
    .launch_mask      (launch_mask),
    .group_done_valid (group_done_valid),
    .store_request    (store_request),
    .store_valid      (store_valid),
    .store_row        (store_row),
    .store_data       (store_data)
  );

  fsc_fetch_crossbar u_fetch_crossbar (
    .clk             (clk),
    .reset_n         (reset_n[TOP]),
    .scan_en         (scan_en),
    .store_request   (store_request),
    .fetch_bank      (fetch_bank),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_pc    (fetch_req_pc),
    .fetch_req_group (fetch_req_group),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_data  (fetch_rsp_data),
    .fetch_rsp_group (fetch_rsp_group),
    .read_valid      (read_valid),
    .read_row        (read_row),
    .read_data       (read_data)
  );

  fsc_instruction_store u_instruction_store (
    .clk         (clk),
    .reset_n     (reset_n[TOP]),
    .scan_en     (scan_en),
    .read_valid  (read_valid),
    .read_row    (read_row),
    .write_valid (store_valid),
    .write_row   (store_row),
    .write_data  (store_data),
    .read_data   (read_data)
  );

  fsc_texture_router #(
    .SEQUENCERS (SEQUENCERS)
  ) u_texture_router (
    .clk                (clk),
    .reset_n            (reset_n[TOP]),
    .port_reset_n       (port_reset_n),
    .scan_en            (scan_en),
    .seq_req_valid      (seq_tex_req_valid),
    .seq_req_ready      (seq_tex_req_ready),
    .seq_req_data       (seq_tex_req_data),
    .seq_req_tag        (seq_tex_req_tag),
    .seq_ret_valid      (seq_tex_ret_valid),
    .seq_ret_ready      (seq_tex_ret_ready),
    .seq_ret_data       (seq_tex_ret_data),
    .seq_ret_tag        (seq_tex_ret_tag),
    .request_beat_valid (request_beat_valid),
    .request_beat_ready_next (request_beat_ready_next),
    .request_beat_data  (request_beat_data),
    .request_beat_tag   (request_beat_tag),
    .return_beat_valid  (return_beat_valid),
    .return_beat_ready  (return_beat_ready),
    .return_beat_data   (return_beat_data),
    .return_beat_tag    (return_beat_tag)
  );

  // Texture port registers, placed at the east end of the row channel
  fsc_texture_port u_texture_port (
    .clk                (clk),
    .reset_n            (reset_n[TOP]),
    .port_reset_n       (port_reset_n),
    .scan_en            (scan_en),
    .request_beat_valid (request_beat_valid),
    .request_beat_ready_next (request_beat_ready_next),
    .request_beat_data  (request_beat_data),
    .request_beat_tag   (request_beat_tag),
    .return_beat_valid  (return_beat_valid),
    .return_beat_ready  (return_beat_ready),
    .return_beat_data   (return_beat_data),
    .return_beat_tag    (return_beat_tag),
    .tex_req_valid      (tex_req_valid),
    .tex_req_ready      (tex_req_ready),
    .tex_req_data       (tex_req_data),
    .tex_req_tag        (tex_req_tag),
    .tex_ret_valid      (tex_ret_valid),
    .tex_ret_ready      (tex_ret_ready),
    .tex_ret_data       (tex_ret_data),
    .tex_ret_tag        (tex_ret_tag)
  );

  fsc_output_router #(
    .SEQUENCERS (SEQUENCERS)
  ) u_output_router (
    .clk             (clk),
    .reset_n         (reset_n[TOP]),
    .port_reset_n    (port_reset_n),
    .scan_en         (scan_en),
    .seq_valid       (seq_shade_valid),
    .seq_ready       (seq_shade_ready),
    .seq_data        (seq_shade_data),
    .seq_group       (seq_shade_group),
    .seq_index       (seq_shade_index),
    .seq_mask        (seq_shade_mask),
    .shade_valid     (shade_valid),
    .shade_ready     (shade_ready),
    .shade_data      (shade_data),
    .shade_sequencer (shade_sequencer),
    .shade_group     (shade_group),
    .shade_index     (shade_index),
    .shade_mask      (shade_mask)
  );

  // Sequencers, ring order u_seq0, u_seq1, u_seq3, u_seq2

  fsc_seq u_seq0 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .reset_n            (reset_n[0]),
    .ring_reset_n       (ring_reset_n[0]),
    .config_reset_n     (config_reset_n[0]),

    .scan_en            (scan_en),
    .scan_in            (scan_in[TOP_SCAN_CHAINS+SEQ_SCAN_CHAINS*0 +: SEQ_SCAN_CHAINS]),
    .scan_out           (scan_out[TOP_SCAN_CHAINS+SEQ_SCAN_CHAINS*0 +: SEQ_SCAN_CHAINS]),

    .quad_valid         (launch_valid[0]),
    .quad_ready         (launch_ready[0]),
    .quad_data          (launch_data[WORD*0 +: WORD]),
    .quad_last          (launch_last[0]),
    .quad_pc            (launch_pc[PC_BITS*0 +: PC_BITS]),
    .quad_mask          (launch_mask[FRAGMENTS*0 +: FRAGMENTS]),
    .group_done_valid   (group_done_valid[0]),

    .fetch_bank         (fetch_bank[2*0 +: 2]),
    .fetch_req_valid    (fetch_req_valid[0]),
    .fetch_req_ready    (fetch_req_ready[0]),
    .fetch_req_pc       (fetch_req_pc[PC_BITS*0 +: PC_BITS]),
    .fetch_req_group    (fetch_req_group[GROUP_BITS*0 +: GROUP_BITS]),
    .fetch_rsp_valid    (fetch_rsp_valid[0]),
    .fetch_rsp_data     (fetch_rsp_data[INSTRUCTION*0 +: INSTRUCTION]),
    .fetch_rsp_group    (fetch_rsp_group[GROUP_BITS*0 +: GROUP_BITS]),

    .lane_operand_valid      (lane0_operand_valid),
    .lane_operand_data       (lane0_operand_data),
    .lane_operand_opcode     (lane0_operand_opcode),
    .lane_operand_group      (lane0_operand_group),
    .lane_operand_register   (lane0_operand_register),
    .lane_operand_generation (lane0_operand_generation),
    .lane_operand_mask       (lane0_operand_mask),

    .lane_result_valid       (lane0_result_valid),
    .lane_result_ready       (lane0_result_ready),
    .lane_result_data        (lane0_result_data),
    .lane_result_group       (lane0_result_group),
    .lane_result_register    (lane0_result_register),
    .lane_result_generation  (lane0_result_generation),

    .tex_req_valid      (seq_tex_req_valid[0]),
    .tex_req_ready      (seq_tex_req_ready[0]),
    .tex_req_data       (seq_tex_req_data[WORD*0 +: WORD]),
    .tex_req_tag        (seq_tex_req_tag[TEX_TAG_BITS*0 +: TEX_TAG_BITS]),

    .tex_ret_valid      (seq_tex_ret_valid[0]),
    .tex_ret_ready      (seq_tex_ret_ready[0]),
    .tex_ret_data       (seq_tex_ret_data[WORD*0 +: WORD]),
    .tex_ret_tag        (seq_tex_ret_tag[TEX_TAG_BITS*0 +: TEX_TAG_BITS]),

    .shade_valid        (seq_shade_valid[0]),
    .shade_ready        (seq_shade_ready[0]),
    .shade_data         (seq_shade_data[WORD*0 +: WORD]),
    .shade_group        (seq_shade_group[GROUP_BITS*0 +: GROUP_BITS]),
    .shade_index        (seq_shade_index[EXPORT_INDEX_BITS*0 +: EXPORT_INDEX_BITS]),
    .shade_mask         (seq_shade_mask[FRAGMENTS*0 +: FRAGMENTS]),

    .ring_in_valid      (ring_valid[0]),
    .ring_in_ready      (ring_ready[0]),
    .ring_in_data       (ring_data[8*0 +: 8]),
    .ring_out_valid     (ring_valid[1]),
    .ring_out_ready     (ring_ready[1]),
    .ring_out_data      (ring_data[8*1 +: 8])
  );

  fsc_seq u_seq1 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .reset_n            (reset_n[1]),
    .ring_reset_n       (ring_reset_n[1]),
    .config_reset_n     (config_reset_n[1]),

    .scan_en            (scan_en),
    .scan_in            (scan_in[TOP_SCAN_CHAINS+SEQ_SCAN_CHAINS*1 +: SEQ_SCAN_CHAINS]),
    .scan_out           (scan_out[TOP_SCAN_CHAINS+SEQ_SCAN_CHAINS*1 +: SEQ_SCAN_CHAINS]),

    .quad_valid         (launch_valid[1]),
    .quad_ready         (launch_ready[1]),
    .quad_data          (launch_data[WORD*1 +: WORD]),
    .quad_last          (launch_last[1]),
    .quad_pc            (launch_pc[PC_BITS*1 +: PC_BITS]),
    .quad_mask          (launch_mask[FRAGMENTS*1 +: FRAGMENTS]),
    .group_done_valid   (group_done_valid[1]),

    .fetch_bank         (fetch_bank[2*1 +: 2]),
    .fetch_req_valid    (fetch_req_valid[1]),
    .fetch_req_ready    (fetch_req_ready[1]),
    .fetch_req_pc       (fetch_req_pc[PC_BITS*1 +: PC_BITS]),
    .fetch_req_group    (fetch_req_group[GROUP_BITS*1 +: GROUP_BITS]),
    .fetch_rsp_valid    (fetch_rsp_valid[1]),
    .fetch_rsp_data     (fetch_rsp_data[INSTRUCTION*1 +: INSTRUCTION]),
    .fetch_rsp_group    (fetch_rsp_group[GROUP_BITS*1 +: GROUP_BITS]),

    .lane_operand_valid      (lane1_operand_valid),
    .lane_operand_data       (lane1_operand_data),
    .lane_operand_opcode     (lane1_operand_opcode),
    .lane_operand_group      (lane1_operand_group),
    .lane_operand_register   (lane1_operand_register),
    .lane_operand_generation (lane1_operand_generation),
    .lane_operand_mask       (lane1_operand_mask),

    .lane_result_valid       (lane1_result_valid),
    .lane_result_ready       (lane1_result_ready),
    .lane_result_data        (lane1_result_data),
    .lane_result_group       (lane1_result_group),
    .lane_result_register    (lane1_result_register),
    .lane_result_generation  (lane1_result_generation),

    .tex_req_valid      (seq_tex_req_valid[1]),
    .tex_req_ready      (seq_tex_req_ready[1]),
    .tex_req_data       (seq_tex_req_data[WORD*1 +: WORD]),
    .tex_req_tag        (seq_tex_req_tag[TEX_TAG_BITS*1 +: TEX_TAG_BITS]),

    .tex_ret_valid      (seq_tex_ret_valid[1]),
    .tex_ret_ready      (seq_tex_ret_ready[1]),
    .tex_ret_data       (seq_tex_ret_data[WORD*1 +: WORD]),
    .tex_ret_tag        (seq_tex_ret_tag[TEX_TAG_BITS*1 +: TEX_TAG_BITS]),

    .shade_valid        (seq_shade_valid[1]),
    .shade_ready        (seq_shade_ready[1]),
    .shade_data         (seq_shade_data[WORD*1 +: WORD]),
    .shade_group        (seq_shade_group[GROUP_BITS*1 +: GROUP_BITS]),
    .shade_index        (seq_shade_index[EXPORT_INDEX_BITS*1 +: EXPORT_INDEX_BITS]),
    .shade_mask         (seq_shade_mask[FRAGMENTS*1 +: FRAGMENTS]),

    .ring_in_valid      (ring_valid[1]),
    .ring_in_ready      (ring_ready[1]),
    .ring_in_data       (ring_data[8*1 +: 8]),
    .ring_out_valid     (ring_valid[2]),
    .ring_out_ready     (ring_ready[2]),
    .ring_out_data      (ring_data[8*2 +: 8])
  );

  fsc_seq u_seq2 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .reset_n            (reset_n[2]),
    .ring_reset_n       (ring_reset_n[2]),
    .config_reset_n     (config_reset_n[2]),

    .scan_en            (scan_en),
    .scan_in            (scan_in[TOP_SCAN_CHAINS+SEQ_SCAN_CHAINS*2 +: SEQ_SCAN_CHAINS]),
    .scan_out           (scan_out[TOP_SCAN_CHAINS+SEQ_SCAN_CHAINS*2 +: SEQ_SCAN_CHAINS]),

    .quad_valid         (launch_valid[2]),
    .quad_ready         (launch_ready[2]),
    .quad_data          (launch_data[WORD*2 +: WORD]),
    .quad_last          (launch_last[2]),
    .quad_pc            (launch_pc[PC_BITS*2 +: PC_BITS]),
    .quad_mask          (launch_mask[FRAGMENTS*2 +: FRAGMENTS]),
    .group_done_valid   (group_done_valid[2]),

    .fetch_bank         (fetch_bank[2*2 +: 2]),
    .fetch_req_valid    (fetch_req_valid[2]),
    .fetch_req_ready    (fetch_req_ready[2]),
    .fetch_req_pc       (fetch_req_pc[PC_BITS*2 +: PC_BITS]),
    .fetch_req_group    (fetch_req_group[GROUP_BITS*2 +: GROUP_BITS]),
    .fetch_rsp_valid    (fetch_rsp_valid[2]),
    .fetch_rsp_data     (fetch_rsp_data[INSTRUCTION*2 +: INSTRUCTION]),
    .fetch_rsp_group    (fetch_rsp_group[GROUP_BITS*2 +: GROUP_BITS]),

    .lane_operand_valid      (lane2_operand_valid),
    .lane_operand_data       (lane2_operand_data),
    .lane_operand_opcode     (lane2_operand_opcode),
    .lane_operand_group      (lane2_operand_group),
    .lane_operand_register   (lane2_operand_register),
    .lane_operand_generation (lane2_operand_generation),
    .lane_operand_mask       (lane2_operand_mask),

    .lane_result_valid       (lane2_result_valid),
    .lane_result_ready       (lane2_result_ready),
    .lane_result_data        (lane2_result_data),
    .lane_result_group       (lane2_result_group),
    .lane_result_register    (lane2_result_register),
    .lane_result_generation  (lane2_result_generation),

    .tex_req_valid      (seq_tex_req_valid[2]),
    .tex_req_ready      (seq_tex_req_ready[2]),
    .tex_req_data       (seq_tex_req_data[WORD*2 +: WORD]),
    .tex_req_tag        (seq_tex_req_tag[TEX_TAG_BITS*2 +: TEX_TAG_BITS]),

    .tex_ret_valid      (seq_tex_ret_valid[2]),
    .tex_ret_ready      (seq_tex_ret_ready[2]),
    .tex_ret_data       (seq_tex_ret_data[WORD*2 +: WORD]),
    .tex_ret_tag        (seq_tex_ret_tag[TEX_TAG_BITS*2 +: TEX_TAG_BITS]),

    .shade_valid        (seq_shade_valid[2]),
    .shade_ready        (seq_shade_ready[2]),
    .shade_data         (seq_shade_data[WORD*2 +: WORD]),
    .shade_group        (seq_shade_group[GROUP_BITS*2 +: GROUP_BITS]),
    .shade_index        (seq_shade_index[EXPORT_INDEX_BITS*2 +: EXPORT_INDEX_BITS]),
    .shade_mask         (seq_shade_mask[FRAGMENTS*2 +: FRAGMENTS]),

    .ring_in_valid      (ring_valid[3]),
    .ring_in_ready      (ring_ready[3]),
    .ring_in_data       (ring_data[8*3 +: 8]),
    .ring_out_valid     (ring_valid[4]),
    .ring_out_ready     (ring_ready[4]),
    .ring_out_data      (ring_data[8*4 +: 8])
  );

  fsc_seq u_seq3 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .reset_n            (reset_n[3]),
    .ring_reset_n       (ring_reset_n[3]),
    .config_reset_n     (config_reset_n[3]),

    .scan_en            (scan_en),
    .scan_in            (scan_in[TOP_SCAN_CHAINS+SEQ_SCAN_CHAINS*3 +: SEQ_SCAN_CHAINS]),
    .scan_out           (scan_out[TOP_SCAN_CHAINS+SEQ_SCAN_CHAINS*3 +: SEQ_SCAN_CHAINS]),

    .quad_valid         (launch_valid[3]),
    .quad_ready         (launch_ready[3]),
    .quad_data          (launch_data[WORD*3 +: WORD]),
    .quad_last          (launch_last[3]),
    .quad_pc            (launch_pc[PC_BITS*3 +: PC_BITS]),
    .quad_mask          (launch_mask[FRAGMENTS*3 +: FRAGMENTS]),
    .group_done_valid   (group_done_valid[3]),

    .fetch_bank         (fetch_bank[2*3 +: 2]),
    .fetch_req_valid    (fetch_req_valid[3]),
    .fetch_req_ready    (fetch_req_ready[3]),
    .fetch_req_pc       (fetch_req_pc[PC_BITS*3 +: PC_BITS]),
    .fetch_req_group    (fetch_req_group[GROUP_BITS*3 +: GROUP_BITS]),
    .fetch_rsp_valid    (fetch_rsp_valid[3]),
    .fetch_rsp_data     (fetch_rsp_data[INSTRUCTION*3 +: INSTRUCTION]),
    .fetch_rsp_group    (fetch_rsp_group[GROUP_BITS*3 +: GROUP_BITS]),

    .lane_operand_valid      (lane3_operand_valid),
    .lane_operand_data       (lane3_operand_data),
    .lane_operand_opcode     (lane3_operand_opcode),
    .lane_operand_group      (lane3_operand_group),
    .lane_operand_register   (lane3_operand_register),
    .lane_operand_generation (lane3_operand_generation),
    .lane_operand_mask       (lane3_operand_mask),

    .lane_result_valid       (lane3_result_valid),
    .lane_result_ready       (lane3_result_ready),
    .lane_result_data        (lane3_result_data),
    .lane_result_group       (lane3_result_group),
    .lane_result_register    (lane3_result_register),
    .lane_result_generation  (lane3_result_generation),

    .tex_req_valid      (seq_tex_req_valid[3]),
    .tex_req_ready      (seq_tex_req_ready[3]),
    .tex_req_data       (seq_tex_req_data[WORD*3 +: WORD]),
    .tex_req_tag        (seq_tex_req_tag[TEX_TAG_BITS*3 +: TEX_TAG_BITS]),

    .tex_ret_valid      (seq_tex_ret_valid[3]),
    .tex_ret_ready      (seq_tex_ret_ready[3]),
    .tex_ret_data       (seq_tex_ret_data[WORD*3 +: WORD]),
    .tex_ret_tag        (seq_tex_ret_tag[TEX_TAG_BITS*3 +: TEX_TAG_BITS]),

    .shade_valid        (seq_shade_valid[3]),
    .shade_ready        (seq_shade_ready[3]),
    .shade_data         (seq_shade_data[WORD*3 +: WORD]),
    .shade_group        (seq_shade_group[GROUP_BITS*3 +: GROUP_BITS]),
    .shade_index        (seq_shade_index[EXPORT_INDEX_BITS*3 +: EXPORT_INDEX_BITS]),
    .shade_mask         (seq_shade_mask[FRAGMENTS*3 +: FRAGMENTS]),

    .ring_in_valid      (ring_valid[2]),
    .ring_in_ready      (ring_ready[2]),
    .ring_in_data       (ring_data[8*2 +: 8]),
    .ring_out_valid     (ring_valid[3]),
    .ring_out_ready     (ring_ready[3]),
    .ring_out_data      (ring_data[8*3 +: 8])
  );

endmodule
