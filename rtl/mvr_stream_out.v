// ============================================================================
// mvr_stream_out.v  Output skid buffer and m_axis port
// ============================================================================

module mvr_stream_out #(
  parameter DEPTH = 8
) (
  input         clk,
  input         reset,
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

  localparam POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam FILL_WIDTH    = $clog2(DEPTH + 1);

  localparam [POINTER_WIDTH-1:0] FIRST_ENTRY = 0;
  localparam [POINTER_WIDTH-1:0] LAST_ENTRY  = POINTER_WIDTH'(DEPTH - 1);
  localparam [FILL_WIDTH-1:0]    FULL        = FILL_WIDTH'(DEPTH);

  // ==========================================================================
  // Storage
  // ==========================================================================

  reg  [64:0]              storage [0:DEPTH-1];
  reg  [POINTER_WIDTH-1:0] write_pointer;
  reg  [POINTER_WIDTH-1:0] read_pointer;
  reg  [FILL_WIDTH-1:0]    fill;
  reg                      stall_reg;
  reg                      skid_valid;

  // A beat offered during a stall is not taken, so the core may hold it.
  wire                     push = beat_valid & !stall_reg;

  // The storage hands a beat on while the skid register is free, which
  // keeps m_axis_tready out of the fill count and the stall.
  wire                     holding = (fill != 0);
  wire                     pop     = holding & !skid_valid;
  wire [64:0]              head    = storage[read_pointer];

  wire [POINTER_WIDTH-1:0] write_next = (write_pointer == LAST_ENTRY) ? FIRST_ENTRY : write_pointer + 1'b1;
  wire [POINTER_WIDTH-1:0] read_next  = (read_pointer == LAST_ENTRY) ? FIRST_ENTRY : read_pointer + 1'b1;
  wire [FILL_WIDTH-1:0]    fill_next  = fill + push - pop;

  // Equal to fill_next == FULL, as a push never meets a full store
  wire                     full_next  = !pop & ((fill == FULL) | ((fill == FULL - 1'b1) & push));

  always @(posedge clk) begin
    if (push)
      storage[write_pointer] <= {beat_last, beat_data};
  end

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= FIRST_ENTRY;
      read_pointer  <= FIRST_ENTRY;
      fill          <= {FILL_WIDTH{1'b0}};
      stall_reg     <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_next;
      if (pop)
        read_pointer <= read_next;
      fill      <= fill_next;
      stall_reg <= full_next;
    end
  end

  // ==========================================================================
  // Output register and skid register
  // ==========================================================================

  reg         out_valid;
  reg  [63:0] out_data;
  reg         out_last;
  reg  [64:0] skid_word;

  wire        out_load  = !out_valid | m_axis_tready;
  wire        next_last = skid_valid ? skid_word[64] : pop & head[64];
  wire [63:0] next_data = skid_valid ? skid_word[63:0] : head[63:0];

  always @(posedge clk) begin
    if (!skid_valid)
      skid_word <= head;
  end

  always @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
    end else begin
      skid_valid <= !m_axis_tready & (skid_valid | (pop & out_valid));
      if (out_load) begin
        out_valid <= skid_valid | pop;
        out_last  <= next_last;
      end
    end
  end

  always @(posedge clk) begin
    if (out_load)
      out_data <= next_data;
  end

  // ==========================================================================
  // Tile sent
  // ==========================================================================

  reg tile_sent_reg;

  always @(posedge clk) begin
    if (reset)
      tile_sent_reg <= 1'b0;
    else
      tile_sent_reg <= out_valid & out_last & m_axis_tready;
  end

  assign stall         = stall_reg;
  assign tile_sent     = tile_sent_reg;
  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata  = out_data;
  assign m_axis_tlast  = out_last;

endmodule
