`timescale 1ns / 1ps
// Bench texture unit: texels of each request return a fixed latency after it is taken
module fsc_bench_texture
  import fsc_pkg::*;
  import fsc_model_pkg::*;
(
  input  logic                             clk,
  input  longint                           cycle,
  input  logic                             flush,
  input  int                               ready_percent,

  input  logic                             req_valid,
  output logic                             req_ready,
  input  logic [WORD-1:0]                  req_data,
  input  logic [CLUSTER_TEX_TAG_BITS-1:0]  req_tag,

  output logic                             ret_valid,
  input  logic                             ret_ready,
  output logic [WORD-1:0]                  ret_data,
  output logic [CLUSTER_TEX_TAG_BITS-1:0]  ret_tag
);

  localparam int LATENCY = 150;

  typedef struct {
    longint due;
    logic [WORD-1:0] data;
    logic [CLUSTER_TEX_TAG_BITS-1:0] tag;
  } texel_return_t;

  texel_return_t pending[$];
  texel_return_t current;
  bit presenting;

  initial begin
    presenting = 0;
    current = '{due: 0, data: '0, tag: '0};
    req_ready = 1'b0;
    ret_valid = 1'b0;
    ret_data = '0;
    ret_tag = '0;
  end

  // The newest texels become due now, so that they wait at the port through a reset
  task automatic hurry_newest();
    texel_return_t texels;
    if (pending.size() > 0) begin
      texels = pending.pop_back();
      texels.due = cycle;
      pending.push_front(texels);
    end
  endtask

  function automatic int outstanding();
    return pending.size() + (presenting ? 1 : 0);
  endfunction

  // Texels of a request taken at edge n are sampled from edge n + LATENCY on
  always @(posedge clk) begin
    texel_return_t texels;
    if (flush) begin
      pending = {};
      presenting = 0;
    end else begin
      if (ret_valid && ret_ready)
        presenting = 0;
      if (req_valid && req_ready) begin
        texels.due = cycle + LATENCY;
        texels.data = texture(req_data);
        texels.tag = req_tag;
        pending.push_back(texels);
      end
      if (!presenting && pending.size() > 0 && pending[0].due <= cycle + 1) begin
        current = pending.pop_front();
        presenting = 1;
      end
    end
    req_ready <= !flush && ($urandom_range(0, 99) < ready_percent);
    ret_valid <= presenting;
    ret_data <= current.data;
    ret_tag <= current.tag;
  end

endmodule
