// ============================================================================
// fakeram7_256x256.v  Simulation model of the 256 x 256 memory macro
// ============================================================================

module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  localparam WORDS = 256;

  reg [255:0] contents [0:WORDS-1];

  integer i;

  // Unknown controls
  wire unknown_access = (ce_in === 1'b1 && ^{we_in, addr_in} === 1'bx)
                     || (ce_in === 1'bx && we_in !== 1'b0);

  // A write cycle reads the word as it was before the write, as the kit's
  // own model does, because its Liberty and LEF views state no order.
  always @(posedge clk) begin
    if (unknown_access) begin
      for (i = 0; i < WORDS; i = i + 1)
        contents[i] <= {256{1'bx}};
      rd_out <= {256{1'bx}};
    end else if (ce_in) begin
      if (we_in)
        contents[addr_in] <= wd_in;
      rd_out <= contents[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
