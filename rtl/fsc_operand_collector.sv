// Operand collector: bank read schedule, crossbar, lane port and output queues
//
// A granted ALU, TEX or EXPORT instruction sits in stage A until every enabled source
// has been read. Each cycle, every bank reads the first pending source that lies in it,
// together with any later source that names the same register, unless the bank's write
// buffer has taken it. The read goes out as a wave that follows the macro's two-cycle
// read; at X the crossbar steers each bank's output straight into the operand registers,
// which hold the arrived operands and are the lane port registers. TEX and EXPORT leave
// the crossbar at X for two-entry queues whose credits the selector takes at grant.
module fsc_operand_collector
  import fsc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,
  input  logic [GENERATION_BITS-1:0]            generation,

  // Granted instruction
  input  logic [GROUP_BITS-1:0]                 grant_group,
  input  decoded_t                              grant_instruction,
  input  logic [FRAGMENTS-1:0]                  grant_mask,
  output logic                                  stage_free,
  output logic [GROUPS-1:0]                     busy,

  // Banks
  input  logic [BANKS-1:0]                      write_priority,
  output logic [BANKS-1:0]                      read_valid,
  output logic [BANKS-1:0][BANK_ROW_BITS-1:0]   read_row,
  input  logic [BANKS-1:0][WORD-1:0]            read_data,

  // Lane port
  output logic                                  lane_operand_valid,
  output logic [3*WORD-1:0]                     lane_operand_data,
  output logic [OPCODE_BITS-1:0]                lane_operand_opcode,
  output logic [GROUP_BITS-1:0]                 lane_operand_group,
  output logic [REGISTER_BITS-1:0]              lane_operand_register,
  output logic [GENERATION_BITS-1:0]            lane_operand_generation,
  output logic [FRAGMENTS-1:0]                  lane_operand_mask,

  // Texture request port
  output logic                                  tex_req_valid,
  input  logic                                  tex_req_ready,
  output logic [WORD-1:0]                       tex_req_data,
  output logic [TEX_TAG_BITS-1:0]               tex_req_tag,
  output logic                                  texture_pop,

  // Shaded result port
  output logic                                  shade_valid,
  input  logic                                  shade_ready,
  output logic [WORD-1:0]                       shade_data,
  output logic [GROUP_BITS-1:0]                 shade_group,
  output logic [EXPORT_INDEX_BITS-1:0]          shade_index,
  output logic [FRAGMENTS-1:0]                  shade_mask,
  output logic                                  export_pop
);

  localparam int TEXTURE_ENTRY = WORD + TEX_TAG_BITS;
  localparam int EXPORT_ENTRY = WORD + GROUP_BITS + EXPORT_INDEX_BITS + FRAGMENTS;

  // Stage A
  logic                                 load;
  logic                                 a_valid;
  logic [GROUP_BITS-1:0]                a_group;
  logic                                 a_texture;
  logic                                 a_export;
  logic [7:0]                           a_immediate;
  logic [REGISTER_BITS-1:0]             a_destination;
  logic [FRAGMENTS-1:0]                 a_mask;
  logic [2:0][REGISTER_BITS-1:0]        a_source;
  logic [2:0]                           a_enable;
  logic [2:0]                           a_pending;

  logic [2:0][1:0]                      bank;
  logic                                 lead_02;
  logic                                 lead_12;
  logic [2:0]                           covered;
  logic [2:0]                           read_now;
  logic [2:0]                           remaining;
  logic                                 last;

  // Stages R and X carry one read wave each
  logic [2:0]                           r_write;
  logic [2:0][1:0]                      r_select;
  logic [2:0]                           r_zero;
  logic                                 r_last;
  logic [GROUP_BITS-1:0]                r_group;
  logic                                 r_texture;
  logic                                 r_export;
  logic [7:0]                           r_immediate;
  logic [REGISTER_BITS-1:0]             r_destination;
  logic [FRAGMENTS-1:0]                 r_mask;

  logic [2:0]                           x_write;
  logic [2:0][1:0]                      x_select;
  logic [2:0]                           x_zero;
  logic                                 x_last;
  logic [GROUP_BITS-1:0]                x_group;
  logic                                 x_texture;
  logic                                 x_export;
  logic [7:0]                           x_immediate;
  logic [REGISTER_BITS-1:0]             x_destination;
  logic [FRAGMENTS-1:0]                 x_mask;

  // Stage L, the lane port registers
  logic [2:0][WORD-1:0]                 operand;
  logic                                 l_valid;
  logic [GROUP_BITS-1:0]                l_group;
  logic [7:0]                           l_immediate;
  logic [REGISTER_BITS-1:0]             l_destination;
  logic [FRAGMENTS-1:0]                 l_mask;
  logic [GENERATION_BITS-1:0]           l_generation;

  // Output queues, filled from the crossbar at X
  logic [WORD-1:0]                      source_data;
  logic                                 texture_push;
  logic [TEXTURE_ENTRY-1:0]             texture_entry;
  logic [1:0]                           texture_count;
  logic [TEXTURE_ENTRY-1:0]             texture_head;
  logic [TEXTURE_ENTRY-1:0]             texture_next;
  logic                                 texture_head_load;
  logic                                 texture_head_clock;
  logic                                 texture_next_clock;
  logic                                 export_push;
  logic [EXPORT_ENTRY-1:0]              export_entry;
  logic [1:0]                           export_count;
  logic [EXPORT_ENTRY-1:0]              export_head;
  logic [EXPORT_ENTRY-1:0]              export_next;
  logic                                 export_head_load;
  logic                                 export_head_clock;
  logic                                 export_next_clock;

  // Stage A entry
  assign load = grant_instruction.kind_alu || grant_instruction.kind_texture || grant_instruction.kind_export;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
      a_pending <= 3'b000;
    end else if (stage_free) begin
      a_valid <= load;
      a_pending <= load ? grant_instruction.source_enable : 3'b000;
    end else begin
      a_pending <= remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      a_group <= grant_group;
      a_texture <= grant_instruction.kind_texture;
      a_export <= grant_instruction.kind_export;
      a_immediate <= grant_instruction.immediate;
      a_destination <= grant_instruction.destination;
      a_mask <= grant_mask;
      a_source <= grant_instruction.source;
      a_enable <= grant_instruction.source_enable;
    end
  end

  // Read schedule
  for (genvar k = 0; k < 3; k++) begin : g_source_bank
    assign bank[k] = a_source[k][1:0];
  end

  assign lead_02 = a_pending[0] && bank[0] == bank[2];
  assign lead_12 = !lead_02 && a_pending[1] && bank[1] == bank[2];

  assign covered[0] = a_pending[0];
  assign covered[1] = a_pending[1] && (!(a_pending[0] && bank[0] == bank[1]) || a_source[0] == a_source[1]);
  assign covered[2] = a_pending[2] && (lead_02 ? a_source[0] == a_source[2] : (!lead_12 || a_source[1] == a_source[2]));

  for (genvar k = 0; k < 3; k++) begin : g_read_now
    assign read_now[k] = covered[k] && !write_priority[bank[k]];
  end

  assign remaining = a_pending & ~read_now;
  assign last = remaining == 3'b000;
  assign stage_free = !a_valid || last;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_read
    logic [2:0] in_bank;
    logic [REGISTER_BITS-3:0] first;

    for (genvar k = 0; k < 3; k++) begin : g_source
      assign in_bank[k] = a_pending[k] && bank[k] == 2'(b);
    end

    assign first = in_bank[0] ? a_source[0][REGISTER_BITS-1:2] : (in_bank[1] ? a_source[1][REGISTER_BITS-1:2] : a_source[2][REGISTER_BITS-1:2]);
    assign read_valid[b] = in_bank != 3'b000 && !write_priority[b];
    assign read_row[b] = {a_group, first};
  end

  // Stage R, the macro samples its pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_write <= 3'b000;
      r_zero <= 3'b000;
      r_last <= 1'b0;
    end else begin
      r_write <= read_now;
      r_zero <= {3{a_valid && last}} & ~a_enable;
      r_last <= a_valid && last;
    end
  end

  always_ff @(posedge clk) begin
    r_select <= bank;
    r_group <= a_group;
    r_texture <= a_texture;
    r_export <= a_export;
    r_immediate <= a_immediate;
    r_destination <= a_destination;
    r_mask <= a_mask;
  end

  // Stage X, crossbar into the operand registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      x_write <= 3'b000;
      x_zero <= 3'b000;
      x_last <= 1'b0;
    end else begin
      x_write <= r_write;
      x_zero <= r_zero;
      x_last <= r_last;
    end
  end

  always_ff @(posedge clk) begin
    x_select <= r_select;
    x_group <= r_group;
    x_texture <= r_texture;
    x_export <= r_export;
    x_immediate <= r_immediate;
    x_destination <= r_destination;
    x_mask <= r_mask;
  end

  // A source is either read or disabled, never both, so the gate opens for one of the two
  for (genvar k = 0; k < 3; k++) begin : g_operand
    logic            operand_clock;
    logic [WORD-1:0] stored;

    fsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (x_write[k] || x_zero[k] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (operand_clock)
    );

    always_ff @(posedge operand_clock) begin
      stored <= x_write[k] ? read_data[x_select[k]] : '0;
    end

    assign operand[k] = stored;
  end

  // Stage L, ALU instructions only
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l_valid <= 1'b0;
    end else begin
      l_valid <= x_last && !x_texture && !x_export;
    end
  end

  always_ff @(posedge clk) begin
    if (x_last) begin
      l_group <= x_group;
      l_immediate <= x_immediate;
      l_destination <= x_destination;
      l_mask <= x_mask;
      l_generation <= generation;
    end
  end

  assign lane_operand_valid = reset_n && l_valid;
  assign lane_operand_data = operand;
  assign lane_operand_opcode = l_immediate;
  assign lane_operand_group = l_group;
  assign lane_operand_register = l_destination;
  assign lane_operand_generation = l_generation;
  assign lane_operand_mask = l_mask;

  // Groups with an instruction between selection and its port
  for (genvar g = 0; g < GROUPS; g++) begin : g_busy
    assign busy[g] = (a_valid && a_group == GROUP_BITS'(g))
                  || (r_last && r_group == GROUP_BITS'(g))
                  || (x_last && x_group == GROUP_BITS'(g))
                  || (l_valid && l_group == GROUP_BITS'(g));
  end

  // TEX and EXPORT read source 0 alone, and always in their last wave
  assign source_data = read_data[x_select[0]];

  // Texture request queue
  assign texture_push = x_last && x_texture;
  assign texture_entry = {source_data, generation, x_group, x_destination};
  assign texture_pop = tex_req_valid && tex_req_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      texture_count <= 2'd0;
    end else begin
      texture_count <= texture_count + 2'(texture_push) - 2'(texture_pop);
    end
  end

  // The head register drives the port. It takes the second entry when the head leaves a
  // full queue, and a new entry when that is the only one.
  assign texture_head_load = texture_pop && texture_count == 2'd2
                          || texture_push && (texture_count == 2'd0 || texture_pop && texture_count == 2'd1);

  fsc_clock_gate u_texture_head_gate (
    .clk         (clk),
    .enable      (texture_head_load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (texture_head_clock)
  );

  fsc_clock_gate u_texture_next_gate (
    .clk         (clk),
    .enable      (texture_push || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (texture_next_clock)
  );

  always_ff @(posedge texture_head_clock) begin
    texture_head <= texture_count == 2'd2 ? texture_next : texture_entry;
  end

  always_ff @(posedge texture_next_clock) begin
    texture_next <= texture_entry;
  end

  assign tex_req_valid = reset_n && texture_count != 2'd0;
  assign {tex_req_data, tex_req_tag} = texture_head;

  // Export queue
  assign export_push = x_last && x_export;
  assign export_entry = {source_data, x_group, x_immediate, x_mask};
  assign export_pop = shade_valid && shade_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      export_count <= 2'd0;
    end else begin
      export_count <= export_count + 2'(export_push) - 2'(export_pop);
    end
  end

  assign export_head_load = export_pop && export_count == 2'd2
                         || export_push && (export_count == 2'd0 || export_pop && export_count == 2'd1);

  fsc_clock_gate u_export_head_gate (
    .clk         (clk),
    .enable      (export_head_load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (export_head_clock)
  );

  fsc_clock_gate u_export_next_gate (
    .clk         (clk),
    .enable      (export_push || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (export_next_clock)
  );

  always_ff @(posedge export_head_clock) begin
    export_head <= export_count == 2'd2 ? export_next : export_entry;
  end

  always_ff @(posedge export_next_clock) begin
    export_next <= export_entry;
  end

  assign shade_valid = reset_n && export_count != 2'd0;
  assign {shade_data, shade_group, shade_index, shade_mask} = export_head;

endmodule
