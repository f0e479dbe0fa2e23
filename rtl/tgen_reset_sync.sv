// ============================================================================
// tgen_reset_sync.sv
// Reset synchronizer with test bypass
// ============================================================================

module tgen_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] sync_q;

  // The flip-flops have no reset of their own, so the pin is sampled on both
  // edges of the reset and the assertion is synchronous as well.
  always_ff @(posedge clk)
    sync_q <= {sync_q[0], rst_pin_n};

  assign rst_n = test_mode ? rst_pin_n : sync_q[1];

endmodule
