// Shared sizes, instruction fields and ring register map
package fsc_pkg;

  // Group slots per sequencer (12 to 16 are accepted)
  localparam int GROUPS = 12;
  localparam int GROUP_BITS = 4;

  // Registers of a group, 8 fragments of 32 bits each
  localparam int REGISTERS = 16;
  localparam int REGISTER_BITS = 4;
  localparam int FRAGMENTS = 8;
  localparam int WORD = 256;

  // Register banks: bank = register[1:0], row = {group, register[3:2]}
  localparam int BANKS = 4;
  localparam int BANK_ROWS = 64;
  localparam int BANK_ROW_BITS = 6;

  // Instruction store, 1,024 instructions in four banks by PC[1:0]
  localparam int PC_BITS = 10;
  localparam int INSTRUCTION = 64;
  localparam int STORE_BANKS = 4;
  localparam int FETCH_LATENCY = 4;

  // Return queue, 64 entries of 256 bits
  localparam int RETURN_ENTRIES = 64;

  // Write buffer entries per bank
  localparam int WRITE_BUFFER = 4;

  // Generation of texture and lane tags
  localparam int GENERATION_BITS = 2;

  // Partition tags
  localparam int TEX_TAG_BITS = GENERATION_BITS + GROUP_BITS + REGISTER_BITS;
  localparam int CLUSTER_TEX_TAG_BITS = 2 + TEX_TAG_BITS;
  localparam int EXPORT_INDEX_BITS = 8;
  localparam int OPCODE_BITS = 8;

  // Scan chains, each at most 500 flops of one clock
  localparam int SEQ_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS = 16;
  localparam int CLUSTER_SCAN_CHAINS = TOP_SCAN_CHAINS + 4 * SEQ_SCAN_CHAINS;

  // Instruction kinds, bits [63:60]
  localparam logic [3:0] KIND_NOP = 4'd0;
  localparam logic [3:0] KIND_ALU = 4'd1;
  localparam logic [3:0] KIND_TEX = 4'd2;
  localparam logic [3:0] KIND_EXPORT = 4'd3;
  localparam logic [3:0] KIND_END = 4'd4;

  // Instruction fields
  localparam int FIELD_KIND = 60;
  localparam int FIELD_OPCODE = 52;
  localparam int FIELD_DESTINATION = 48;
  localparam int FIELD_SOURCE0 = 44;
  localparam int FIELD_SOURCE1 = 40;
  localparam int FIELD_SOURCE2 = 36;
  localparam int FIELD_SOURCE_ENABLE = 33;
  localparam int FIELD_EXPORT_INDEX = 24;

  // Intake kinds
  localparam logic QUAD_KIND_QUAD = 1'b0;
  localparam logic QUAD_KIND_STORE = 1'b1;

  // Ring frame header {hop[2:0], read, register[3:0]}
  localparam int RING_HOP_BITS = 3;
  localparam int RING_REGISTERS = 4;

  // Partition ring registers
  localparam logic [3:0] RING_GROUP_LIMIT = 4'd0;
  localparam logic [3:0] RING_SLOT_GATE_LOW = 4'd1;
  localparam logic [3:0] RING_SLOT_GATE_HIGH = 4'd2;
  localparam logic [3:0] RING_BANK_GATE = 4'd3;

  // Top ring register
  localparam logic [3:0] RING_SEQUENCER_ENABLE = 4'd0;

  // Decoded instruction as held in a group's instruction buffer
  typedef struct packed {
    logic                           kind_alu;
    logic                           kind_texture;
    logic                           kind_export;
    logic                           kind_end;
    logic [7:0]                     immediate;      // ALU opcode or export index
    logic [REGISTER_BITS-1:0]       destination;
    logic [2:0][REGISTER_BITS-1:0]  source;
    logic [2:0]                     source_enable;
  } decoded_t;

endpackage
