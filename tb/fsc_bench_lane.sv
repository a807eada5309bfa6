`timescale 1ns / 1ps
// Bench lane of one sequencer: executes each ALU instruction and returns its result
module fsc_bench_lane
  import fsc_pkg::*;
  import fsc_model_pkg::*;
(
  input  logic                        clk,
  input  longint                      cycle,
  input  logic                        flush,

  input  logic                        operand_valid,
  input  logic [3*WORD-1:0]           operand_data,
  input  logic [OPCODE_BITS-1:0]      operand_opcode,
  input  logic [GROUP_BITS-1:0]       operand_group,
  input  logic [REGISTER_BITS-1:0]    operand_register,
  input  logic [GENERATION_BITS-1:0]  operand_generation,

  output logic                        result_valid,
  input  logic                        result_ready,
  output logic [WORD-1:0]             result_data,
  output logic [GROUP_BITS-1:0]       result_group,
  output logic [REGISTER_BITS-1:0]    result_register,
  output logic [GENERATION_BITS-1:0]  result_generation
);

  localparam int LATENCY = 4;

  typedef struct {
    longint due;
    logic [WORD-1:0] data;
    logic [GROUP_BITS-1:0] group;
    logic [REGISTER_BITS-1:0] register;
    logic [GENERATION_BITS-1:0] generation;
  } result_t;

  result_t pending[$];
  result_t current;
  bit presenting;
  longint returned;

  initial begin
    presenting = 0;
    returned = 0;
    current = '{due: 0, data: '0, group: '0, register: '0, generation: '0};
    result_valid = 1'b0;
    result_data = '0;
    result_group = '0;
    result_register = '0;
    result_generation = '0;
  end

  // The result of an operand sampled at edge n is sampled at edge n + LATENCY
  function automatic void insert(result_t result);
    int i;
    i = pending.size();
    while (i > 0 && pending[i-1].due > result.due)
      i--;
    pending.insert(i, result);
  endfunction

  // Work issued before a core reset comes back after it, spread over the
  // cycles from first on. With present_one set the oldest result comes at
  // once, so that it waits at the port for the first cycle after the reset.
  task automatic delay_pending(longint first, int spread, bit present_one);
    result_t moved[$];
    moved = pending;
    pending = {};
    foreach (moved[i]) begin
      moved[i].due = (present_one && i == 0) ? cycle : first + $urandom_range(0, spread);
      insert(moved[i]);
    end
  endtask

  function automatic int outstanding();
    return pending.size() + (presenting ? 1 : 0);
  endfunction

  always @(posedge clk) begin
    result_t result;
    if (flush) begin
      pending = {};
      presenting = 0;
    end else begin
      if (result_valid && result_ready) begin
        presenting = 0;
        returned++;
      end
      if (operand_valid) begin
        result.due = cycle + LATENCY;
        result.data = lane_execute(operand_opcode, operand_data);
        result.group = operand_group;
        result.register = operand_register;
        result.generation = operand_generation;
        insert(result);
      end
      if (!presenting && pending.size() > 0 && pending[0].due <= cycle + 1) begin
        current = pending.pop_front();
        presenting = 1;
      end
    end
    result_valid <= presenting;
    result_data <= current.data;
    result_group <= current.group;
    result_register <= current.register;
    result_generation <= current.generation;
  end

endmodule
