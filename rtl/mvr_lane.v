// ============================================================================
// mvr_lane.v  Message lane: penalties, sums and minimum
// ============================================================================

module mvr_lane #(
  parameter CANDIDATES = 8
) (
  input                        clk,
  input                        advance,
  input                        scan_en,

  // Weights of the running tile
  input  [7:0]                 lambda,
  input  [7:0]                 trunc,

  // Target candidate of this lane {y, x}, stage 2
  input  [16:0]                target_vector,

  // Source products and pair signs, stage 3
  input  [CANDIDATES*17-1:0]   source_x_products,
  input  [CANDIDATES*16-1:0]   source_y_products,
  input  [2*CANDIDATES-1:0]    pair_signs,

  // Beliefs of the source candidates, stage 4
  input  [CANDIDATES*12-1:0]   belief,

  // Lane value, stage 6
  output [12:0]                lane_value
);

  localparam [12:0] NO_VALUE = 13'h1FFF;

  // ==========================================================================
  // Weights
  // ==========================================================================

  // Local copies keep the fan-out inside the lane. The weights change only
  // at a tile start, well ahead of their first use.
  reg  [7:0]  lambda_copy;
  reg  [7:0]  trunc_copy;
  reg  [9:0]  triple;
  reg  [10:0] quintuple;
  reg  [10:0] septuple;
  wire [10:0] multiple [0:7];

  always @(posedge clk) begin
    lambda_copy <= lambda;
    trunc_copy  <= trunc;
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

  // ==========================================================================
  // Target products, stage 2
  // ==========================================================================

  // The penalty scales the distance by lambda, so the vectors are scaled
  // once per candidate and each pair takes |dP| + |dQ| of the products.
  // A product is three reads of the table of lambda times 0 to 7, one for
  // each octal digit, less the sign weight.
  wire [8:0]  vector_x = target_vector[8:0];
  wire [7:0]  vector_y = target_vector[16:9];
  wire [17:0] x_value  = {7'd0, multiple[vector_x[2:0]]}
                       + {4'd0, multiple[vector_x[5:3]], 3'd0}
                       + {1'd0, multiple[vector_x[8:6]], 6'd0}
                       - (vector_x[8] ? {1'd0, lambda_copy, 9'd0} : 18'd0);
  wire [16:0] y_value  = {6'd0, multiple[vector_y[2:0]]}
                       + {3'd0, multiple[vector_y[5:3]], 3'd0}
                       + {multiple[{1'b0, vector_y[7:6]}], 6'd0}
                       - (vector_y[7] ? {1'd0, lambda_copy, 8'd0} : 17'd0);
  wire        product_clk;
  reg  [16:0] target_x_product;
  reg  [15:0] target_y_product;

  mvr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always @(posedge product_clk) begin
    target_x_product <= x_value[16:0];
    target_y_product <= y_value[15:0];
  end

  // ==========================================================================
  // Pair distances, stage 3
  // ==========================================================================

  // Each scaled distance keeps bits 11:4 and a flag for 4,096 and above,
  // which is past any trunc. Four pairs share a clock gate.
  localparam PAIR_GROUPS = (CANDIDATES + 3) / 4;

  wire [PAIR_GROUPS-1:0] pair_clk;
  wire [8:0]             scaled [0:CANDIDATES-1];

  genvar k;
  generate
    for (k = 0; k < PAIR_GROUPS; k = k + 1) begin : g_pair_gate
      mvr_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (pair_clk[k])
      );
    end

    for (k = 0; k < CANDIDATES; k = k + 1) begin : g_pair
      // |a - b| is (a ^ s) + (~b ^ s) + 1, with s set where a < b
      wire        [17:0] flip_x   = {18{pair_signs[2 * k]}};
      wire        [17:0] flip_y   = {18{pair_signs[2 * k + 1]}};
      wire        [17:0] source_x = {source_x_products[17 * k + 16], source_x_products[17 * k +: 17]};
      wire        [17:0] source_y = {{2{source_y_products[16 * k + 15]}}, source_y_products[16 * k +: 16]};
      wire        [17:0] target_x = {target_x_product[16], target_x_product};
      wire        [17:0] target_y = {{2{target_y_product[15]}}, target_y_product};
      wire        [17:0] distance = (source_x ^ flip_x) + (~target_x ^ flip_x)
                                  + (source_y ^ flip_y) + (~target_y ^ flip_y) + 18'd2;
      reg         [8:0]  value;

      always @(posedge pair_clk[k / 4])
        value <= {distance[17:12] != 6'd0, distance[11:4]};

      assign scaled[k] = value;
    end
  endgenerate

  // ==========================================================================
  // Penalties, sums and first minimum, stage 4
  // ==========================================================================

  wire [12:0] total [0:7];

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_total
      if (k < CANDIDATES) begin : g_used
        wire [7:0] penalty = (scaled[k][8] || scaled[k][7:0] > trunc_copy) ? trunc_copy : scaled[k][7:0];

        assign total[k] = {1'b0, belief[12 * k +: 12]} + {5'd0, penalty};
      end else begin : g_unused
        assign total[k] = NO_VALUE;
      end
    end
  endgenerate

  // two pairs to a clock gate
  wire [1:0]  first_clk;
  wire [12:0] pair_low [0:3];

  generate
    for (k = 0; k < 2; k = k + 1) begin : g_first_gate
      mvr_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (first_clk[k])
      );
    end

    for (k = 0; k < 4; k = k + 1) begin : g_first
      if (2 * k < CANDIDATES) begin : g_used
        wire [12:0] left  = total[2 * k];
        wire [12:0] right = total[2 * k + 1];
        reg  [12:0] low;

        always @(posedge first_clk[k / 2])
          low <= (right < left) ? right : left;

        assign pair_low[k] = low;
      end else begin : g_unused
        assign pair_low[k] = NO_VALUE;
      end
    end
  endgenerate

  // ==========================================================================
  // Lane minimum, stage 5
  // ==========================================================================

  wire [12:0] half_low  = (pair_low[1] < pair_low[0]) ? pair_low[1] : pair_low[0];
  wire [12:0] other_low = (pair_low[3] < pair_low[2]) ? pair_low[3] : pair_low[2];
  wire        lane_clk;
  reg  [12:0] lane_low;

  mvr_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always @(posedge lane_clk)
    lane_low <= (other_low < half_low) ? other_low : half_low;

  assign lane_value = lane_low;

endmodule
