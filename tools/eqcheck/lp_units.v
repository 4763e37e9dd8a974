// ============================================================================
// lp_units.v  Units of both releases behind the ports of 1.3
// ============================================================================

// LOW_POWER connects the pins that release 1.3 adds. MASK_BEAT clears the
// beat inputs of the output buffer while beat_valid is low.

module lp_output_unit (
  input         clk,
  input         reset,
  input         scan_en,
  input         beat_valid,
  input  [63:0] beat_data,
  input         beat_last,
  output        stall,
  output        tile_sent,
  output        m_axis_tvalid,
  input         m_axis_tready,
  output [63:0] m_axis_tdata,
  output        m_axis_tlast
);

`ifdef MASK_BEAT
  wire [63:0] data = beat_data & {64{beat_valid}};
  wire        last = beat_last & beat_valid;
`else
  wire [63:0] data = beat_data;
  wire        last = beat_last;
`endif

  mvr_stream_out u_stream_out (
    .clk           (clk),
    .reset         (reset),
`ifdef LOW_POWER
    .scan_en       (scan_en),
`endif
    .beat_valid    (beat_valid),
    .beat_data     (data),
    .beat_last     (last),
    .stall         (stall),
    .tile_sent     (tile_sent),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule

module lp_cand_memory (
  input          clk,
  input          test_enable,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [255:0] wdata,
  output [255:0] rdata
);

  mvr_cand_ram u_memory (
    .clk         (clk),
`ifdef LOW_POWER
    .test_enable (test_enable),
`endif
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (rdata)
  );

endmodule

module lp_msg_memory (
  input         clk,
  input         test_enable,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  mvr_msg_ram u_memory (
    .clk         (clk),
`ifdef LOW_POWER
    .test_enable (test_enable),
`endif
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (rdata)
  );

endmodule

module lp_edge_memory (
  input         clk,
  input         test_enable,
  input         ce,
  input         we,
  input  [6:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  mvr_edge_ram u_memory (
    .clk         (clk),
`ifdef LOW_POWER
    .test_enable (test_enable),
`endif
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (rdata)
  );

endmodule
