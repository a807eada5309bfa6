// Texture router: four request links to the east edge, returns back by their tag
//
// Each partition's request waits in a link register at its pins, and a round robin sends one
// at a time to the texture port at the east edge as two beats of 128 bits, adding the
// sequencer number to the tag. The link register is freed when beat 1 is loaded. Returns
// arrive the same way, beat 1 always in the cycle after beat 0, and go to the link register
// of the sequencer in tag bits 11:10. The return ready is raised only when that beat 1 is
// sure to move on, so an arriving beat never has to wait.
module fsc_texture_router
  import fsc_pkg::*;
#(
  parameter int SEQUENCERS = 4
)(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  port_reset_n,
  input  logic                                  scan_en,

  input  logic [SEQUENCERS-1:0]                 seq_req_valid,
  output logic [SEQUENCERS-1:0]                 seq_req_ready,
  input  logic [SEQUENCERS*WORD-1:0]            seq_req_data,
  input  logic [SEQUENCERS*TEX_TAG_BITS-1:0]    seq_req_tag,

  output logic [SEQUENCERS-1:0]                 seq_ret_valid,
  input  logic [SEQUENCERS-1:0]                 seq_ret_ready,
  output logic [SEQUENCERS*WORD-1:0]            seq_ret_data,
  output logic [SEQUENCERS*TEX_TAG_BITS-1:0]    seq_ret_tag,

  output logic                                  request_beat_valid,
  input  logic                                  request_beat_ready_next,
  output logic [WORD/2-1:0]                     request_beat_data,
  output logic [CLUSTER_TEX_TAG_BITS-1:0]       request_beat_tag,

  input  logic                                  return_beat_valid,
  output logic                                  return_beat_ready,
  input  logic [WORD/2-1:0]                     return_beat_data,
  input  logic [CLUSTER_TEX_TAG_BITS-1:0]       return_beat_tag
);

  localparam int HALF = WORD / 2;

  logic [SEQUENCERS-1:0]              link_valid;
  logic [SEQUENCERS*WORD-1:0]         link_data;
  logic [SEQUENCERS*TEX_TAG_BITS-1:0] link_tag;
  logic [SEQUENCERS-1:0]              grant;
  logic [1:0]                         granted;
  logic [1:0]                         last_granted;

  // Request link registers, one transfer every other cycle per partition
  for (genvar p = 0; p < SEQUENCERS; p++) begin : g_request_link
    logic                    accepted;
    logic                    link_valid_next;
    logic                    link_clk;
    logic [WORD-1:0]         data;
    logic [TEX_TAG_BITS-1:0] tag;

    assign accepted = seq_req_valid[p] && seq_req_ready[p];
    assign link_valid_next = accepted || link_valid[p] && !grant[p];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        link_valid[p] <= 1'b0;
      end else begin
        link_valid[p] <= link_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n || !port_reset_n) begin
        seq_req_ready[p] <= 1'b0;
      end else begin
        seq_req_ready[p] <= !link_valid_next;
      end
    end

    fsc_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (accepted || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      data <= seq_req_data[WORD*p +: WORD];
      tag <= seq_req_tag[TEX_TAG_BITS*p +: TEX_TAG_BITS];
    end

    assign link_data[WORD*p +: WORD] = data;
    assign link_tag[TEX_TAG_BITS*p +: TEX_TAG_BITS] = tag;
  end

  // Request beat register
  logic       request_second;
  logic       advance;
  logic       finish;
  logic       start;
  logic [1:0] beat_sequencer;
  logic [1:0] selected;
  logic       request_clk;

  // The port's ready register stands at the east edge, and its fanout here is
  // the request data registers' 128 enables at the row channel's mouth: from
  // that one register the ready crossed the channel into the fanout and missed
  // setup by 283 ps at the slow corner. The router loads its own copy from the
  // port's next state, with the same reset, so the two always agree.
  logic request_beat_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_beat_ready <= 1'b0;
    end else begin
      request_beat_ready <= request_beat_ready_next;
    end
  end

  assign advance = !request_beat_valid || request_beat_ready;
  assign finish = advance && request_beat_valid && !request_second;
  assign start = advance && !finish && |link_valid;
  assign beat_sequencer = request_beat_tag[CLUSTER_TEX_TAG_BITS-1 -: 2];
  assign selected = finish ? beat_sequencer : granted;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_beat_valid <= 1'b0;
      request_second <= 1'b0;
    end else if (advance) begin
      request_beat_valid <= finish || start;
      request_second <= finish;
    end
  end

  // Round robin from the sequencer after the last grant
  always_comb begin
    granted = last_granted;
    for (int offset = SEQUENCERS; offset >= 1; offset--) begin
      if (link_valid[2'(last_granted + 2'(offset))]) begin
        granted = 2'(last_granted + 2'(offset));
      end
    end
  end

  always_comb begin
    grant = '0;
    grant[beat_sequencer] = finish;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_granted <= 2'(SEQUENCERS - 1);
    end else if (start) begin
      last_granted <= granted;
    end
  end

  fsc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (advance && (request_beat_valid || |link_valid) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_beat_tag <= {selected, link_tag[TEX_TAG_BITS*selected +: TEX_TAG_BITS]};
    if (finish) begin
      request_beat_data <= link_data[WORD*selected + HALF +: HALF];
    end else begin
      request_beat_data <= link_data[WORD*selected +: HALF];
    end
  end

  // Return beat registers
  logic                               arrival_valid;
  logic                               arrival_second;
  logic [HALF-1:0]                    arrival_data;
  logic [CLUSTER_TEX_TAG_BITS-1:0]    arrival_tag;
  logic [HALF-1:0]                    arrival_low;
  logic                               holds_first;
  logic                               capture;
  logic                               second_next;
  logic [1:0]                         target;
  logic [SEQUENCERS-1:0]              load;
  logic [SEQUENCERS-1:0]              seq_ret_valid_next;
  logic                               arrival_clk;
  logic                               low_clk;

  assign holds_first = arrival_valid && !arrival_second;
  assign capture = return_beat_ready || holds_first;
  assign second_next = capture ? holds_first && return_beat_valid : arrival_valid && arrival_second;
  assign target = arrival_tag[CLUSTER_TEX_TAG_BITS-1 -: 2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_valid <= 1'b0;
      arrival_second <= 1'b0;
      return_beat_ready <= 1'b0;
    end else begin
      if (capture) begin
        arrival_valid <= return_beat_valid;
        arrival_second <= holds_first;
      end
      return_beat_ready <= !second_next || !seq_ret_valid_next[target];
    end
  end

  fsc_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (capture && return_beat_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_data <= return_beat_data;
    arrival_tag <= return_beat_tag;
  end

  fsc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (holds_first || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    arrival_low <= arrival_data;
  end

  // Return link registers at the partition pins
  for (genvar p = 0; p < SEQUENCERS; p++) begin : g_return_link
    logic                    link_clk;
    logic [WORD-1:0]         data;
    logic [TEX_TAG_BITS-1:0] tag;

    assign load[p] = arrival_valid && arrival_second && target == 2'(p) && !seq_ret_valid[p];
    assign seq_ret_valid_next[p] = load[p] || seq_ret_valid[p] && !seq_ret_ready[p];

    always_ff @(posedge clk) begin
      if (!reset_n || !port_reset_n) begin
        seq_ret_valid[p] <= 1'b0;
      end else begin
        seq_ret_valid[p] <= seq_ret_valid_next[p];
      end
    end

    fsc_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (load[p] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      data <= {arrival_data, arrival_low};
      tag <= arrival_tag[TEX_TAG_BITS-1:0];
    end

    assign seq_ret_data[WORD*p +: WORD] = data;
    assign seq_ret_tag[TEX_TAG_BITS*p +: TEX_TAG_BITS] = tag;
  end

endmodule
