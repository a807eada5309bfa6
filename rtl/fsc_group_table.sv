// Group state table: launch, slot state, instruction buffers and scoreboards
//
// A launch reserves the lowest free slot on beat 0 and activates it on beat 1. Each slot
// keeps its fetch PC, fragment mask, a two-entry buffer of decoded instructions (entry 0
// is the head), a scoreboard of its 16 registers and the texture wait flag, all behind
// the slot's own clock gate. The gate opens for an active, reserved or launching slot,
// during reset, and whenever the ring clears the slot's permit bit.
module fsc_group_table
  import fsc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,
  input  logic [GROUPS-1:0]                     slot_permit,
  input  logic [7:0]                            group_limit,

  // Launch
  input  logic                                  quad_valid,
  output logic                                  quad_ready,
  input  logic [PC_BITS-1:0]                    quad_pc,
  input  logic [FRAGMENTS-1:0]                  quad_mask,
  input  logic                                  launch_room,
  output logic                                  launch_first,
  output logic                                  launch_second,
  output logic [GROUP_BITS-1:0]                 launch_group,
  output logic                                  group_done_valid,

  // Fetch
  input  logic [GROUPS-1:0]                     fetch_accept,
  input  logic                                  response_valid,
  input  logic [GROUP_BITS-1:0]                 response_group,
  input  decoded_t                              response_instruction,
  output logic [GROUPS-1:0]                     fetch_room,
  output logic [GROUPS-1:0][PC_BITS-1:0]        fetch_pc,

  // Issue
  input  logic [GROUPS-1:0]                     grant,
  output logic [GROUPS-1:0]                     active,
  output logic [GROUPS-1:0]                     head_valid,
  output decoded_t [GROUPS-1:0]                 head,
  output logic [GROUPS-1:0][REGISTERS-1:0]      scoreboard,
  output logic [GROUPS-1:0]                     texture_wait,
  output logic [GROUPS-1:0]                     fetch_idle,
  output logic [GROUPS-1:0][FRAGMENTS-1:0]      mask,

  // Writes reaching the macro input registers
  input  logic [BANKS-1:0]                      clear_valid,
  input  logic [BANKS-1:0]                      clear_texture,
  input  logic [BANKS-1:0][GROUP_BITS-1:0]      clear_group,
  input  logic [BANKS-1:0][REGISTER_BITS-1:0]   clear_register
);

  logic                    launch_pending;
  logic [GROUP_BITS-1:0]   launch_slot;
  logic [GROUP_BITS:0]     in_flight;
  logic [GROUP_BITS:0]     limit;
  logic [GROUPS-1:0]       occupied;
  logic [GROUP_BITS-1:0]   free_slot;
  logic [GROUPS-1:0]       finish;
  logic                    finish_any;
  logic                    done;

  // Launch handshake
  assign limit = group_limit > 8'(GROUPS) ? (GROUP_BITS + 1)'(GROUPS) : group_limit[GROUP_BITS:0];

  for (genvar s = 0; s < GROUPS; s++) begin : g_occupied
    assign occupied[s] = active[s] || (launch_pending && launch_slot == GROUP_BITS'(s));
  end

  always_comb begin
    free_slot = '0;
    for (int s = GROUPS - 1; s >= 0; s--) begin
      if (!occupied[s]) begin
        free_slot = GROUP_BITS'(s);
      end
    end
  end

  assign quad_ready = reset_n && (launch_pending || (in_flight < limit && launch_room));
  assign launch_first = quad_valid && quad_ready && !launch_pending;
  assign launch_second = quad_valid && quad_ready && launch_pending;
  assign launch_group = launch_pending ? launch_slot : free_slot;

  assign finish_any = finish != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      launch_pending <= 1'b0;
      in_flight <= '0;
      done <= 1'b0;
    end else begin
      launch_pending <= launch_pending ? !launch_second : launch_first;
      in_flight <= in_flight + (GROUP_BITS + 1)'(launch_first) - (GROUP_BITS + 1)'(finish_any);
      done <= finish_any;
    end
  end

  assign group_done_valid = reset_n && done;

  always_ff @(posedge clk) begin
    if (launch_first) begin
      launch_slot <= free_slot;
    end
  end

  // Group slots
  for (genvar s = 0; s < GROUPS; s++) begin : g_slot
    logic                     slot_clock;
    logic                     launching;
    logic                     activating;
    logic                     granted;
    logic                     push;
    logic                     responded;
    logic                     enable;
    logic                     slot_active;
    logic                     slot_head_valid;
    decoded_t                 slot_head;
    logic [REGISTERS-1:0]     slot_scoreboard;
    logic                     slot_texture_wait;
    logic [PC_BITS-1:0]       slot_pc;
    logic [FRAGMENTS-1:0]     slot_mask;
    logic [1:0]               outstanding;
    logic                     end_fetched;
    logic                     second_valid;
    decoded_t                 second;
    logic [REGISTERS-1:0]     set_bits;
    logic [REGISTERS-1:0]     clear_bits;
    logic                     texture_clear;
    logic [2:0]               fetch_count;

    assign launching = launch_first && free_slot == GROUP_BITS'(s);
    assign activating = launch_second && launch_slot == GROUP_BITS'(s);
    assign granted = grant[s];
    assign finish[s] = granted && slot_head.kind_end;
    assign responded = response_valid && response_group == GROUP_BITS'(s);
    assign push = responded && !end_fetched;

    assign enable = occupied[s] || launching || !reset_n || !slot_permit[s];

    fsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    // Scoreboard set at grant and cleared as writes reach the macros; r0 can reach its bank
    // in the cycle of beat 0
    always_comb begin
      set_bits = '0;
      if (granted && (slot_head.kind_alu || slot_head.kind_texture)) begin
        set_bits[slot_head.destination] = 1'b1;
      end
    end

    always_comb begin
      clear_bits = '0;
      texture_clear = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (clear_valid[b] && clear_group[b] == GROUP_BITS'(s)) begin
          clear_bits[clear_register[b]] = 1'b1;
          texture_clear = texture_clear || clear_texture[b];
        end
      end
    end

    always_ff @(posedge slot_clock) begin
      if (!reset_n) begin
        slot_active <= 1'b0;
      end else if (activating) begin
        slot_active <= 1'b1;
      end else if (finish[s]) begin
        slot_active <= 1'b0;
      end
    end

    always_ff @(posedge slot_clock) begin
      if (launching) begin
        slot_scoreboard <= REGISTERS'(2'b11) & ~clear_bits;
        slot_texture_wait <= 1'b0;
        slot_pc <= quad_pc;
        slot_mask <= quad_mask;
        outstanding <= 2'd0;
        end_fetched <= 1'b0;
      end else begin
        slot_scoreboard <= (slot_scoreboard | set_bits) & ~clear_bits;
        slot_texture_wait <= (slot_texture_wait || (granted && slot_head.kind_texture)) && !texture_clear;
        slot_pc <= slot_pc + PC_BITS'(fetch_accept[s]);
        outstanding <= outstanding + 2'(fetch_accept[s]) - 2'(responded);
        end_fetched <= end_fetched || (push && response_instruction.kind_end);
      end
    end

    // Instruction buffer; a response after END is dropped
    always_ff @(posedge slot_clock) begin
      if (launching) begin
        slot_head_valid <= 1'b0;
        second_valid <= 1'b0;
      end else begin
        slot_head_valid <= second_valid || (slot_head_valid && !granted) || push;
        second_valid <= !granted && (second_valid || (push && slot_head_valid));
      end
    end

    always_ff @(posedge slot_clock) begin
      if (granted || !slot_head_valid) begin
        slot_head <= second_valid ? second : response_instruction;
      end
      if (push) begin
        second <= response_instruction;
      end
    end

    assign active[s] = slot_active;
    assign head_valid[s] = slot_head_valid;
    assign head[s] = slot_head;
    assign scoreboard[s] = slot_scoreboard;
    assign texture_wait[s] = slot_texture_wait;
    assign fetch_pc[s] = slot_pc;
    assign mask[s] = slot_mask;

    assign fetch_count = 3'(slot_head_valid) + 3'(second_valid) + 3'(outstanding);
    assign fetch_room[s] = active[s] && !end_fetched && fetch_count < 3'd2;
    assign fetch_idle[s] = outstanding == 2'd0;
  end

endmodule
