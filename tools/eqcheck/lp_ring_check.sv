// ============================================================================
// lp_ring_check.sv  Source ring of 1.3 against 1.2's delay line
// ============================================================================

module lp_ring_check (
  input         clk,
  input         reset,
  input         advance,
  input         hold_load,
  input         hold_use,
  input [255:0] read_data0,
  input [255:0] read_data1,
  input         source_select,
  input         target_select,
  input [4:0]   w_amb,
  input [7:0]   lambda
);

  // ==========================================================================
  // Both units
  // ==========================================================================

  wire [135:0] golden_targets;
  wire [119:0] golden_fields;
  wire [255:0] golden_words;
  wire [135:0] candidate_targets;
  wire [119:0] candidate_fields;
  wire [255:0] candidate_words;

  golden_mvr_cost golden (
    .clk               (clk),
    .advance           (advance),
    .scan_en           (1'b0),
    .hold_load         (hold_load),
    .hold_use          (hold_use),
    .read_data0        (read_data0),
    .read_data1        (read_data1),
    .source_select     (source_select),
    .target_select     (target_select),
    .w_amb             (w_amb),
    .lambda            (lambda),
    .target_vectors    (golden_targets),
    .pair_signs        (),
    .cost              (),
    .source_x_products (),
    .source_y_products (),
    .decision_fields   (golden_fields),
    .decision_words    (golden_words)
  );

  mvr_cost candidate (
    .clk               (clk),
    .reset             (reset),
    .advance           (advance),
    .scan_en           (1'b0),
    .hold_load         (hold_load),
    .hold_use          (hold_use),
    .read_data0        (read_data0),
    .read_data1        (read_data1),
    .source_select     (source_select),
    .target_select     (target_select),
    .w_amb             (w_amb),
    .lambda            (lambda),
    .target_vectors    (candidate_targets),
    .pair_signs        (),
    .cost              (),
    .source_x_products (),
    .source_y_products (),
    .decision_fields   (candidate_fields),
    .decision_words    (candidate_words)
  );

  // ==========================================================================
  // Advances since the last reset
  // ==========================================================================

  reg [3:0] since;

  always @(posedge clk) begin
    if (reset)
      since <= 4'd0;
    else if (advance && since != 4'd15)
      since <= since + 4'd1;
  end

  // ==========================================================================
  // Start from a reset
  // ==========================================================================

  // Registers that both releases share start alike, as 1.2 holds no known
  // value in them before they load.
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  genvar k, s, e, g;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_start
      always @* begin
        if (!started) begin
          assume (golden.g_source[k].hold == candidate.g_source[k].hold);
          assume (golden.g_source[k].capture == candidate.g_source[k].capture);
        end
      end
    end

    for (g = 0; g < 4; g = g + 1) begin : g_target_start
      always @* begin
        if (!started) begin
          assume (golden.g_target[g].hold == candidate.g_target[g].hold);
          assume (golden.g_target[g].capture == candidate.g_target[g].capture);
        end
      end
    end
  endgenerate

  always @* begin
    if (!started) begin
      assume (reset);
      assume (golden.lambda_copy == candidate.lambda_copy);
      assume (golden.triple == candidate.triple);
      assume (golden.quintuple == candidate.quintuple);
      assume (golden.septuple == candidate.septuple);
    end
  end

  // ==========================================================================
  // Ring against the delay line
  // ==========================================================================

  // 1.2's stage s holds the word that entry (e - s) mod 6 holds while the
  // pointer stands on entry e, once s advances have passed since the reset.
  // unread: u_cost.g_source[*].g_entry[*].word
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_word
      for (s = 1; s <= 6; s = s + 1) begin : g_stage
        for (e = 0; e < 6; e = e + 1) begin : g_entry
          always @* begin
            if (started && since >= s && candidate.ring_pointer[e])
              assert (golden.g_source[k].g_stage[s].word == candidate.g_source[k].g_entry[(e - s + 6) % 6].word);
          end
        end
      end

      always @* begin
        if (started) begin
          assert (golden.g_source[k].hold == candidate.g_source[k].hold);
          assert (golden.g_source[k].capture == candidate.g_source[k].capture);
          // unread: u_cost.g_source[*].g_stage[7].word
          if (since >= 4'd7)
            assert (golden.g_source[k].g_stage[7].word == candidate.g_source[k].g_stage[7].word);
          // unread: u_cost.g_source[*].g_stage[8].word
          if (since >= 4'd8)
            assert (golden.g_source[k].g_stage[8].word == candidate.g_source[k].g_stage[8].word);
          // unread: u_cost.g_source[*].g_stage[9].word
          if (since >= 4'd9)
            assert (golden.g_source[k].g_stage[9].word == candidate.g_source[k].g_stage[9].word);
        end
      end
    end

    for (g = 0; g < 4; g = g + 1) begin : g_target
      always @* begin
        if (started) begin
          assert (golden.g_target[g].hold == candidate.g_target[g].hold);
          assert (golden.g_target[g].capture == candidate.g_target[g].capture);
        end
      end
    end
  endgenerate

  always @* begin
    if (started) begin
      // unread: u_cost.ring_pointer
      assert (candidate.ring_pointer != 6'd0);
      assert ((candidate.ring_pointer & (candidate.ring_pointer - 6'd1)) == 6'd0);
      assert (golden.lambda_copy == candidate.lambda_copy);
      assert (golden.triple == candidate.triple);
      assert (golden.quintuple == candidate.quintuple);
      assert (golden.septuple == candidate.septuple);
      assert (golden_targets == candidate_targets);
      if (since >= 4'd7)
        assert (golden_fields == candidate_fields);
      if (since >= 4'd9)
        assert (golden_words == candidate_words);
    end
  end

endmodule
