// Reset synchronizer

module bp_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Both edges of the pin pass the two stages, so the domain is cleared and
  // released on a clock edge and its ports change only on timed paths.
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  // Bypass in test mode so the pin controls the reset during scan
  assign rst_n = test_mode ? rst_pin_n : stage2;

endmodule
