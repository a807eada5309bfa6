// Register ring node with a request and acknowledge crossing into clk
//
// Bytes pass through a two-entry stage on ring_clk, so ring_in_ready comes from a flop.
// Both handshake outputs are masked by the ring reset, so that no byte moves on the edge
// at which the node is cleared.
// The node acts on a frame whose hop is 0 and forwards every frame with its hop decreased
// by one, a read leaving with the register value in its data byte. A write marks the node
// pending. When no crossing is in progress all registers are copied into a holding register
// and a request toggles; the clk side loads its copies from there and toggles the
// acknowledge back, so writes made during a crossing follow after the acknowledge.
module fsc_ring_node
  import fsc_pkg::*;
#(
  parameter logic [8*RING_REGISTERS-1:0] DEFAULTS = '0,
  parameter logic [RING_REGISTERS-1:0]   PRESENT  = '1
)(
  input  logic                         ring_clk,
  input  logic                         ring_reset_n,
  input  logic                         clk,
  input  logic                         config_reset_n,

  input  logic                         ring_in_valid,
  output logic                         ring_in_ready,
  input  logic [7:0]                   ring_in_data,

  output logic                         ring_out_valid,
  input  logic                         ring_out_ready,
  output logic [7:0]                   ring_out_data,

  output logic [8*RING_REGISTERS-1:0]  settings
);

  logic                         take;
  logic                         data_phase;
  logic                         own_frame;
  logic                         own_read;
  logic [3:0]                   own_register;
  logic [7:0]                   forward_data;
  logic [7:0]                   read_value;
  logic [RING_REGISTERS-1:0]    write_hit;
  logic [8*RING_REGISTERS-1:0]  values;

  logic                         advance;
  logic                         out_valid;
  logic                         in_ready;
  logic                         skid_valid;
  logic [7:0]                   skid_data;
  logic                         out_valid_next;
  logic                         skid_valid_next;

  logic                         pending;
  logic                         request;
  logic                         launch;
  logic                         request_synced;
  logic                         acknowledge;
  logic                         acknowledge_synced;
  logic                         load;

  assign take = ring_in_valid && ring_in_ready;

  // Frame position and target
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      data_phase <= 1'b0;
    end else if (take) begin
      data_phase <= !data_phase;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take && !data_phase) begin
      own_frame <= ring_in_data[7:5] == 3'd0;
      own_read <= ring_in_data[4];
      own_register <= ring_in_data[3:0];
    end
  end

  // Register read and forwarded byte
  always_comb begin
    read_value = 8'd0;
    for (int i = 0; i < RING_REGISTERS; i++) begin
      if (own_register == 4'(i)) begin
        read_value = values[8*i +: 8];
      end
    end
  end

  always_comb begin
    if (!data_phase) begin
      forward_data = {ring_in_data[7:5] - 3'd1, ring_in_data[4:0]};
    end else if (own_frame && own_read) begin
      forward_data = read_value;
    end else begin
      forward_data = ring_in_data;
    end
  end

  // Ring registers
  for (genvar i = 0; i < RING_REGISTERS; i++) begin : g_register
    logic [7:0] value;
    logic [7:0] copy;

    assign write_hit[i] = PRESENT[i] && take && data_phase && own_frame && !own_read && own_register == 4'(i);
    assign values[8*i +: 8] = value;
    assign settings[8*i +: 8] = copy;

    if (PRESENT[i]) begin : g_present
      logic [7:0] holding;

      always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
          value <= DEFAULTS[8*i +: 8];
        end else if (write_hit[i]) begin
          value <= ring_in_data;
        end
      end

      always_ff @(posedge ring_clk) begin
        if (launch) begin
          holding <= value;
        end
      end

      always_ff @(posedge clk) begin
        if (!config_reset_n) begin
          copy <= DEFAULTS[8*i +: 8];
        end else if (load) begin
          copy <= holding;
        end
      end
    end else begin : g_absent
      assign value = 8'd0;
      assign copy = 8'd0;
    end
  end

  // Byte stage with skid entry
  assign advance = !out_valid || ring_out_ready;
  assign out_valid_next = advance ? skid_valid || take : 1'b1;
  assign skid_valid_next = advance ? 1'b0 : skid_valid || take;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  assign ring_out_valid = ring_reset_n && out_valid;
  assign ring_in_ready = ring_reset_n && in_ready;

  always_ff @(posedge ring_clk) begin
    if (advance) begin
      ring_out_data <= skid_valid ? skid_data : forward_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!advance && take) begin
      skid_data <= forward_data;
    end
  end

  // Crossing request on ring_clk
  assign launch = pending && request == acknowledge_synced;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= |write_hit || (pending && !launch);
      if (launch) begin
        request <= !request;
      end
    end
  end

  fsc_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // Load and acknowledge on clk
  assign load = request_synced != acknowledge;

  always_ff @(posedge clk) begin
    if (!config_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  fsc_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

endmodule
