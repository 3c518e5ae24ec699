// Reset synchronizers for the core and ring domains
module cic_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic core_block,
  output logic core_reset,
  output logic ring_reset
);

  logic core_released;
  logic ring_released;

  // core domain
  cic_sync u_core_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (core_released)
  );

  // The second stage closes the input ports one edge ahead of the reset itself.
  assign core_block = !core_released;

  always_ff @(posedge clk) begin
    core_reset <= !core_released;
  end

  // ring domain
  cic_sync u_ring_sync (
    .clk(ring_clk),
    .d  (ring_rst_n),
    .q  (ring_released)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset <= !ring_released;
  end

endmodule
