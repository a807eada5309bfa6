// Fetch crossbar between the four partitions and the instruction store banks
//
// In crossbar cycle c, sequencer p owns bank (c + p) mod 4, so the banks never conflict.
// A request accepted at an edge sits in its link register for one cycle, enters the bank's
// input register at the next edge, is read by the macro at the one after, and its word is
// registered at the partition pin one edge later: FETCH_LATENCY cycles in all.
module fsc_fetch_crossbar
  import fsc_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  input  logic                                store_request,

  output logic [2*STORE_BANKS-1:0]            fetch_bank,
  input  logic [STORE_BANKS-1:0]              fetch_req_valid,
  output logic [STORE_BANKS-1:0]              fetch_req_ready,
  input  logic [STORE_BANKS*PC_BITS-1:0]      fetch_req_pc,
  input  logic [STORE_BANKS*GROUP_BITS-1:0]   fetch_req_group,
  output logic [STORE_BANKS-1:0]              fetch_rsp_valid,
  output logic [STORE_BANKS*INSTRUCTION-1:0]  fetch_rsp_data,
  output logic [STORE_BANKS*GROUP_BITS-1:0]   fetch_rsp_group,

  output logic [STORE_BANKS-1:0]              read_valid,
  output logic [STORE_BANKS*(PC_BITS-2)-1:0]  read_row,
  input  logic [STORE_BANKS*INSTRUCTION-1:0]  read_data
);

  localparam int ROW_BITS = PC_BITS - 2;

  logic [1:0]                          rotation;
  logic [STORE_BANKS-1:0]              request_valid;
  logic [STORE_BANKS*ROW_BITS-1:0]     request_row;
  logic [STORE_BANKS*GROUP_BITS-1:0]   request_group;

  // Rotation of bank ownership
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotation <= 2'd0;
    end else begin
      rotation <= rotation + 2'd1;
    end
  end

  for (genvar p = 0; p < STORE_BANKS; p++) begin : g_sequencer
    logic                   tag_valid_first;
    logic                   tag_valid_second;
    logic [GROUP_BITS-1:0]  tag_group_first;
    logic [GROUP_BITS-1:0]  tag_group_second;
    logic [1:0]             response_bank;
    logic                   response_clk;
    logic [INSTRUCTION-1:0] response_data;
    logic [GROUP_BITS-1:0]  response_group;

    // Bank offered at the pin, one cycle ahead of the rotation
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        fetch_bank[2*p +: 2] <= 2'(p + 1);
      end else begin
        fetch_bank[2*p +: 2] <= fetch_bank[2*p +: 2] + 2'd1;
      end
    end

    // The cycle two edges before a store write stays free of requests
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        fetch_req_ready[p] <= 1'b0;
      end else begin
        fetch_req_ready[p] <= !store_request;
      end
    end

    // Request link register
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        request_valid[p] <= 1'b0;
      end else begin
        request_valid[p] <= fetch_req_valid[p] && fetch_req_ready[p];
      end
    end

    always_ff @(posedge clk) begin
      request_row[ROW_BITS*p +: ROW_BITS] <= fetch_req_pc[PC_BITS*p+2 +: ROW_BITS];
      request_group[GROUP_BITS*p +: GROUP_BITS] <= fetch_req_group[GROUP_BITS*p +: GROUP_BITS];
    end

    // Group tag alongside the bank access
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        tag_valid_first <= 1'b0;
        tag_valid_second <= 1'b0;
      end else begin
        tag_valid_first <= request_valid[p];
        tag_valid_second <= tag_valid_first;
      end
    end

    always_ff @(posedge clk) begin
      tag_group_first <= request_group[GROUP_BITS*p +: GROUP_BITS];
      tag_group_second <= tag_group_first;
    end

    // Response link register
    assign response_bank = rotation - 2'd2 + 2'(p);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        fetch_rsp_valid[p] <= 1'b0;
      end else begin
        fetch_rsp_valid[p] <= tag_valid_second;
      end
    end

    fsc_clock_gate u_response_gate (
      .clk         (clk),
      .enable      (tag_valid_second || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
      response_data <= read_data[INSTRUCTION*response_bank +: INSTRUCTION];
      response_group <= tag_group_second;
    end

    assign fetch_rsp_data[INSTRUCTION*p +: INSTRUCTION] = response_data;
    assign fetch_rsp_group[GROUP_BITS*p +: GROUP_BITS] = response_group;
  end

  // Bank b serves sequencer (b - rotation) mod 4
  for (genvar b = 0; b < STORE_BANKS; b++) begin : g_bank
    logic [1:0] owner;

    assign owner = 2'(b) - rotation;
    assign read_valid[b] = request_valid[owner];
    assign read_row[ROW_BITS*b +: ROW_BITS] = request_row[ROW_BITS*owner +: ROW_BITS];
  end

endmodule
