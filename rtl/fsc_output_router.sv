// Output router: four shaded links to the south port in round robin
//
// Each partition's export waits in a link register at its pins, and the round robin moves
// one into the empty port register with its sequencer number. The port register takes one
// transfer every other cycle, so shade_ready only clears its valid flop.
module fsc_output_router
  import fsc_pkg::*;
#(
  parameter int SEQUENCERS = 4
)(
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    port_reset_n,
  input  logic                                    scan_en,

  input  logic [SEQUENCERS-1:0]                   seq_valid,
  output logic [SEQUENCERS-1:0]                   seq_ready,
  input  logic [SEQUENCERS*WORD-1:0]              seq_data,
  input  logic [SEQUENCERS*GROUP_BITS-1:0]        seq_group,
  input  logic [SEQUENCERS*EXPORT_INDEX_BITS-1:0] seq_index,
  input  logic [SEQUENCERS*FRAGMENTS-1:0]         seq_mask,

  output logic                                    shade_valid,
  input  logic                                    shade_ready,
  output logic [WORD-1:0]                         shade_data,
  output logic [1:0]                              shade_sequencer,
  output logic [GROUP_BITS-1:0]                   shade_group,
  output logic [EXPORT_INDEX_BITS-1:0]            shade_index,
  output logic [FRAGMENTS-1:0]                    shade_mask
);

  localparam int ENTRY_BITS = WORD + GROUP_BITS + EXPORT_INDEX_BITS + FRAGMENTS;
  localparam int RESULT_BITS = 2 + ENTRY_BITS;

  logic [SEQUENCERS-1:0]            link_valid;
  logic [SEQUENCERS*ENTRY_BITS-1:0] link_entry;
  logic [SEQUENCERS-1:0]            grant;
  logic [1:0]                       granted;
  logic [1:0]                       last_granted;
  logic                             take;
  logic [RESULT_BITS-1:0]           chosen;
  logic                             port_clk;

  // Link registers, one transfer every other cycle per partition
  for (genvar p = 0; p < SEQUENCERS; p++) begin : g_link
    logic                  accepted;
    logic                  link_valid_next;
    logic                  link_clk;
    logic [ENTRY_BITS-1:0] entry;

    assign accepted = seq_valid[p] && seq_ready[p];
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
        seq_ready[p] <= 1'b0;
      end else begin
        seq_ready[p] <= !link_valid_next;
      end
    end

    fsc_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (accepted || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      entry <= {seq_mask[FRAGMENTS*p +: FRAGMENTS],
                seq_index[EXPORT_INDEX_BITS*p +: EXPORT_INDEX_BITS],
                seq_group[GROUP_BITS*p +: GROUP_BITS],
                seq_data[WORD*p +: WORD]};
    end

    assign link_entry[ENTRY_BITS*p +: ENTRY_BITS] = entry;
  end

  // Round robin from the sequencer after the last grant
  assign take = |link_valid && !shade_valid;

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
    grant[granted] = take;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_granted <= 2'(SEQUENCERS - 1);
    end else if (take) begin
      last_granted <= granted;
    end
  end

  assign chosen = {granted, link_entry[ENTRY_BITS*granted +: ENTRY_BITS]};

  // Port register
  always_ff @(posedge clk) begin
    if (!reset_n || !port_reset_n) begin
      shade_valid <= 1'b0;
    end else if (take) begin
      shade_valid <= 1'b1;
    end else if (shade_ready) begin
      shade_valid <= 1'b0;
    end
  end

  fsc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (take || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    {shade_sequencer, shade_mask, shade_index, shade_group, shade_data} <= chosen;
  end

endmodule
