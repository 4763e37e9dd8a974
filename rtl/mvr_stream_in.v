// ============================================================================
// mvr_stream_in.v  Input beats to candidate words, framing, tile flags
// ============================================================================

module mvr_stream_in (
  input          clk,
  input          reset,
  input          scan_en,

  // Input stream
  input          s_axis_tvalid,
  output         s_axis_tready,
  input  [63:0]  s_axis_tdata,
  input          s_axis_tlast,
  input  [2:0]   s_axis_tuser,

  // Core reads and releases
  input  [1:0]   core_read,
  input  [7:0]   core_addr0,
  input  [7:0]   core_addr1,
  input          other_read_soon,
  input  [1:0]   tile_release,

  // Candidate memory ports
  output [1:0]   mem_ce,
  output [1:0]   mem_we,
  output [7:0]   mem_addr0,
  output [7:0]   mem_addr1,
  output [255:0] mem_wdata,

  // Tiles
  output [1:0]   tile_full,
  output [1:0]   tile_first,
  output [1:0]   tile_last,
  output         load_select,
  output [7:0]   load_written,
  output [7:0]   frame_errors
);

  localparam [9:0] LAST_BEAT  = 10'd1023;
  localparam [7:0] LAST_BLOCK = 8'd255;

  // ==========================================================================
  // Framing state
  // ==========================================================================

  reg        ready;
  reg        in_tile;
  reg        after_tile;
  reg        run_counted;
  reg        error_seen;
  reg        previous_last;
  reg  [9:0] beat;
  reg  [1:0] flags;
  reg        pending;
  reg        closing;
  reg        closing_first;
  reg        closing_last;
  reg  [7:0] pending_block;
  reg        select;
  reg  [1:0] full;
  reg  [1:0] first_flag;
  reg  [1:0] last_flag;
  reg  [7:0] written;
  reg  [1:0] error_increment;
  reg  [7:0] errors;

  // ==========================================================================
  // Beat classification
  // ==========================================================================

  wire accept  = s_axis_tvalid & ready;
  wire marker  = s_axis_tuser[2];
  wire abandon = accept & in_tile & marker;
  wire discard = accept & !in_tile & !marker;
  wire counted = discard & after_tile & !run_counted;

  wire       tile_beat   = accept & (in_tile | marker);
  wire [9:0] position    = marker ? 10'd0 : beat;
  wire       final_beat  = (position == LAST_BEAT);
  wire       tlast_error = tile_beat & (s_axis_tlast != final_beat);
  wire       word_done   = tile_beat & (position[1:0] == 2'd3);
  wire       tile_done   = tile_beat & final_beat;

  wire       beat_first = marker ? s_axis_tuser[0] : flags[0];
  wire       beat_last  = marker ? s_axis_tuser[1] : flags[1];

  wire [1:0] new_errors = {1'b0, abandon | counted} + {1'b0, tlast_error};

  // ==========================================================================
  // Memory write
  // ==========================================================================

  // A core read of the same memory takes the port, and the word waits.
  wire write      = pending & !core_read[select];
  wire write_last = write & closing & (pending_block == LAST_BLOCK);

  wire [1:0] write_port = {write & select, write & !select};

  // ==========================================================================
  // State update
  // ==========================================================================

  wire       pending_next = (pending & !write) | word_done;
  wire       closing_next = (closing & !write_last) | tile_done;
  wire       select_next  = select ^ write_last;
  wire [1:0] full_next    = (full | (write_last ? write_port : 2'b00)) & ~tile_release;

  // The ready register looks one cycle ahead, so a word that a core read
  // may delay holds the next beat back. The last word of a tile also
  // holds it, until the loader has moved to the other memory.
  wire ready_next = !full_next[select_next] && !closing_next && !(pending_next && other_read_soon);

  always @(posedge clk) begin
    if (reset) begin
      ready         <= 1'b0;
      in_tile       <= 1'b0;
      after_tile    <= 1'b0;
      run_counted   <= 1'b0;
      error_seen    <= 1'b0;
      previous_last <= 1'b0;
      beat          <= 10'd0;
      flags         <= 2'd0;
      pending       <= 1'b0;
      closing       <= 1'b0;
      select        <= 1'b0;
      full          <= 2'd0;
      written       <= 8'd0;
      error_increment <= 2'd0;
      errors        <= 8'd0;
    end else begin
      ready   <= ready_next;
      pending <= pending_next;
      closing <= closing_next;
      select  <= select_next;
      full    <= full_next;
      // The count adds a cycle later, off the input path.
      error_increment <= new_errors;
      errors          <= errors + {6'd0, error_increment};

      // beats of a tile
      if (tile_beat) begin
        in_tile <= !final_beat;
        beat    <= position + 10'd1;
      end
      if (accept & marker) begin
        flags       <= s_axis_tuser[1:0];
        run_counted <= 1'b0;
      end
      if (counted)
        run_counted <= 1'b1;

      // tile flags, strip-first by the rules of tile order
      if (tile_done) begin
        after_tile    <= 1'b1;
        previous_last <= beat_last;
        error_seen    <= 1'b0;
      end else if (abandon | counted | tlast_error) begin
        error_seen <= 1'b1;
      end

      // blocks written of the loading tile
      if (accept & marker)
        written <= 8'd0;
      else if (write_last)
        written <= 8'd0;
      else if (write)
        written <= written + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (word_done)
      pending_block <= position[9:2];
    if (tile_done) begin
      closing_first <= beat_first | !after_tile | previous_last | error_seen | tlast_error;
      closing_last  <= beat_last;
    end
    if (write_last) begin
      first_flag[select] <= closing_first;
      last_flag[select]  <= closing_last;
    end
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  wire [255:0] word;

  genvar q;
  generate
    for (q = 0; q < 8; q = q + 1) begin : g_slice
      localparam [1:0] BEAT = q[2:1];

      wire       slice_clk;
      reg [31:0] half;

      mvr_clock_gate u_gate (
        .clk         (clk),
        .enable      (tile_beat && position[1:0] == BEAT),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always @(posedge slice_clk)
        half <= s_axis_tdata[32 * (q % 2) +: 32];

      assign word[32 * q +: 32] = half;
    end
  endgenerate

  // ==========================================================================
  // Ports
  // ==========================================================================

  assign mem_ce    = core_read | write_port;
  assign mem_we    = write_port;
  assign mem_addr0 = core_read[0] ? core_addr0 : pending_block;
  assign mem_addr1 = core_read[1] ? core_addr1 : pending_block;
  assign mem_wdata = word;

  // The reset asserts without a clock, and tready drops with it.
  assign s_axis_tready = ready & !reset;
  assign tile_full     = full;
  assign tile_first    = first_flag;
  assign tile_last     = last_flag;
  assign load_select   = select;
  assign load_written  = written;
  assign frame_errors  = errors;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // the loader never writes a memory that the core reads in that cycle
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (write_port & core_read) == 2'b00);

  // the loader never writes a memory that holds an unfinished tile
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (write_port & full) == 2'b00);

endmodule
