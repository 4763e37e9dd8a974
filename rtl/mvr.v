// ============================================================================
// mvr.v  Motion-vector regularizer, top level
// ============================================================================

module mvr #(
  parameter CANDIDATES = 8
) (
  input         clk,
  input         rst_n,

  // Input stream
  input         s_axis_tvalid,
  output        s_axis_tready,
  input  [63:0] s_axis_tdata,
  input         s_axis_tlast,
  input  [2:0]  s_axis_tuser,

  // Output stream
  output        m_axis_tvalid,
  input         m_axis_tready,
  output [63:0] m_axis_tdata,
  output        m_axis_tlast,

  // APB
  input         apb_clk,
  input         apb_rst_n,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,

  // Test
  input         scan_en,
  input         test_mode,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  // Chains are stitched after placement.
  assign scan_out = 16'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire core_reset;
  wire core_port_reset;
  wire apb_reset;
  wire apb_port_reset;

  mvr_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset),
    .port_reset (core_port_reset)
  );

  mvr_reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .reset      (apb_reset),
    .port_reset (apb_port_reset)
  );

  // Port handshakes held off from the reset pin's fall
  wire stream_in_ready;
  wire stream_out_valid;
  wire apb_ready;

  assign s_axis_tready = stream_in_ready & !core_port_reset;
  assign m_axis_tvalid = stream_out_valid & !core_port_reset;
  assign apb_pready    = apb_ready & !apb_port_reset;

  // ==========================================================================
  // Registers and clock crossing
  // ==========================================================================

  wire        apply;
  wire [20:0] apply_weights;
  wire        pending;
  wire [15:0] status_tiles;
  wire [7:0]  status_errors;
  wire [20:0] status_weights;
  wire [20:0] core_weights;
  wire [15:0] core_status_tiles;
  wire [7:0]  core_status_errors;
  wire [20:0] weights;

  mvr_apb u_apb (
    .apb_clk        (apb_clk),
    .reset          (apb_reset),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_ready),
    .apb_pslverr    (apb_pslverr),
    .apply          (apply),
    .apply_weights  (apply_weights),
    .pending        (pending),
    .status_tiles   (status_tiles),
    .status_errors  (status_errors),
    .status_weights (status_weights)
  );

  mvr_cdc u_cdc (
    .apb_clk             (apb_clk),
    .apb_reset           (apb_reset),
    .apply               (apply),
    .apply_weights       (apply_weights),
    .pending             (pending),
    .status_tiles        (status_tiles),
    .status_errors       (status_errors),
    .status_weights      (status_weights),
    .clk                 (clk),
    .core_reset          (core_reset),
    .core_weights        (core_weights),
    .core_status_tiles   (core_status_tiles),
    .core_status_errors  (core_status_errors),
    .core_status_weights (core_weights)
  );

  wire [4:0] w_amb  = weights[4:0];
  wire [7:0] lambda = weights[12:5];
  wire [7:0] trunc  = weights[20:13];

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  wire        output_stall;
  wire        advance;
  wire        hold_load;
  wire        hold_use;
  wire [1:0]  tile_full;
  wire [1:0]  tile_first;
  wire [1:0]  tile_last;
  wire        load_select;
  wire [7:0]  load_written;
  wire [1:0]  tile_release;
  wire        other_read_soon;
  wire [1:0]  cand_read;
  wire [7:0]  cand_addr0;
  wire [7:0]  cand_addr1;
  wire        source_select;
  wire        target_select;
  wire        take_west;
  wire        take_east;
  wire        take_north;
  wire        take_south;
  wire        north_from_edge;
  wire        recurrence;
  wire        belief_check;
  wire        decision_1;
  wire        decision_2;
  wire        decision_3;
  wire [7:0]  decision_block;
  wire [3:0]  msg_ce;
  wire [3:0]  msg_we;
  wire [7:0]  msg_addr_west;
  wire [7:0]  msg_addr_east;
  wire [7:0]  msg_addr_north;
  wire [7:0]  msg_addr_south;
  wire [63:0] message;
  wire        edge_ce;
  wire        edge_we;
  wire [6:0]  edge_addr;
  wire [63:0] edge_wdata;
  wire [7:0]  tile_number;
  wire        tile_strip_first;
  wire        tile_sent;

  mvr_seq #(
    .CANDIDATES (CANDIDATES)
  ) u_seq (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .output_stall     (output_stall),
    .advance          (advance),
    .hold_load        (hold_load),
    .hold_use         (hold_use),
    .tile_full        (tile_full),
    .tile_first       (tile_first),
    .tile_last        (tile_last),
    .load_select      (load_select),
    .load_written     (load_written),
    .tile_release     (tile_release),
    .other_read_soon  (other_read_soon),
    .cand_read        (cand_read),
    .cand_addr0       (cand_addr0),
    .cand_addr1       (cand_addr1),
    .source_select    (source_select),
    .target_select    (target_select),
    .take_west        (take_west),
    .take_east        (take_east),
    .take_north       (take_north),
    .take_south       (take_south),
    .north_from_edge  (north_from_edge),
    .recurrence       (recurrence),
    .belief_check     (belief_check),
    .decision_1       (decision_1),
    .decision_2       (decision_2),
    .decision_3       (decision_3),
    .decision_block   (decision_block),
    .msg_ce           (msg_ce),
    .msg_we           (msg_we),
    .msg_addr_west    (msg_addr_west),
    .msg_addr_east    (msg_addr_east),
    .msg_addr_north   (msg_addr_north),
    .msg_addr_south   (msg_addr_south),
    .message          (message),
    .edge_ce          (edge_ce),
    .edge_we          (edge_we),
    .edge_addr        (edge_addr),
    .edge_wdata       (edge_wdata),
    .core_weights     (core_weights),
    .weights          (weights),
    .tile_number      (tile_number),
    .tile_strip_first (tile_strip_first),
    .tile_sent        (tile_sent),
    .tiles_sent       (core_status_tiles)
  );

  // ==========================================================================
  // Input stream and candidate memories
  // ==========================================================================

  wire [1:0]   cand_ce;
  wire [1:0]   cand_we;
  wire [7:0]   cand_port_addr0;
  wire [7:0]   cand_port_addr1;
  wire [255:0] cand_wdata;
  wire [255:0] cand_rdata0;
  wire [255:0] cand_rdata1;

  mvr_stream_in u_stream_in (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (stream_in_ready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .core_read       (cand_read),
    .core_addr0      (cand_addr0),
    .core_addr1      (cand_addr1),
    .other_read_soon (other_read_soon),
    .tile_release    (tile_release),
    .mem_ce          (cand_ce),
    .mem_we          (cand_we),
    .mem_addr0       (cand_port_addr0),
    .mem_addr1       (cand_port_addr1),
    .mem_wdata       (cand_wdata),
    .tile_full       (tile_full),
    .tile_first      (tile_first),
    .tile_last       (tile_last),
    .load_select     (load_select),
    .load_written    (load_written),
    .frame_errors    (core_status_errors)
  );

  mvr_cand_ram u_cand_mem0 (
    .clk   (clk),
    .ce    (cand_ce[0]),
    .we    (cand_we[0]),
    .addr  (cand_port_addr0),
    .wdata (cand_wdata),
    .rdata (cand_rdata0)
  );

  mvr_cand_ram u_cand_mem1 (
    .clk   (clk),
    .ce    (cand_ce[1]),
    .we    (cand_we[1]),
    .addr  (cand_port_addr1),
    .wdata (cand_wdata),
    .rdata (cand_rdata1)
  );

  // ==========================================================================
  // Message and edge memories
  // ==========================================================================

  wire [63:0] west_rdata;
  wire [63:0] east_rdata;
  wire [63:0] north_rdata;
  wire [63:0] south_rdata;
  wire [63:0] edge_rdata;

  mvr_msg_ram u_msg_mem_w (
    .clk   (clk),
    .ce    (msg_ce[0]),
    .we    (msg_we[0]),
    .addr  (msg_addr_west),
    .wdata (message),
    .rdata (west_rdata)
  );

  mvr_msg_ram u_msg_mem_e (
    .clk   (clk),
    .ce    (msg_ce[1]),
    .we    (msg_we[1]),
    .addr  (msg_addr_east),
    .wdata (message),
    .rdata (east_rdata)
  );

  mvr_msg_ram u_msg_mem_n (
    .clk   (clk),
    .ce    (msg_ce[2]),
    .we    (msg_we[2]),
    .addr  (msg_addr_north),
    .wdata (message),
    .rdata (north_rdata)
  );

  mvr_msg_ram u_msg_mem_s (
    .clk   (clk),
    .ce    (msg_ce[3]),
    .we    (msg_we[3]),
    .addr  (msg_addr_south),
    .wdata (message),
    .rdata (south_rdata)
  );

  mvr_edge_ram u_edge_mem (
    .clk   (clk),
    .ce    (edge_ce),
    .we    (edge_we),
    .addr  (edge_addr),
    .wdata (edge_wdata),
    .rdata (edge_rdata)
  );

  // ==========================================================================
  // Data cost and source delay line
  // ==========================================================================

  wire [CANDIDATES*17-1:0] target_vectors;
  wire [2*CANDIDATES*CANDIDATES-1:0] pair_signs;
  wire [CANDIDATES*10-1:0] cost;
  wire [CANDIDATES*17-1:0] source_x_products;
  wire [CANDIDATES*16-1:0] source_y_products;
  wire [CANDIDATES*15-1:0] decision_fields;
  wire [CANDIDATES*32-1:0] decision_words;

  mvr_cost #(
    .CANDIDATES (CANDIDATES)
  ) u_cost (
    .clk               (clk),
    .advance           (advance),
    .scan_en           (scan_en),
    .hold_load         (hold_load),
    .hold_use          (hold_use),
    .read_data0        (cand_rdata0),
    .read_data1        (cand_rdata1),
    .source_select     (source_select),
    .target_select     (target_select),
    .w_amb             (w_amb),
    .lambda            (lambda),
    .target_vectors    (target_vectors),
    .pair_signs        (pair_signs),
    .cost              (cost),
    .source_x_products (source_x_products),
    .source_y_products (source_y_products),
    .decision_fields   (decision_fields),
    .decision_words    (decision_words)
  );

  // ==========================================================================
  // Belief adder
  // ==========================================================================

  wire [CANDIDATES*8-1:0]  west;
  wire [CANDIDATES*8-1:0]  east;
  wire [CANDIDATES*8-1:0]  north;
  wire [CANDIDATES*8-1:0]  south;
  wire [CANDIDATES*8-1:0]  recurrence_message;
  wire [CANDIDATES*12-1:0] belief;

  mvr_belief #(
    .CANDIDATES (CANDIDATES)
  ) u_belief (
    .clk                (clk),
    .reset              (core_reset),
    .advance            (advance),
    .scan_en            (scan_en),
    .hold_load          (hold_load),
    .hold_use           (hold_use),
    .west_data          (west_rdata),
    .east_data          (east_rdata),
    .north_data         (north_rdata),
    .south_data         (south_rdata),
    .edge_data          (edge_rdata),
    .take_west          (take_west),
    .take_east          (take_east),
    .take_north         (take_north),
    .take_south         (take_south),
    .north_from_edge    (north_from_edge),
    .cost               (cost),
    .recurrence_message (recurrence_message),
    .recurrence         (recurrence),
    .belief_check       (belief_check),
    .west               (west),
    .east               (east),
    .north              (north),
    .south              (south),
    .belief             (belief)
  );

  // ==========================================================================
  // Message lanes and normalizer
  // ==========================================================================

  wire [CANDIDATES*13-1:0] lane_values;

  genvar l;
  generate
    for (l = 0; l < CANDIDATES; l = l + 1) begin : g_lane
      mvr_lane #(
        .CANDIDATES (CANDIDATES)
      ) u_lane (
        .clk               (clk),
        .advance           (advance),
        .scan_en           (scan_en),
        .lambda            (lambda),
        .trunc             (trunc),
        .target_vector     (target_vectors[17 * l +: 17]),
        .source_x_products (source_x_products),
        .source_y_products (source_y_products),
        .pair_signs        (pair_signs[2 * CANDIDATES * l +: 2 * CANDIDATES]),
        .belief            (belief),
        .lane_value        (lane_values[13 * l +: 13])
      );
    end
  endgenerate

  mvr_norm #(
    .CANDIDATES (CANDIDATES)
  ) u_norm (
    .clk                (clk),
    .advance            (advance),
    .scan_en            (scan_en),
    .lane_values        (lane_values),
    .message            (message),
    .recurrence_message (recurrence_message)
  );

  // ==========================================================================
  // Decision unit and output stream
  // ==========================================================================

  wire        beat_valid;
  wire [63:0] beat_data;
  wire        beat_last;

  mvr_decide #(
    .CANDIDATES (CANDIDATES)
  ) u_decide (
    .clk              (clk),
    .reset            (core_reset),
    .advance          (advance),
    .scan_en          (scan_en),
    .fields           (decision_fields),
    .words            (decision_words),
    .west             (west),
    .east             (east),
    .north            (north),
    .south            (south),
    .decision_1       (decision_1),
    .decision_2       (decision_2),
    .decision_3       (decision_3),
    .block            (decision_block),
    .w_amb            (w_amb),
    .tile_number      (tile_number),
    .tile_strip_first (tile_strip_first),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_last        (beat_last)
  );

  mvr_stream_out #(
    .DEPTH (8)
  ) u_stream_out (
    .clk           (clk),
    .reset         (core_reset),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .stall         (output_stall),
    .tile_sent     (tile_sent),
    .m_axis_tvalid (stream_out_valid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
