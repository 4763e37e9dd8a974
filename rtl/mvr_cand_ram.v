// ============================================================================
// mvr_cand_ram.v  Candidate memory wrapper, 256 x 256
// ============================================================================

module mvr_cand_ram (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [255:0] wdata,
  output [255:0] rdata
);

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
