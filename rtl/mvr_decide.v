// ============================================================================
// mvr_decide.v  Decision sums, argmin and the output word
// ============================================================================

module mvr_decide #(
  parameter CANDIDATES = 8
) (
  input                        clk,
  input                        reset,
  input                        advance,
  input                        scan_en,

  // Block candidates: error and ambiguity at stage 1, words at stage 3
  input  [CANDIDATES*15-1:0]   fields,
  input  [CANDIDATES*32-1:0]   words,

  // Incoming messages with their forced zeros, stage 2
  input  [CANDIDATES*8-1:0]    west,
  input  [CANDIDATES*8-1:0]    east,
  input  [CANDIDATES*8-1:0]    north,
  input  [CANDIDATES*8-1:0]    south,

  // Decision slots
  input                        decision_1,
  input                        decision_2,
  input                        decision_3,
  input  [7:0]                 block,

  // Running tile
  input  [4:0]                 w_amb,
  input  [7:0]                 tile_number,
  input                        tile_strip_first,

  // Output beats
  output                       beat_valid,
  output [63:0]                beat_data,
  output                       beat_last
);

  localparam PAIRS = (CANDIDATES + 1) / 2;

  // ==========================================================================
  // Tile of the decisions
  // ==========================================================================

  // The next tile may start while the last decisions are in flight, so the
  // unit keeps its own weight and tile, taken while no decision is there.
  wire       busy = decision_1 | decision_2 | decision_3;
  reg  [4:0] own_w_amb;
  reg  [7:0] own_tile;
  reg        own_first;

  always @(posedge clk) begin
    if (!busy) begin
      own_w_amb <= w_amb;
      own_tile  <= tile_number;
      own_first <= tile_strip_first;
    end
  end

  // ==========================================================================
  // Data cost, stage 1
  // ==========================================================================

  wire [PAIRS-1:0] cost_clk;
  wire [PAIRS-1:0] sum_clk;
  wire [9:0]       cost [0:CANDIDATES-1];
  wire [11:0]      total [0:CANDIDATES-1];

  genvar k;
  generate
    for (k = 0; k < PAIRS; k = k + 1) begin : g_gate
      mvr_clock_gate u_cost_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (cost_clk[k])
      );

      mvr_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (sum_clk[k])
      );
    end

    for (k = 0; k < CANDIDATES; k = k + 1) begin : g_candidate
      wire [9:0]  error     = fields[15 * k +: 10];
      wire [4:0]  ambiguity = fields[15 * k + 10 +: 5];
      wire [10:0] cost_sum  = {1'b0, error} + own_w_amb * ambiguity;
      reg  [9:0]  cost_value;

      always @(posedge cost_clk[k / 2])
        cost_value <= cost_sum[10] ? 10'd1023 : cost_sum[9:0];

      assign cost[k] = cost_value;

      // decision sum, stage 2
      wire [12:0] sum = {3'd0, cost[k]}
                      + {5'd0, west[8 * k +: 8]}
                      + {5'd0, east[8 * k +: 8]}
                      + {5'd0, north[8 * k +: 8]}
                      + {5'd0, south[8 * k +: 8]};
      wire [11:0] sum_clipped = sum[12] ? 12'd4095 : sum[11:0];
      reg  [11:0] sum_value;

      always @(posedge sum_clk[k / 2])
        sum_value <= sum_clipped;

      assign total[k] = sum_value;

      // a decision sum never exceeds 2,043
      assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(advance && decision_2) || sum_clipped <= 12'd2043);
    end
  endgenerate

  // ==========================================================================
  // Argmin and output word, stage 3
  // ==========================================================================

  // Candidate k wins when its sum is below every lower candidate's and at
  // most every higher one's, which takes the lowest k of the smallest sum.
  reg [CANDIDATES-1:0] best;
  reg [2:0]            index;
  reg [31:0]           word;
  reg [11:0]           chosen_total;

  integer i;
  integer j;

  always @(*) begin
    for (i = 0; i < CANDIDATES; i = i + 1) begin
      best[i] = 1'b1;
      for (j = 0; j < CANDIDATES; j = j + 1) begin
        if (j < i && !(total[i] < total[j]))
          best[i] = 1'b0;
        if (j > i && !(total[i] <= total[j]))
          best[i] = 1'b0;
      end
    end
    index        = 3'd0;
    word         = 32'd0;
    chosen_total = 12'd0;
    for (i = 0; i < CANDIDATES; i = i + 1) begin
      index        = index | ({3{best[i]}} & i[2:0]);
      word         = word | ({32{best[i]}} & words[32 * i +: 32]);
      chosen_total = chosen_total | ({12{best[i]}} & total[i]);
    end
  end

  wire [63:0] decision_word = {own_first,
                               word[31:27],
                               word[26:17],
                               own_tile,
                               block,
                               chosen_total,
                               word[16:9],
                               word[8:0],
                               index};

  wire [63:0] out_word;
  reg         out_valid;
  reg         out_last;

  genvar h;
  generate
    for (h = 0; h < 2; h = h + 1) begin : g_word
      wire       word_clk;
      reg [31:0] half;

      mvr_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk)
        half <= decision_word[32 * h +: 32];

      assign out_word[32 * h +: 32] = half;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else if (advance) begin
      out_valid <= decision_3;
      out_last  <= decision_3 && block == 8'd255;
    end
  end

  // A beat is pushed only in a cycle without stall.
  assign beat_valid = out_valid & advance;
  assign beat_data  = out_word;
  assign beat_last  = out_last;

endmodule
