// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 16;
  localparam int  MAX_LENGTH = 1024;
  localparam int  MAX_CYCLES = 3 * MAX_LENGTH;
  localparam int  MARGIN     = 32;
  localparam real PERIOD     = 5.0;
  localparam real APB_OFFSET = 1.3;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        apb_clk   = 1'b0;
  logic        scan_en   = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in   = '0;
  wire  [15:0] scan_out;

  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  mvr dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (64'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (3'd0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .apb_clk       (apb_clk),
    .apb_rst_n     (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Chains
  // ==========================================================================

  // One line a chain from the stitch report: chain, domain (0 clk,
  // 1 apb_clk), length, and 1 where an odd count of inverting flops inverts.
  int  length   [CHAINS];
  bit  domain   [CHAINS];
  bit  inverted [CHAINS];
  bit  present  [CHAINS];
  int  longest;
  int  cycles;

  bit  pattern  [CHAINS][MAX_CYCLES];
  bit  seen     [CHAINS][MAX_CYCLES];
  bit  unknown  [CHAINS][MAX_CYCLES];

  initial begin
    string file_name;
    int    file;
    int    chain;
    int    chain_domain;
    int    chain_length;
    int    chain_inverted;
    bit [31:0] state;

    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("scan_shift: FAIL (no +chains= file)");
      $fatal(1);
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL (can't read %s)", file_name);
      $fatal(1);
    end
    longest = 0;
    while ($fscanf(file, "%d %d %d %d", chain, chain_domain, chain_length, chain_inverted) == 4) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $display("scan_shift: FAIL (chain line %0d %0d out of range)", chain, chain_length);
        $fatal(1);
      end
      present[chain]  = 1'b1;
      domain[chain]   = chain_domain[0];
      length[chain]   = chain_length;
      inverted[chain] = chain_inverted[0];
      if (chain_length > longest)
        longest = chain_length;
    end
    $fclose(file);

    // A different pseudo-random sequence on every chain, longer than any
    // chain, so that a crossed chain shows another chain's sequence.
    cycles = 2 * longest + MARGIN;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9E37_79B9 ^ (32'(c + 1) * 32'h0101_0101);
      for (int t = 0; t < cycles; t++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[c][t] = state[0];
      end
    end
  end

  // ==========================================================================
  // Clocks and shifting
  // ==========================================================================

  always #(PERIOD / 2) clk = !clk;

  initial begin
    #(APB_OFFSET);
    forever #(PERIOD / 2) apb_clk = !apb_clk;
  end

  // Each chain takes a new bit and is sampled at the falling edge of its
  // own clock, half a period away from the shift.
  int clk_cycle     = 0;
  int apb_clk_cycle = 0;

  task automatic shift_domain(input bit which, input int cycle);
    for (int c = 0; c < CHAINS; c++) begin
      if (!present[c] || domain[c] != which)
        continue;
      seen[c][cycle]    = (scan_out[c] === 1'b1);
      unknown[c][cycle] = (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1);
      scan_in[c]        = pattern[c][cycle];
    end
  endtask

  always @(negedge clk) begin
    if (clk_cycle < cycles)
      shift_domain(1'b0, clk_cycle);
    clk_cycle = clk_cycle + 1;
  end

  always @(negedge apb_clk) begin
    if (apb_clk_cycle < cycles)
      shift_domain(1'b1, apb_clk_cycle);
    apb_clk_cycle = apb_clk_cycle + 1;
  end

  // ==========================================================================
  // Judging
  // ==========================================================================

  // Bits sampled from cycle d on match the input of chain source, d cycles
  // earlier, for the pattern's whole length.
  function automatic bit comes_out(int c, int source, int delay, bit invert);
    for (int t = delay; t < delay + longest + MARGIN; t++) begin
      if (unknown[c][t] || seen[c][t] != (pattern[source][t - delay] ^ invert))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int failed;
    int checked;
    string found;

    wait (clk_cycle > cycles + 1 && apb_clk_cycle > cycles + 1);

    failed  = 0;
    checked = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!present[c])
        continue;
      checked++;
      if (comes_out(c, c, length[c], inverted[c])) begin
        $display("chain %2d  %7s  length %4d  %12s  pass", c, domain[c] ? "apb_clk" : "clk",
                 length[c], inverted[c] ? "inverted" : "not inverted");
        continue;
      end
      failed++;
      found = "no input sequence comes out (broken chain)";
      for (int source = 0; source < CHAINS; source++) begin
        for (int delay = 1; delay <= longest; delay++) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (present[source] && comes_out(c, source, delay, invert[0])) begin
              if (invert)
                found = $sformatf("chain %0d's input comes out after %0d cycles, inverted", source, delay);
              else
                found = $sformatf("chain %0d's input comes out after %0d cycles, not inverted", source, delay);
            end
          end
        end
      end
      $display("chain %2d  %7s  length %4d  %12s  FAIL (%s)", c, domain[c] ? "apb_clk" : "clk",
               length[c], inverted[c] ? "inverted" : "not inverted", found);
    end

    if (checked == 0 || failed > 0) begin
      $display("scan_shift: FAIL (%0d of %0d chains)", failed, checked);
      $fatal(1);
    end
    $display("scan_shift: PASS (%0d chains)", checked);
    $finish;
  end

endmodule
