// Quad distributor: pairs quads into groups and launches them on the sequencers
//
// Quads enter through a two-entry port stage. A quad that is not the last of its batch
// waits in the pair register until its partner arrives, and beat 0 leaves in that cycle
// while beat 1 (the two r1 halves) is kept in the pair register for the next launch slot.
// A last quad without a partner, or a waiting quad ahead of a store write, launches as a
// half group. Each group goes to the enabled sequencer with the most free slots whose
// quad_ready was seen high, and a store write waits until every launched group has ended.
module fsc_quad_distributor
  import fsc_pkg::*;
#(
  parameter int SEQUENCERS = 4
)(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              port_reset_n,
  input  logic                              scan_en,

  input  logic                              quad_valid,
  output logic                              quad_ready,
  input  logic                              quad_kind,
  input  logic [PC_BITS-1:0]                quad_pc,
  input  logic                              quad_last,
  input  logic [WORD-1:0]                   quad_data,

  input  logic [SEQUENCERS-1:0]             sequencer_enable,

  output logic [SEQUENCERS-1:0]             launch_valid,
  input  logic [SEQUENCERS-1:0]             launch_ready,
  output logic [SEQUENCERS*WORD-1:0]        launch_data,
  output logic [SEQUENCERS-1:0]             launch_last,
  output logic [SEQUENCERS*PC_BITS-1:0]     launch_pc,
  output logic [SEQUENCERS*FRAGMENTS-1:0]   launch_mask,
  input  logic [SEQUENCERS-1:0]             group_done_valid,

  output logic                              store_request,
  output logic                              store_valid,
  output logic [PC_BITS-3:0]                store_row,
  output logic [WORD-1:0]                   store_data
);

  localparam int HALF = WORD / 2;
  localparam int COUNT_BITS = $clog2(GROUPS + 1);

  // Port stage: front register at the pins, back register behind it
  logic                 front_valid;
  logic                 front_kind;
  logic [PC_BITS-1:0]   front_pc;
  logic                 front_last;
  logic [WORD-1:0]      front_data;
  logic                 back_valid;
  logic                 back_kind;
  logic [PC_BITS-1:0]   back_pc;
  logic                 back_last;
  logic [WORD-1:0]      back_data;
  logic                 front_stays;
  logic                 back_stays;
  logic                 move_back;
  logic                 front_valid_next;
  logic                 back_valid_next;
  logic                 front_clk;
  logic                 back_clk;

  logic                 head_valid;
  logic                 head_store;
  logic [PC_BITS-1:0]   head_pc;
  logic                 head_last;
  logic [WORD-1:0]      head_data;
  logic                 pop;

  // Pair register and launch state
  logic                 waiting;
  logic                 second_beat;
  logic                 half_group;
  logic [1:0]           target;
  logic [PC_BITS-1:0]   pair_pc;
  logic [WORD-1:0]      pair_data;
  logic                 pair_clk;

  logic                 pair;
  logic                 take_waiting;
  logic                 launch_first;
  logic                 send_second;
  logic [WORD-1:0]      beat_data;
  logic                 beat_full;
  logic [PC_BITS-1:0]   beat_pc;
  logic [SEQUENCERS-1:0] send;

  // Sequencer choice
  logic [COUNT_BITS-1:0] outstanding [SEQUENCERS];
  logic [SEQUENCERS-1:0] ready_seen;
  logic [SEQUENCERS-1:0] second_phase;
  logic [SEQUENCERS-1:0] done_seen;
  logic [SEQUENCERS-1:0] eligible;
  logic [SEQUENCERS-1:0] preferred;
  logic [1:0]            choice;
  logic                  all_ended;

  // Store write sequence
  logic                 store_start;
  logic                 store_wait;

  // Port stage
  assign pop = store_valid || launch_first && !head_store || take_waiting;

  assign front_stays = front_valid && !(pop && !back_valid);
  assign back_stays = back_valid && !pop;
  assign move_back = front_stays && !back_stays;
  assign front_valid_next = quad_ready ? quad_valid : front_stays && back_stays;
  assign back_valid_next = back_stays || move_back;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      front_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      front_valid <= front_valid_next;
      back_valid <= back_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !port_reset_n) begin
      quad_ready <= 1'b0;
    end else begin
      quad_ready <= !(front_valid_next && back_valid_next);
    end
  end

  fsc_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (quad_ready || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    front_kind <= quad_kind;
    front_pc <= quad_pc;
    front_last <= quad_last;
    front_data <= quad_data;
  end

  fsc_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (move_back || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_kind <= front_kind;
    back_pc <= front_pc;
    back_last <= front_last;
    back_data <= front_data;
  end

  assign head_valid = back_valid || front_valid;
  assign head_store = back_valid ? back_kind : front_kind;
  assign head_pc = back_valid ? back_pc : front_pc;
  assign head_last = back_valid ? back_last : front_last;
  assign head_data = back_valid ? back_data : front_data;

  // Launch decision
  assign pair = waiting && head_valid && !head_store;
  assign launch_first = !second_beat && head_valid && (waiting || !head_store && head_last) && |eligible;
  assign send_second = second_beat && !launch_valid[target];
  assign take_waiting = head_valid && !head_store && !head_last && !waiting && (!second_beat || send_second);

  always_comb begin
    send = '0;
    if (send_second) begin
      send[target] = 1'b1;
    end else if (launch_first) begin
      send[choice] = 1'b1;
    end
  end

  // Beat 0 carries the r0 halves, beat 1 the r1 halves; a half group has zeros above
  always_comb begin
    if (second_beat) begin
      beat_data = pair_data;
      beat_full = !half_group;
      beat_pc = pair_pc;
    end else begin
      beat_data[HALF-1:0] = waiting ? pair_data[HALF-1:0] : head_data[HALF-1:0];
      beat_data[WORD-1:HALF] = pair ? head_data[HALF-1:0] : '0;
      beat_full = pair;
      beat_pc = waiting ? pair_pc : head_pc;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= 1'b0;
      second_beat <= 1'b0;
    end else if (launch_first) begin
      waiting <= 1'b0;
      second_beat <= 1'b1;
    end else if (take_waiting) begin
      waiting <= 1'b1;
      second_beat <= 1'b0;
    end else if (send_second) begin
      second_beat <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_first) begin
      target <= choice;
      half_group <= !pair;
    end
  end

  fsc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (launch_first || take_waiting || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (launch_first) begin
      pair_data[HALF-1:0] <= waiting ? pair_data[WORD-1:HALF] : head_data[WORD-1:HALF];
      pair_data[WORD-1:HALF] <= pair ? head_data[WORD-1:HALF] : '0;
      pair_pc <= beat_pc;
    end else begin
      pair_data <= head_data;
      pair_pc <= head_pc;
    end
  end

  // Link registers at the partition pins
  for (genvar p = 0; p < SEQUENCERS; p++) begin : g_link
    logic                 accepted;
    logic                 full_group;
    logic [WORD-1:0]      data;
    logic                 last;
    logic [PC_BITS-1:0]   pc;
    logic                 link_clk;

    assign accepted = launch_valid[p] && launch_ready[p];

    always_ff @(posedge clk) begin
      if (!reset_n || !port_reset_n) begin
        launch_valid[p] <= 1'b0;
      end else if (send[p]) begin
        launch_valid[p] <= 1'b1;
      end else if (accepted) begin
        launch_valid[p] <= 1'b0;
      end
    end

    // The gate opens whenever the register is empty and a beat could be sent, because the
    // send itself, through the sequencer choice, would reach the gate too late
    fsc_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (!launch_valid[p] && (second_beat || head_valid) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      data <= beat_data;
      last <= second_beat;
      pc <= beat_pc;
      full_group <= beat_full;
    end

    assign launch_data[WORD*p +: WORD] = data;
    assign launch_last[p] = last;
    assign launch_pc[PC_BITS*p +: PC_BITS] = pc;
    assign launch_mask[FRAGMENTS*p +: FRAGMENTS] = {{(FRAGMENTS/2){full_group}}, {(FRAGMENTS/2){1'b1}}};

    // The partition's quad_ready speaks for beat 0 only outside its beat 1 phase
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        second_phase[p] <= 1'b0;
      end else if (accepted) begin
        second_phase[p] <= !launch_last[p];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        ready_seen[p] <= 1'b0;
        done_seen[p] <= 1'b0;
      end else begin
        ready_seen[p] <= launch_ready[p] && !second_phase[p];
        done_seen[p] <= group_done_valid[p];
      end
    end

    // Groups launched and not yet ended
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        outstanding[p] <= '0;
      end else if (send[p] && !second_beat && !done_seen[p]) begin
        outstanding[p] <= outstanding[p] + 1'b1;
      end else if (done_seen[p] && !(send[p] && !second_beat)) begin
        outstanding[p] <= outstanding[p] - 1'b1;
      end
    end

    assign eligible[p] = sequencer_enable[p] && ready_seen[p] && !launch_valid[p] && outstanding[p] < COUNT_BITS'(GROUPS);
  end

  // Most free slots wins, the lowest number on a tie
  always_comb begin
    for (int p = 0; p < SEQUENCERS; p++) begin
      preferred[p] = eligible[p];
      for (int q = 0; q < SEQUENCERS; q++) begin
        if (q < p && eligible[q] && outstanding[q] <= outstanding[p]) begin
          preferred[p] = 1'b0;
        end
        if (q > p && eligible[q] && outstanding[q] < outstanding[p]) begin
          preferred[p] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    choice = 2'd0;
    for (int p = SEQUENCERS - 1; p >= 0; p--) begin
      if (preferred[p]) begin
        choice = 2'(p);
      end
    end
  end

  // Store write after every earlier group has ended
  always_comb begin
    all_ended = 1'b1;
    for (int p = 0; p < SEQUENCERS; p++) begin
      if (outstanding[p] != '0) begin
        all_ended = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_request <= 1'b0;
      store_wait <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      store_request <= store_start;
      store_wait <= store_request;
      store_valid <= store_wait;
    end
  end

  assign store_start = head_valid && head_store && !waiting && !second_beat && all_ended
                       && !store_request && !store_wait && !store_valid;
  assign store_row = head_pc[PC_BITS-1:2];
  assign store_data = head_data;

endmodule
