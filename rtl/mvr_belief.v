// ============================================================================
// mvr_belief.v  Message captures, belief add and its broadcast
// ============================================================================

module mvr_belief #(
  parameter CANDIDATES = 8
) (
  input                        clk,
  input                        reset,
  input                        advance,
  input                        scan_en,
  input                        hold_load,
  input                        hold_use,

  // Message memory read data
  input  [63:0]                west_data,
  input  [63:0]                east_data,
  input  [63:0]                north_data,
  input  [63:0]                south_data,
  input  [63:0]                edge_data,

  // Messages taken into the sum, stage 1
  input                        take_west,
  input                        take_east,
  input                        take_north,
  input                        take_south,
  input                        north_from_edge,

  // Data cost, stage 2
  input  [CANDIDATES*10-1:0]   cost,

  // Recurrence, stage 3
  input  [CANDIDATES*8-1:0]    recurrence_message,
  input                        recurrence,
  input                        belief_check,

  // Captured messages with their forced zeros, stage 2
  output [CANDIDATES*8-1:0]    west,
  output [CANDIDATES*8-1:0]    east,
  output [CANDIDATES*8-1:0]    north,
  output [CANDIDATES*8-1:0]    south,

  // Beliefs for the lanes, stage 4
  output [CANDIDATES*12-1:0]   belief
);

  localparam MESSAGE_BITS = 8 * CANDIDATES;
  localparam HALVES       = (MESSAGE_BITS + 31) / 32;

  // ==========================================================================
  // Message captures, stage 1
  // ==========================================================================

  // Row 0 takes north from the edge memory. A message that is not taken is
  // captured as zero, which is how every forced zero is made.
  wire [MESSAGE_BITS-1:0] north_read = north_from_edge ? edge_data[MESSAGE_BITS-1:0] : north_data[MESSAGE_BITS-1:0];

  wire [MESSAGE_BITS-1:0] side_read [0:3];
  wire [3:0]              side_take = {take_south, take_north, take_east, take_west};
  wire [MESSAGE_BITS-1:0] captured  [0:3];

  assign side_read[0] = west_data[MESSAGE_BITS-1:0];
  assign side_read[1] = east_data[MESSAGE_BITS-1:0];
  assign side_read[2] = north_read;
  assign side_read[3] = south_data[MESSAGE_BITS-1:0];

  genvar n, h;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_side
      for (h = 0; h < HALVES; h = h + 1) begin : g_half
        localparam LOW   = 32 * h;
        localparam WIDTH = (MESSAGE_BITS - LOW) < 32 ? (MESSAGE_BITS - LOW) : 32;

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
          hold <= side_read[n][LOW +: WIDTH];

        always @(posedge capture_clk)
          capture <= side_take[n] ? (hold_use ? hold : side_read[n][LOW +: WIDTH]) : {WIDTH{1'b0}};

        assign captured[n][LOW +: WIDTH] = capture;
      end
    end
  endgenerate

  assign west  = captured[0];
  assign east  = captured[1];
  assign north = captured[2];
  assign south = captured[3];

  // ==========================================================================
  // Base of each belief, stage 2
  // ==========================================================================

  // D plus the stored messages. Two candidates share a clock gate.
  localparam PAIRS = (CANDIDATES + 1) / 2;

  wire [PAIRS-1:0] base_clk;
  wire [11:0]      base [0:CANDIDATES-1];

  genvar k;
  generate
    for (k = 0; k < PAIRS; k = k + 1) begin : g_base_gate
      mvr_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (base_clk[k])
      );
    end

    for (k = 0; k < CANDIDATES; k = k + 1) begin : g_base
      wire [11:0] sum = {2'd0, cost[10 * k +: 10]}
                      + {4'd0, west[8 * k +: 8]}
                      + {4'd0, east[8 * k +: 8]}
                      + {4'd0, north[8 * k +: 8]}
                      + {4'd0, south[8 * k +: 8]};
      reg  [11:0] value;

      always @(posedge base_clk[k / 2])
        value <= sum;

      assign base[k] = value;
    end
  endgenerate

  // ==========================================================================
  // Belief add, stage 3
  // ==========================================================================

  // The recurrence message enters here straight from its register.
  wire [CANDIDATES*12-1:0] belief_next;

  generate
    for (k = 0; k < CANDIDATES; k = k + 1) begin : g_belief
      wire [7:0]  arriving = recurrence ? recurrence_message[8 * k +: 8] : 8'd0;
      wire [12:0] sum      = {1'b0, base[k]} + {5'd0, arriving};

      assign belief_next[12 * k +: 12] = sum[12] ? 12'd4095 : sum[11:0];
    end

    for (k = 0; k < PAIRS; k = k + 1) begin : g_broadcast
      localparam LOW   = 24 * k;
      localparam WIDTH = (12 * CANDIDATES - LOW) < 24 ? (12 * CANDIDATES - LOW) : 24;

      wire             belief_clk;
      reg [WIDTH-1:0]  value;

      mvr_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (belief_clk)
      );

      always @(posedge belief_clk)
        value <= belief_next[LOW +: WIDTH];

      assign belief[LOW +: WIDTH] = value;
    end
  endgenerate

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // a belief never exceeds 1,788
  generate
    for (k = 0; k < CANDIDATES; k = k + 1) begin : g_bound
      assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(advance && belief_check) || belief_next[12 * k +: 12] <= 12'd1788);
    end
  endgenerate

endmodule
