// Fetch unit: one instruction request a cycle to the bank named by fetch_bank
//
// For each of the four store banks we pick, oldest first, a group whose next PC lies in
// that bank and that has room for another instruction. The picks come from flops, and
// fetch_bank only selects among them, which keeps the path from fetch_bank to
// fetch_req_* to a four-way multiplexer.
module fsc_fetch
  import fsc_pkg::*;
(
  input  logic                                  reset_n,

  input  logic [GROUPS-1:0]                     fetch_room,
  input  logic [GROUPS-1:0][PC_BITS-1:0]        fetch_pc,
  input  logic [GROUPS-1:0][GROUPS-1:0]         older,
  output logic [GROUPS-1:0]                     fetch_accept,

  input  logic [1:0]                            fetch_bank,
  output logic                                  fetch_req_valid,
  input  logic                                  fetch_req_ready,
  output logic [PC_BITS-1:0]                    fetch_req_pc,
  output logic [GROUP_BITS-1:0]                 fetch_req_group,
  input  logic                                  fetch_rsp_valid,
  input  logic [INSTRUCTION-1:0]                fetch_rsp_data,
  input  logic [GROUP_BITS-1:0]                 fetch_rsp_group,

  output logic                                  response_valid,
  output logic [GROUP_BITS-1:0]                 response_group,
  output decoded_t                              response_instruction
);

  logic [GROUPS-1:0][PC_BITS-3:0]          line;
  logic [STORE_BANKS-1:0][GROUPS-1:0]      pick;
  logic [STORE_BANKS-1:0]                  pick_valid;
  logic [STORE_BANKS-1:0][PC_BITS-3:0]     pick_line;
  logic [STORE_BANKS-1:0][GROUP_BITS-1:0]  pick_group;

  for (genvar g = 0; g < GROUPS; g++) begin : g_line
    assign line[g] = fetch_pc[g][PC_BITS-1:2];
  end

  // Oldest candidate for each store bank
  for (genvar b = 0; b < STORE_BANKS; b++) begin : g_bank
    logic [GROUPS-1:0]     eligible;
    logic [PC_BITS-3:0]    bank_line;
    logic [GROUP_BITS-1:0] bank_group;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [GROUPS-1:0] blocking;

      assign eligible[g] = fetch_room[g] && fetch_pc[g][1:0] == 2'(b);
      for (genvar j = 0; j < GROUPS; j++) begin : g_other
        assign blocking[j] = eligible[j] && older[j][g];
      end
      assign pick[b][g] = eligible[g] && blocking == '0;
    end

    assign pick_valid[b] = eligible != '0;

    always_comb begin
      bank_line = '0;
      bank_group = '0;
      for (int g = 0; g < GROUPS; g++) begin
        bank_line = bank_line | ({(PC_BITS - 2){pick[b][g]}} & line[g]);
        bank_group = bank_group | ({GROUP_BITS{pick[b][g]}} & GROUP_BITS'(g));
      end
    end

    assign pick_line[b] = bank_line;
    assign pick_group[b] = bank_group;
  end

  // Request port
  assign fetch_req_valid = reset_n && pick_valid[fetch_bank];
  assign fetch_req_pc = {pick_line[fetch_bank], fetch_bank};
  assign fetch_req_group = pick_group[fetch_bank];
  assign fetch_accept = fetch_req_valid && fetch_req_ready ? pick[fetch_bank] : '0;

  // Responses are decoded straight into the instruction buffers, which keeps the round trip
  // at FETCH_LATENCY + 1 cycles so that the next fetch of a group lines up with its bank
  assign response_valid = reset_n && fetch_rsp_valid;
  assign response_group = fetch_rsp_group;

  fsc_decode u_decode (
    .instruction (fetch_rsp_data),
    .decoded     (response_instruction)
  );

endmodule
