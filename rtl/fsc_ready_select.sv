// Ready selector: oldest ready group by launch order, granted in one cycle
//
// Every term of the ready vector comes from flops, so the loop through the age matrix,
// the grant and the scoreboard set in the group table closes in one cycle. The age
// matrix keeps one bit per pair of slots and is rewritten when a slot is activated.
// The texture and export credits count free entries of the collector's output queues
// and are taken at grant.
module fsc_ready_select
  import fsc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,

  input  logic [GROUPS-1:0]                     active,
  input  logic [GROUPS-1:0]                     head_valid,
  input  decoded_t [GROUPS-1:0]                 head,
  input  logic [GROUPS-1:0][REGISTERS-1:0]      scoreboard,
  input  logic [GROUPS-1:0]                     texture_wait,
  input  logic [GROUPS-1:0]                     fetch_idle,
  input  logic [GROUPS-1:0][FRAGMENTS-1:0]      mask,
  input  logic [GROUPS-1:0]                     busy,
  input  logic                                  stage_free,

  input  logic                                  texture_pop,
  input  logic                                  export_pop,

  input  logic                                  activate,
  input  logic [GROUP_BITS-1:0]                 activate_group,

  output logic [GROUPS-1:0]                     grant,
  output logic [GROUP_BITS-1:0]                 grant_group,
  output decoded_t                              grant_instruction,
  output logic [FRAGMENTS-1:0]                  grant_mask,
  output logic [GROUPS-1:0][GROUPS-1:0]         older
);

  logic [1:0]        texture_credit;
  logic [1:0]        export_credit;
  logic              texture_room;
  logic              export_room;
  logic [GROUPS-1:0] ready;
  logic              grant_texture;
  logic              grant_export;

  assign texture_room = texture_credit != 2'd0;
  assign export_room = export_credit != 2'd0;

  // Ready vector
  for (genvar g = 0; g < GROUPS; g++) begin : g_ready
    decoded_t instruction;
    logic [2:0] source_busy;
    logic       destination_busy;
    logic       sources_clear;
    logic       destination_clear;
    logic       group_idle;
    logic       pass;

    assign instruction = head[g];
    assign source_busy[0] = scoreboard[g][instruction.source[0]];
    assign source_busy[1] = scoreboard[g][instruction.source[1]];
    assign source_busy[2] = scoreboard[g][instruction.source[2]];
    assign destination_busy = scoreboard[g][instruction.destination];
    assign sources_clear = (source_busy & instruction.source_enable) == 3'b000;
    assign destination_clear = !(instruction.kind_alu || instruction.kind_texture) || !destination_busy;
    assign group_idle = scoreboard[g] == '0 && !busy[g] && fetch_idle[g];

    assign pass = sources_clear
               && destination_clear
               && (!instruction.kind_texture || texture_room)
               && (!instruction.kind_export || export_room)
               && (!instruction.kind_end || group_idle);

    assign ready[g] = active[g] && head_valid[g] && !texture_wait[g] && stage_free && pass;
  end

  // Age matrix, one flop per pair of slots
  for (genvar i = 0; i < GROUPS; i++) begin : g_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < GROUPS; j++) begin : g_column
      logic first;

      always_ff @(posedge clk) begin
        if (activate && activate_group == GROUP_BITS'(j)) begin
          first <= 1'b1;
        end else if (activate && activate_group == GROUP_BITS'(i)) begin
          first <= 1'b0;
        end
      end

      assign older[i][j] = first;
      assign older[j][i] = !first;
    end
  end

  // Oldest ready group
  for (genvar g = 0; g < GROUPS; g++) begin : g_grant
    logic [GROUPS-1:0] blocking;

    for (genvar j = 0; j < GROUPS; j++) begin : g_other
      assign blocking[j] = ready[j] && older[j][g];
    end

    assign grant[g] = ready[g] && blocking == '0;
  end

  always_comb begin
    grant_group = '0;
    grant_instruction = '0;
    grant_mask = '0;
    for (int g = 0; g < GROUPS; g++) begin
      grant_group = grant_group | ({GROUP_BITS{grant[g]}} & GROUP_BITS'(g));
      grant_instruction = grant_instruction | (grant[g] ? head[g] : '0);
      grant_mask = grant_mask | ({FRAGMENTS{grant[g]}} & mask[g]);
    end
  end

  // Output queue credits
  assign grant_texture = grant_instruction.kind_texture;
  assign grant_export = grant_instruction.kind_export;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      texture_credit <= 2'd2;
      export_credit <= 2'd2;
    end else begin
      texture_credit <= texture_credit - 2'(grant_texture) + 2'(texture_pop);
      export_credit <= export_credit - 2'(grant_export) + 2'(export_pop);
    end
  end

endmodule
