// ============================================================================
// xcheck_tb.sv  Control outputs known in every cycle after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD   = 0.889;
  localparam real APB_PERIOD   = 5.0;
  localparam real APB_OFFSET   = 1.337;
  localparam real RESET_LENGTH = 50.0;
  localparam int  TILE_BEATS   = 1024;
  localparam int  OUTPUT_BEATS = 256;
  localparam int  TIMEOUT      = 12000;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic [63:0] s_axis_tdata  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic [2:0]  s_axis_tuser  = '0;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tlast;
  logic        apb_clk       = 1'b0;
  logic        apb_rst_n     = 1'b1;
  logic        apb_psel      = 1'b0;
  logic        apb_penable   = 1'b0;
  logic        apb_pwrite    = 1'b0;
  logic [11:0] apb_paddr     = '0;
  logic [31:0] apb_pwdata    = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [15:0] scan_out;

  mvr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(APB_OFFSET);
    forever #(APB_PERIOD / 2) apb_clk = !apb_clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A domain is judged from the third edge after its reset was first
  // applied. The reset passes two synchronizer flops, and the registers
  // behind them take it at the third edge.
  bit core_judged  = 1'b0;
  bit apb_judged   = 1'b0;
  int core_cycles  = 0;
  int apb_cycles   = 0;
  int core_unknown = 0;
  int apb_unknown  = 0;

  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  task automatic report(input string names, input logic [2:0] values);
    if (core_unknown + apb_unknown <= 10)
      $error("xcheck: %s at %0.3f ns: %b", names, $realtime, values);
  endtask

  always @(negedge clk) begin
    if (core_judged) begin
      core_cycles++;
      if (!known(s_axis_tready) || !known(m_axis_tvalid) || !known(m_axis_tlast)) begin
        core_unknown++;
        report("s_axis_tready, m_axis_tvalid, m_axis_tlast", {s_axis_tready, m_axis_tvalid, m_axis_tlast});
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_judged) begin
      apb_cycles++;
      if (!known(apb_pready) || !known(apb_pslverr)) begin
        apb_unknown++;
        report("apb_pready, apb_pslverr", {apb_pready, apb_pslverr});
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    core_judged = 1'b1;
    #(RESET_LENGTH);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    apb_rst_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    apb_judged = 1'b1;
    #(RESET_LENGTH);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // The beats go at random gaps, and the output is taken at random. The
  // tile is a strip's first and last, so it runs without a next tile.
  task automatic send_tile(input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      while ($urandom_range(3) == 0) begin
        s_axis_tvalid = 1'b0;
        @(negedge clk);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = {$urandom, $urandom};
      s_axis_tuser  = (beat == 0) ? 3'b111 : 3'b000;
      s_axis_tlast  = (beat == TILE_BEATS - 1);
      do @(posedge clk); while (!s_axis_tready);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 3'b000;
  endtask

  always @(negedge clk)
    m_axis_tready = ($urandom_range(9) < 7);

  int output_beats = 0;
  int tile_beats   = 0;

  always @(posedge clk)
    if (known(m_axis_tvalid) && known(m_axis_tready) && m_axis_tvalid && m_axis_tready)
      output_beats++;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Every register, a refused write, an unmapped address and a transfer
  task automatic apb_traffic();
    apb_access(1'b0, 12'h000, 32'd0);
    apb_access(1'b1, 12'h004, 32'h0060_2007);
    apb_access(1'b1, 12'h008, 32'd1);
    apb_access(1'b1, 12'h004, 32'h0011_2233);
    apb_access(1'b0, 12'h008, 32'd0);
    apb_access(1'b0, 12'h00C, 32'd0);
    apb_access(1'b0, 12'h010, 32'd0);
    apb_access(1'b1, 12'h000, 32'hFFFF_FFFF);
    apb_access(1'b0, 12'h7F0, 32'd0);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int waited;

    // Both resets together from the unknown power-up state, before the
    // first clock edge
    #0.1;
    fork
      core_reset();
      apb_reset();
    join

    // One tile in and out, with register traffic alongside
    fork
      send_tile(TILE_BEATS);
      apb_traffic();
    join
    waited = 0;
    while (output_beats < OUTPUT_BEATS && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    tile_beats = output_beats;

    // Each reset alone in the middle of traffic
    fork
      send_tile(TILE_BEATS / 4);
      begin
        repeat (100) @(negedge clk);
        core_reset();
      end
      apb_traffic();
    join
    fork
      send_tile(TILE_BEATS / 4);
      begin
        repeat (3) @(negedge apb_clk);
        apb_reset();
      end
      apb_traffic();
    join
    repeat (200) @(posedge clk);

    // The tile must come out, or the output stream went unexercised.
    $display("xcheck: clk outputs      %6d cycles, %0d with X or Z  %s", core_cycles, core_unknown,
             (core_unknown == 0 && core_cycles > 0) ? "pass" : "FAIL");
    $display("xcheck: apb_clk outputs  %6d cycles, %0d with X or Z  %s", apb_cycles, apb_unknown,
             (apb_unknown == 0 && apb_cycles > 0) ? "pass" : "FAIL");
    $display("xcheck: output tile      %6d of %0d beats  %s", tile_beats, OUTPUT_BEATS,
             (tile_beats == OUTPUT_BEATS) ? "pass" : "FAIL");
    if (core_unknown > 0 || apb_unknown > 0 || core_cycles == 0 || apb_cycles == 0
        || tile_beats != OUTPUT_BEATS) begin
      $display("xcheck: FAIL");
      $fatal(1);
    end
    $display("xcheck: PASS");
    $finish;
  end

endmodule
