// ============================================================================
// mvr_cost.v  Candidate captures, source delay line, data cost
// ============================================================================

module mvr_cost #(
  parameter CANDIDATES = 8
) (
  input                        clk,
  input                        advance,
  input                        scan_en,
  input                        hold_load,
  input                        hold_use,

  // Candidate memory read data
  input  [255:0]               read_data0,
  input  [255:0]               read_data1,
  input                        source_select,
  input                        target_select,

  // Weights of the running tile
  input  [4:0]                 w_amb,
  input  [7:0]                 lambda,

  // Target vectors {y, x}, stage 2
  output [CANDIDATES*17-1:0]   target_vectors,

  // Pair signs of x_s - x_t and y_s - y_t, lane l at bits 2K l, stage 3
  output [2*CANDIDATES*CANDIDATES-1:0] pair_signs,

  // Source terms
  output [CANDIDATES*10-1:0]   cost,
  output [CANDIDATES*17-1:0]   source_x_products,
  output [CANDIDATES*16-1:0]   source_y_products,

  // Decision unit: error and ambiguity at stage 1, whole words at stage 3
  output [CANDIDATES*15-1:0]   decision_fields,
  output [CANDIDATES*32-1:0]   decision_words
);

  localparam WORD_BITS = 32 * CANDIDATES;
  localparam STAGES    = 9;

  // ==========================================================================
  // Source capture and delay line
  // ==========================================================================

  // line[0] captures the block read 8 slots ahead. It is that slot's source
  // when line[7] feeds the data cost, line[8] the source products and
  // line[9] the decision output.
  wire [WORD_BITS-1:0] source_read = source_select ? read_data1[WORD_BITS-1:0] : read_data0[WORD_BITS-1:0];
  wire [WORD_BITS-1:0] line [0:STAGES];

  // The hold register takes the read data in the first stall cycle, and the
  // capture takes it on resume.
  genvar k, s;
  generate
    for (k = 0; k < CANDIDATES; k = k + 1) begin : g_source
      wire       hold_clk;
      wire       capture_clk;
      reg [31:0] hold;
      reg [31:0] capture;

      mvr_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
      );

      mvr_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
      );

      always @(posedge hold_clk)
        hold <= source_read[32 * k +: 32];

      always @(posedge capture_clk)
        capture <= hold_use ? hold : source_read[32 * k +: 32];

      assign line[0][32 * k +: 32] = capture;

      for (s = 1; s <= STAGES; s = s + 1) begin : g_stage
        wire       stage_clk;
        reg [31:0] word;

        mvr_clock_gate u_gate (
          .clk         (clk),
          .enable      (advance),
          .test_enable (scan_en),
          .gated_clk   (stage_clk)
        );

        always @(posedge stage_clk)
          word <= line[s - 1][32 * k +: 32];

        assign line[s][32 * k +: 32] = word;
      end
    end
  endgenerate

  // ==========================================================================
  // Target capture
  // ==========================================================================

  // Only the vectors are captured, two candidates to a clock gate.
  localparam TARGET_BITS   = 17 * CANDIDATES;
  localparam TARGET_GROUPS = (CANDIDATES + 1) / 2;

  reg [TARGET_BITS-1:0] target_read;

  integer t;

  always @(*) begin
    for (t = 0; t < CANDIDATES; t = t + 1)
      target_read[17 * t +: 17] = target_select ? read_data1[32 * t +: 17] : read_data0[32 * t +: 17];
  end

  genvar g;
  generate
    for (g = 0; g < TARGET_GROUPS; g = g + 1) begin : g_target
      localparam LOW   = 34 * g;
      localparam WIDTH = (TARGET_BITS - LOW) < 34 ? (TARGET_BITS - LOW) : 34;

      wire             hold_clk;
      wire             capture_clk;
      reg [WIDTH-1:0]  hold;
      reg [WIDTH-1:0]  capture;

      mvr_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
      );

      mvr_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
      );

      always @(posedge hold_clk)
        hold <= target_read[LOW +: WIDTH];

      always @(posedge capture_clk)
        capture <= hold_use ? hold : target_read[LOW +: WIDTH];

      assign target_vectors[LOW +: WIDTH] = capture;
    end
  endgenerate

  // ==========================================================================
  // Data cost, stage 1
  // ==========================================================================

  // three candidates to a clock gate
  localparam COST_GROUPS = (CANDIDATES + 2) / 3;

  wire [COST_GROUPS-1:0] cost_clk;

  generate
    for (k = 0; k < COST_GROUPS; k = k + 1) begin : g_cost_gate
      mvr_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (cost_clk[k])
      );
    end

    for (k = 0; k < CANDIDATES; k = k + 1) begin : g_cost
      wire [9:0]  error     = line[7][32 * k + 17 +: 10];
      wire [4:0]  ambiguity = line[7][32 * k + 27 +: 5];
      wire [10:0] sum       = {1'b0, error} + w_amb * ambiguity;
      reg  [9:0]  value;

      always @(posedge cost_clk[k / 3])
        value <= sum[10] ? 10'd1023 : sum[9:0];

      assign cost[10 * k +: 10] = value;
    end
  endgenerate

  // ==========================================================================
  // Source products, stage 2
  // ==========================================================================

  // lambda is fixed for a tile, so each product is three reads of a table of
  // lambda times 0 to 7, one for each octal digit, less the sign weight. The
  // local table is loaded every cycle and settles long before its first use.
  reg  [7:0]  lambda_copy;
  reg  [9:0]  triple;
  reg  [10:0] quintuple;
  reg  [10:0] septuple;
  wire [10:0] multiple [0:7];

  always @(posedge clk) begin
    lambda_copy <= lambda;
    triple      <= {2'd0, lambda_copy} + {1'd0, lambda_copy, 1'b0};
    quintuple   <= {3'd0, lambda_copy} + {1'd0, lambda_copy, 2'b0};
    septuple    <= {1'd0, lambda_copy, 2'b0} + {2'd0, lambda_copy, 1'b0} + {3'd0, lambda_copy};
  end

  assign multiple[0] = 11'd0;
  assign multiple[1] = {3'd0, lambda_copy};
  assign multiple[2] = {2'd0, lambda_copy, 1'b0};
  assign multiple[3] = {1'd0, triple};
  assign multiple[4] = {1'd0, lambda_copy, 2'b0};
  assign multiple[5] = quintuple;
  assign multiple[6] = {triple, 1'b0};
  assign multiple[7] = septuple;

  generate
    for (k = 0; k < CANDIDATES; k = k + 1) begin : g_product
      wire [8:0]  x       = line[8][32 * k +: 9];
      wire [7:0]  y       = line[8][32 * k + 9 +: 8];
      wire [17:0] x_value = {7'd0, multiple[x[2:0]]}
                          + {4'd0, multiple[x[5:3]], 3'd0}
                          + {1'd0, multiple[x[8:6]], 6'd0}
                          - (x[8] ? {1'd0, lambda_copy, 9'd0} : 18'd0);
      wire [16:0] y_value = {6'd0, multiple[y[2:0]]}
                          + {3'd0, multiple[y[5:3]], 3'd0}
                          + {multiple[{1'b0, y[7:6]}], 6'd0}
                          - (y[7] ? {1'd0, lambda_copy, 8'd0} : 17'd0);
      wire        product_clk;
      reg  [16:0] x_product;
      reg  [15:0] y_product;

      mvr_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
      );

      always @(posedge product_clk) begin
        x_product <= x_value[16:0];
        y_product <= y_value[15:0];
      end

      assign source_x_products[17 * k +: 17] = x_product;
      assign source_y_products[16 * k +: 16] = y_product;
    end
  endgenerate

  // ==========================================================================
  // Pair signs, stage 2
  // ==========================================================================

  // lambda x_s - lambda x_t has the sign of x_s - x_t, so each lane can add
  // the four products with their signs already known. The compares take a
  // copy of the source vectors, which keeps them off the product inputs.
  localparam SIGN_GROUPS = (CANDIDATES + 1) / 2;

  reg  [TARGET_BITS-1:0]   source_vectors;
  wire [SIGN_GROUPS-1:0]   sign_clk;
  wire [TARGET_BITS-1:0]   sign_source;

  integer v;

  always @(*) begin
    for (v = 0; v < CANDIDATES; v = v + 1)
      source_vectors[17 * v +: 17] = line[7][32 * v +: 17];
  end

  genvar l;
  generate
    for (l = 0; l < SIGN_GROUPS; l = l + 1) begin : g_sign_gate
      localparam LOW   = 34 * l;
      localparam WIDTH = (TARGET_BITS - LOW) < 34 ? (TARGET_BITS - LOW) : 34;

      wire            copy_clk;
      reg [WIDTH-1:0] copy;

      mvr_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (sign_clk[l])
      );

      mvr_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
      );

      always @(posedge copy_clk)
        copy <= source_vectors[LOW +: WIDTH];

      assign sign_source[LOW +: WIDTH] = copy;
    end

    for (l = 0; l < CANDIDATES; l = l + 1) begin : g_sign
      wire signed [8:0]          target_x = target_vectors[17 * l +: 9];
      wire signed [7:0]          target_y = target_vectors[17 * l + 9 +: 8];
      wire [2*CANDIDATES-1:0]    signs;
      reg  [2*CANDIDATES-1:0]    value;

      for (k = 0; k < CANDIDATES; k = k + 1) begin : g_pair
        wire signed [8:0] source_x = sign_source[17 * k +: 9];
        wire signed [7:0] source_y = sign_source[17 * k + 9 +: 8];

        assign signs[2 * k]     = source_x < target_x;
        assign signs[2 * k + 1] = source_y < target_y;
      end

      always @(posedge sign_clk[l / 2])
        value <= signs;

      assign pair_signs[2 * CANDIDATES * l +: 2 * CANDIDATES] = value;
    end
  endgenerate

  // ==========================================================================
  // Decision unit taps
  // ==========================================================================

  generate
    for (k = 0; k < CANDIDATES; k = k + 1) begin : g_tap
      assign decision_fields[15 * k +: 15] = line[7][32 * k + 17 +: 15];
    end
  endgenerate

  assign decision_words = line[9];

endmodule
