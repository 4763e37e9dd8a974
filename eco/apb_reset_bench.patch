diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -119,6 +119,22 @@
                            ``scan_en`` at 0. A weight transfer must reach CORE_WEIGHTS, and
                            after ``apb_rst_n`` alone the first access completes without a
                            wait, and CORE_WEIGHTS and STATUS show the core's values again.
+                           An APB reset then falls 0.3 to 12.3 ns after the edge that
+                           completes an APPLY, and CORE_WEIGHTS is read back to back from the
+                           first or the second edge at which an access can complete. Each
+                           read returns the reset weights or the set that the core settles
+                           on, and every read that completes 10 edges or more after the first
+                           of these edges returns that set. After a 1 us APB reset over a
+                           tile end and some overrides, no read of STATUS or OVERRIDES other
+                           than 0 may count fewer tiles or overrides than had left the block
+                           at the release. An APPLY whose access cycle meets the fall of
+                           ``apb_rst_n`` 0.3, 1.5 or 4.0 ns before its last edge, at which
+                           the master sees ``apb_pready`` at 0 and goes idle, must not reach
+                           the core. APPLY then reads 0, WEIGHTS its reset value, and a strip
+                           matches the model under the weights kept. Last, ``rst_n`` falls
+                           twice while a start beat and an output beat are offered with both
+                           handshakes ready. Each strip after it runs from tile number 0 as a
+                           new strip, with no framing error and the counts restarted.
 ``+test=reset_sweep``      ``rst_n`` alone, ``apb_rst_n`` alone and both together at their
                            minimum length, started 1.1 ns after each ``apb_clk`` edge of a
                            weight transfer from the APPLY write until APPLY reads 0. After each
diff -ruN a/tb/mvr_tb.sv b/tb/mvr_tb.sv
--- a/tb/mvr_tb.sv
+++ b/tb/mvr_tb.sv
@@ -426,6 +426,24 @@
     end
   end
 
+  // Edges are counted from the first one at which an access can complete
+  // after an APB reset, that is the first edge whose preceding negedge saw
+  // apb_pready at 1.
+  longint      apb_edge      = 0;
+  longint      ready_edge    = 0;
+  bit          ready_before  = 1'b0;
+
+  always @(negedge apb_clk)
+    ready_before <= apb_pready === 1'b1;
+
+  always @(posedge apb_clk) begin : apb_edges
+    apb_edge++;
+    if (apb_rst_n !== 1'b1)
+      ready_edge = 0;
+    else if (ready_edge == 0 && ready_before)
+      ready_edge = apb_edge;
+  end
+
   // One access, from now to the apb_clk edge that completes it. Inputs
   // change a little after an edge and outputs are read in mid-cycle, so no
   // simulator has to order the bench against the design on the edge.
@@ -815,8 +833,8 @@
       fail($sformatf("first read after the APB reset: %h pslverr %b, expected %h", data,
                      refused, RESET_WEIGHTS));
 
-    // The first status word arrives 3 apb_clk cycles after apb_pready rises. The
-    // access chained to the first one ends before that and reads the reset value.
+    // The access chained to the first one ends before the first status word
+    // arrives and reads the reset value.
     apb_transfer(1'b0, ADDR_CORE_WEIGHTS, 32'h0, data, refused);
     if (refused !== 1'b0 || data !== RESET_WEIGHTS)
       fail($sformatf("second read after the APB reset: CORE_WEIGHTS %h pslverr %b, expected %h",
@@ -848,6 +866,282 @@
     @(posedge apb_clk);
     #(APB_SKEW);
     test_mode = 1'b0;
+
+    crossing_resets();
+  endtask
+
+  // ==========================================================================
+  // APB reset against the transfers between the clocks
+  // ==========================================================================
+
+  // A read that completes 10 edges or more after the first ready edge
+  // returns the first status word after an APB reset. The bound was measured
+  // on the design at 0.800 ns over the phases below, and has no margin.
+  localparam int          FIRST_WORD_EDGES = 10;
+  localparam int          FIRST_WORD_READS = 10;
+  localparam real         LONG_RESET_NS    = 1000.0;
+  localparam logic [31:0] HELD_WEIGHTS     = 32'h0081_4703;
+  localparam logic [31:0] LOADED_WEIGHTS   = 32'h005C_490B;
+  localparam logic [31:0] REFUSED_WEIGHTS  = 32'h00CB_8D1C;
+
+  // one read, with its completion edge counted from the first ready edge
+  task automatic apb_read_counted(input logic [11:0] address, output logic [31:0] data,
+                                  output int distance);
+    logic refused;
+    apb_transfer(1'b0, address, 32'h0, data, refused);
+    distance = int'(apb_edge - ready_edge);
+    if (refused !== 1'b0)
+      fail($sformatf("APB read of %h after the APB reset: pslverr %b", address, refused));
+  endtask
+
+  // The APB reset falls fall_ns after the edge that completes an APPLY, and
+  // CORE_WEIGHTS is read back to back from the release. Until the first status
+  // word arrives a read returns the reset weights, and afterwards the set that
+  // the core holds once the transfer has settled.
+  task automatic first_word_case(input real fall_ns, input int shift, input int start,
+                                 output int latest);
+    logic [31:0] values    [0:FIRST_WORD_READS-1];
+    int          distances [0:FIRST_WORD_READS-1];
+    logic [31:0] settled;
+    real         clk_phase;
+    bit          arrived;
+    bit          failed;
+    string       label;
+
+    transfer_weights(HELD_WEIGHTS);
+    apb_poll(ADDR_CORE_WEIGHTS, HELD_WEIGHTS, 20, "apb_reset: CORE_WEIGHTS before the APPLY");
+    repeat (shift)
+      @(posedge apb_clk);
+    apb_write(ADDR_WEIGHTS, LOADED_WEIGHTS);
+    apb_write(ADDR_APPLY, 32'h1);
+    clk_phase = $realtime - APB_SKEW;
+    clk_phase = clk_phase - period_ns * $floor(clk_phase / period_ns);
+    #(fall_ns - APB_SKEW);
+    pulse_reset(1'b0, 1'b1);
+
+    // back-to-back reads
+    repeat (start + 1)
+      @(posedge apb_clk);
+    for (int n = 0; n < FIRST_WORD_READS; n++)
+      apb_read_counted(ADDR_CORE_WEIGHTS, values[n], distances[n]);
+    repeat (30)
+      @(posedge apb_clk);
+    apb_read(ADDR_CORE_WEIGHTS, settled);
+
+    // reset weights, then the settled set only
+    label = $sformatf("apb_reset: reset %.3f ns after APPLY, clk phase %.3f, reads from edge %0d",
+                      fall_ns, clk_phase, distances[0]);
+    if (settled !== LOADED_WEIGHTS && settled !== HELD_WEIGHTS)
+      fail($sformatf("%s: CORE_WEIGHTS settles at %h, expected %h or %h", label, settled,
+                     HELD_WEIGHTS, LOADED_WEIGHTS));
+    latest  = -1;
+    arrived = 1'b0;
+    failed  = 1'b0;
+    for (int n = 0; n < FIRST_WORD_READS && !failed; n++) begin
+      if (values[n] === RESET_WEIGHTS && !arrived) begin
+        latest = distances[n];
+        if (distances[n] >= FIRST_WORD_EDGES) begin
+          failed = 1'b1;
+          fail($sformatf("%s: CORE_WEIGHTS still %h at edge %0d, bound %0d", label, values[n],
+                         distances[n], FIRST_WORD_EDGES));
+        end
+      end
+      else if (values[n] === settled) begin
+        arrived = 1'b1;
+      end
+      else begin
+        failed = 1'b1;
+        fail($sformatf("%s: CORE_WEIGHTS %h at edge %0d, expected %h, then %h", label,
+                       values[n], distances[n], RESET_WEIGHTS, settled));
+      end
+    end
+    $display("mvr_tb: %s, reset weights until edge %0d", label, latest);
+  endtask
+
+  task automatic first_word_cases();
+    real fall_ns [0:7] = '{0.3, 0.443, 1.2, 2.6, 4.1, 5.443, 7.7, 12.3};
+    int  latest;
+    int  worst = -1;
+    foreach (fall_ns[n])
+      for (int shift = 0; shift < 4; shift++)
+        for (int start = 0; start < 2; start++) begin
+          first_word_case(fall_ns[n], shift, start, latest);
+          if (latest > worst)
+            worst = latest;
+        end
+    $display("mvr_tb: apb_reset: reset weights read until edge %0d at the latest, bound %0d",
+             worst, FIRST_WORD_EDGES);
+  endtask
+
+  // A 1 us APB reset with tiles running, over the last output beat of a tile.
+  // No read after the release may show counts older than the release, apart
+  // from the reset values before the first status word.
+  task automatic counts_after_long_reset();
+    int          tiles_before;
+    int          tiles_released;
+    logic [23:0] overrides_before;
+    logic [23:0] overrides_released;
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [31:0] bound;
+    int          distance;
+    string       name;
+
+    transfer_weights(plan[5]);
+    apb_poll(ADDR_CORE_WEIGHTS, plan[5], 20, "apb_reset: CORE_WEIGHTS before the long reset");
+    send_beats(0, in_count);
+    expect_section(0, plan[3]);
+
+    // The reset covers the end of tile 2, whose last beats carry overrides.
+    wait_output(3 * BLOCKS - 40, 4 * TILE_BUDGET * plan[4], "apb_reset: before the long reset");
+    @(posedge apb_clk);
+    #(1.7);
+    tiles_before     = status_tiles;
+    overrides_before = overrides;
+    apb_rst_n        = 1'b0;
+    #(LONG_RESET_NS);
+    tiles_released     = status_tiles;
+    overrides_released = overrides;
+    apb_rst_n          = 1'b1;
+    if (tiles_released == tiles_before || overrides_released == overrides_before)
+      fail("apb_reset: no tile end or no override during the long APB reset");
+
+    // STATUS and OVERRIDES in turn, back to back
+    @(posedge apb_clk);
+    for (int n = 0; n < 2 * FIRST_WORD_READS; n++) begin
+      address = n % 2 == 0 ? ADDR_STATUS : ADDR_OVERRIDES;
+      bound   = n % 2 == 0 ? tiles_released : {8'd0, overrides_released};
+      name    = n % 2 == 0 ? "STATUS tiles" : "OVERRIDES";
+      apb_read_counted(address, data, distance);
+      if (n % 2 == 0)
+        data = {16'd0, data[15:0]};
+      if ((data !== 32'h0 || distance >= FIRST_WORD_EDGES) && !(data >= bound))
+        fail($sformatf("apb_reset: %s %0d at edge %0d after the 1 us reset, below %0d",
+                       name, data, distance, bound));
+    end
+    $display("mvr_tb: apb_reset: 1 us APB reset over %0d tile ends and %0d overrides",
+             tiles_released - tiles_before, overrides_released - overrides_before);
+    wait_output(out_end, 8 * TILE_BUDGET * plan[4], "apb_reset: after the long reset");
+  endtask
+
+  // APPLY whose access phase meets the fall of apb_rst_n. The master shares
+  // apb_rst_n through a synchronous reset, so it samples apb_pready 0 at the
+  // edge that ends the access cycle and goes idle. The access never completes
+  // and must leave no trace.
+  task automatic refused_apply_case(input real before_ns);
+    logic ready;
+    string label = $sformatf("apb_reset: APPLY refused by apb_rst_n %.1f ns before the edge",
+                             before_ns);
+
+    transfer_weights(plan[5]);
+    apb_poll(ADDR_CORE_WEIGHTS, plan[5], 20, {label, ": CORE_WEIGHTS before"});
+    apb_write(ADDR_WEIGHTS, REFUSED_WEIGHTS);
+
+    // setup and access phase
+    @(posedge apb_clk);
+    #(APB_SKEW);
+    apb_psel    = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite  = 1'b1;
+    apb_paddr   = ADDR_APPLY;
+    apb_pwdata  = 32'h1;
+    @(posedge apb_clk);
+    #(APB_SKEW);
+    apb_penable = 1'b1;
+    #(APB_PERIOD - APB_SKEW - before_ns);
+    apb_rst_n = 1'b0;
+
+    // master sampling at the edge, then idle
+    @(posedge apb_clk);
+    ready = apb_pready;
+    #(APB_SKEW);
+    apb_psel    = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite  = 1'b0;
+    if (ready !== 1'b0)
+      fail($sformatf("%s: apb_pready %b at that edge", label, ready));
+    #(reset_ns - before_ns - APB_SKEW);
+    apb_rst_n = 1'b1;
+
+    // registers once the status handshake has run
+    repeat (30)
+      @(posedge apb_clk);
+    apb_expect(ADDR_CORE_WEIGHTS, plan[5]);
+    apb_expect(ADDR_APPLY, 32'h0);
+    apb_expect(ADDR_WEIGHTS, RESET_WEIGHTS);
+
+    // strip under the weights kept
+    send_beats(0, in_count);
+    expect_section(0, plan[3]);
+    wait_output(out_end, 8 * TILE_BUDGET * plan[4], label);
+  endtask
+
+  // rst_n falls while the source offers a start beat that the loader is ready
+  // for, and while an output beat is offered to a ready sink. The loader can
+  // take that beat, and the output buffer drop its beat, at the two clk edges
+  // before the core's registers enter reset. Neither may show afterwards.
+  task automatic core_reset_window(input real fraction);
+    logic [23:0] count;
+    int          waited = 0;
+    bit          taken;
+    bit          leaving;
+    string       label = $sformatf("apb_reset: rst_n at %.1f of a cycle after a start beat",
+                                   fraction);
+
+    // last tile of a strip leaving, loader idle and ready
+    send_beats(0, in_count);
+    expect_section(0, plan[3]);
+    wait_input(in_count, 8 * TILE_BUDGET * plan[4], label);
+    wait_output(out_end - BLOCKS / 2, 8 * TILE_BUDGET * plan[4], label);
+    do begin
+      @(negedge clk);
+      waited++;
+      if (waited > TILE_BUDGET)
+        abort_run($sformatf("%s: no output beat with the loader ready", label));
+    end while (m_axis_tvalid !== 1'b1 || s_axis_tready !== 1'b1 || s_axis_tvalid);
+    in_next  = 0;
+    in_limit = in_count;
+
+    // reset while the start beat is offered
+    @(posedge clk);
+    #(fraction * period_ns);
+    if (s_axis_tvalid !== 1'b1 || s_axis_tuser[2] !== 1'b1)
+      fail($sformatf("%s: no start beat offered as rst_n fell", label));
+    taken   = s_axis_tready === 1'b1;
+    leaving = m_axis_tvalid === 1'b1;
+    pulse_reset(1'b1, 1'b0);
+    no_accept_now = 1'b1;
+    tile_number   = 0;
+    status_tiles  = 0;
+    overrides     = '0;
+    expect_section(0, plan[3]);
+    $display("mvr_tb: %s, loader ready %b, output beat offered %b", label, taken, leaving);
+
+    // weights back before the first tile starts
+    transfer_weights(plan[5]);
+    apb_poll(ADDR_CORE_WEIGHTS, plan[5], 20, {label, ": CORE_WEIGHTS"});
+    if (in_next >= BEATS)
+      fail($sformatf("%s: weights reached the core after the first tile was loaded", label));
+    apb_poll(ADDR_STATUS, 32'h0, 40, {label, ": STATUS after the core reset"});
+    apb_poll(ADDR_OVERRIDES, 32'h0, 40, {label, ": OVERRIDES after the core reset"});
+
+    // strip from tile number 0, no framing error
+    wait_output(out_end, 8 * TILE_BUDGET * plan[4], label);
+    apb_poll(ADDR_STATUS, plan[4], 40, {label, ": STATUS after the strip"});
+    check_overrides(label, count);
+  endtask
+
+  task automatic crossing_resets();
+    watchdog = cycle + 8 * TILE_BUDGET * 9 * plan[4] + 200000;
+    tile_override = 1'b1;
+
+    first_word_cases();
+    counts_after_long_reset();
+    refused_apply_case(0.3);
+    refused_apply_case(1.5);
+    refused_apply_case(4.0);
+    core_reset_window(0.3);
+    core_reset_window(0.8);
   endtask
 
   int sweep_outcomes [0:2][0:2] = '{default: '{default: 0}};
