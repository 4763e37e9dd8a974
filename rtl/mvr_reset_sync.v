// ============================================================================
// mvr_reset_sync.v  Reset synchronizer with test bypass
// ============================================================================

module mvr_reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output reset,
  output port_reset
);

  // Assertion and release both pass the two flops, so that the registers
  // behind them see a reset of their own clock. The ports are held off from
  // the pin's fall by port_reset, which reaches only port gating.
  reg release_first;
  reg release_second;

  always @(posedge clk) begin
    release_first  <= rst_n;
    release_second <= release_first;
  end

  assign reset      = test_mode ? !rst_n : !release_second;
  assign port_reset = !rst_n | reset;

endmodule
