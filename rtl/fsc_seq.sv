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

endmodule
