`timescale 1ns / 1ps
// Self-checking top-level testbench of the sequencer cluster
module fsc_cluster_tb;
  import fsc_pkg::*;
  import fsc_model_pkg::*;
  import fsc_bench_pkg::*;
  import fsc_bench_programs_pkg::*;

  // A reset reaches the logic on the third edge after the pin changes, so a
  // registered ready or valid is low from the fifth sampling edge on
  localparam int RESET_GRACE = 5;
  localparam int RING_RESET_GRACE = 5;

  // Lane result ready is high from the fifth edge after the core reset ends
  localparam int READY_GRACE = 4;

  localparam real RING_PERIOD_NS = 5.0;
  localparam int RING_HOPS = 5;
  localparam int TOP_HOP = 0;

  // Ring hop of each sequencer: the ring runs top, u_seq0, u_seq1, u_seq3, u_seq2
  localparam int SEQUENCER_HOP[SEQUENCERS] = '{1, 2, 4, 3};

  // Pair program of the reset edge runs: export r0 under an index of its own
  localparam logic [PC_BITS-1:0] PAIR_PC = 10'd0;
  localparam logic [7:0] PAIR_INDEX = 8'h31;

  // Data byte of the reset edge runs' ring reads. It is itself a read header
  // (top node, unlisted register 15), so a byte stream that slips by one
  // after a lost header still only reads and leaves the settings alone.
  localparam logic [7:0] RING_FILLER = 8'h1F;

  // Clocks
  real period_ns;
  logic clk;
  logic ring_clk;

  initial begin
    period_ns = 1.0667;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Cluster ports
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_out;

  logic quad_valid;
  logic quad_ready;
  logic quad_kind;
  logic [PC_BITS-1:0] quad_pc;
  logic quad_last;
  logic [WORD-1:0] quad_data;

  logic lane_operand_valid [SEQUENCERS];
  logic [3*WORD-1:0] lane_operand_data [SEQUENCERS];
  logic [OPCODE_BITS-1:0] lane_operand_opcode [SEQUENCERS];
  logic [GROUP_BITS-1:0] lane_operand_group [SEQUENCERS];
  logic [REGISTER_BITS-1:0] lane_operand_register [SEQUENCERS];
  logic [GENERATION_BITS-1:0] lane_operand_generation [SEQUENCERS];
  logic [FRAGMENTS-1:0] lane_operand_mask [SEQUENCERS];
  logic lane_result_valid [SEQUENCERS];
  logic lane_result_ready [SEQUENCERS];
  logic [WORD-1:0] lane_result_data [SEQUENCERS];
  logic [GROUP_BITS-1:0] lane_result_group [SEQUENCERS];
  logic [REGISTER_BITS-1:0] lane_result_register [SEQUENCERS];
  logic [GENERATION_BITS-1:0] lane_result_generation [SEQUENCERS];

  logic shade_valid;
  logic shade_ready;
  logic [WORD-1:0] shade_data;
  logic [1:0] shade_sequencer;
  logic [GROUP_BITS-1:0] shade_group;
  logic [EXPORT_INDEX_BITS-1:0] shade_index;
  logic [FRAGMENTS-1:0] shade_mask;

  logic tex_req_valid;
  logic tex_req_ready;
  logic [WORD-1:0] tex_req_data;
  logic [CLUSTER_TEX_TAG_BITS-1:0] tex_req_tag;
  logic tex_ret_valid;
  logic tex_ret_ready;
  logic [WORD-1:0] tex_ret_data;
  logic [CLUSTER_TEX_TAG_BITS-1:0] tex_ret_tag;

  logic ring_in_valid;
  logic ring_in_ready;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic [7:0] ring_out_data;

  fsc_cluster dut (
    .clk                      (clk),
    .ring_clk                 (ring_clk),
    .rst_n                    (rst_n),
    .ring_rst_n               (ring_rst_n),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in),
    .scan_out                 (scan_out),
    .quad_valid               (quad_valid),
    .quad_ready               (quad_ready),
    .quad_kind                (quad_kind),
    .quad_pc                  (quad_pc),
    .quad_last                (quad_last),
    .quad_data                (quad_data),
    .lane0_operand_valid      (lane_operand_valid[0]),
    .lane0_operand_data       (lane_operand_data[0]),
    .lane0_operand_opcode     (lane_operand_opcode[0]),
    .lane0_operand_group      (lane_operand_group[0]),
    .lane0_operand_register   (lane_operand_register[0]),
    .lane0_operand_generation (lane_operand_generation[0]),
    .lane0_operand_mask       (lane_operand_mask[0]),
    .lane0_result_valid       (lane_result_valid[0]),
    .lane0_result_ready       (lane_result_ready[0]),
    .lane0_result_data        (lane_result_data[0]),
    .lane0_result_group       (lane_result_group[0]),
    .lane0_result_register    (lane_result_register[0]),
    .lane0_result_generation  (lane_result_generation[0]),
    .lane1_operand_valid      (lane_operand_valid[1]),
    .lane1_operand_data       (lane_operand_data[1]),
    .lane1_operand_opcode     (lane_operand_opcode[1]),
    .lane1_operand_group      (lane_operand_group[1]),
    .lane1_operand_register   (lane_operand_register[1]),
    .lane1_operand_generation (lane_operand_generation[1]),
    .lane1_operand_mask       (lane_operand_mask[1]),
    .lane1_result_valid       (lane_result_valid[1]),
    .lane1_result_ready       (lane_result_ready[1]),
    .lane1_result_data        (lane_result_data[1]),
    .lane1_result_group       (lane_result_group[1]),
    .lane1_result_register    (lane_result_register[1]),
    .lane1_result_generation  (lane_result_generation[1]),
    .lane2_operand_valid      (lane_operand_valid[2]),
    .lane2_operand_data       (lane_operand_data[2]),
    .lane2_operand_opcode     (lane_operand_opcode[2]),
    .lane2_operand_group      (lane_operand_group[2]),
    .lane2_operand_register   (lane_operand_register[2]),
    .lane2_operand_generation (lane_operand_generation[2]),
    .lane2_operand_mask       (lane_operand_mask[2]),
    .lane2_result_valid       (lane_result_valid[2]),
    .lane2_result_ready       (lane_result_ready[2]),
    .lane2_result_data        (lane_result_data[2]),
    .lane2_result_group       (lane_result_group[2]),
    .lane2_result_register    (lane_result_register[2]),
    .lane2_result_generation  (lane_result_generation[2]),
    .lane3_operand_valid      (lane_operand_valid[3]),
    .lane3_operand_data       (lane_operand_data[3]),
    .lane3_operand_opcode     (lane_operand_opcode[3]),
    .lane3_operand_group      (lane_operand_group[3]),
    .lane3_operand_register   (lane_operand_register[3]),
    .lane3_operand_generation (lane_operand_generation[3]),
    .lane3_operand_mask       (lane_operand_mask[3]),
    .lane3_result_valid       (lane_result_valid[3]),
    .lane3_result_ready       (lane_result_ready[3]),
    .lane3_result_data        (lane_result_data[3]),
    .lane3_result_group       (lane_result_group[3]),
    .lane3_result_register    (lane_result_register[3]),
    .lane3_result_generation  (lane_result_generation[3]),
    .shade_valid              (shade_valid),
    .shade_ready              (shade_ready),
    .shade_data               (shade_data),
    .shade_sequencer          (shade_sequencer),
    .shade_group              (shade_group),
    .shade_index              (shade_index),
    .shade_mask               (shade_mask),
    .tex_req_valid            (tex_req_valid),
    .tex_req_ready            (tex_req_ready),
    .tex_req_data             (tex_req_data),
    .tex_req_tag              (tex_req_tag),
    .tex_ret_valid            (tex_ret_valid),
    .tex_ret_ready            (tex_ret_ready),
    .tex_ret_data             (tex_ret_data),
    .tex_ret_tag              (tex_ret_tag),
    .ring_in_valid            (ring_in_valid),
    .ring_in_ready            (ring_in_ready),
    .ring_in_data             (ring_in_data),
    .ring_out_valid           (ring_out_valid),
    .ring_out_ready           (ring_out_ready),
    .ring_out_data            (ring_out_data)
  );

  // Bench state and knobs
  fsc_scoreboard scoreboard;
  longint cycle;
  bit checks_on;
  bit units_flush;
  int tex_ready_percent;
  int tex_stall_permille;
  bit tex_bursts;
  int shade_ready_percent;
  int shade_stall_percent;
  int quad_gap_max;
  int ring_ready_percent;

  initial begin
    scoreboard = new();
    cycle = 0;
    checks_on = 0;
    units_flush = 1;
    tex_ready_percent = 100;
    tex_stall_permille = 0;
    tex_bursts = 0;
    shade_ready_percent = 100;
    shade_stall_percent = 0;
    quad_gap_max = 0;
    ring_ready_percent = 100;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // Lanes and texture unit
  for (genvar s = 0; s < SEQUENCERS; s++) begin : lanes
    fsc_bench_lane u_lane (
      .clk                (clk),
      .cycle              (cycle),
      .flush              (units_flush),
      .operand_valid      (lane_operand_valid[s]),
      .operand_data       (lane_operand_data[s]),
      .operand_opcode     (lane_operand_opcode[s]),
      .operand_group      (lane_operand_group[s]),
      .operand_register   (lane_operand_register[s]),
      .operand_generation (lane_operand_generation[s]),
      .result_valid       (lane_result_valid[s]),
      .result_ready       (lane_result_ready[s]),
      .result_data        (lane_result_data[s]),
      .result_group       (lane_result_group[s]),
      .result_register    (lane_result_register[s]),
      .result_generation  (lane_result_generation[s])
    );
  end

  fsc_bench_texture u_texture (
    .clk           (clk),
    .cycle         (cycle),
    .flush         (units_flush),
    .ready_percent (tex_ready_percent),
    .stall_permille(tex_stall_permille),
    .bursts        (tex_bursts),
    .req_valid     (tex_req_valid),
    .req_ready     (tex_req_ready),
    .req_data      (tex_req_data),
    .req_tag       (tex_req_tag),
    .ret_valid     (tex_ret_valid),
    .ret_ready     (tex_ret_ready),
    .ret_data      (tex_ret_data),
    .ret_tag       (tex_ret_tag)
  );

  // Quad intake driver
  typedef struct {
    bit kind;
    logic [PC_BITS-1:0] pc;
    bit last;
    word_t data;
  } intake_t;

  intake_t intake_queue[$];
  intake_t intake_current;
  bit intake_presenting;
  int intake_gap;
  int quad_serial;
  longint quads_taken;

  // First transfers after a core reset ends
  bit watch_release;
  longint release_ready_cycle;
  longint release_accept_cycle;

  initial begin
    intake_presenting = 0;
    intake_gap = 0;
    quad_serial = 0;
    quads_taken = 0;
    watch_release = 0;
    release_ready_cycle = -1;
    release_accept_cycle = -1;
    intake_current = '{kind: 0, pc: '0, last: 0, data: '0};
    quad_valid = 1'b0;
    quad_kind = 1'b0;
    quad_pc = '0;
    quad_last = 1'b0;
    quad_data = '0;
    shade_ready = 1'b0;
  end

  // Reset tracking and measurement state
  int core_reset_cycles;
  int core_release_cycles;
  bit shade_hold;
  logic [WORD+2+GROUP_BITS+EXPORT_INDEX_BITS+FRAGMENTS-1:0] shade_held;
  bit tex_hold;
  logic [WORD+CLUSTER_TEX_TAG_BITS-1:0] tex_held;
  bit measuring;
  longint measured_cycles;
  longint issues [SEQUENCERS];
  bit virus_window;
  longint virus_cycles;
  longint virus_misses;
  int lane_slot_ceiling;
  bit shade_stalling;

  initial begin
    core_reset_cycles = 0;
    core_release_cycles = 0;
    shade_hold = 0;
    shade_held = '0;
    tex_hold = 0;
    tex_held = '0;
    measuring = 0;
    measured_cycles = 0;
    foreach (issues[s])
      issues[s] = 0;
    virus_window = 0;
    virus_cycles = 0;
    virus_misses = 0;
    lane_slot_ceiling = GROUPS;
    shade_stalling = 0;
  end

  // Slots whose texture request has reached the port and whose texels have
  // not yet been taken back. Such a group issues nothing, and anything it
  // issued before the TEX reaches the lane port before the TEX reaches the
  // texture port, so no lane operands of the slot may appear meanwhile.
  bit texel_wait [SEQUENCERS][1 << GROUP_BITS];

  initial
    foreach (texel_wait[s, g])
      texel_wait[s][g] = 0;

  function automatic bit core_quiet();
    return core_reset_cycles >= RESET_GRACE;
  endfunction

  // Core clock side: port checks, scoreboard events, drivers
  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_cycles++;
      core_release_cycles = 0;
    end else begin
      core_reset_cycles = 0;
      core_release_cycles++;
    end
    if (core_quiet())
      checks_on = 1;

    if (checks_on) begin
      // Nothing moves on a port whose logic is in reset
      if (core_quiet()) begin
        if (quad_ready)
          scoreboard.error($sformatf("cycle %0d: quad_ready high in core reset", cycle), "port in reset");
        if (tex_ret_ready)
          scoreboard.error($sformatf("cycle %0d: tex_ret_ready high in core reset", cycle), "port in reset");
        if (tex_req_valid)
          scoreboard.error($sformatf("cycle %0d: tex_req_valid high in core reset", cycle), "port in reset");
        if (shade_valid)
          scoreboard.error($sformatf("cycle %0d: shade_valid high in core reset", cycle), "port in reset");
        for (int s = 0; s < SEQUENCERS; s++) begin
          if (lane_result_ready[s])
            scoreboard.error($sformatf("cycle %0d: lane%0d_result_ready high in core reset", cycle, s), "port in reset");
          if (lane_operand_valid[s])
            scoreboard.error($sformatf("cycle %0d: lane%0d_operand_valid high in core reset", cycle, s), "port in reset");
        end
      end

      // Control outputs are known once the reset has acted
      if ($isunknown({quad_ready, tex_req_valid, tex_ret_ready, shade_valid, ring_in_ready, ring_out_valid}))
        scoreboard.error($sformatf("cycle %0d: unknown value on a control output", cycle), "unknown");
      for (int s = 0; s < SEQUENCERS; s++) begin
        if ($isunknown({lane_operand_valid[s], lane_result_ready[s]}))
          scoreboard.error($sformatf("cycle %0d: unknown lane%0d valid or ready", cycle, s), "unknown");
        if (core_release_cycles > READY_GRACE && !lane_result_ready[s])
          scoreboard.error($sformatf("cycle %0d: lane%0d_result_ready low out of reset", cycle, s), "lane result ready");
      end

      // An offered transfer stays until taken, unless a core reset drops it
      if (shade_hold && rst_n && core_release_cycles > 1 &&
          (!shade_valid || shade_held != {shade_data, shade_sequencer, shade_group, shade_index, shade_mask}))
        scoreboard.error($sformatf("cycle %0d: shaded result changed or withdrawn before shade_ready", cycle), "handshake");
      if (tex_hold && rst_n && core_release_cycles > 1 && (!tex_req_valid || tex_held != {tex_req_data, tex_req_tag}))
        scoreboard.error($sformatf("cycle %0d: texture request changed or withdrawn before tex_req_ready", cycle), "handshake");

      // Scoreboard events
      for (int s = 0; s < SEQUENCERS; s++)
        if (lane_operand_valid[s]) begin
          scoreboard.lane_operand(s, lane_operand_group[s], lane_operand_opcode[s], lane_operand_register[s],
                                  lane_operand_generation[s], lane_operand_mask[s], lane_operand_data[s], cycle);
          if (int'(lane_operand_group[s]) >= lane_slot_ceiling)
            scoreboard.error($sformatf("cycle %0d: lane%0d operands of slot %0d after the group limit %0d took over",
                                       cycle, s, lane_operand_group[s], lane_slot_ceiling), "group limit");
          if (measuring)
            issues[s]++;
        end
      for (int s = 0; s < SEQUENCERS; s++)
        if (lane_operand_valid[s] && texel_wait[s][lane_operand_group[s]])
          scoreboard.error($sformatf("cycle %0d: lane%0d operands of slot %0d while it waits for texels",
                                     cycle, s, lane_operand_group[s]), "texture wait");
      if (tex_req_valid && tex_req_ready) begin
        scoreboard.tex_request(tex_req_tag, tex_req_data, cycle);
        if (measuring)
          issues[tex_req_tag[TEX_TAG_BITS +: 2]]++;
      end
      if (shade_valid && shade_ready) begin
        scoreboard.shaded(int'(shade_sequencer), shade_group, shade_index, shade_mask, shade_data, cycle);
        if (measuring)
          issues[shade_sequencer]++;
      end
      if (measuring)
        measured_cycles++;

      if (virus_window) begin
        virus_cycles++;
        for (int s = 0; s < SEQUENCERS; s++)
          if (!lane_operand_valid[s]) begin
            virus_misses++;
            scoreboard.error($sformatf("cycle %0d: virus window, sequencer %0d issued no ALU instruction", cycle, s), "virus");
          end
      end
    end

    if (!rst_n) begin
      foreach (texel_wait[s, g])
        texel_wait[s][g] = 0;
    end else begin
      if (tex_ret_valid && tex_ret_ready && tex_ret_tag[TEX_TAG_BITS-1 -: GENERATION_BITS] == scoreboard.generation)
        texel_wait[tex_ret_tag[TEX_TAG_BITS +: 2]][tex_ret_tag[REGISTER_BITS +: GROUP_BITS]] = 0;
      if (tex_req_valid)
        texel_wait[tex_req_tag[TEX_TAG_BITS +: 2]][tex_req_tag[REGISTER_BITS +: GROUP_BITS]] = 1;
    end

    shade_hold = shade_valid && !shade_ready && rst_n;
    shade_held = {shade_data, shade_sequencer, shade_group, shade_index, shade_mask};
    tex_hold = tex_req_valid && !tex_req_ready && rst_n;
    tex_held = {tex_req_data, tex_req_tag};

    // Intake transfer
    if (quad_valid && quad_ready) begin
      if (checks_on)
        scoreboard.take_intake(intake_current.kind, intake_current.pc, intake_current.last, intake_current.data, cycle);
      intake_presenting = 0;
      quads_taken++;
    end
    if (watch_release && rst_n) begin
      if (quad_ready && release_ready_cycle < 0)
        release_ready_cycle = cycle;
      if (quad_valid && quad_ready && release_accept_cycle < 0)
        release_accept_cycle = cycle;
    end

    // Intake driver
    if (!intake_presenting && intake_queue.size() > 0) begin
      if (intake_gap > 0) begin
        intake_gap--;
      end else begin
        intake_current = intake_queue.pop_front();
        intake_presenting = 1;
        intake_gap = (quad_gap_max > 0) ? $urandom_range(0, quad_gap_max) : 0;
      end
    end
    quad_valid <= intake_presenting;
    quad_kind <= intake_current.kind;
    quad_pc <= intake_current.pc;
    quad_last <= intake_current.last;
    quad_data <= intake_current.data;

    // Shaded sink with stalls
    if (shade_stalling)
      shade_stalling = $urandom_range(0, 99) >= 5;
    else
      shade_stalling = $urandom_range(0, 999) < shade_stall_percent;
    shade_ready <= !shade_stalling && ($urandom_range(0, 99) < shade_ready_percent);

    cycle <= cycle + 1;
  end

  // Register ring driver and checker
  typedef struct {
    logic [7:0] header;
    logic [7:0] data;
  } ring_frame_t;

  logic [7:0] ring_send[$];
  ring_frame_t ring_expect[$];
  logic [7:0] ring_shadow [RING_HOPS][16];
  bit ring_presenting;
  logic [7:0] ring_current;
  bit ring_second_byte;
  logic [7:0] ring_first_byte;
  bit ring_flush;
  int ring_reset_cycles;
  bit ring_hold;
  logic [7:0] ring_held;
  longint ring_frames_back;

  initial begin
    ring_presenting = 0;
    ring_current = '0;
    ring_second_byte = 0;
    ring_first_byte = '0;
    ring_flush = 0;
    ring_reset_cycles = 0;
    ring_hold = 0;
    ring_held = '0;
    ring_frames_back = 0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
    ring_defaults();
  end

  function automatic void ring_defaults();
    foreach (ring_shadow[h, r])
      ring_shadow[h][r] = 8'h00;
    ring_shadow[TOP_HOP][RING_SEQUENCER_ENABLE] = 8'h0F;
    for (int s = 0; s < SEQUENCERS; s++) begin
      ring_shadow[SEQUENCER_HOP[s]][RING_GROUP_LIMIT] = 8'd16;
      ring_shadow[SEQUENCER_HOP[s]][RING_SLOT_GATE_LOW] = 8'hFF;
      ring_shadow[SEQUENCER_HOP[s]][RING_SLOT_GATE_HIGH] = 8'hFF;
      ring_shadow[SEQUENCER_HOP[s]][RING_BANK_GATE] = 8'h0F;
    end
  endfunction

  function automatic bit ring_listed(int hop, int register);
    if (hop == TOP_HOP)
      return register == RING_SEQUENCER_ENABLE;
    return hop < RING_HOPS && register < RING_REGISTERS;
  endfunction

  // A frame comes back with its hop lowered once per node
  function automatic void ring_frame(int hop, bit read, int register, logic [7:0] data);
    ring_frame_t back;
    ring_send.push_back({3'(hop), read, 4'(register)});
    ring_send.push_back(data);
    back.header = {3'(hop - RING_HOPS), read, 4'(register)};
    back.data = data;
    if (hop < RING_HOPS) begin
      if (read)
        back.data = ring_listed(hop, register) ? ring_shadow[hop][register] : 8'h00;
      else if (ring_listed(hop, register))
        ring_shadow[hop][register] = data;
    end
    ring_expect.push_back(back);
  endfunction

  function automatic void ring_write(int hop, int register, logic [7:0] data);
    ring_frame(hop, 0, register, data);
  endfunction

  function automatic void ring_read(int hop, int register);
    ring_frame(hop, 1, register, 8'($urandom));
  endfunction

  function automatic void ring_read_all();
    for (int r = 0; r < 16; r++)
      ring_read(TOP_HOP, r);
    for (int s = 0; s < SEQUENCERS; s++)
      for (int r = 0; r < 16; r++)
        ring_read(SEQUENCER_HOP[s], r);
  endfunction

  always @(posedge ring_clk) begin
    ring_frame_t back;

    if (!ring_rst_n)
      ring_reset_cycles++;
    else
      ring_reset_cycles = 0;

    if (checks_on) begin
      if (ring_reset_cycles >= RING_RESET_GRACE && ring_in_ready)
        scoreboard.error($sformatf("cycle %0d: ring_in_ready high in ring reset", cycle), "port in reset");
      if (ring_reset_cycles >= RING_RESET_GRACE && ring_out_valid)
        scoreboard.error($sformatf("cycle %0d: ring_out_valid high in ring reset", cycle), "port in reset");
      if (ring_hold && ring_rst_n && (!ring_out_valid || ring_out_data != ring_held))
        scoreboard.error($sformatf("cycle %0d: ring_out byte changed or withdrawn before ring_out_ready", cycle), "handshake");

      if (ring_out_valid && ring_out_ready && ring_rst_n) begin
        if (!ring_second_byte) begin
          ring_first_byte = ring_out_data;
          ring_second_byte = 1;
        end else begin
          ring_second_byte = 0;
          ring_frames_back++;
          if (ring_expect.size() == 0) begin
            scoreboard.error($sformatf("unexpected ring frame %02h %02h", ring_first_byte, ring_out_data), "ring");
          end else begin
            back = ring_expect.pop_front();
            if (back.header != ring_first_byte || back.data != ring_out_data)
              scoreboard.error($sformatf("ring frame %02h %02h came back, expected %02h %02h",
                                         ring_first_byte, ring_out_data, back.header, back.data), "ring");
          end
        end
      end
    end
    ring_hold = ring_out_valid && !ring_out_ready && ring_rst_n;
    ring_held = ring_out_data;

    if (ring_in_valid && ring_in_ready)
      ring_presenting = 0;
    if (ring_flush) begin
      ring_send = {};
      ring_expect = {};
      ring_presenting = 0;
      ring_second_byte = 0;
      ring_flush = 0;
    end
    if (!ring_presenting && ring_send.size() > 0) begin
      ring_current = ring_send.pop_front();
      ring_presenting = 1;
    end
    ring_in_valid <= ring_presenting;
    ring_in_data <= ring_current;
    ring_out_ready <= $urandom_range(0, 99) < ring_ready_percent;
  end

  // Ports across a reset edge. The logic sees each pin through three
  // registers, so it is in reset from the fourth edge after the pin falls up
  // to the third edge after it rises, and no ready or valid of its ports may
  // be high on those edges. The general checks above start one edge later.
  bit edge_checks;
  logic [2:0] core_pin_seen;
  logic core_pin_last;
  int core_pin_edges;
  logic [2:0] ring_pin_seen;
  logic ring_pin_last;
  int ring_pin_edges;

  // Offers and traffic that met a reset's third or fourth edge
  int reached[string];

  // Shaded results of the pair program
  int pair_full_shades;
  int pair_half_shades;

  initial begin
    edge_checks = 0;
    core_pin_seen = '0;
    core_pin_last = 1'b0;
    core_pin_edges = 0;
    ring_pin_seen = '0;
    ring_pin_last = 1'b0;
    ring_pin_edges = 0;
    pair_full_shades = 0;
    pair_half_shades = 0;
  end

  function automatic void held_off(string port, logic high, logic taken, string pin, logic pin_level, int edges);
    string text;
    if (high !== 1'b1)
      return;
    text = $sformatf("cycle %0d: %s high on edge %0d after %s %s", cycle, port, edges, pin, pin_level ? "rose" : "fell");
    if (taken === 1'b1)
      text = {text, ", transfer taken"};
    scoreboard.error(text, {"held off ", port});
  endfunction

  function automatic void reach(string name, logic high);
    if (high === 1'b1)
      reached[name] = reached.exists(name) ? reached[name] + 1 : 1;
  endfunction

  always @(posedge clk) begin
    core_pin_edges = (rst_n === core_pin_last) ? core_pin_edges + 1 : 1;
    core_pin_last = rst_n;

    if (edge_checks && !rst_n && core_pin_edges == 3) begin
      reach("shade_valid", shade_valid);
      reach("tex_req_valid", tex_req_valid);
    end
    if (edge_checks && !rst_n && core_pin_edges == 4) begin
      reach("quad_valid", quad_valid);
      reach("tex_ret_valid", tex_ret_valid);
      for (int s = 0; s < SEQUENCERS; s++)
        reach("lane_result_valid", lane_result_valid[s]);
    end

    if (edge_checks && core_pin_seen[2] === 1'b0) begin
      held_off("quad_ready", quad_ready, quad_valid, "rst_n", rst_n, core_pin_edges);
      held_off("tex_ret_ready", tex_ret_ready, tex_ret_valid, "rst_n", rst_n, core_pin_edges);
      held_off("shade_valid", shade_valid, shade_ready, "rst_n", rst_n, core_pin_edges);
      held_off("tex_req_valid", tex_req_valid, tex_req_ready, "rst_n", rst_n, core_pin_edges);
      for (int s = 0; s < SEQUENCERS; s++) begin
        held_off($sformatf("lane%0d_operand_valid", s), lane_operand_valid[s], 1'b1, "rst_n", rst_n, core_pin_edges);
        held_off($sformatf("lane%0d_result_ready", s), lane_result_ready[s], lane_result_valid[s], "rst_n", rst_n,
                 core_pin_edges);
      end
    end
    core_pin_seen = {core_pin_seen[1:0], rst_n};

    if (shade_valid && shade_ready && shade_index == PAIR_INDEX) begin
      if (shade_mask == 8'h0F)
        pair_half_shades++;
      else
        pair_full_shades++;
    end
  end

  always @(posedge ring_clk) begin
    ring_pin_edges = (ring_rst_n === ring_pin_last) ? ring_pin_edges + 1 : 1;
    ring_pin_last = ring_rst_n;

    if (edge_checks && !ring_rst_n && ring_pin_edges == 3)
      reach("ring_out_valid", ring_out_valid);
    if (edge_checks && !ring_rst_n && ring_pin_edges == 4)
      reach("ring_in_valid", ring_in_valid);

    if (edge_checks && ring_pin_seen[2] === 1'b0) begin
      held_off("ring_in_ready", ring_in_ready, ring_in_valid, "ring_rst_n", ring_rst_n, ring_pin_edges);
      held_off("ring_out_valid", ring_out_valid, ring_out_ready, "ring_rst_n", ring_rst_n, ring_pin_edges);
    end
    ring_pin_seen = {ring_pin_seen[1:0], ring_rst_n};
  end

  // Test sequence helpers
  task automatic fail_now(string text);
    scoreboard.error(text);
    finish_run();
  endtask

  task automatic finish_run();
    if (scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      scoreboard.summary();
      $display("BENCH FAIL: %0d errors", scoreboard.errors);
    end
    $finish;
  endtask

  task automatic clocks(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic word_t quad_data_for(int serial);
    word_t data;
    for (int f = 0; f < 4; f++) begin
      data[32*f +: 32] = {serial[17:0], 2'(f), 12'($urandom)};
      data[128 + 32*f +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic void queue_quad(logic [PC_BITS-1:0] pc, bit last, word_t data);
    intake_queue.push_back('{kind: QUAD_KIND_QUAD, pc: pc, last: last, data: data});
    quad_serial++;
  endfunction

  function automatic void queue_batch(logic [PC_BITS-1:0] pc, int quads);
    for (int q = 0; q < quads; q++)
      queue_quad(pc, q == quads - 1, quad_data_for(quad_serial));
  endfunction

  function automatic void queue_program(logic [PC_BITS-1:0] pc, program_t shader);
    word_t data;
    for (int i = 0; i < shader.size(); i += 4) begin
      data = '0;
      for (int k = 0; k < 4; k++)
        if (i + k < shader.size())
          data[64*k +: 64] = shader[i + k];
      intake_queue.push_back('{kind: QUAD_KIND_STORE, pc: pc + PC_BITS'(i), last: 0, data: data});
    end
  endfunction

  function automatic bit intake_idle();
    return intake_queue.size() == 0 && !intake_presenting;
  endfunction

  task automatic wait_intake(int timeout);
    for (int i = 0; i < timeout && !intake_idle(); i++)
      clocks(1);
    if (!intake_idle())
      fail_now($sformatf("cycle %0d: intake still not taken after %0d cycles", cycle, timeout));
  endtask

  // Every launched group has shown all its expected traffic
  task automatic wait_done(int timeout);
    for (int i = 0; i < timeout && !(intake_idle() && scoreboard.idle()); i++)
      clocks(1);
    if (!(intake_idle() && scoreboard.idle())) begin
      scoreboard.report_open(8);
      fail_now($sformatf("cycle %0d: %0d groups still open after %0d cycles", cycle, scoreboard.open.size(), timeout));
    end
  endtask

  task automatic ring_wait(int timeout);
    for (int i = 0; i < timeout && (ring_send.size() > 0 || ring_presenting || ring_expect.size() > 0); i++)
      @(negedge ring_clk);
    if (ring_send.size() > 0 || ring_presenting || ring_expect.size() > 0)
      fail_now($sformatf("cycle %0d: %0d ring frames did not come back", cycle, ring_expect.size()));
  endtask

  // A write reaches the clk side about six ring cycles after it enters its node
  task automatic ring_settle();
    ring_wait(2000);
    repeat (12) @(negedge ring_clk);
  endtask

  // Both resets together; the lanes and the texture unit are reset with the cluster
  task automatic reset_both(int ring_cycles);
    @(negedge ring_clk);
    rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    units_flush = 1;
    intake_queue = {};
    intake_presenting = 0;
    repeat (ring_cycles) @(negedge ring_clk);
    scoreboard.cancel_all();
    scoreboard.generation = '0;
    foreach (scoreboard.slot_limit[s])
      scoreboard.slot_limit[s] = GROUPS;
    scoreboard.sequencer_enable = '1;
    lane_slot_ceiling = GROUPS;
    ring_flush = 1;
    ring_defaults();
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;
    units_flush = 0;
  endtask

  // Core reset alone. The lanes and texture unit keep their work and return it
  // afterwards with an older generation, which the cluster must drop. A lane
  // result, texels and a quad wait at the ports for the first cycle after it.
  task automatic reset_core(int cycles, logic [PC_BITS-1:0] offered_pc, bit wait_for_work);
    if (wait_for_work)
      for (int i = 0; i < 5000 && !(u_texture.outstanding() > 0 && lane_work() >= ((i < 2000) ? 6 : 1)); i++)
        clocks(1);
    rst_n <= 1'b0;
    $display("cycle %0d: core reset, %0d texture returns and %0d lane results outstanding", cycle, u_texture.outstanding(), lane_work());
    scoreboard.generation = scoreboard.generation + 1'b1;
    intake_queue = {};
    intake_presenting = 0;
    clocks(RESET_GRACE);
    if (wait_for_work && (u_texture.outstanding() == 0 || lane_work() == 0))
      scoreboard.error($sformatf("cycle %0d: core reset without texture returns (%0d) and lane results (%0d) outstanding",
                                 cycle, u_texture.outstanding(), lane_work()));
    scoreboard.cancel_all();
    lanes[0].u_lane.delay_pending(cycle + cycles + 250, 250, 1);
    lanes[1].u_lane.delay_pending(cycle + cycles + 250, 250, 0);
    lanes[2].u_lane.delay_pending(cycle + cycles + 250, 250, 0);
    lanes[3].u_lane.delay_pending(cycle + cycles + 250, 250, 0);
    u_texture.delay_pending(cycle + cycles + 250, 250);
    clocks(cycles - RESET_GRACE - 1);
    queue_batch(offered_pc, 2);
    clocks(1);
    rst_n <= 1'b1;
    watch_release = 1;
    release_ready_cycle = -1;
    release_accept_cycle = -1;
    clocks(40);
    watch_release = 0;
    if (release_ready_cycle < 0 || release_accept_cycle != release_ready_cycle)
      scoreboard.error($sformatf("quad after core reset: quad_ready first high at cycle %0d, first quad taken at cycle %0d",
                                 release_ready_cycle, release_accept_cycle));
  endtask

  function automatic int lane_work();
    return lanes[0].u_lane.outstanding() + lanes[1].u_lane.outstanding() +
           lanes[2].u_lane.outstanding() + lanes[3].u_lane.outstanding();
  endfunction

  function automatic int stale_work();
    return u_texture.outstanding() + lane_work();
  endfunction

  task automatic start_run();
    reset_both(12);
    clocks(4);
  endtask

  // Keep the intake fed with batches of one program until a cycle
  task automatic feed_until(logic [PC_BITS-1:0] pc, int batch, longint stop_cycle);
    while (cycle < stop_cycle) begin
      if (intake_queue.size() < 2 * batch)
        queue_batch(pc, batch);
      clocks(1);
    end
  endtask

  // Random batches, mostly of odd size, over a set of programs
  task automatic feed_random(logic [PC_BITS-1:0] pcs[$], int batches, int max_quads);
    for (int b = 0; b < batches; b++) begin
      while (intake_queue.size() > 8)
        clocks(1);
      queue_batch(pcs[$urandom_range(0, pcs.size() - 1)], ($urandom_range(0, 3) == 0) ? 2 * $urandom_range(1, max_quads / 2)
                                                                                     : 2 * $urandom_range(0, (max_quads - 1) / 2) + 1);
      clocks($urandom_range(0, 6));
    end
  endtask

  task automatic load_random_programs(int count, int length, int tex_percent, bit export_all, ref logic [PC_BITS-1:0] pcs[$]);
    program_t shader;
    pcs = {};
    for (int i = 0; i < count; i++) begin
      random_program($urandom_range(length / 2, length), tex_percent, export_all, shader);
      queue_program(PC_BITS'(i * 96), shader);
      pcs.push_back(PC_BITS'(i * 96));
    end
  endtask

  // Issue rate over a window while the intake keeps every sequencer full
  task automatic measure(logic [PC_BITS-1:0] pc, int warmup, int window, output int lowest);
    longint start;
    start = cycle;
    feed_until(pc, 8, start + warmup);
    foreach (issues[s])
      issues[s] = 0;
    measured_cycles = 0;
    measuring = 1;
    feed_until(pc, 8, start + warmup + window);
    measuring = 0;
    lowest = 1000;
    for (int s = 0; s < SEQUENCERS; s++) begin
      $display("sequencer %0d: %0d issues in %0d cycles", s, issues[s], measured_cycles);
      if (issues[s] * 1000 / measured_cycles < lowest)
        lowest = int'(issues[s] * 1000 / measured_cycles);
    end
  endtask

  // Writes back to back at each node, so that later ones arrive while an
  // earlier one is crossing into clk. The last must win.
  // With every slot kept busy, each sequencer must reach its top slot
  task automatic check_usage(int top_slot [SEQUENCERS], string when);
    for (int s = 0; s < SEQUENCERS; s++) begin
      $display("%s: sequencer %0d ran %0d groups, highest slot %0d", when, s, scoreboard.usage_groups[s], scoreboard.usage_top_slot[s]);
      if (scoreboard.usage_top_slot[s] < top_slot[s])
        scoreboard.error($sformatf("%s: sequencer %0d used slots up to %0d only, expected up to %0d",
                                   when, s, scoreboard.usage_top_slot[s], top_slot[s]), "slot use");
    end
  endtask

  task automatic set_limit_all(int limit);
    for (int s = 0; s < SEQUENCERS; s++)
      for (int k = 3; k >= 0; k--)
        ring_write(SEQUENCER_HOP[s], RING_GROUP_LIMIT, 8'(limit + k));
    ring_settle();
    scoreboard.limit_cycle = cycle;
    foreach (scoreboard.slot_limit[s])
      scoreboard.slot_limit[s] = limit;
  endtask

  // Runs
  task automatic run_smoke();
    program_t shader;
    start_run();
    ring_read_all();
    smoke_program(shader);
    queue_program(10'd0, shader);
    corner_program(shader);
    queue_program(10'd64, shader);
    queue_batch(10'd0, 2);
    queue_batch(10'd0, 1);
    queue_batch(10'd64, 3);
    queue_batch(10'd0, 4);
    queue_batch(10'd64, 5);
    queue_batch(10'd64, 1);
    wait_done(20000);
    ring_wait(2000);
  endtask

  task automatic run_random();
    logic [PC_BITS-1:0] pcs[$];
    start_run();
    load_random_programs(9, 60, 12, 0, pcs);
    quad_gap_max = 3;
    feed_random(pcs, 70, 7);
    wait_done(40000);
  endtask

  task automatic run_conflicts();
    program_t shader;
    logic [PC_BITS-1:0] pcs[$];
    start_run();
    conflict_program(30, shader);
    queue_program(10'd0, shader);
    conflict_program(50, shader);
    queue_program(10'd128, shader);
    bank_pair_program(36, shader);
    queue_program(10'd256, shader);
    pcs = '{10'd0, 10'd128, 10'd256};
    tex_bursts = 1;
    feed_random(pcs, 40, 8);
    wait_done(40000);

    // r4 paired with each other bank in turn, so that every slot sees two
    // scoreboard bits of its group clear in one cycle, and texels for bank 0
    // arrive while bank 0 is saturated
    for (int partner = 1; partner < BANKS; partner++) begin
      pcs = {};
      for (int spacing = 0; spacing < 2; spacing++) begin
        pair_program(partner, 16, spacing, shader);
        queue_program(PC_BITS'(384 + 128 * (partner - 1) + 64 * spacing), shader);
        pcs.push_back(PC_BITS'(384 + 128 * (partner - 1) + 64 * spacing));
      end
      feed_random(pcs, 30, 8);
      wait_done(40000);
    end
  endtask

  task automatic run_throughput(int limit, bit write_limit);
    program_t shader;
    int lowest;
    int dependent;
    start_run();
    if (write_limit) begin
      set_limit_all(limit);
      lane_slot_ceiling = limit;
      for (int s = 0; s < SEQUENCERS; s++)
        ring_read(SEQUENCER_HOP[s], RING_GROUP_LIMIT);
      ring_wait(2000);
    end
    throughput_program(6, 0, shader);
    queue_program(10'd0, shader);
    throughput_program(6, 1, shader);
    queue_program(10'd512, shader);
    measure(10'd0, 2500, 3000, lowest);
    $display("FIGURE issue_permille %0d", lowest);
    check_usage('{limit - 1, limit - 1, limit - 1, limit - 1}, "throughput");
    wait_done(20000);
    measure(10'd512, 2500, 2000, dependent);
    $display("dependent loop: lowest issue rate %0d permille (for information)", dependent);
    wait_done(20000);
  endtask

  task automatic run_virus();
    program_t shader;
    longint start;
    start_run();
    virus_program(640, shader);
    queue_program(10'd0, shader);
    for (int q = 0; q < 2 * SEQUENCERS * GROUPS; q++)
      queue_quad(10'd0, q % 16 == 15, {{4{32'hAAAAAAAA}}, {4{32'h55555555}}});
    wait_intake(5000);
    clocks(300);
    virus_window = 1;
    clocks(1200);
    virus_window = 0;
    $display("virus: %0d cycles checked, %0d sequencer-cycles without an issue", virus_cycles, virus_misses);
    if (virus_cycles < 1000)
      scoreboard.error("virus window shorter than 1000 cycles");
    wait_done(20000);
  endtask

  task automatic run_backpressure();
    logic [PC_BITS-1:0] pcs[$];
    start_run();
    load_random_programs(8, 50, 20, 0, pcs);
    tex_ready_percent = 60;
    tex_stall_permille = 10;
    tex_bursts = 1;
    shade_stall_percent = 20;
    shade_ready_percent = 70;
    quad_gap_max = 12;
    ring_ready_percent = 25;
    fork
      feed_random(pcs, 60, 7);
      repeat (6) begin
        ring_read_all();
        ring_wait(20000);
      end
    join
    wait_done(60000);
    ring_wait(20000);
  endtask

  task automatic run_reset_core();
    logic [PC_BITS-1:0] pcs[$];
    program_t shader;
    start_run();

    // Settings that must survive the core reset, with idle slots and banks allowed to stop
    for (int s = 0; s < SEQUENCERS; s++) begin
      ring_write(SEQUENCER_HOP[s], RING_GROUP_LIMIT, 8'(GROUPS - 1 - s));
      ring_write(SEQUENCER_HOP[s], RING_SLOT_GATE_LOW, 8'h5A ^ 8'(s));
      ring_write(SEQUENCER_HOP[s], RING_SLOT_GATE_HIGH, 8'hC3);
      ring_write(SEQUENCER_HOP[s], RING_BANK_GATE, 8'(4'h5 + s));
    end
    ring_settle();
    scoreboard.limit_cycle = cycle;
    for (int s = 0; s < SEQUENCERS; s++)
      scoreboard.slot_limit[s] = GROUPS - 1 - s;
    ring_read_all();
    ring_wait(4000);

    load_random_programs(6, 40, 30, 1, pcs);
    long_lived_program(16, shader);
    queue_program(10'd640, shader);
    pcs.push_back(10'd640);
    pcs.push_back(10'd640);
    feed_random(pcs, 16, 5);
    clocks(40);

    // Three resets in mid-traffic within one texture return time, so that
    // texels of three older generations come back after the last of them
    reset_core(20, pcs[0], 1);
    feed_random(pcs, 3, 5);
    reset_core(10, pcs[1], 0);
    feed_random(pcs, 3, 5);
    reset_core(10, pcs[2], 0);
    for (int b = 0; b < 8; b++)
      queue_batch(10'd640, 8);
    feed_random(pcs, 24, 7);
    wait_done(30000);
    clocks(20);
    if (stale_work() != 0)
      scoreboard.error("stale lane or texture work was never taken");
    ring_read_all();
    ring_wait(4000);

    // Both resets together in mid-traffic: generation back to 0, ring at defaults
    feed_random(pcs, 10, 5);
    clocks(60);
    reset_both(8);
    clocks(4);
    ring_read_all();
    feed_random(pcs, 10, 7);
    wait_done(30000);
    ring_wait(4000);
  endtask

  task automatic run_reset_ring();
    logic [PC_BITS-1:0] pcs[$];
    program_t shader;
    start_run();
    for (int s = 0; s < SEQUENCERS; s++) begin
      ring_write(SEQUENCER_HOP[s], RING_GROUP_LIMIT, 8'(GROUPS - 3));
      ring_write(SEQUENCER_HOP[s], RING_SLOT_GATE_LOW, 8'h0F);
      ring_write(SEQUENCER_HOP[s], RING_SLOT_GATE_HIGH, 8'h00);
      ring_write(SEQUENCER_HOP[s], RING_BANK_GATE, 8'h03);
    end
    ring_write(TOP_HOP, RING_SEQUENCER_ENABLE, 8'h0E);
    ring_settle();
    scoreboard.limit_cycle = cycle;
    foreach (scoreboard.slot_limit[s])
      scoreboard.slot_limit[s] = GROUPS - 3;
    scoreboard.enable_cycle = cycle;
    scoreboard.sequencer_enable = 4'b1110;
    ring_read_all();
    ring_wait(4000);

    // A core reset first, so the generation that the ring reset must keep is not 0
    load_random_programs(6, 40, 30, 1, pcs);
    long_lived_program(16, shader);
    queue_program(10'd640, shader);
    feed_random(pcs, 8, 5);
    reset_core(20, pcs[0], 0);
    fork
      feed_random(pcs, 70, 7);
      begin
        clocks(500);

        // Ring reset alone; groups in flight go on under the default settings
        foreach (scoreboard.slot_limit[s])
          scoreboard.slot_limit[s] = GROUPS;
        scoreboard.sequencer_enable = '1;
        @(negedge ring_clk);
        ring_rst_n <= 1'b0;
        repeat (RING_RESET_GRACE) @(negedge ring_clk);
        ring_flush = 1;
        ring_defaults();
        repeat (3) @(negedge ring_clk);

        // A write offered from the first ring cycle after the reset ends
        ring_write(SEQUENCER_HOP[2], RING_GROUP_LIMIT, 8'd8);
        @(negedge ring_clk);
        ring_rst_n <= 1'b1;
        ring_settle();
        scoreboard.limit_cycle = cycle;
        scoreboard.slot_limit[2] = 8;
        ring_read_all();
        ring_wait(4000);
      end
    join

    // Defaults in force on the clk side: every sequencer, and every slot but
    // those of sequencer 2 above its new limit, fill with long groups
    wait_done(30000);
    scoreboard.start_usage(cycle);
    for (int q = 0; q < 2 * SEQUENCERS * GROUPS; q++)
      queue_quad(10'd640, q % 8 == 7, quad_data_for(quad_serial));
    wait_intake(4000);
    clocks(200);
    check_usage('{GROUPS - 1, GROUPS - 1, 7, GROUPS - 1}, "after the ring reset");
    wait_done(30000);
    ring_read_all();
    ring_wait(4000);
  endtask

  function automatic void toggle_permits(int sequencer, int step);
    ring_write(SEQUENCER_HOP[sequencer], RING_SLOT_GATE_LOW, (step % 2 == 0) ? 8'h00 : 8'hA5);
    ring_write(SEQUENCER_HOP[sequencer], RING_SLOT_GATE_HIGH, (step % 2 == 0) ? 8'hF0 : 8'h00);
    ring_write(SEQUENCER_HOP[sequencer], RING_BANK_GATE, 8'(step * 5 % 16));
  endfunction

  task automatic run_ring();
    program_t shader;
    int old_groups[$];
    bit draining;
    start_run();

    // Every register at its default, then back-to-back writes and reads
    ring_read_all();
    ring_wait(4000);
    for (int h = 0; h < 8; h++)
      for (int r = 0; r < 16; r++)
        ring_write(h, r, 8'($urandom_range(1, 15)));
    ring_read_all();
    for (int h = RING_HOPS; h < 8; h++)
      ring_read(h, 2);
    ring_wait(8000);
    ring_write(TOP_HOP, RING_SEQUENCER_ENABLE, 8'h0F);
    for (int s = 0; s < SEQUENCERS; s++) begin
      ring_write(SEQUENCER_HOP[s], RING_GROUP_LIMIT, 8'd16);
      ring_write(SEQUENCER_HOP[s], RING_SLOT_GATE_LOW, 8'hFF);
      ring_write(SEQUENCER_HOP[s], RING_SLOT_GATE_HIGH, 8'hFF);
      ring_write(SEQUENCER_HOP[s], RING_BANK_GATE, 8'h0F);
    end
    ring_settle();
    ring_read_all();
    ring_wait(4000);

    // Limit lowered by four with every slot busy, gate permissions toggled
    // meanwhile. Sequencer 3's node gets no other write until its old groups
    // have gone, because any write sends all of a node's registers across
    // again and would hide a lost limit.
    throughput_program(3, 0, shader);
    queue_program(10'd0, shader);
    feed_until(10'd0, 8, cycle + 600);
    fork
      feed_until(10'd0, 8, cycle + 2500);
      begin
        set_limit_all(GROUPS - 4);
        foreach (scoreboard.open[i])
          old_groups.push_back(scoreboard.open[i].id);
        for (int t = 0; t < 4; t++) begin
          for (int s = 0; s < SEQUENCERS - 1; s++)
            toggle_permits(s, t);
          ring_settle();
          clocks(150);
        end

        // Once the groups from before the change are gone, the top four slots stay unused
        draining = 1;
        while (draining) begin
          clocks(1);
          draining = 0;
          foreach (scoreboard.open[i])
            foreach (old_groups[k])
              if (scoreboard.open[i].id == old_groups[k])
                draining = 1;
        end
        clocks(4);
        lane_slot_ceiling = GROUPS - 4;
        for (int t = 0; t < 2; t++) begin
          toggle_permits(3, t);
          ring_settle();
          clocks(150);
        end
      end
    join

    // Each sequencer disabled in turn
    for (int p = 0; p < SEQUENCERS; p++) begin
      scoreboard.sequencer_enable = 4'b1111;
      ring_write(TOP_HOP, RING_SEQUENCER_ENABLE, 8'h0F & ~(8'd1 << p));
      ring_settle();
      scoreboard.enable_cycle = cycle;
      scoreboard.sequencer_enable = 4'b1111 & ~(4'b0001 << p);
      feed_until(10'd0, 8, cycle + 500);
    end
    scoreboard.sequencer_enable = 4'b1111;
    ring_write(TOP_HOP, RING_SEQUENCER_ENABLE, 8'h0F);
    ring_settle();

    // Limit 0 on sequencer 1 stops its launches. Its enable bit is cleared
    // while the limit changes, so that no launch already chosen for it waits
    // at the intake, and set again once the limit has settled.
    ring_write(TOP_HOP, RING_SEQUENCER_ENABLE, 8'h0D);
    ring_write(SEQUENCER_HOP[1], RING_GROUP_LIMIT, 8'd0);
    ring_settle();
    scoreboard.limit_cycle = cycle;
    scoreboard.slot_limit[1] = 0;
    ring_write(TOP_HOP, RING_SEQUENCER_ENABLE, 8'h0F);
    ring_settle();
    feed_until(10'd0, 8, cycle + 800);
    scoreboard.slot_limit[1] = GROUPS - 4;
    ring_write(SEQUENCER_HOP[1], RING_GROUP_LIMIT, 8'(GROUPS - 4));
    ring_settle();
    ring_read_all();
    wait_done(20000);
    ring_wait(4000);
  endtask

  task automatic run_program_write();
    program_t shader;
    program_t replacement;
    start_run();

    // First load, then a reload of the same addresses with other bits
    random_program(20, 20, 0, shader);
    queue_program(10'd512, shader);
    random_program(20, 20, 0, shader);
    queue_program(10'd512, shader);
    queue_batch(10'd512, 6);

    // Groups running the program at 256 while it is overwritten
    throughput_program(2, 0, shader);
    queue_program(10'd256, shader);
    queue_batch(10'd256, 16);
    queue_batch(10'd256, 9);
    random_program(40, 20, 0, replacement);
    queue_program(10'd256, replacement);
    queue_batch(10'd256, 11);
    queue_batch(10'd256, 16);

    // A quad waiting for its partner launches alone before a store write
    queue_quad(10'd512, 0, quad_data_for(quad_serial));
    queue_program(10'd512, shader);
    queue_quad(10'd512, 0, quad_data_for(quad_serial));
    queue_quad(10'd512, 1, quad_data_for(quad_serial));

    // The same content written twice
    queue_program(10'd256, replacement);
    queue_batch(10'd256, 5);
    wait_done(40000);

    // Groups on one sequencer alone hold a store write over their program,
    // each sequencer in turn, so that no other sequencer's count can stand
    // in for the one that still has groups
    long_lived_program(8, shader);
    long_lived_program(12, replacement);
    for (int p = 0; p < SEQUENCERS; p++) begin
      scoreboard.sequencer_enable = 4'b1111;
      ring_write(TOP_HOP, RING_SEQUENCER_ENABLE, 8'd1 << p);
      ring_settle();
      scoreboard.enable_cycle = cycle;
      scoreboard.sequencer_enable = 4'b0001 << p;
      queue_program(10'd768, (p % 2 == 0) ? shader : replacement);
      queue_batch(10'd768, 6);
      queue_program(10'd768, (p % 2 == 0) ? replacement : shader);
      queue_batch(10'd768, 2);
      wait_done(20000);
    end
    scoreboard.sequencer_enable = 4'b1111;
    ring_write(TOP_HOP, RING_SEQUENCER_ENABLE, 8'h0F);
    ring_settle();
  endtask

  // Core reset with the offers left at the ports. Just before the fourth
  // edge the shaded and texture sinks open again, the lanes and the texture
  // unit offer work from before the reset, and a batch of two quads is
  // raised, so that whatever the cluster still takes on that edge goes into
  // logic that is being cleared.
  task automatic core_reset_held(int cycles, logic [PC_BITS-1:0] pc);
    @(negedge clk);
    rst_n <= 1'b0;
    scoreboard.generation = scoreboard.generation + 1'b1;

    // Lane results held back, so that some are left for the fourth edge
    lanes[0].u_lane.delay_pending(cycle + cycles + 250, 250, 0);
    lanes[1].u_lane.delay_pending(cycle + cycles + 250, 250, 0);
    lanes[2].u_lane.delay_pending(cycle + cycles + 250, 250, 0);
    lanes[3].u_lane.delay_pending(cycle + cycles + 250, 250, 0);
    clocks(2);

    // Offers for the fourth edge
    shade_ready_percent = 100;
    tex_ready_percent = 100;
    lanes[0].u_lane.delay_pending(cycle + cycles + 250, 250, 1);
    lanes[1].u_lane.delay_pending(cycle + cycles + 250, 250, 1);
    lanes[2].u_lane.delay_pending(cycle + cycles + 250, 250, 1);
    lanes[3].u_lane.delay_pending(cycle + cycles + 250, 250, 1);
    u_texture.delay_pending(cycle + cycles + 250, 250);
    queue_batch(pc, 2);
    clocks(1);

    // Whatever was taken up to the third edge is cleared on the fourth
    scoreboard.cancel_all();
    clocks(cycles - 3);
    rst_n <= 1'b1;

    // The quad still offered goes in the first cycle that quad_ready is high
    watch_release = 1;
    release_ready_cycle = -1;
    release_accept_cycle = -1;
    clocks(40);
    watch_release = 0;
    if (release_ready_cycle < 0 || release_accept_cycle != release_ready_cycle)
      scoreboard.error($sformatf("quad held across a core reset: quad_ready first high at cycle %0d, first quad taken at cycle %0d",
                                 release_ready_cycle, release_accept_cycle));
  endtask

  // Ring reset alone. Frames wait at ring_out, which the master does not
  // take until just before the fourth edge, when a new header is also raised
  // at ring_in.
  task automatic ring_reset_held(int cycles);
    ring_drain(400);
    ring_ready_percent = 0;
    for (int s = 0; s < 3; s++)
      ring_frame(SEQUENCER_HOP[s], 1, RING_GROUP_LIMIT, RING_FILLER);
    for (int i = 0; i < 200 && !(ring_out_valid && ring_send.size() == 0 && !ring_presenting); i++)
      @(negedge ring_clk);
    repeat (4) @(negedge ring_clk);

    ring_rst_n <= 1'b0;
    ring_expect = {};
    ring_second_byte = 0;
    ring_defaults();
    repeat (2) @(negedge ring_clk);

    // Offers for the fourth edge
    ring_ready_percent = 100;
    ring_frame(TOP_HOP, 1, RING_SEQUENCER_ENABLE, RING_FILLER);
    repeat (cycles - 2) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_drain(400);
  endtask

  // Like wait_done, but groups left open are reported and dropped, so that
  // the rounds after a lost quad still run
  task automatic settle_round(int timeout, string when);
    for (int i = 0; i < timeout && !(intake_idle() && scoreboard.idle()); i++)
      clocks(1);
    if (!(intake_idle() && scoreboard.idle())) begin
      scoreboard.report_open(4);
      scoreboard.error($sformatf("cycle %0d: %s: %0d groups still open after %0d cycles",
                                 cycle, when, scoreboard.open.size(), timeout), "open group");
      scoreboard.cancel_all();
    end
  endtask

  // Like ring_wait, but frames that never come back are reported and forgotten
  task automatic ring_drain(int timeout);
    for (int i = 0; i < timeout && (ring_send.size() > 0 || ring_presenting || ring_expect.size() > 0); i++)
      @(negedge ring_clk);
    if (ring_send.size() > 0 || ring_presenting || ring_expect.size() > 0) begin
      scoreboard.error($sformatf("cycle %0d: %0d ring frames did not come back", cycle, ring_expect.size()), "ring");
      ring_flush = 1;
      @(negedge ring_clk);
    end
  endtask

  // Older work must be back before the next core reset, since the two-bit
  // generation allows at most three resets within one return time
  task automatic wait_stale(int timeout);
    for (int i = 0; i < timeout && stale_work() != 0; i++)
      clocks(1);
    if (stale_work() != 0)
      scoreboard.error($sformatf("cycle %0d: %0d stale lane or texture returns never taken", cycle, stale_work()));
  endtask

  task automatic run_reset_edge();
    program_t shader;
    logic [PC_BITS-1:0] pcs[$];
    int core_cycles[4] = '{4, 9, 14, 6};
    int pair_cycles[4] = '{14, 4, 11, 7};
    int ring_cycles[4] = '{4, 14, 7, 10};
    string offers[$];
    start_run();
    edge_checks = 1;

    // The pair program, and programs with texture fetches and exports
    shader = {};
    shader.push_back(export_register(0, PAIR_INDEX));
    shader.push_back(end_program());
    queue_program(PAIR_PC, shader);
    for (int i = 1; i <= 5; i++) begin
      random_program($urandom_range(20, 40), 30, 1, shader);
      queue_program(PC_BITS'(96 * i), shader);
      pcs.push_back(PC_BITS'(96 * i));
    end
    long_lived_program(16, shader);
    queue_program(10'd640, shader);
    pcs.push_back(10'd640);
    wait_intake(2000);

    for (int round = 0; round < 4; round++) begin
      $display("cycle %0d: round %0d, core reset of %0d cycles in traffic, pair across %0d, ring reset of %0d",
               cycle, round, core_cycles[round], pair_cycles[round], ring_cycles[round]);

      // Core reset in mid-traffic, shaded results and texture requests held by stalled sinks
      wait_stale(2000);
      fork
        feed_random(pcs, 10, 5);
        begin
          clocks(200);
          shade_ready_percent = 0;
          for (int i = 0; i < 300 && !shade_valid; i++)
            clocks(1);
          tex_ready_percent = 0;
          for (int i = 0; i < 300 && !(tex_req_valid && u_texture.outstanding() >= 3 && lane_work() >= 2); i++)
            clocks(1);
          core_reset_held(core_cycles[round], pcs[round % pcs.size()]);
        end
      join
      settle_round(8000, "after a core reset in traffic");

      // Pair on an idle block, its first quad raised just before the fourth edge
      pair_full_shades = 0;
      pair_half_shades = 0;
      core_reset_held(pair_cycles[round], PAIR_PC);
      settle_round(1000, "after the pair");
      if (pair_full_shades != 1 || pair_half_shades != 0)
        scoreboard.error($sformatf("cycle %0d: pair held across a core reset of %0d cycles shaded as %0d full and %0d half groups, expected one full group",
                                   cycle, pair_cycles[round], pair_full_shades, pair_half_shades), "pair");

      // Ring reset alone while core traffic goes on
      fork
        feed_random(pcs, 6, 5);
        ring_reset_held(ring_cycles[round]);
      join
      settle_round(8000, "after a ring reset");
    end

    // Each offer and each held output met its edge at least once
    offers = '{"quad_valid", "tex_ret_valid", "lane_result_valid", "ring_in_valid", "shade_valid", "tex_req_valid", "ring_out_valid"};
    foreach (offers[i])
      if (reached.exists(offers[i]))
        $display("%s high on the reset edge under test %0d times", offers[i], reached[offers[i]]);
      else
        scoreboard.error($sformatf("%s never met the reset edge under test", offers[i]), "reach");
    wait_done(20000);
    ring_wait(400);
  endtask

  // Watchdog
  longint watchdog_cycles;

  initial begin
    watchdog_cycles = 200000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    scoreboard.error($sformatf("watchdog: run still going at cycle %0d", cycle));
    scoreboard.report_open(8);
    finish_run();
  end

  initial begin
    string test;
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("print_limit=%d", scoreboard.print_limit));
    if (!$value$plusargs("test=%s", test))
      test = "smoke";
    $display("test %s, clk period %0.4f ns", test, period_ns);
    case (test)
      "smoke": run_smoke();
      "random": run_random();
      "conflicts": run_conflicts();
      "throughput": run_throughput(GROUPS, 0);
      "throughput12": run_throughput(12, 1);
      "virus": run_virus();
      "backpressure": run_backpressure();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "ring": run_ring();
      "program_write": run_program_write();
      "reset_edge": run_reset_edge();
      default: scoreboard.error($sformatf("unknown test %s", test));
    endcase
    $display("%0d groups completed, %0d cancelled by resets, %0d quads and store writes taken, %0d ring frames back, %0d cycles",
             scoreboard.completed, scoreboard.cancelled, quads_taken, ring_frames_back, cycle);
    finish_run();
  end

endmodule
