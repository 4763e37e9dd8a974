// ============================================================================
// mvr_seq.v  Tile sequencer: passes, slots, memory control, stall
// ============================================================================

module mvr_seq #(
  parameter CANDIDATES = 8
) (
  input         clk,
  input         reset,
  input         scan_en,

  // Stall
  input         output_stall,
  output        advance,
  output        hold_load,
  output        hold_use,

  // Tiles in the candidate memories
  input  [1:0]  tile_full,
  input  [1:0]  tile_first,
  input  [1:0]  tile_last,
  input         load_select,
  input  [7:0]  load_written,
  output [1:0]  tile_release,
  output        other_read_soon,

  // Candidate reads
  output [1:0]  cand_read,
  output [7:0]  cand_addr0,
  output [7:0]  cand_addr1,

  // Capture controls, stage 1
  output        source_select,
  output        target_select,
  output        take_west,
  output        take_east,
  output        take_north,
  output        take_south,
  output        north_from_edge,

  // Slot controls, stages 1 to 3
  output        recurrence,
  output        belief_check,
  output        decision_1,
  output        decision_2,
  output        decision_3,
  output [7:0]  decision_block,

  // Message memories, in the order west, east, north, south
  output [3:0]  msg_ce,
  output [3:0]  msg_we,
  output [7:0]  msg_addr_west,
  output [7:0]  msg_addr_east,
  output [7:0]  msg_addr_north,
  output [7:0]  msg_addr_south,
  input  [63:0] message,

  // Edge memory
  output        edge_ce,
  output        edge_we,
  output [6:0]  edge_addr,
  output [63:0] edge_wdata,

  // Weights and tile of the running tile
  input  [20:0] core_weights,
  output [20:0] weights,
  output [7:0]  tile_number,
  output        tile_strip_first,

  // Status
  input         tile_sent,
  output [15:0] tiles_sent
);

  localparam MESSAGE_BITS = 8 * CANDIDATES;

  localparam [20:0] WEIGHTS_RESET  = {8'd128, 8'd16, 5'd4};
  localparam [3:0]  DECISION_PASS  = 4'd12;
  localparam [7:0]  PREFETCH_START = 8'd248;
  localparam [7:0]  LAST_SLOT      = 8'd255;
  localparam [7:0]  LAST_OWN_READ  = 8'd247;

  // ==========================================================================
  // Source block of a slot
  // ==========================================================================

  // Block index {row, column}. Right: 8c + r, left: 8(31 - c) + r,
  // down: 64g + 8r + j, up: 64g + 8(7 - r) + j, decision: 32r + c.
  function [7:0] source_block;
    input [3:0] pass_index;
    input [7:0] slot_index;
    begin
      if (pass_index == DECISION_PASS)
        source_block = slot_index;
      else begin
        case (pass_index[1:0])
          2'd0:    source_block = {slot_index[2:0], slot_index[7:3]};
          2'd1:    source_block = {slot_index[2:0], ~slot_index[7:3]};
          2'd2:    source_block = {slot_index[5:3], slot_index[7:6], slot_index[2:0]};
          default: source_block = {~slot_index[5:3], slot_index[7:6], slot_index[2:0]};
        endcase
      end
    end
  endfunction

  // ==========================================================================
  // Stall
  // ==========================================================================

  reg  input_stall;
  reg  stall_previous;
  wire stall = input_stall | output_stall;

  assign advance   = !stall;
  assign hold_load = stall & !stall_previous;
  assign hold_use  = stall_previous;

  always @(posedge clk) begin
    if (reset)
      stall_previous <= 1'b0;
    else
      stall_previous <= stall;
  end

  // ==========================================================================
  // Slot counter
  // ==========================================================================

  reg        running;
  reg        prefetch_only;
  reg        prefetching;
  reg  [3:0] pass;
  reg  [7:0] slot;
  reg        run_select;
  reg        next_select;
  reg        run_first;
  reg        run_last;
  reg  [1:0] slot_base;
  reg  [1:0] next_slot_base;
  reg  [7:0] tile_count;
  reg  [7:0] tile_number_reg;
  reg [20:0] weights_reg;

  wire next_ready = tile_full[next_select];

  reg        running_next;
  reg        prefetch_only_next;
  reg        prefetching_next;
  reg  [3:0] pass_next;
  reg  [7:0] slot_next;
  reg        tile_begin;
  reg        weights_take;
  reg        run_release;

  wire is_decision = (pass == DECISION_PASS);

  always @(*) begin
    running_next       = running;
    prefetch_only_next = prefetch_only;
    prefetching_next   = prefetching;
    pass_next          = pass;
    slot_next          = slot;
    tile_begin         = 1'b0;
    weights_take       = 1'b0;
    run_release        = 1'b0;
    if (advance) begin
      if (!running) begin
        if (next_ready) begin
          running_next       = 1'b1;
          prefetch_only_next = 1'b1;
          pass_next          = DECISION_PASS;
          slot_next          = PREFETCH_START;
          weights_take       = 1'b1;
        end
      end else if (is_decision && slot == LAST_SLOT) begin
        if (prefetch_only || prefetching) begin
          tile_begin         = 1'b1;
          prefetch_only_next = 1'b0;
          prefetching_next   = 1'b0;
          pass_next          = 4'd0;
          slot_next          = 8'd0;
        end else begin
          running_next = 1'b0;
        end
      end else begin
        slot_next = slot + 8'd1;
        if (slot == LAST_SLOT)
          pass_next = pass + 4'd1;
        if (is_decision && slot == LAST_OWN_READ && !prefetch_only) begin
          run_release      = 1'b1;
          prefetching_next = next_ready;
          weights_take     = next_ready;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      running        <= 1'b0;
      prefetch_only  <= 1'b0;
      prefetching    <= 1'b0;
      pass           <= 4'd0;
      slot           <= 8'd0;
      run_select     <= 1'b1;
      next_select    <= 1'b0;
      run_first      <= 1'b1;
      run_last       <= 1'b0;
      slot_base      <= 2'd0;
      next_slot_base <= 2'd0;
      tile_count     <= 8'd0;
      tile_number_reg <= 8'd0;
      weights_reg    <= WEIGHTS_RESET;
    end else begin
      running       <= running_next;
      prefetch_only <= prefetch_only_next;
      prefetching   <= prefetching_next;
      pass          <= pass_next;
      slot          <= slot_next;
      if (weights_take)
        weights_reg <= core_weights;
      if (tile_begin) begin
        run_select      <= next_select;
        next_select     <= !next_select;
        run_first       <= tile_first[next_select];
        run_last        <= tile_last[next_select];
        slot_base       <= next_slot_base;
        next_slot_base  <= next_slot_base + 2'd3;
        tile_number_reg <= tile_count;
        tile_count      <= tile_count + 8'd1;
      end
    end
  end

  assign tile_release     = {run_release & run_select, run_release & !run_select};
  assign weights          = weights_reg;
  assign tile_number      = tile_number_reg;
  assign tile_strip_first = run_first;

  // ==========================================================================
  // Issue decode, stage 0
  // ==========================================================================

  wire [1:0] direction = pass[1:0];
  wire [1:0] iteration = pass[3:2];

  wire is_right = !is_decision && (direction == 2'd0);
  wire is_left  = !is_decision && (direction == 2'd1);
  wire is_down  = !is_decision && (direction == 2'd2);
  wire is_up    = !is_decision && (direction == 2'd3);

  wire horizontal = is_right | is_left;
  wire vertical   = is_down | is_up;
  wire early      = horizontal && (iteration == 2'd0);
  wire slot_work  = running && !prefetch_only;

  // source block
  wire [7:0] block  = source_block(pass, slot);
  wire [2:0] row    = block[7:5];
  wire [4:0] column = block[4:0];

  wire top_row     = (row == 3'd0);
  wire bottom_row  = (row == 3'd7);
  wire west_column = (column == 5'd0);
  wire east_column = (column == 5'd31);
  wire above_padding = run_last && (row == 3'd3);

  // block 8 slots ahead, the target of a message slot
  wire       ahead_wraps = (slot[7:3] == 5'd31);
  wire [3:0] ahead_pass  = !ahead_wraps ? pass : (is_decision ? 4'd0 : pass + 4'd1);
  wire [7:0] ahead_slot  = slot + 8'd8;
  wire [7:0] ahead_block = source_block(ahead_pass, ahead_slot);

  // stored messages of the source's belief, with the forced zeros
  wire read_west  = slot_work && (vertical | is_decision) && !west_column;
  wire read_east  = slot_work && (vertical | is_decision) && !east_column;
  wire read_north = slot_work && ((horizontal && !early) | is_decision) && !top_row;
  wire read_south = slot_work && ((horizontal && !early) | is_decision) && !bottom_row && !above_padding;
  wire read_edge  = slot_work && (horizontal | is_down | is_decision) && top_row && !run_first;

  // message that arrives through the recurrence
  wire recurrence_0 = (is_right && !west_column)
                    | (is_left && !east_column)
                    | (is_down && !top_row)
                    | (is_up && !bottom_row && !above_padding);

  // message writes
  wire write_west_0  = slot_work && is_right && !east_column;
  wire write_east_0  = slot_work && is_left && !west_column;
  wire write_north_0 = slot_work && is_down && !bottom_row;
  wire write_south_0 = slot_work && is_up && !top_row;
  wire edge_push_0   = slot_work && is_down && bottom_row && !run_last;

  // edge slots
  wire [1:0] edge_read_slot  = slot_base + (is_decision ? 2'd2 : iteration);
  wire [1:0] edge_write_slot = slot_base + 2'd3 + iteration;
  wire [7:0] write_addr_0    = edge_push_0 ? {1'b0, edge_write_slot, column} : ahead_block;

  // candidate reads: the block 8 slots ahead, and a row-7 target of the
  // next tile in the down passes
  wire prefetch_slot = is_decision && ahead_wraps;
  wire ahead_read    = running && (!prefetch_slot || prefetch_only || prefetching);
  wire ahead_memory  = prefetch_slot ? next_select : run_select;
  wire target_read   = slot_work && is_down && bottom_row && !run_last;

  wire [1:0] ahead_request  = {ahead_read & ahead_memory, ahead_read & !ahead_memory};
  wire [1:0] target_request = {target_read & next_select, target_read & !next_select};

  assign cand_read  = advance ? (ahead_request | target_request) : 2'b00;
  assign cand_addr0 = ahead_request[0] ? ahead_block : {3'd0, column};
  assign cand_addr1 = ahead_request[1] ? ahead_block : {3'd0, column};

  // The loader's tready looks one cycle ahead, so it sees the row-7 target
  // reads of this slot and the next.
  assign other_read_soon = slot_work && is_down && !run_last && (bottom_row || slot[5:0] == 6'd55);

  // ==========================================================================
  // Input stall
  // ==========================================================================

  // The guard decodes the slot that the next cycle issues, so the stall
  // register covers the read before its address reaches the memory.
  wire [7:0] guard_block     = source_block(pass_next, slot_next);
  wire       guard_down      = (pass_next != DECISION_PASS) && (pass_next[1:0] == 2'd2);
  wire       guard_read      = running_next && !prefetch_only_next && guard_down
                            && (guard_block[7:5] == 3'd7) && !run_last;
  wire       guard_loading   = (load_select == next_select);
  wire       guard_written   = tile_full[next_select]
                            || (guard_loading && (load_written > {3'd0, guard_block[4:0]}));

  always @(posedge clk) begin
    if (reset)
      input_stall <= 1'b0;
    else
      input_stall <= guard_read && !guard_written;
  end

  // ==========================================================================
  // Slot control pipeline
  // ==========================================================================

  // stage 1: captures
  reg       source_select_1;
  reg       target_select_1;
  reg [4:0] take_1;

  always @(posedge clk) begin
    if (reset) begin
      take_1 <= 5'd0;
    end else if (advance) begin
      take_1 <= {read_edge, read_south, read_north, read_east, read_west};
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      source_select_1 <= ahead_memory;
      target_select_1 <= target_read ? next_select : ahead_memory;
    end
  end

  assign source_select   = source_select_1;
  assign target_select   = target_select_1;
  assign take_west       = take_1[0];
  assign take_east       = take_1[1];
  assign take_north      = take_1[2] | take_1[4];
  assign take_south      = take_1[3];
  assign north_from_edge = take_1[4];

  // stages 1 to 3: belief and decision
  reg [2:0] decision_stage;
  reg [2:0] recurrence_stage;
  reg [2:0] check_stage;
  reg [7:0] block_1;
  reg [7:0] block_2;
  reg [7:0] block_3;

  always @(posedge clk) begin
    if (reset) begin
      decision_stage   <= 3'd0;
      recurrence_stage <= 3'd0;
      check_stage      <= 3'd0;
    end else if (advance) begin
      decision_stage   <= {decision_stage[1:0], slot_work && is_decision};
      recurrence_stage <= {recurrence_stage[1:0], slot_work && recurrence_0};
      check_stage      <= {check_stage[1:0], slot_work && !is_decision};
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      block_1 <= block;
      block_2 <= block_1;
      block_3 <= block_2;
    end
  end

  assign decision_1     = decision_stage[0];
  assign decision_2     = decision_stage[1];
  assign decision_3     = decision_stage[2];
  assign recurrence     = recurrence_stage[2];
  assign belief_check   = check_stage[2];
  assign decision_block = block_3;

  // stages 1 to 8: message writes
  reg [4:0] write_stage [1:8];
  reg [7:0] write_addr_stage [1:8];

  integer s;

  always @(posedge clk) begin
    if (reset) begin
      for (s = 1; s <= 8; s = s + 1)
        write_stage[s] <= 5'd0;
    end else if (advance) begin
      write_stage[1] <= {edge_push_0, write_south_0, write_north_0, write_east_0, write_west_0};
      for (s = 2; s <= 8; s = s + 1)
        write_stage[s] <= write_stage[s - 1];
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      write_addr_stage[1] <= write_addr_0;
      for (s = 2; s <= 8; s = s + 1)
        write_addr_stage[s] <= write_addr_stage[s - 1];
    end
  end

  wire [4:0] write_8      = write_stage[8];
  wire [7:0] write_addr_8 = write_addr_stage[8];

  // ==========================================================================
  // Message memories
  // ==========================================================================

  wire [3:0] msg_read = {read_south, read_north, read_east, read_west};

  assign msg_ce         = advance ? (msg_read | write_8[3:0]) : 4'd0;
  assign msg_we         = write_8[3:0];
  assign msg_addr_west  = write_8[0] ? write_addr_8 : block;
  assign msg_addr_east  = write_8[1] ? write_addr_8 : block;
  assign msg_addr_north = write_8[2] ? write_addr_8 : block;
  assign msg_addr_south = write_8[3] ? write_addr_8 : block;

  // ==========================================================================
  // Edge write buffer
  // ==========================================================================

  // Row-7 messages of a down-pass group are pushed while the next group's
  // row-0 slots read the edge memory, and are written in its later rows.
  wire [MESSAGE_BITS-1:0] entry_data [0:7];
  wire [6:0]              entry_addr [0:7];
  reg  [2:0]              entry_write;
  reg  [2:0]              entry_read;
  reg  [3:0]              entry_count;

  wire edge_push  = advance && write_8[4];
  wire edge_drain = advance && (entry_count != 4'd0) && !read_edge;

  localparam ENTRY_HALVES = (MESSAGE_BITS + 31) / 32;

  // The first half of an entry also holds its address.
  genvar e, h;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      for (h = 0; h < ENTRY_HALVES; h = h + 1) begin : g_half
        localparam LOW   = 32 * h;
        localparam WIDTH = (MESSAGE_BITS - LOW) < 32 ? (MESSAGE_BITS - LOW) : 32;
        localparam EXTRA = (h == 0) ? 7 : 0;

        wire                  entry_clk;
        reg [WIDTH+EXTRA-1:0] data;

        mvr_clock_gate u_gate (
          .clk         (clk),
          .enable      (edge_push && entry_write == e),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        if (h == 0) begin : g_addressed
          always @(posedge entry_clk)
            data <= {write_addr_8[6:0], message[LOW +: WIDTH]};

          assign entry_addr[e] = data[WIDTH +: 7];
        end else begin : g_plain
          always @(posedge entry_clk)
            data <= message[LOW +: WIDTH];
        end

        assign entry_data[e][LOW +: WIDTH] = data[WIDTH-1:0];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      entry_write <= 3'd0;
      entry_read  <= 3'd0;
      entry_count <= 4'd0;
    end else begin
      if (edge_push)
        entry_write <= entry_write + 3'd1;
      if (edge_drain)
        entry_read <= entry_read + 3'd1;
      entry_count <= entry_count + {3'd0, edge_push} - {3'd0, edge_drain};
    end
  end

  wire [63:0] drain_data = {{(64 - MESSAGE_BITS){1'b0}}, entry_data[entry_read]};

  assign edge_ce    = (advance && read_edge) || edge_drain;
  assign edge_we    = edge_drain;
  assign edge_addr  = edge_drain ? entry_addr[entry_read] : {edge_read_slot, column};
  assign edge_wdata = drain_data;

  // ==========================================================================
  // Status
  // ==========================================================================

  reg [15:0] tiles_sent_reg;

  always @(posedge clk) begin
    if (reset)
      tiles_sent_reg <= 16'd0;
    else if (tile_sent)
      tiles_sent_reg <= tiles_sent_reg + 16'd1;
  end

  assign tiles_sent = tiles_sent_reg;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // one access per message memory and cycle
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (msg_read & write_8[3:0]) == 4'd0);

  // one access per edge memory cycle, and no push into a full buffer
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(edge_drain && read_edge));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(edge_push && entry_count == 4'd8 && !edge_drain));

  // a message never exceeds trunc
  genvar m;
  generate
    for (m = 0; m < CANDIDATES; m = m + 1) begin : g_bound
      assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(advance && write_8 != 5'd0) || message[8 * m +: 8] <= weights_reg[20:13]);
    end
  endgenerate

endmodule
