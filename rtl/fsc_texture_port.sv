// Texture port registers at the east edge and their end of the two-beat link
//
// A request crosses the row channel from the texture router as two beats of 128 bits, low
// half first, each with the whole tag. Beat 0 waits in the half register and beat 1 joins it
// in the port register, so the link ready of a beat 1 says that the port register is free.
// A return goes the other way: its low half and tag leave from the link register and the
// high half follows in the next cycle. The router takes that beat 1 without a ready, which
// lets tex_ret_ready rise while it is on the link and keeps one return every two cycles.
module fsc_texture_port
  import fsc_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               port_reset_n,
  input  logic                               scan_en,

  input  logic                               request_beat_valid,
  output logic                               request_beat_ready_next,
  input  logic [WORD/2-1:0]                  request_beat_data,
  input  logic [CLUSTER_TEX_TAG_BITS-1:0]    request_beat_tag,

  output logic                               return_beat_valid,
  input  logic                               return_beat_ready,
  output logic [WORD/2-1:0]                  return_beat_data,
  output logic [CLUSTER_TEX_TAG_BITS-1:0]    return_beat_tag,

  output logic                               tex_req_valid,
  input  logic                               tex_req_ready,
  output logic [WORD-1:0]                    tex_req_data,
  output logic [CLUSTER_TEX_TAG_BITS-1:0]    tex_req_tag,

  input  logic                               tex_ret_valid,
  output logic                               tex_ret_ready,
  input  logic [WORD-1:0]                    tex_ret_data,
  input  logic [CLUSTER_TEX_TAG_BITS-1:0]    tex_ret_tag
);

  localparam int HALF = WORD / 2;

  // Request beats
  logic              half_valid;
  logic              request_beat_ready;
  logic [HALF-1:0]   half_data;
  logic              request_beat;
  logic              second_request_beat;
  logic              half_valid_next;
  logic              request_valid_next;
  logic              half_clk;
  logic              request_clk;

  assign request_beat = request_beat_valid && request_beat_ready;
  assign second_request_beat = request_beat && half_valid;
  assign half_valid_next = half_valid ? !second_request_beat : request_beat;
  assign request_valid_next = second_request_beat || tex_req_valid && !tex_req_ready;

  // The router keeps a copy of the ready register at its own end of the link
  // (fsc_texture_router), loaded from this next state.
  assign request_beat_ready_next = !half_valid_next || !request_valid_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_valid <= 1'b0;
      request_beat_ready <= 1'b0;
    end else begin
      half_valid <= half_valid_next;
      request_beat_ready <= request_beat_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !port_reset_n) begin
      tex_req_valid <= 1'b0;
    end else begin
      tex_req_valid <= request_valid_next;
    end
  end

  fsc_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (!half_valid && request_beat_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_data <= request_beat_data;
  end

  // Request port register
  fsc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (half_valid && request_beat_ready || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    tex_req_tag <= request_beat_tag;
    tex_req_data <= {request_beat_data, half_data};
  end

  // Return port and link registers
  logic              return_second;
  logic [HALF-1:0]   return_high;
  logic              return_accepted;
  logic              return_valid_next;
  logic              return_second_next;
  logic              high_clk;
  logic              return_clk;

  assign return_accepted = tex_ret_valid && tex_ret_ready;

  always_comb begin
    return_valid_next = return_beat_valid;
    return_second_next = return_second;
    if (return_accepted) begin
      return_valid_next = 1'b1;
      return_second_next = 1'b0;
    end else if (return_beat_valid && return_second) begin
      return_valid_next = 1'b0;
    end else if (return_beat_valid && return_beat_ready) begin
      return_second_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_beat_valid <= 1'b0;
      return_second <= 1'b0;
    end else begin
      return_beat_valid <= return_valid_next;
      return_second <= return_second_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !port_reset_n) begin
      tex_ret_ready <= 1'b0;
    end else begin
      tex_ret_ready <= !(return_valid_next && !return_second_next);
    end
  end

  // The link register is free whenever tex_ret_ready is high, and otherwise holds beat 0
  fsc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (tex_ret_ready || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    return_high <= tex_ret_data[WORD-1:HALF];
  end

  fsc_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (tex_ret_ready || return_beat_ready || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (tex_ret_ready) begin
      return_beat_tag <= tex_ret_tag;
      return_beat_data <= tex_ret_data[HALF-1:0];
    end else begin
      return_beat_data <= return_high;
    end
  end

endmodule
