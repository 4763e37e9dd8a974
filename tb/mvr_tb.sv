// ============================================================================
// mvr_tb.sv  Self-checking top-level testbench of mvr
// ============================================================================

`timescale 1ns/1ps

module mvr_tb;

  // ==========================================================================
  // Sizes, limits and register map
  // ==========================================================================

  localparam int          MAX_BEATS     = 16384;
  localparam int          MAX_EXPECT    = 4096;
  localparam int          MAX_TILES     = 256;
  localparam int          MAX_PLAN      = 64;
  localparam int          BLOCKS        = 256;
  localparam int          BEATS         = 1024;
  localparam int          TILE_BUDGET   = 3400;
  localparam int          DECISION_PASS = 3072;
  localparam int          SUM_BOUND     = 2043;
  localparam int          SHOWN_ERRORS  = 30;
  localparam real         APB_PERIOD    = 5.0;
  localparam real         APB_OFFSET    = 1.337;
  localparam real         APB_SKEW      = 0.1;
  localparam logic [31:0] MAGIC         = 32'h4D56_5254;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_WEIGHTS      = 12'h004;
  localparam logic [11:0] ADDR_APPLY        = 12'h008;
  localparam logic [11:0] ADDR_STATUS       = 12'h00C;
  localparam logic [11:0] ADDR_CORE_WEIGHTS = 12'h010;

  localparam logic [31:0] ID_VALUE      = 32'h4D56_5231;
  localparam logic [31:0] RESET_WEIGHTS = 32'h0080_1004;
  localparam logic [31:0] WEIGHTS_MASK  = 32'h00FF_FF1F;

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
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [15:0] scan_in       = '0;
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name    = "";
  int unsigned seed         = 1;
  real         period_ns    = 0.889;
  real         reset_ns     = 40.0;
  int          errors       = 0;
  bit          completed    = 1'b0;
  longint      cycle        = 0;
  longint      watchdog     = 100000;
  int unsigned random_state = 32'h1234_5678;

  logic [67:0] beats    [0:MAX_BEATS-1];
  logic [67:0] expected [0:MAX_EXPECT-1];
  logic [31:0] plan     [0:MAX_PLAN-1];
  logic [63:0] got      [0:MAX_EXPECT-1];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The core clock splits its period into whole picoseconds, so 0.889 ns
  // stays 889 ps instead of rounding each half.
  initial begin : core_clock
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns)  clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #(APB_OFFSET);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $error("%s", message);
  endtask

  task automatic abort_run(input string message);
    fail(message);
    $finish;
  endtask

  final begin
    if (errors > SHOWN_ERRORS)
      $display("mvr_tb: %0d errors, the first %0d shown", errors, SHOWN_ERRORS);
    if (errors == 0 && completed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ==========================================================================
  // Stream state
  // ==========================================================================

  // Stalled cycles of an interval between tile ends are counted on the
  // generous side, so that a correct design never fails the budget. A cycle
  // counts when m_axis_tvalid is 1 and m_axis_tready is 0, when the bench held
  // back a beat of the tile that closes the interval or of the next tile's
  // row 0 while s_axis_tready was 1, or when the tile that closes the
  // interval had not yet been accepted whole (a tile starts once loaded).

  int          in_count      = 0;
  int          in_next       = 0;
  int          in_limit      = 0;
  int          in_gap        = 0;
  bit          in_withheld   = 1'b0;
  int          gap_mode      = 0;
  int          out_next      = 0;
  int          out_end       = 0;
  int          out_mode      = 0;
  bit          out_hold      = 1'b0;
  int          out_hold_left = 0;
  bit          out_pulse     = 1'b0;
  int          out_mismatch  = 0;
  bit          tile_override = 1'b0;
  int          tile_number   = 0;
  int          tiles_done    = 0;
  int          status_tiles  = 0;
  bit          count_loading = 1'b0;
  longint      stalled       = 0;
  bit          no_accept_now = 1'b0;
  bit          held_valid    = 1'b0;
  logic [64:0] held_beat     = '0;
  bit          rst_low       = 1'b0;
  bit          stream_armed  = 1'b0;

  longint      tile_end      [0:MAX_TILES-1];
  longint      tile_stalled  [0:MAX_TILES-1];
  longint      tile_first    [0:MAX_TILES-1];
  longint      tile_loaded   [0:MAX_TILES-1];

  // ==========================================================================
  // Input gaps and output backpressure
  // ==========================================================================

  // cycles of gap before beat n
  function automatic int input_gap(input int n);
    int unsigned draw;
    int          beat;
    if (gap_mode == 1) begin
      draw = next_random();
      if (draw % 512 == 1)
        return 100 + int'(draw >> 9) % 300;
      if (draw % 8 == 0)
        return 1 + int'(draw >> 3) % 6;
      return 0;
    end
    if (gap_mode == 2) begin
      beat = n % BEATS;
      if (n / BEATS == 1 && beat < 128 && beat % 4 == 0 && beat > 0)
        return 9;
      if (n / BEATS == 2 && beat >= 1016)
        return 3;
      if (n / BEATS == 5 && beat < 128 && beat > 0)
        return 5;
      if (n / BEATS == 5 && beat >= 1016)
        return 2;
    end
    return 0;
  endfunction

  // m_axis_tready for the next cycle
  function automatic bit output_ready();
    int unsigned draw;
    if (out_hold)
      return 1'b0;
    if (out_mode == 1) begin
      if (out_hold_left > 0) begin
        out_hold_left--;
        return 1'b0;
      end
      draw = next_random();
      if (draw % 400 == 0) begin
        out_hold_left = 20 + int'(draw >> 9) % 200;
        return 1'b0;
      end
      return draw % 4 != 0;
    end
    if (out_mode == 2 && out_pulse) begin
      out_pulse = 1'b0;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Output beats
  // ==========================================================================

  task automatic accept_output();
    logic [63:0] word;
    logic        last;
    int          block;
    if (out_next >= out_end) begin
      fail($sformatf("output beat %h beyond the %0d expected", m_axis_tdata, out_end));
      return;
    end
    word  = expected[out_next][63:0];
    last  = expected[out_next][64];
    block = out_next % BLOCKS;
    if (tile_override)
      word[47:40] = tile_number[7:0];
    if (m_axis_tdata !== word || m_axis_tlast !== last) begin
      out_mismatch++;
      fail($sformatf("output beat %0d (tile %0d, block %0d): expected %h tlast %b, got %h tlast %b",
                     out_next, out_next / BLOCKS, block, word, last, m_axis_tdata, m_axis_tlast));
    end
    if (int'(m_axis_tdata[31:20]) > SUM_BOUND)
      fail($sformatf("decision sum %0d above %0d at output beat %0d", m_axis_tdata[31:20],
                     SUM_BOUND, out_next));
    got[out_next] = m_axis_tdata;
    if (block == 0 && tiles_done < MAX_TILES)
      tile_first[tiles_done] = cycle;
    if (out_mode == 2 && (block + tiles_done) % 3 == 0)
      out_pulse = 1'b1;
    out_next++;
    if (last) begin
      if (tiles_done < MAX_TILES) begin
        tile_end[tiles_done]     = cycle;
        tile_stalled[tiles_done] = stalled;
      end
      tiles_done++;
      status_tiles++;
      tile_number++;
    end
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  always @(negedge clk)
    rst_low <= rst_n !== 1'b1;

  always @(posedge clk) begin : streams
    bit output_stall;
    bit input_stall;
    bit loading;

    if (cycle >= watchdog)
      abort_run($sformatf("watchdog: no finish after %0d cycles (test %s)", cycle, test_name));

    // reset and unknown values
    if (rst_low) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready not 0 while rst_n is low (cycle %0d)", cycle));
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid not 0 while rst_n is low (cycle %0d)", cycle));
    end
    else if (stream_armed) begin
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready unknown after reset");
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid unknown after reset");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tlast}))
        fail($sformatf("unknown output beat %h tlast %b", m_axis_tdata, m_axis_tlast));
    end

    // stalled cycles
    output_stall = m_axis_tvalid === 1'b1 && !m_axis_tready;
    input_stall  = in_withheld && !s_axis_tvalid && s_axis_tready === 1'b1
                   && in_next < BEATS * (tiles_done + 1) + BLOCKS / 2;
    loading      = count_loading && in_next < BEATS * (tiles_done + 1);
    if (output_stall || input_stall || loading)
      stalled++;

    // output beat held while not accepted
    if (rst_n !== 1'b1) begin
      held_valid = 1'b0;
    end
    else begin
      if (held_valid && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== held_beat))
        fail($sformatf("output beat changed before it was accepted: %h became %h (valid %b)",
                       held_beat[63:0], m_axis_tdata, m_axis_tvalid));
      if (m_axis_tvalid === 1'b1 && m_axis_tready)
        accept_output();
      held_valid = m_axis_tvalid === 1'b1 && !m_axis_tready;
      held_beat  = {m_axis_tlast, m_axis_tdata};
    end
    m_axis_tready <= output_ready();

    // input beat accepted
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (no_accept_now)
        fail("input beat accepted in the first cycle after rst_n was released");
      if (in_next % BEATS == BEATS - 1 && in_next / BEATS < MAX_TILES)
        tile_loaded[in_next / BEATS] = cycle;
      in_next++;
      in_gap = input_gap(in_next);
    end
    no_accept_now = 1'b0;

    // next input beat
    if (s_axis_tvalid && s_axis_tready !== 1'b1) begin
      in_withheld = 1'b0;
    end
    else if (in_next < in_count && in_next < in_limit && in_gap == 0) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tlast  <= beats[in_next][67];
      s_axis_tuser  <= beats[in_next][66:64];
      s_axis_tdata  <= beats[in_next][63:0];
      in_withheld   = 1'b0;
    end
    else begin
      if (in_gap > 0)
        in_gap--;
      s_axis_tvalid <= 1'b0;
      in_withheld   = in_next < in_count;
    end
  end

  // ==========================================================================
  // APB
  // ==========================================================================

  bit          apb_rst_low   = 1'b0;
  int          apb_settled   = 0;
  int          apb_waits     = 0;

  always @(negedge apb_clk)
    apb_rst_low <= apb_rst_n !== 1'b1;

  always @(posedge apb_clk) begin : apb_monitor
    if (apb_rst_low) begin
      apb_settled = 0;
      if (apb_pready !== 1'b0)
        fail("apb_pready not 0 while apb_rst_n is low");
    end
    else if (apb_settled < 8) begin
      apb_settled++;
    end
    else if ($isunknown(apb_pready)) begin
      fail("apb_pready unknown after reset");
    end
  end

  // One access, from now to the apb_clk edge that completes it. Inputs
  // change a little after an edge and outputs are read in mid-cycle, so no
  // simulator has to order the bench against the design on the edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data,
                              output logic refused);
    bit prompt;
    bit ready;
    int waited;
    prompt = apb_settled >= 4;
    #(APB_SKEW);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_clk);
    #(APB_SKEW);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge apb_clk);
      ready     = apb_pready === 1'b1;
      read_data = apb_prdata;
      refused   = apb_pslverr;
      @(posedge apb_clk);
      if (ready)
        break;
      if (prompt && waited == 0)
        fail($sformatf("APB access to %h not completed in its first access cycle", address));
      waited++;
      if (waited > 64)
        abort_run($sformatf("APB access to %h never completed", address));
    end
    apb_waits = waited;
    if ($isunknown(refused) || (!write && $isunknown(read_data)))
      fail($sformatf("APB %s of %h: unknown pslverr %b or prdata %h", write ? "write" : "read",
                     address, refused, read_data));
    #(APB_SKEW);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input bit refused = 1'b0, input bit chained = 1'b0);
    logic [31:0] read_data;
    logic        error;
    if (!chained)
      @(posedge apb_clk);
    apb_transfer(1'b1, address, data, read_data, error);
    if (error !== refused)
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, error,
                     refused));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          input bit refused = 1'b0, input bit chained = 1'b0);
    logic error;
    if (!chained)
      @(posedge apb_clk);
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== refused)
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, refused));
    if (refused && data !== 32'h0)
      fail($sformatf("refused APB read of %h returned %h, not 0", address, data));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value,
                            input bit chained = 1'b0);
    logic [31:0] data;
    apb_read(address, data, 1'b0, chained);
    if (data !== value)
      fail($sformatf("APB read of %h: %h, expected %h", address, data, value));
  endtask

  // reads until the register holds the value; status words arrive with a delay
  task automatic apb_poll(input logic [11:0] address, input logic [31:0] value,
                          input int tries, input string what);
    logic [31:0] data;
    for (int n = 0; n < tries; n++) begin
      apb_read(address, data);
      if (data === value)
        return;
    end
    fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic transfer_weights(input logic [31:0] weights);
    apb_write(ADDR_WEIGHTS, weights);
    apb_write(ADDR_APPLY, 32'h1);
    apb_poll(ADDR_APPLY, 32'h0, 40, "weight transfer");
  endtask

  // ==========================================================================
  // Resets and waits
  // ==========================================================================

  task automatic pulse_reset(input bit core, input bit apb);
    if (core)
      rst_n = 1'b0;
    if (apb)
      apb_rst_n = 1'b0;
    #(reset_ns);
    if (core)
      rst_n = 1'b1;
    if (apb)
      apb_rst_n = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_output(input int index, input int limit, input string what);
    int waited = 0;
    while (out_next < index) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        abort_run($sformatf("%s: output stopped at beat %0d of %0d", what, out_next, index));
    end
  endtask

  task automatic wait_input(input int index, input int limit, input string what);
    int waited = 0;
    while (in_next < index) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        abort_run($sformatf("%s: input stopped at beat %0d of %0d", what, in_next, index));
    end
  endtask

  // Stream state changes between clk edges, so the streams block never races
  // with the test sequence.
  task automatic between_edges();
    @(negedge clk);
  endtask

  task automatic expect_section(input int first, input int count);
    between_edges();
    out_next = first;
    out_end  = first + count;
  endtask

  task automatic send_beats(input int first, input int count);
    between_edges();
    in_next  = first;
    in_limit = first + count;
  endtask

  // ==========================================================================
  // Interval figures
  // ==========================================================================

  task automatic check_intervals(input bit net);
    longint interval;
    longint stall;
    longint figure = 0;
    for (int k = 1; k < tiles_done && k < MAX_TILES; k++) begin
      interval = tile_end[k] - tile_end[k - 1];
      stall    = tile_stalled[k] - tile_stalled[k - 1];
      $display("mvr_tb: tile %0d ended %0d cycles after tile %0d, %0d of them stalled", k,
               interval, k - 1, stall);
      if (interval > TILE_BUDGET + stall)
        fail($sformatf("tile %0d took %0d cycles, above %0d plus %0d stalled", k, interval,
                       TILE_BUDGET, stall));
      if (net && interval - stall > figure)
        figure = interval - stall;
      if (!net && interval > figure)
        figure = interval;
    end
    $display("FIGURE tile_cycles %0d", figure);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    send_beats(0, in_count);
    wait_output(out_end, 8 * TILE_BUDGET * plan[4], "workload");
    check_intervals(1'b0);
  endtask

  task automatic run_stalls();
    count_loading = 1'b1;
    if (seed != 2) begin
      gap_mode = 1;
      out_mode = 1;
      send_beats(0, in_count);
      wait_output(out_end, 20 * TILE_BUDGET * plan[4], "stalls");
      check_intervals(1'b1);
      return;
    end

    // next tile's row 0 late for the down passes
    gap_mode = 2;
    out_mode = 2;
    send_beats(0, BEATS);
    wait_input(BEATS, 4 * BEATS, "stalls: tile 0");
    wait_cycles(540);

    // last beats of a tile just before the decision pass reads them
    between_edges();
    in_limit = 2 * BEATS + 1016;
    wait_output(BLOCKS + 232, 4 * TILE_BUDGET, "stalls: tile 1");

    // held short of block 224, then of block 255
    between_edges();
    in_limit = 3 * BEATS + 896;
    wait_output(3 * BLOCKS, 4 * TILE_BUDGET, "stalls: tile 2");
    between_edges();
    in_limit = 4 * BEATS + 1020;
    wait_output(3 * BLOCKS + 236, 4 * TILE_BUDGET, "stalls: tile 3");

    // row 0 late again, with gaps between its beats
    between_edges();
    in_limit = 5 * BEATS;
    wait_output(4 * BLOCKS, 4 * TILE_BUDGET, "stalls: tile 3");
    wait_cycles(560);
    between_edges();
    in_limit = in_count;
    wait_output(out_end, 8 * TILE_BUDGET, "stalls: tile 5");
    check_intervals(1'b1);
  endtask

  task automatic run_apb();
    logic [31:0] patterns [0:4];
    logic [11:0] unmapped [0:11];
    logic [31:0] interim;

    // reset values
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_WEIGHTS, RESET_WEIGHTS);
    apb_expect(ADDR_APPLY, 32'h0);
    apb_poll(ADDR_STATUS, 32'h0, 20, "STATUS after reset");
    apb_poll(ADDR_CORE_WEIGHTS, RESET_WEIGHTS, 20, "CORE_WEIGHTS after reset");

    // WEIGHTS read and write
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0012_3456};
    foreach (patterns[n]) begin
      apb_write(ADDR_WEIGHTS, patterns[n]);
      apb_expect(ADDR_WEIGHTS, patterns[n] & WEIGHTS_MASK);
    end
    interim = patterns[4] & WEIGHTS_MASK;

    // APPLY without bit 0 starts nothing
    apb_write(ADDR_APPLY, 32'h0);
    apb_write(ADDR_APPLY, 32'hFFFF_FFFE);
    apb_expect(ADDR_APPLY, 32'h0);

    // unmapped addresses
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h040, 12'h100, 12'h400, 12'h800,
                 12'h804, 12'h808, 12'hFFC, 12'h006};
    foreach (unmapped[n]) begin
      logic [31:0] data;
      apb_read(unmapped[n], data, 1'b1);
      apb_write(unmapped[n], 32'hFFFF_FFFF, 1'b1);
    end
    apb_expect(ADDR_WEIGHTS, interim);
    apb_expect(ADDR_APPLY, 32'h0);

    // read-only registers
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_CORE_WEIGHTS, 32'hFFFF_FFFF, 1'b1);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_CORE_WEIGHTS, RESET_WEIGHTS);

    // Back-to-back accesses right after APPLY fall inside the transfer,
    // because its request and acknowledge each cross two synchronizer flops.
    apb_write(ADDR_APPLY, 32'h1);
    apb_write(ADDR_WEIGHTS, 32'h0000_0000, 1'b1, 1'b1);
    apb_expect(ADDR_APPLY, 32'h1, 1'b1);
    apb_poll(ADDR_APPLY, 32'h0, 40, "first transfer");
    apb_expect(ADDR_WEIGHTS, interim);
    apb_poll(ADDR_CORE_WEIGHTS, interim, 20, "CORE_WEIGHTS after the first transfer");

    apb_write(ADDR_WEIGHTS, plan[5]);
    apb_write(ADDR_APPLY, 32'h1);
    apb_write(ADDR_APPLY, 32'h1, 1'b1, 1'b1);
    apb_write(ADDR_APPLY, 32'h0, 1'b1, 1'b1);
    apb_poll(ADDR_APPLY, 32'h0, 40, "second transfer");
    apb_poll(ADDR_CORE_WEIGHTS, plan[5], 20, "CORE_WEIGHTS after the second transfer");

    // tiles and status
    send_beats(0, in_count);
    wait_output(out_end, 8 * TILE_BUDGET * plan[4], "apb");
    apb_poll(ADDR_STATUS, plan[4], 40, "STATUS after the tiles");
    apb_expect(ADDR_CORE_WEIGHTS, plan[5]);
    apb_expect(ADDR_WEIGHTS, plan[5]);
  endtask

  task automatic run_weights();
    int changes = plan[5];
    send_beats(0, in_count);
    for (int n = 0; n < changes; n++) begin
      wait_output(BLOCKS * (plan[6 + 3 * n] + 1), 4 * TILE_BUDGET * plan[4], "weights");
      transfer_weights(plan[7 + 3 * n]);
      if (plan[8 + 3 * n] !== 32'hFFFF_FFFF)
        transfer_weights(plan[8 + 3 * n]);
    end
    wait_output(out_end, 8 * TILE_BUDGET * plan[4], "weights");
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic        refused;

    transfer_weights(plan[5]);
    apb_poll(ADDR_CORE_WEIGHTS, plan[5], 20, "CORE_WEIGHTS before the reset");

    // input and output both in mid-tile
    send_beats(0, plan[6]);
    wait_output(plan[7], 4 * TILE_BUDGET, "core_reset: before the reset");
    between_edges();
    in_limit = in_count;
    wait_cycles(3 + seed % 5);
    #(0.3 * period_ns);
    pulse_reset(1'b1, 1'b0);

    // beat and access in the first cycle after the reset
    no_accept_now = 1'b1;
    out_next      = plan[8];
    tile_number   = 0;
    status_tiles  = 0;
    if (s_axis_tvalid !== 1'b1)
      fail("core_reset: no input beat offered as rst_n was released");
    apb_transfer(1'b0, ADDR_WEIGHTS, 32'h0, data, refused);
    if (refused !== 1'b0 || data !== plan[5])
      fail($sformatf("first read after the core reset: %h pslverr %b, expected %h", data,
                     refused, plan[5]));

    apb_poll(ADDR_STATUS, 32'h0, 40, "STATUS after the core reset");
    wait_output(out_end, 8 * TILE_BUDGET * 3, "core_reset: after the reset");
    apb_poll(ADDR_STATUS, 32'd3, 40, "STATUS after the tiles");
    apb_poll(ADDR_CORE_WEIGHTS, RESET_WEIGHTS, 20, "CORE_WEIGHTS after the core reset");
    apb_expect(ADDR_WEIGHTS, plan[5]);
    apb_read(ADDR_APPLY, data);
    if (data !== 32'h0)
      fail("APPLY pending after the core reset");
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    logic        refused;

    transfer_weights(plan[5]);
    apb_poll(ADDR_CORE_WEIGHTS, plan[5], 20, "CORE_WEIGHTS before the reset");

    // APB reset with both streams busy
    send_beats(0, plan[6]);
    wait_output(plan[7], 4 * TILE_BUDGET, "apb_reset: before the reset");
    between_edges();
    in_limit = in_count;
    @(posedge apb_clk);
    #(1.7);
    pulse_reset(1'b0, 1'b1);

    // access in the first cycle after the reset, held until released
    apb_transfer(1'b0, ADDR_WEIGHTS, 32'h0, data, refused);
    if (refused !== 1'b0 || data !== RESET_WEIGHTS)
      fail($sformatf("first read after the APB reset: %h pslverr %b, expected %h", data,
                     refused, RESET_WEIGHTS));

    // The first status word arrives 3 apb_clk cycles after apb_pready rises. The
    // access chained to the first one ends before that and reads the reset value.
    apb_transfer(1'b0, ADDR_CORE_WEIGHTS, 32'h0, data, refused);
    if (refused !== 1'b0 || data !== RESET_WEIGHTS)
      fail($sformatf("second read after the APB reset: CORE_WEIGHTS %h pslverr %b, expected %h",
                     data, refused, RESET_WEIGHTS));
    apb_expect(ADDR_APPLY, 32'h0);
    apb_poll(ADDR_CORE_WEIGHTS, plan[5], 20, "CORE_WEIGHTS after the APB reset");

    wait_output(out_end, 8 * TILE_BUDGET * plan[4], "apb_reset: after the reset");
    apb_poll(ADDR_STATUS, plan[4], 40, "STATUS after the tiles");
    apb_expect(ADDR_CORE_WEIGHTS, plan[5]);
    apb_expect(ADDR_WEIGHTS, RESET_WEIGHTS);

    // reset bypass in test mode
    // With scan_en at 0 the design keeps its function in test mode. Both
    // handshakes run, and the APB side leaves reset as apb_rst_n rises.
    test_mode = 1'b1;
    transfer_weights(plan[8]);
    apb_poll(ADDR_CORE_WEIGHTS, plan[8], 20, "CORE_WEIGHTS in test mode");
    apb_poll(ADDR_STATUS, plan[4], 40, "STATUS in test mode");
    @(posedge apb_clk);
    #(1.7);
    pulse_reset(1'b0, 1'b1);
    apb_transfer(1'b0, ADDR_WEIGHTS, 32'h0, data, refused);
    if (apb_waits != 0 || refused !== 1'b0 || data !== RESET_WEIGHTS)
      fail($sformatf("first read after the APB reset in test mode: %h pslverr %b, %0d waits",
                     data, refused, apb_waits));
    apb_poll(ADDR_CORE_WEIGHTS, plan[8], 20, "CORE_WEIGHTS after the APB reset in test mode");
    apb_poll(ADDR_STATUS, plan[4], 40, "STATUS after the APB reset in test mode");
    @(posedge apb_clk);
    #(APB_SKEW);
    test_mode = 1'b0;
  endtask

  int sweep_outcomes [0:2][0:2] = '{default: '{default: 0}};

  // One reset of the sweep: APPLY, then the resets that many apb_clk cycles
  // later, then a matched tile that shows which weights the core kept.
  task automatic sweep_case(input bit core, input bit apb, input int delay,
                            input logic [31:0] previous);
    logic [31:0] written = plan[5];
    logic [31:0] after   = plan[6];
    logic [31:0] kept;
    int          section;
    string       label;

    label = $sformatf("reset_sweep (%s%s, cycle %0d)", core ? "rst_n" : "",
                      apb ? (core ? " and apb_rst_n" : "apb_rst_n") : "", delay);
    apb_write(ADDR_WEIGHTS, written);
    apb_write(ADDR_APPLY, 32'h1);
    repeat (delay)
      @(posedge apb_clk);
    #(1.1);
    pulse_reset(core, apb);
    if (core) begin
      tile_number  = 0;
      status_tiles = 0;
    end

    // no handshake left waiting
    apb_poll(ADDR_APPLY, 32'h0, 40, {label, ": APPLY"});
    apb_expect(ADDR_WEIGHTS, apb ? RESET_WEIGHTS : written);

    // tile under the weights that the core ended with
    send_beats(0, BEATS);
    wait_input(BEATS, 4 * BEATS, label);
    wait_cycles(300);
    apb_read(ADDR_CORE_WEIGHTS, kept);
    if (core && apb && kept !== RESET_WEIGHTS)
      fail($sformatf("%s: CORE_WEIGHTS %h, expected the reset weights", label, kept));
    if (core && !apb && kept !== RESET_WEIGHTS && kept !== written)
      fail($sformatf("%s: CORE_WEIGHTS %h, expected %h or %h", label, kept, RESET_WEIGHTS,
                     written));
    if (!core && apb && kept !== previous && kept !== written)
      fail($sformatf("%s: CORE_WEIGHTS %h, expected %h or %h", label, kept, previous, written));
    section = kept === written ? plan[8] : kept === after ? plan[9] : plan[7];
    sweep_outcomes[2 * apb + core - 1][kept === written ? 1 : kept === after ? 2 : 0]++;
    expect_section(section, BLOCKS);

    // a transfer after the reset
    transfer_weights(after);
    wait_output(out_end, 4 * TILE_BUDGET, label);
    apb_poll(ADDR_CORE_WEIGHTS, after, 20, {label, ": CORE_WEIGHTS"});
    apb_poll(ADDR_STATUS, status_tiles, 40, {label, ": STATUS"});
  endtask

  task automatic run_reset_sweep();
    logic [31:0] data;
    int          span;
    int          cases = 0;

    tile_override = 1'b1;
    tile_number   = 0;

    // length of a transfer in apb_clk cycles
    apb_write(ADDR_WEIGHTS, plan[5]);
    apb_write(ADDR_APPLY, 32'h1);
    span = 0;
    do begin
      apb_read(ADDR_APPLY, data, 1'b0, 1'b1);
      span += 2;
    end while (data !== 32'h0 && span < 64);
    if (span >= 64)
      abort_run("reset_sweep: the first transfer never completed");
    transfer_weights(plan[6]);
    watchdog = cycle + 3 * (span + 1) * 7000 + 20000;

    // each reset alone and both, from each cycle of the transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay <= span; delay++) begin
        sweep_case(kind != 1, kind != 0, delay, plan[6]);
        cases++;
      end
    end
    $display("mvr_tb: %0d resets over a transfer of %0d apb_clk cycles", cases, span);
    foreach (sweep_outcomes[kind])
      $display("mvr_tb: %s, reset weights %0d, new weights %0d, weights before %0d",
               kind == 0 ? "rst_n alone" : kind == 1 ? "apb_rst_n alone" : "both resets",
               sweep_outcomes[kind][0], sweep_outcomes[kind][1], sweep_outcomes[kind][2]);
  endtask

  task automatic run_strip();
    logic [63:0] mask         = ~(64'hFF << 40);
    longint      late_loaded;
    int          late         = plan[7];
    int          uniform_beat = plan[12];
    int          uniform_tile = plan[12] / BEATS;

    // late tile held short of block 224, then of block 255
    send_beats(0, plan[5]);
    wait_output(BLOCKS * late, 4 * TILE_BUDGET, "strip: tile before the late tile");
    wait_cycles(1500);
    if (out_next != BLOCKS * late)
      fail("strip: the late tile produced output before it was loaded");
    between_edges();
    in_limit = plan[6];
    wait_input(plan[6], 4 * BEATS, "strip: late tile");
    wait_cycles(1500);
    if (out_next != BLOCKS * late)
      fail("strip: the late tile produced output before its block 255 was loaded");
    between_edges();
    in_limit = uniform_beat;

    // the field's last tile comes out with no tile after it
    wait_output(BLOCKS * uniform_tile, 8 * TILE_BUDGET * uniform_tile, "strip");
    late_loaded = tile_loaded[late];
    if (tile_first[late] < late_loaded + DECISION_PASS)
      fail($sformatf("strip: late tile output %0d cycles after its last beat",
                     tile_first[late] - late_loaded));

    // Each tile of the uniform strip keeps back its row 0 until the first down pass
    // of the tile before has needed it, and its last block until that tile's
    // decision pass is about to end. The release point moves from tile to tile.
    between_edges();
    in_limit = uniform_beat + BEATS;
    for (int n = 1; n < plan[13]; n++) begin
      int first = uniform_beat + n * BEATS;
      wait_input(first, 8 * BEATS, "strip: uniform tile before the late row 0");
      wait_cycles(plan[14]);
      between_edges();
      in_limit = first + BEATS - 4;
      wait_output(BLOCKS * (uniform_tile + n - 1) + plan[14 + n], 4 * TILE_BUDGET,
                  "strip: uniform tile before the late block 255");
      between_edges();
      in_limit = first + BEATS;
    end
    wait_output(out_end, 4 * TILE_BUDGET, "strip: uniform strip");
    for (int n = uniform_tile; n < plan[4]; n++)
      if (tile_first[n] < tile_loaded[n] + DECISION_PASS)
        fail($sformatf("strip: uniform tile %0d output %0d cycles after its last beat", n,
                       tile_first[n] - tile_loaded[n]));

    // repeated tiles against each other, tile numbers aside
    for (int b = 0; b < BLOCKS; b++) begin
      if ((got[BLOCKS * plan[8] + b] & mask) !== (got[BLOCKS * plan[10] + b] & mask))
        fail($sformatf("strip: block %0d of the repeated first tile differs", b));
      if (b < BLOCKS / 2
          && (got[BLOCKS * plan[9] + b] & mask) !== (got[BLOCKS * plan[11] + b] & mask))
        fail($sformatf("strip: block %0d of the strip-last tile changed with the padding", b));
    end
  endtask

  task automatic run_malformed();
    send_beats(0, in_count);
    wait_output(out_end, 8 * TILE_BUDGET * plan[4], "malformed");
    apb_poll(ADDR_STATUS, plan[5] << 16 | plan[4], 40, "STATUS after the malformed tiles");
  endtask

  task automatic run_extremes();
    int first_beat = 0;
    int first_out  = 0;
    for (int n = 0; n < plan[5]; n++) begin
      int tiles = plan[7 + 2 * n];
      transfer_weights(plan[6 + 2 * n]);
      apb_poll(ADDR_CORE_WEIGHTS, plan[6 + 2 * n], 20, "CORE_WEIGHTS of an extreme set");
      send_beats(first_beat, tiles * BEATS);
      first_beat += tiles * BEATS;
      first_out  += tiles * BLOCKS;
      wait_output(first_out, 8 * TILE_BUDGET * tiles, "extremes");
    end
  endtask

  task automatic run_corners();
    int waited = 0;

    // output held from the start, so the skid buffer fills and the core waits
    out_hold = 1'b1;
    send_beats(0, in_count);
    while (m_axis_tvalid !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * TILE_BUDGET)
        abort_run("corners: no output beat offered");
    end
    wait_cycles(plan[5]);
    between_edges();
    out_hold = 1'b0;

    // a second long hold in mid-tile
    wait_output(plan[6], 8 * TILE_BUDGET, "corners");
    between_edges();
    out_hold = 1'b1;
    wait_cycles(plan[7]);
    between_edges();
    out_hold = 1'b0;
    wait_output(out_end, 8 * TILE_BUDGET * plan[4], "corners");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  function automatic string case_folder(input string name);
    return name == "stalls" ? "workload" : name;
  endfunction

  initial begin : main
    string folder;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    random_state = seed * 32'h9E37_79B9 ^ 32'h5EED_1234;
    if (random_state == 0)
      random_state = 32'h1;
    reset_ns = 40.0;
    if (45.0 * period_ns > reset_ns)
      reset_ns = 45.0 * period_ns;

    // cases
    for (int n = 0; n < MAX_PLAN; n++)
      plan[n] = '0;
    folder = {"tests/cases/", case_folder(test_name)};
    $readmemh({folder, "/plan.hex"}, plan);
    if (plan[0] !== MAGIC)
      abort_run($sformatf("no cases for test '%s' in %s", test_name, folder));
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/expect.hex"}, expected);
    in_count = plan[2];
    out_end  = plan[3];
    watchdog = 60000 + 12 * TILE_BUDGET * plan[4];
    if (test_name == "reset_sweep")
      watchdog = 1500000;

    // both resets from power-up
    #(0.1);
    pulse_reset(1'b1, 1'b1);
    wait_cycles(4);
    stream_armed = 1'b1;
    repeat (8)
      @(posedge apb_clk);

    case (test_name)
      "workload":    run_workload();
      "stalls":      run_stalls();
      "apb":         run_apb();
      "weights":     run_weights();
      "core_reset":  run_core_reset();
      "apb_reset":   run_apb_reset();
      "reset_sweep": run_reset_sweep();
      "strip":       run_strip();
      "malformed":   run_malformed();
      "extremes":    run_extremes();
      "corners":     run_corners();
      default:       abort_run($sformatf("unknown test '%s'", test_name));
    endcase

    // every expected beat and no more
    wait_output(out_end, 8 * TILE_BUDGET, test_name);
    between_edges();
    out_mode = 0;
    out_hold = 1'b0;
    wait_cycles(400);
    if (out_next != out_end)
      fail($sformatf("%0d output beats of %0d", out_next, out_end));
    $display("mvr_tb: test %s seed %0d, %0d output tiles, %0d mismatched beats", test_name,
             seed, tiles_done, out_mismatch);
    completed = 1'b1;
    $finish;
  end

endmodule
