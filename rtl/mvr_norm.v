// ============================================================================
// mvr_norm.v  Cross-lane minimum, subtract and clip
// ============================================================================

module mvr_norm #(
  parameter CANDIDATES = 8
) (
  input                        clk,
  input                        advance,
  input                        scan_en,

  // Lane values, stage 6
  input  [CANDIDATES*13-1:0]   lane_values,

  // Message word, stage 8
  output [63:0]                message,

  // The same message for the belief add 8 slots later, stage 11
  output [CANDIDATES*8-1:0]    recurrence_message
);

  localparam MESSAGE_BITS = 8 * CANDIDATES;

  // ==========================================================================
  // All-pairs compare, stage 6
  // ==========================================================================

  // Lane l is the minimum when it is below every lower lane and at most
  // every higher one, so exactly one select bit is set.
  reg [CANDIDATES-1:0] lowest;

  integer i;
  integer j;

  always @(*) begin
    for (i = 0; i < CANDIDATES; i = i + 1) begin
      lowest[i] = 1'b1;
      for (j = 0; j < CANDIDATES; j = j + 1) begin
        if (j < i && !(lane_values[13 * i +: 13] < lane_values[13 * j +: 13]))
          lowest[i] = 1'b0;
        if (j > i && !(lane_values[13 * i +: 13] <= lane_values[13 * j +: 13]))
          lowest[i] = 1'b0;
      end
    end
  end

  // values and select, two lanes to a clock gate
  localparam COMPARE_GROUPS = (CANDIDATES + 1) / 2;

  wire [CANDIDATES*13-1:0] value_held;
  wire [CANDIDATES-1:0]    lowest_held;

  genvar g;
  generate
    for (g = 0; g < COMPARE_GROUPS; g = g + 1) begin : g_compare
      localparam LANES = (CANDIDATES - 2 * g) < 2 ? 1 : 2;

      wire                 compare_clk;
      reg [13*LANES-1:0]   value;
      reg [LANES-1:0]      select;

      mvr_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
      );

      always @(posedge compare_clk) begin
        value  <= lane_values[26 * g +: 13 * LANES];
        select <= lowest[2 * g +: LANES];
      end

      assign value_held[26 * g +: 13 * LANES] = value;
      assign lowest_held[2 * g +: LANES]      = select;
    end
  endgenerate

  // ==========================================================================
  // Subtract and clip, stage 7
  // ==========================================================================

  reg [12:0] minimum;

  always @(*) begin
    minimum = 13'd0;
    for (i = 0; i < CANDIDATES; i = i + 1)
      minimum = minimum | ({13{lowest_held[i]}} & value_held[13 * i +: 13]);
  end

  wire [MESSAGE_BITS-1:0] clipped;

  genvar l;
  generate
    for (l = 0; l < CANDIDATES; l = l + 1) begin : g_clip
      wire [12:0] above = value_held[13 * l +: 13] - minimum;

      assign clipped[8 * l +: 8] = (above[12:8] != 5'd0) ? 8'd255 : above[7:0];
    end
  endgenerate

  // ==========================================================================
  // Message register and recurrence delay, stages 8 to 11
  // ==========================================================================

  localparam DELAYS = 4;
  localparam HALVES = (MESSAGE_BITS + 31) / 32;

  wire [MESSAGE_BITS-1:0] delayed [0:DELAYS];

  assign delayed[0] = clipped;

  genvar d, h;
  generate
    for (d = 1; d <= DELAYS; d = d + 1) begin : g_delay
      for (h = 0; h < HALVES; h = h + 1) begin : g_half
        localparam LOW   = 32 * h;
        localparam WIDTH = (MESSAGE_BITS - LOW) < 32 ? (MESSAGE_BITS - LOW) : 32;

        wire             delay_clk;
        reg [WIDTH-1:0]  word;

        mvr_clock_gate u_gate (
          .clk         (clk),
          .enable      (advance),
          .test_enable (scan_en),
          .gated_clk   (delay_clk)
        );

        always @(posedge delay_clk)
          word <= delayed[d - 1][LOW +: WIDTH];

        assign delayed[d][LOW +: WIDTH] = word;
      end
    end
  endgenerate

  generate
    if (MESSAGE_BITS < 64) begin : g_pad
      assign message = {{(64 - MESSAGE_BITS){1'b0}}, delayed[1]};
    end else begin : g_full
      assign message = delayed[1];
    end
  endgenerate

  assign recurrence_message = delayed[DELAYS];

endmodule
