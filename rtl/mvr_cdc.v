// ============================================================================
// mvr_cdc.v  Weight and status handshakes between the clocks
// ============================================================================

module mvr_cdc (
  input         apb_clk,
  input         apb_reset,
  input         apply,
  input  [20:0] apply_weights,
  output        pending,
  output [15:0] status_tiles,
  output [7:0]  status_errors,
  output [20:0] status_weights,
  input         clk,
  input         core_reset,
  output [20:0] core_weights,
  input  [15:0] core_status_tiles,
  input  [7:0]  core_status_errors,
  input  [20:0] core_status_weights
);

  localparam [20:0] WEIGHTS_RESET = {8'd128, 8'd16, 5'd4};

  // ==========================================================================
  // Weights, APB side
  // ==========================================================================

  reg  [20:0] weights_held;
  reg         weights_request;
  wire        weights_acknowledge_apb;

  // The held word has no reset, because the core can still be capturing it
  // while the APB side is in reset.
  always @(posedge apb_clk) begin
    if (apply)
      weights_held <= apply_weights;
  end

  always @(posedge apb_clk) begin
    if (apb_reset)
      weights_request <= 1'b0;
    else if (apply)
      weights_request <= 1'b1;
    else if (weights_acknowledge_apb)
      weights_request <= 1'b0;
  end

  assign pending = weights_request | weights_acknowledge_apb;

  // ==========================================================================
  // Weights, core side
  // ==========================================================================

  wire        weights_request_core;
  reg         weights_acknowledge;
  reg  [20:0] core_weights_reg;

  mvr_sync u_weights_request_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (weights_request),
    .q     (weights_request_core)
  );

  always @(posedge clk) begin
    if (core_reset)
      weights_acknowledge <= 1'b0;
    else
      weights_acknowledge <= weights_request_core;
  end

  always @(posedge clk) begin
    if (core_reset)
      core_weights_reg <= WEIGHTS_RESET;
    else if (weights_request_core & !weights_acknowledge)
      core_weights_reg <= weights_held;
  end

  mvr_sync u_weights_acknowledge_sync (
    .clk   (apb_clk),
    .reset (apb_reset),
    .d     (weights_acknowledge),
    .q     (weights_acknowledge_apb)
  );

  assign core_weights = core_weights_reg;

  // ==========================================================================
  // Status, core side
  // ==========================================================================

  reg  [44:0] status_held;
  reg         status_request;
  wire        status_acknowledge_core;
  reg         status_acknowledge;

  wire        status_start = !core_reset & !status_request & !status_acknowledge_core;

  // The held word is loaded only out of reset, so it stays stable while the
  // APB side captures a word whose request a core reset has just dropped.
  always @(posedge clk) begin
    if (status_start)
      status_held <= {core_status_weights, core_status_errors, core_status_tiles};
  end

  always @(posedge clk) begin
    if (core_reset)
      status_request <= 1'b0;
    else if (status_start)
      status_request <= 1'b1;
    else if (status_acknowledge_core)
      status_request <= 1'b0;
  end

  mvr_sync u_status_acknowledge_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (status_acknowledge),
    .q     (status_acknowledge_core)
  );

  // ==========================================================================
  // Status, APB side
  // ==========================================================================

  wire        status_request_apb;
  reg  [44:0] status_copy;

  mvr_sync u_status_request_sync (
    .clk   (apb_clk),
    .reset (apb_reset),
    .d     (status_request),
    .q     (status_request_apb)
  );

  always @(posedge apb_clk) begin
    if (apb_reset)
      status_acknowledge <= 1'b0;
    else
      status_acknowledge <= status_request_apb;
  end

  always @(posedge apb_clk) begin
    if (apb_reset)
      status_copy <= {WEIGHTS_RESET, 8'd0, 16'd0};
    else if (status_request_apb & !status_acknowledge)
      status_copy <= status_held;
  end

  assign status_tiles   = status_copy[15:0];
  assign status_errors  = status_copy[23:16];
  assign status_weights = status_copy[44:24];

endmodule
