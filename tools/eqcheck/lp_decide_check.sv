// ============================================================================
// lp_decide_check.sv  Decision unit of 1.3 against 1.2, by induction
// ============================================================================

module lp_decide_check (
  input          clk,
  input          reset,
  input          output_stall,
  input  [1:0]   tile_full,
  input  [1:0]   tile_first,
  input  [1:0]   tile_last,
  input          load_select,
  input  [7:0]   load_written,
  input  [63:0]  message,
  input  [20:0]  core_weights,
  input          tile_sent,
  input  [119:0] fields,
  input  [255:0] words,
  input  [63:0]  west,
  input  [63:0]  east,
  input  [63:0]  north,
  input  [63:0]  south
);

  // ==========================================================================
  // Sequencer, shared by both units
  // ==========================================================================

  // The sequencer is register for register that of 1.2 (part top), so one
  // copy drives both decision units.
  wire        advance;
  wire        decision_0;
  wire        decision_1;
  wire        decision_2;
  wire        decision_3;
  wire [7:0]  decision_block;
  wire [20:0] weights;
  wire [7:0]  tile_number;
  wire        tile_strip_first;

  mvr_seq u_seq (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .output_stall     (output_stall),
    .advance          (advance),
    .hold_load        (),
    .hold_use         (),
    .tile_full        (tile_full),
    .tile_first       (tile_first),
    .tile_last        (tile_last),
    .load_select      (load_select),
    .load_written     (load_written),
    .tile_release     (),
    .other_read_soon  (),
    .cand_read        (),
    .cand_addr0       (),
    .cand_addr1       (),
    .source_select    (),
    .target_select    (),
    .take_west        (),
    .take_east        (),
    .take_north       (),
    .take_south       (),
    .north_from_edge  (),
    .recurrence       (),
    .belief_check     (),
    .decision_0       (decision_0),
    .decision_1       (decision_1),
    .decision_2       (decision_2),
    .decision_3       (decision_3),
    .decision_block   (decision_block),
    .msg_ce           (),
    .msg_we           (),
    .msg_addr_west    (),
    .msg_addr_east    (),
    .msg_addr_north   (),
    .msg_addr_south   (),
    .message          (message),
    .edge_ce          (),
    .edge_we          (),
    .edge_addr        (),
    .edge_wdata       (),
    .core_weights     (core_weights),
    .weights          (weights),
    .tile_number      (tile_number),
    .tile_strip_first (tile_strip_first),
    .tile_sent        (tile_sent),
    .tiles_sent       ()
  );

  // ==========================================================================
  // Both decision units
  // ==========================================================================

  wire        golden_valid;
  wire        golden_last;
  wire [63:0] golden_data;
  wire [23:0] golden_overrides;
  wire        candidate_valid;
  wire        candidate_last;
  wire [63:0] candidate_data;
  wire [23:0] candidate_overrides;

  golden_mvr_decide golden (
    .clk              (clk),
    .reset            (reset),
    .advance          (advance),
    .scan_en          (1'b0),
    .fields           (fields),
    .words            (words),
    .west             (west),
    .east             (east),
    .north            (north),
    .south            (south),
    .decision_1       (decision_1),
    .decision_2       (decision_2),
    .decision_3       (decision_3),
    .block            (decision_block),
    .w_amb            (weights[4:0]),
    .tile_number      (tile_number),
    .tile_strip_first (tile_strip_first),
    .beat_valid       (golden_valid),
    .beat_data        (golden_data),
    .beat_last        (golden_last),
    .overrides        (golden_overrides)
  );

  mvr_decide candidate (
    .clk              (clk),
    .reset            (reset),
    .advance          (advance),
    .scan_en          (1'b0),
    .fields           (fields),
    .words            (words),
    .west             (west),
    .east             (east),
    .north            (north),
    .south            (south),
    .decision_0       (decision_0),
    .decision_1       (decision_1),
    .decision_2       (decision_2),
    .decision_3       (decision_3),
    .block            (decision_block),
    .w_amb            (weights[4:0]),
    .tile_number      (tile_number),
    .tile_strip_first (tile_strip_first),
    .beat_valid       (candidate_valid),
    .beat_data        (candidate_data),
    .beat_last        (candidate_last),
    .overrides        (candidate_overrides)
  );

  // ==========================================================================
  // Start from a reset
  // ==========================================================================

  // Unset registers that load while no decision is in flight (own_w_amb,
  // own_tile, own_first) agree from the second edge on.
  reg [1:0] edges = 2'd0;

  always @(posedge clk) begin
    if (edges != 2'd2)
      edges <= edges + 2'd1;
  end

  always @* begin
    if (edges == 2'd0)
      assume (reset);
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  // The output buffer takes beat_data and beat_last only with beat_valid.
  always @* begin
    if (edges == 2'd2) begin
      assert (golden_valid == candidate_valid);
      assert (!golden_valid || golden_data == candidate_data);
      assert (!golden_valid || golden_last == candidate_last);
      assert (golden_overrides == candidate_overrides);
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_candidate
      always @* begin
        if (edges != 2'd0) begin
          // unread: u_decide.g_candidate[*].cost_value
          assert (!decision_2 || golden.g_candidate[k].cost_value == candidate.g_candidate[k].cost_value);
          // unread: u_decide.g_candidate[*].sum_value
          assert (!decision_3 || golden.g_candidate[k].sum_value == candidate.g_candidate[k].sum_value);
        end
      end
    end
  endgenerate

  always @* begin
    if (edges != 2'd0) begin
      // unread: u_decide.cost_open
      assert (candidate.cost_open == {4{decision_1}});
      // unread: u_decide.cost_choice_3
      assert (!decision_3 || golden.cost_choice_3 == candidate.cost_choice_3);
      // unread: u_decide.g_word[*].half
      assert (!golden.out_valid || golden.g_word[0].half == candidate.g_word[0].half);
      assert (!golden.out_valid || golden.g_word[1].half == candidate.g_word[1].half);
      // unread: u_decide.cost_choice_4
      assert (!golden.out_valid || golden.cost_choice_4 == candidate.cost_choice_4);
      assert (golden.out_valid == candidate.out_valid);
      assert (golden.out_last == candidate.out_last);
      assert (golden.override_count == candidate.override_count);
    end
    if (edges == 2'd1)
      assert (!decision_1 && !decision_2 && !decision_3);
    if (edges == 2'd2) begin
      assert (golden.own_w_amb == candidate.own_w_amb);
      assert (golden.own_tile == candidate.own_tile);
      assert (golden.own_first == candidate.own_first);
    end
  end

endmodule
