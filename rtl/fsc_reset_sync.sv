// Reset synchronizers and one distribution register per reset user
//
// Both pins are synchronized by a plain chain of flops clocked by the destination clock,
// so assertion and release are synchronous. Each user (the four partitions and the top)
// then gets its own register of every reset, placed by the user it feeds.
module fsc_reset_sync #(
  parameter int USERS = 5
)(
  input  logic             clk,
  input  logic             ring_clk,
  input  logic             rst_n,
  input  logic             ring_rst_n,
  output logic [USERS-1:0] reset_n,
  output logic             port_reset_n,
  output logic [USERS-1:0] config_reset_n,
  output logic [USERS-1:0] ring_reset_n
);

  logic core_synced;
  logic config_synced;
  logic ring_synced;

  fsc_sync u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_synced)
  );

  fsc_sync u_config_sync (
    .clk      (clk),
    .data_in  (ring_rst_n),
    .data_out (config_synced)
  );

  fsc_sync u_ring_sync (
    .clk      (ring_clk),
    .data_in  (ring_rst_n),
    .data_out (ring_synced)
  );

  // The top's port registers clear from the synchronizer's output, one edge ahead of
  // the distribution copies, so that no port takes a transfer on the edge at which the
  // logic behind it is cleared.
  assign port_reset_n = core_synced;

  // Distribution registers, kept apart so that each can sit by its user
  for (genvar u = 0; u < USERS; u++) begin : g_user
    logic core_copy;
    logic config_copy;
    logic ring_copy;

    (* keep *) always_ff @(posedge clk) begin
      core_copy <= core_synced;
      config_copy <= config_synced;
    end

    (* keep *) always_ff @(posedge ring_clk) begin
      ring_copy <= ring_synced;
    end

    assign reset_n[u] = core_copy;
    assign config_reset_n[u] = config_copy;
    assign ring_reset_n[u] = ring_copy;
  end

endmodule
