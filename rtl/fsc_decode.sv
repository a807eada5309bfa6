// Instruction decoder for the instruction buffers
module fsc_decode
  import fsc_pkg::*;
(
  input  logic [INSTRUCTION-1:0] instruction,
  output decoded_t               decoded
);

  logic [3:0] kind;
  logic       alu;
  logic       texture;
  logic       shade;

  assign kind = instruction[FIELD_KIND +: 4];
  assign alu = kind == KIND_ALU;
  assign texture = kind == KIND_TEX;
  assign shade = kind == KIND_EXPORT;

  // Kinds outside the table decode as NOP. TEX and EXPORT read source 0 only, and NOP and
  // END read nothing.
  always_comb begin
    decoded.kind_alu = alu;
    decoded.kind_texture = texture;
    decoded.kind_export = shade;
    decoded.kind_end = kind == KIND_END;
    decoded.immediate = shade ? instruction[FIELD_EXPORT_INDEX +: EXPORT_INDEX_BITS] : instruction[FIELD_OPCODE +: OPCODE_BITS];
    decoded.destination = instruction[FIELD_DESTINATION +: REGISTER_BITS];
    decoded.source[0] = instruction[FIELD_SOURCE0 +: REGISTER_BITS];
    decoded.source[1] = instruction[FIELD_SOURCE1 +: REGISTER_BITS];
    decoded.source[2] = instruction[FIELD_SOURCE2 +: REGISTER_BITS];
    decoded.source_enable = 3'b000;
    if (alu) begin
      decoded.source_enable = instruction[FIELD_SOURCE_ENABLE +: 3];
    end else if (texture || shade) begin
      decoded.source_enable = 3'b001;
    end
  end

endmodule
