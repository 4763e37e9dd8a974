// ============================================================================
// mvr_reset_sync.v  Reset synchronizer with test bypass
// ============================================================================

module mvr_reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output reset
);

  // The two flops stay out of the scan chains. In test mode the reset
  // follows the pin, so their state never matters there.
  reg release_first;
  reg release_second;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_first  <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first  <= 1'b1;
      release_second <= release_first;
    end
  end

  assign reset = test_mode ? !rst_n : !release_second;

endmodule
