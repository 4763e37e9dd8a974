// ============================================================================
// mvr_apb.v  APB register map in the apb_clk domain
// ============================================================================

module mvr_apb (
  input         apb_clk,
  input         reset,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  output        apply,
  output [20:0] apply_weights,
  input         pending,
  input  [15:0] status_tiles,
  input  [7:0]  status_errors,
  input  [20:0] status_weights
);

  localparam [11:0] ADDRESS_ID           = 12'h000;
  localparam [11:0] ADDRESS_WEIGHTS      = 12'h004;
  localparam [11:0] ADDRESS_APPLY        = 12'h008;
  localparam [11:0] ADDRESS_STATUS       = 12'h00C;
  localparam [11:0] ADDRESS_CORE_WEIGHTS = 12'h010;

  localparam [31:0] ID_VALUE             = 32'h4D56_5231;
  localparam [20:0] WEIGHTS_RESET        = {8'd128, 8'd16, 5'd4};

  reg  [20:0] weights;
  reg         apply_reg;

  // A transfer counts from the APPLY write, one cycle before pending rises
  wire busy = pending | apply_reg;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  wire hit_id           = (apb_paddr == ADDRESS_ID);
  wire hit_weights      = (apb_paddr == ADDRESS_WEIGHTS);
  wire hit_apply        = (apb_paddr == ADDRESS_APPLY);
  wire hit_status       = (apb_paddr == ADDRESS_STATUS);
  wire hit_core_weights = (apb_paddr == ADDRESS_CORE_WEIGHTS);

  wire hit_any          = hit_id | hit_weights | hit_apply | hit_status | hit_core_weights;
  wire hit_read_only    = hit_id | hit_status | hit_core_weights;
  wire hit_transfer     = hit_weights | hit_apply;

  wire refused = !hit_any
               | (apb_pwrite & hit_read_only)
               | (apb_pwrite & hit_transfer & busy);

  // ==========================================================================
  // Read mux
  // ==========================================================================

  reg [31:0] read_value;

  always @(*) begin
    case (apb_paddr)
      ADDRESS_ID:           read_value = ID_VALUE;
      ADDRESS_WEIGHTS:      read_value = {8'd0, weights[20:13], weights[12:5], 3'd0, weights[4:0]};
      ADDRESS_APPLY:        read_value = {31'd0, busy};
      ADDRESS_STATUS:       read_value = {8'd0, status_errors, status_tiles};
      ADDRESS_CORE_WEIGHTS: read_value = {8'd0, status_weights[20:13], status_weights[12:5], 3'd0, status_weights[4:0]};
      default:              read_value = 32'd0;
    endcase
  end

  // ==========================================================================
  // Access sampling
  // ==========================================================================

  // The bus is sampled in every cycle, reset cycles included, and an access
  // phase completes on the sample of the cycle before. An access that waits
  // through the end of a reset thus uses the sample of the last reset cycle.
  reg [31:0] read_data;
  reg        refused_reg;
  reg        weights_write_allowed;
  reg        apply_write_allowed;

  always @(posedge apb_clk) begin
    read_data             <= apb_psel ? read_value : 32'd0;
    refused_reg           <= apb_psel & refused;
    weights_write_allowed <= apb_psel & apb_pwrite & hit_weights & !busy;
    apply_write_allowed   <= apb_psel & apb_pwrite & hit_apply & !busy;
  end

  // ==========================================================================
  // Writes
  // ==========================================================================

  wire access = apb_psel & apb_penable & !reset;

  always @(posedge apb_clk) begin
    if (reset)
      weights <= WEIGHTS_RESET;
    else if (access & weights_write_allowed)
      weights <= {apb_pwdata[23:16], apb_pwdata[15:8], apb_pwdata[4:0]};
  end

  always @(posedge apb_clk) begin
    if (reset)
      apply_reg <= 1'b0;
    else
      apply_reg <= access & apply_write_allowed & apb_pwdata[0];
  end

  assign apb_prdata    = read_data;
  assign apb_pready    = !reset;
  assign apb_pslverr   = refused_reg;
  assign apply         = apply_reg;
  assign apply_weights = weights;

endmodule
