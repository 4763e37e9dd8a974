# ============================================================================
# overrides.patch  Release 1.1 override count, applied to a copy
# ============================================================================

diff -ruN a/model/mvr_model.py b/model/mvr_model.py
--- a/model/mvr_model.py	2026-12-25 13:39:56.312315077 +0000
+++ b/model/mvr_model.py	2026-12-25 13:39:56.340503925 +0000
@@ -25,6 +25,7 @@
 LANE_BOUND     = 2043
 DECISION_BOUND = 2043
 PADDING_ROW    = 4
+OVERRIDE_WRAP  = 1 << 24
 
 Weights = collections.namedtuple('Weights', 'w_amb lam trunc')
 
@@ -218,6 +219,8 @@
         self.max_edge_message  = 0
         self.max_belief        = 0
         self.max_sum           = 0
+        self.overrides         = 0
+        self.override_flags    = []
 
     # message, belief and sum with their bounds
     def _message(self, belief, columns, trunc):
@@ -327,11 +330,19 @@
 
         # decision pass
         beats = []
+        self.override_flags = []
         for r, c in SLOT_ORDER['decision']:
             b = 32 * r + c
             sums = self._sums(cost[b], [incoming(side, r, c, ITERATIONS - 1, 'decision')
                                         for side in 'WENS'])
             k = sums.index(min(sums))
+
+            # override of the data-cost choice, once per output beat
+            override = int(k != cost[b].index(min(cost[b])))
+            self.override_flags.append(override)
+            self.overrides = (self.overrides + override) % OVERRIDE_WRAP
+
+            # output word
             x, y, e, a = fields[b][k]
             word = (k
                     | (x & 0x1FF) << 3
@@ -355,15 +366,22 @@
         return beats
 
 
-def model_stream(beats, weights_for_tile=None, K=8):
-    """Output beats (tdata, tlast) of an input stream after a reset."""
+def model_run(beats, weights_for_tile=None, K=8):
+    """Output beats, their override flags and the override count of a stream after a reset."""
     loader = Loader()
     core = Core(K)
     output = []
+    flags = []
     for n, (cands, strip_first, strip_last) in enumerate(loader.beats(beats)):
         weights = weights_for_tile(n) if weights_for_tile else DEFAULT_WEIGHTS
         output.extend(core.run_tile(cands, strip_first, strip_last, weights))
-    return output
+        flags.extend(core.override_flags)
+    return output, flags, core.overrides
+
+
+def model_stream(beats, weights_for_tile=None, K=8):
+    """Output beats (tdata, tlast) of an input stream after a reset."""
+    return model_run(beats, weights_for_tile, K)[0]
 
 # ----------------------------------------------------------------------------
 # Stimuli
@@ -727,6 +745,48 @@
             'strip flags')
 
 
+def _check_overrides():
+    rng = random.Random(11)
+    tiles = [_random_tile(rng, 6) for _ in range(3)]
+    weights = Weights(4, 255, 255)
+
+    # flags against the output words, lowest k of the smallest cost
+    core = Core()
+    total = 0
+    for n, cands in enumerate(tiles):
+        beats = core.run_tile(cands, n == 0, False, weights)
+        for b, (word, _) in enumerate(beats):
+            costs = [min(e + weights.w_amb * a, COST_MAX)
+                     for _, _, e, a in map(unpack_candidate, cands[b])]
+            choice = min(range(8), key=lambda k: (costs[k], k))
+            _expect(core.override_flags[b] == int(word & 7 != choice),
+                    f'tile {n} block {b}: override flag {core.override_flags[b]}')
+        total += sum(core.override_flags)
+    _expect(core.overrides == total and total > 3 * BLOCKS // 4,
+            f'{core.overrides} overrides counted, {total} flagged')
+
+    # none without a penalty
+    core = Core()
+    for cands in tiles:
+        core.run_tile(cands, True, True, Weights(4, 0, 255))
+    _expect(core.overrides == 0, f'{core.overrides} overrides at lambda 0')
+
+    # equal candidates choose index 0 both ways
+    same = [[rng.getrandbits(32)] * 8 for _ in range(BLOCKS)]
+    core.run_tile(same, True, True, weights)
+    _expect(core.overrides == 0, f'{core.overrides} overrides with equal candidates')
+
+    # wrap and reset
+    core.overrides = OVERRIDE_WRAP - 2
+    core.run_tile(tiles[0], True, True, weights)
+    flagged = sum(core.override_flags)
+    _expect(core.overrides == flagged - 2,
+            f'count {core.overrides} after the wrap, {flagged} flagged')
+    core.reset()
+    _expect(core.overrides == 0, 'count kept through a reset')
+    return f'{total} of {3 * BLOCKS} decisions overridden at lambda 255'
+
+
 def selftest():
     checks = (
         ('candidate words',        _check_words),
@@ -738,6 +798,7 @@
         ('strip-last padding',     _check_padding),
         ('strip-first tile',       _check_strip_first),
         ('synthetic field',        _check_field),
+        ('override count',         _check_overrides),
     )
     failed = 0
     for name, check in checks:
diff -ruN a/rtl/mvr.v b/rtl/mvr.v
--- a/rtl/mvr.v	2026-12-25 13:39:56.309679042 +0000
+++ b/rtl/mvr.v	2026-12-25 13:39:56.341068404 +0000
@@ -87,45 +87,50 @@
   wire [15:0] status_tiles;
   wire [7:0]  status_errors;
   wire [20:0] status_weights;
+  wire [23:0] status_overrides;
   wire [20:0] core_weights;
   wire [15:0] core_status_tiles;
   wire [7:0]  core_status_errors;
+  wire [23:0] core_status_overrides;
   wire [20:0] weights;
 
   mvr_apb u_apb (
-    .apb_clk        (apb_clk),
-    .reset          (apb_reset),
-    .apb_psel       (apb_psel),
-    .apb_penable    (apb_penable),
-    .apb_pwrite     (apb_pwrite),
-    .apb_paddr      (apb_paddr),
-    .apb_pwdata     (apb_pwdata),
-    .apb_prdata     (apb_prdata),
-    .apb_pready     (apb_ready),
-    .apb_pslverr    (apb_pslverr),
-    .apply          (apply),
-    .apply_weights  (apply_weights),
-    .pending        (pending),
-    .status_tiles   (status_tiles),
-    .status_errors  (status_errors),
-    .status_weights (status_weights)
+    .apb_clk          (apb_clk),
+    .reset            (apb_reset),
+    .apb_psel         (apb_psel),
+    .apb_penable      (apb_penable),
+    .apb_pwrite       (apb_pwrite),
+    .apb_paddr        (apb_paddr),
+    .apb_pwdata       (apb_pwdata),
+    .apb_prdata       (apb_prdata),
+    .apb_pready       (apb_ready),
+    .apb_pslverr      (apb_pslverr),
+    .apply            (apply),
+    .apply_weights    (apply_weights),
+    .pending          (pending),
+    .status_tiles     (status_tiles),
+    .status_errors    (status_errors),
+    .status_weights   (status_weights),
+    .status_overrides (status_overrides)
   );
 
   mvr_cdc u_cdc (
-    .apb_clk             (apb_clk),
-    .apb_reset           (apb_reset),
-    .apply               (apply),
-    .apply_weights       (apply_weights),
-    .pending             (pending),
-    .status_tiles        (status_tiles),
-    .status_errors       (status_errors),
-    .status_weights      (status_weights),
-    .clk                 (clk),
-    .core_reset          (core_reset),
-    .core_weights        (core_weights),
-    .core_status_tiles   (core_status_tiles),
-    .core_status_errors  (core_status_errors),
-    .core_status_weights (core_weights)
+    .apb_clk               (apb_clk),
+    .apb_reset             (apb_reset),
+    .apply                 (apply),
+    .apply_weights         (apply_weights),
+    .pending               (pending),
+    .status_tiles          (status_tiles),
+    .status_errors         (status_errors),
+    .status_weights        (status_weights),
+    .status_overrides      (status_overrides),
+    .clk                   (clk),
+    .core_reset            (core_reset),
+    .core_weights          (core_weights),
+    .core_status_tiles     (core_status_tiles),
+    .core_status_errors    (core_status_errors),
+    .core_status_weights   (core_weights),
+    .core_status_overrides (core_status_overrides)
   );
 
   wire [4:0] w_amb  = weights[4:0];
@@ -486,7 +491,8 @@
     .tile_strip_first (tile_strip_first),
     .beat_valid       (beat_valid),
     .beat_data        (beat_data),
-    .beat_last        (beat_last)
+    .beat_last        (beat_last),
+    .overrides        (core_status_overrides)
   );
 
   mvr_stream_out #(
diff -ruN a/rtl/mvr_apb.v b/rtl/mvr_apb.v
--- a/rtl/mvr_apb.v	2026-12-25 13:39:56.309760435 +0000
+++ b/rtl/mvr_apb.v	2026-12-25 13:39:56.341411969 +0000
@@ -18,7 +18,8 @@
   input         pending,
   input  [15:0] status_tiles,
   input  [7:0]  status_errors,
-  input  [20:0] status_weights
+  input  [20:0] status_weights,
+  input  [23:0] status_overrides
 );
 
   localparam [11:0] ADDRESS_ID           = 12'h000;
@@ -26,6 +27,7 @@
   localparam [11:0] ADDRESS_APPLY        = 12'h008;
   localparam [11:0] ADDRESS_STATUS       = 12'h00C;
   localparam [11:0] ADDRESS_CORE_WEIGHTS = 12'h010;
+  localparam [11:0] ADDRESS_OVERRIDES    = 12'h014;
 
   localparam [31:0] ID_VALUE             = 32'h4D56_5231;
   localparam [20:0] WEIGHTS_RESET        = {8'd128, 8'd16, 5'd4};
@@ -45,9 +47,10 @@
   wire hit_apply        = (apb_paddr == ADDRESS_APPLY);
   wire hit_status       = (apb_paddr == ADDRESS_STATUS);
   wire hit_core_weights = (apb_paddr == ADDRESS_CORE_WEIGHTS);
+  wire hit_overrides    = (apb_paddr == ADDRESS_OVERRIDES);
 
-  wire hit_any          = hit_id | hit_weights | hit_apply | hit_status | hit_core_weights;
-  wire hit_read_only    = hit_id | hit_status | hit_core_weights;
+  wire hit_any          = hit_id | hit_weights | hit_apply | hit_status | hit_core_weights | hit_overrides;
+  wire hit_read_only    = hit_id | hit_status | hit_core_weights | hit_overrides;
   wire hit_transfer     = hit_weights | hit_apply;
 
   wire refused = !hit_any
@@ -67,6 +70,7 @@
       ADDRESS_APPLY:        read_value = {31'd0, busy};
       ADDRESS_STATUS:       read_value = {8'd0, status_errors, status_tiles};
       ADDRESS_CORE_WEIGHTS: read_value = {8'd0, status_weights[20:13], status_weights[12:5], 3'd0, status_weights[4:0]};
+      ADDRESS_OVERRIDES:    read_value = {8'd0, status_overrides};
       default:              read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/mvr_cdc.v b/rtl/mvr_cdc.v
--- a/rtl/mvr_cdc.v	2026-12-25 13:39:56.310283706 +0000
+++ b/rtl/mvr_cdc.v	2026-12-25 13:39:56.341683458 +0000
@@ -11,12 +11,14 @@
   output [15:0] status_tiles,
   output [7:0]  status_errors,
   output [20:0] status_weights,
+  output [23:0] status_overrides,
   input         clk,
   input         core_reset,
   output [20:0] core_weights,
   input  [15:0] core_status_tiles,
   input  [7:0]  core_status_errors,
-  input  [20:0] core_status_weights
+  input  [20:0] core_status_weights,
+  input  [23:0] core_status_overrides
 );
 
   localparam [20:0] WEIGHTS_RESET = {8'd128, 8'd16, 5'd4};
@@ -89,7 +91,7 @@
   // Status, core side
   // ==========================================================================
 
-  reg  [44:0] status_held;
+  reg  [68:0] status_held;
   reg         status_request;
   wire        status_acknowledge_core;
   reg         status_acknowledge;
@@ -100,7 +102,7 @@
   // APB side captures a word whose request a core reset has just dropped.
   always @(posedge clk) begin
     if (status_start)
-      status_held <= {core_status_weights, core_status_errors, core_status_tiles};
+      status_held <= {core_status_overrides, core_status_weights, core_status_errors, core_status_tiles};
   end
 
   always @(posedge clk) begin
@@ -124,7 +126,7 @@
   // ==========================================================================
 
   wire        status_request_apb;
-  reg  [44:0] status_copy;
+  reg  [68:0] status_copy;
 
   mvr_sync u_status_request_sync (
     .clk   (apb_clk),
@@ -142,13 +144,14 @@
 
   always @(posedge apb_clk) begin
     if (apb_reset)
-      status_copy <= {WEIGHTS_RESET, 8'd0, 16'd0};
+      status_copy <= {24'd0, WEIGHTS_RESET, 8'd0, 16'd0};
     else if (status_request_apb & !status_acknowledge)
       status_copy <= status_held;
   end
 
-  assign status_tiles   = status_copy[15:0];
-  assign status_errors  = status_copy[23:16];
-  assign status_weights = status_copy[44:24];
+  assign status_tiles     = status_copy[15:0];
+  assign status_errors    = status_copy[23:16];
+  assign status_weights   = status_copy[44:24];
+  assign status_overrides = status_copy[68:45];
 
 endmodule
diff -ruN a/rtl/mvr_decide.v b/rtl/mvr_decide.v
--- a/rtl/mvr_decide.v	2026-12-25 13:39:56.310756112 +0000
+++ b/rtl/mvr_decide.v	2026-12-25 13:40:01.245201299 +0000
@@ -34,7 +34,10 @@
   // Output beats
   output                       beat_valid,
   output [63:0]                beat_data,
-  output                       beat_last
+  output                       beat_last,
+
+  // Overrides of the data-cost choice
+  output [23:0]                overrides
 );
 
   localparam PAIRS = (CANDIDATES + 1) / 2;
@@ -117,6 +120,42 @@
   endgenerate
 
   // ==========================================================================
+  // Data-cost choice, stage 2
+  // ==========================================================================
+
+  // Argmin of D(k) in the decision's own form: candidate k is the choice
+  // when its cost is below every lower candidate's and at most every higher
+  // one's, which takes the lowest k of the smallest cost. All pairs are
+  // compared side by side, so the choice takes one compare's depth.
+  reg [CANDIDATES-1:0] cost_best;
+  reg [2:0]            cost_choice;
+
+  integer n;
+  integer m;
+
+  always @(*) begin
+    for (n = 0; n < CANDIDATES; n = n + 1) begin
+      cost_best[n] = 1'b1;
+      for (m = 0; m < CANDIDATES; m = m + 1) begin
+        if (m < n && !(cost[n] < cost[m]))
+          cost_best[n] = 1'b0;
+        if (m > n && !(cost[n] <= cost[m]))
+          cost_best[n] = 1'b0;
+      end
+    end
+    cost_choice = 3'd0;
+    for (n = 0; n < CANDIDATES; n = n + 1)
+      cost_choice = cost_choice | ({3{cost_best[n]}} & n[2:0]);
+  end
+
+  // Delayed to line up with the output word
+  reg [2:0] cost_choice_3;
+  reg [2:0] cost_choice_4;
+
+  always @(posedge sum_clk[0])
+    cost_choice_3 <= cost_choice;
+
+  // ==========================================================================
   // Argmin and output word, stage 3
   // ==========================================================================
 
@@ -161,23 +200,23 @@
                                index};
 
   wire [63:0] out_word;
+  wire [1:0]  word_clk;
   reg         out_valid;
   reg         out_last;
 
   genvar h;
   generate
     for (h = 0; h < 2; h = h + 1) begin : g_word
-      wire       word_clk;
       reg [31:0] half;
 
       mvr_clock_gate u_gate (
         .clk         (clk),
         .enable      (advance),
         .test_enable (scan_en),
-        .gated_clk   (word_clk)
+        .gated_clk   (word_clk[h])
       );
 
-      always @(posedge word_clk)
+      always @(posedge word_clk[h])
         half <= decision_word[32 * h +: 32];
 
       assign out_word[32 * h +: 32] = half;
@@ -194,9 +233,30 @@
     end
   end
 
+  always @(posedge word_clk[0])
+    cost_choice_4 <= cost_choice_3;
+
   // A beat is pushed only in a cycle without stall.
   assign beat_valid = out_valid & advance;
   assign beat_data  = out_word;
   assign beat_last  = out_last;
 
+  // ==========================================================================
+  // Override count
+  // ==========================================================================
+
+  // One plain incrementer, because the status word can take the count in
+  // any cycle and must never see a carry in flight.
+  wire        override = out_word[2:0] != cost_choice_4;
+  reg  [23:0] override_count;
+
+  always @(posedge clk) begin
+    if (reset)
+      override_count <= 24'd0;
+    else if (beat_valid && override)
+      override_count <= override_count + 24'd1;
+  end
+
+  assign overrides = override_count;
+
 endmodule
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-25 13:39:56.312526965 +0000
+++ b/tb/README.rst	2026-12-25 13:39:56.342297149 +0000
@@ -9,13 +9,18 @@
 1. Testbench
 ============
 
-``tb/mvr_tb.sv`` (top module ``mvr_tb``) holds one instance of ``mvr``,
-named ``dut``, with its parameters as built. It drives the ports only and
-compares every output beat, bit for bit, and every register read with the
-files that ``tests/gen_cases.py`` writes from the reference model
-``model/mvr_model.py``. The testbench reads nothing else, writes no file and
-uses no DPI. It runs from the project root in Verilator and in the
-simulator, where it runs in four states.
+``tb/mvr_tb.sv`` (top module ``mvr_tb``) is the testbench of release 1.1.
+It holds one instance of ``mvr``, named ``dut``, with its parameters as
+built. It drives the ports only and compares every output beat, bit for
+bit, and every register read with the files that ``tests/gen_cases.py``
+writes from the reference model ``model/mvr_model.py``. The testbench
+reads nothing else, writes no file and uses no DPI. It runs from the
+project root in Verilator and in the simulator, where it runs in four
+states.
+
+Release 1.1 is applied as a patch to a copy of the sources in
+``build/mvr_eco/src``, and the testbench reads its cases from
+``build/mvr_eco/src/tests/cases``, which the copy's own generator writes.
 
 The core clock period is taken from ``+period_ns`` (0.889 ns by default) and
 split into whole picoseconds. ``apb_clk`` runs at 5.0 ns, asynchronous to the
@@ -46,6 +51,12 @@
   section 2.3).
 - Every APB access after a settled reset completes in its first access-phase
   cycle, and a refused access reads 0.
+- At the end of the run, 100 cycles after the idle cycles, one read of
+  OVERRIDES must equal the model's override count exactly. The testbench
+  sums the model's override flags of the beats it has matched since the
+  last core reset, and wraps the sum at 24 bits as the count does. The
+  status word is renewed within a few handshakes, so after the wait a
+  single read must be exact.
 - A watchdog on ``clk`` cycles ends a run that does not finish, and every wait
   for output, input or an APB access has its own limit.
 
@@ -66,6 +77,8 @@
                            holds of 20 to 220 cycles). Each interval between tile ends is at
                            most 3,400 plus its stalled cycles (section 4), and
                            ``FIGURE tile_cycles N`` gives the largest interval net of them.
+                           OVERRIDES must equal that of the unstalled run, so a decision
+                           held by a stall counts once.
 ``+test=stalls +seed=2``   The same stimulus with placed gaps. The next tile's row 0 arrives
                            late and with gaps while the first down pass needs it (tiles 1 and
                            5), the last eight beats of a tile come with gaps just before the
@@ -75,12 +88,13 @@
                            tile, so that single-cycle backpressure meets every beat position
                            of a tile and, once the skid buffer has filled, stalls the core.
                            Checked and reported as with seed 1.
-``+test=apb``              Reset values of all five registers, WEIGHTS writes and reads with
+``+test=apb``              Reset values of all six registers, WEIGHTS writes and reads with
                            unused bits, APPLY writes without bit 0, refused accesses to twelve
-                           unmapped addresses (aliases and an unaligned one among them) and
-                           to the read-only registers, refused WEIGHTS and APPLY writes while a
-                           transfer is pending, APPLY reading 1 while pending, CORE_WEIGHTS
-                           after each transfer, and STATUS after two tiles.
+                           unmapped addresses (aliases and an unaligned one among them, 0x814
+                           as the alias of OVERRIDES) and to the read-only registers, OVERRIDES
+                           still 0 after its refused write, refused WEIGHTS and APPLY writes
+                           while a transfer is pending, APPLY reading 1 while pending,
+                           CORE_WEIGHTS after each transfer, and STATUS after two tiles.
 ``+test=weights``          Seven tiles of a strip with three weight changes, each applied
                            right after the last output beat of tile n - 1 and matched from
                            tile n + 1 on. One change is two transfers in a row, of which the
@@ -90,15 +104,17 @@
                            cycle after it, and the beat is not taken at the first edge. The
                            loader discards the rest of the partial tile without counting an
                            error. The next tile runs as a strip's first tile with tile number
-                           0 although its flags say otherwise. STATUS restarts, CORE_WEIGHTS
-                           returns to the reset weights and WEIGHTS keeps its value.
+                           0 although its flags say otherwise. STATUS and OVERRIDES restart,
+                           CORE_WEIGHTS returns to the reset weights and WEIGHTS keeps its
+                           value. The model has overrides in the beats before the reset, so
+                           the final OVERRIDES shows that the reset cleared them.
 ``+test=apb_reset``        ``apb_rst_n`` alone in mid-traffic at its minimum length, with an
                            APB read started in the first cycle after it, which waits for the
                            release. The read chained to it ends before the first status word
                            arrives and must return the reset CORE_WEIGHTS. Traffic is
                            unaffected, WEIGHTS reads its reset value, CORE_WEIGHTS keeps its
-                           value and STATUS keeps counting. The run ends with a directed
-                           check of the reset bypass, with ``test_mode`` at 1 and
+                           value, and STATUS and OVERRIDES keep counting. The run ends with a
+                           directed check of the reset bypass, with ``test_mode`` at 1 and
                            ``scan_en`` at 0. A weight transfer must reach CORE_WEIGHTS, and
                            after ``apb_rst_n`` alone the first access completes without a
                            wait, and CORE_WEIGHTS and STATUS show the core's values again.
@@ -109,6 +125,8 @@
                            reset or new weights after ``rst_n``, the old or new weights after
                            ``apb_rst_n``, the reset weights after both), a tile must match the
                            model under that set, and a new transfer must reach CORE_WEIGHTS.
+                           OVERRIDES is read after each of these tiles. It restarts after
+                           ``rst_n`` and keeps counting after ``apb_rst_n`` alone.
 ``+test=strip``            A strip of three tiles whose middle tile is held short of block
                            224 and then of block 255 for 1,500 cycles each, with the tile
                            before it leaving completely meanwhile and the late tile's output
@@ -140,16 +158,29 @@
                            generator fails unless the model reaches a message of 255, a belief
                            of 1,788 and an edge message of 255, and unless row 0 of the third
                            tile chooses those candidates with decision sums of 255 or more.
+                           These tiles have no override under any set, so a tile of uniform
+                           blocks follows under 31/0/255 and then under 31/255/255.
+                           OVERRIDES is read after every strip. The generator fails unless
+                           every strip with lambda 0 adds no override and the last strip adds
+                           at least 128. ``FIGURE overrides_lambda_0 N`` and
+                           ``FIGURE overrides_lambda_255 N`` give the overrides read in the
+                           strips with lambda 0 and 255.
 ``+test=corners``          A tile of all-ones words followed in the same candidate memory by
                            one of words with few ones, a tile of full-range random words, a
                            tile of repeated candidates with extreme vectors (ties go to the
                            lowest index), and output held from the start for 3,000 cycles and
-                           again in mid-tile for 2,500 cycles.
+                           again in mid-tile for 2,500 cycles. Equal data costs make the
+                           lowest index the data-cost choice too, so the all-ones tile has no
+                           override. A tile of uniform blocks follows, and output is held a
+                           third time for 2,000 cycles from a beat after which the model has
+                           16 overrides in a row. Every decision that this stall holds in the
+                           pipeline is then an override, and it must be counted once.
 =========================  ==================================================================
 
 The following table gives the review findings (doc/design_review.rst) and
 the runs that cover them. Findings R11 to R14 concern timing, floorplan,
-size and hold, and are covered by flow runs, not by the testbench. The
+size and hold, and findings E2 to E5 the ECO's layout, timing and
+equivalence. They are covered by flow runs, not by the testbench. The
 assertion of finding R4 on memory accesses is not reachable from the ports.
 
 =========  =====================================================================
@@ -174,6 +205,10 @@
            position), ``stalls +seed=1``, ``corners``
 R9         ``core_reset``, ``reset_sweep``
 R10        ``extremes``, and the bound on decision sums in every run
+E1         ``stalls +seed=1``, ``stalls +seed=2`` and ``corners`` (decisions
+           held by stalls, over a run of overrides in ``corners``, with
+           OVERRIDES exact against the model), and OVERRIDES at the end of
+           every other run
 =========  =====================================================================
 
 The following table gives the cases of the second review of the plan and the
@@ -210,32 +245,40 @@
 
 ``tests/gen_cases.py`` writes ``beats.hex`` (input beats as
 ``{tlast, tuser, tdata}``), ``expect.hex`` (output beats as
-``{tlast, tdata}``) and ``plan.hex`` (counts, weights and hold points, one
-labelled word a line) into ``tests/cases/NAME/`` for every run. Both stalled
-runs read ``tests/cases/workload``. In ``reset_sweep`` the testbench sets the
-tile number of each expected beat itself, because the number of resets
-depends on the transfer's length. The files are in ``$readmemh`` format with
-a first comment line naming the generator and ``CANDIDATES``, and the same
-command always writes the same files. After ``CANDIDATES`` changes they are
-written again with ``--candidates K``.
+``{override, tlast, tdata}``) and ``plan.hex`` (counts, weights and hold
+points, one labelled word a line) into ``tests/cases/NAME/`` for every run.
+The override bit of an expected beat is 1 where the model's decision
+differs from its data-cost choice. Both stalled runs read
+``tests/cases/workload``. In ``reset_sweep`` the testbench sets the tile
+number of each expected beat itself, because the number of resets depends
+on the transfer's length. For the same reason the testbench, not the
+generator, follows the override count through the resets of that run. The
+generator prints the model's override count at the end of every other run.
+The files are in ``$readmemh`` format with a first comment line naming the
+generator and ``CANDIDATES``, and the same command always writes the same
+files. After ``CANDIDATES`` changes they are written again with
+``--candidates K``.
 
 6. Build and run
 ================
 
-The following table lists the make targets of ``tb/bench.mk`` and
-``tools/fourstate.mk``. Builds and logs go to ``build/bench``. Each target
-prints the verdict and time of every run and fails if a run does not end
-with ``BENCH PASS``.
-
-======================  =======================================================
-Target                  Action
-======================  =======================================================
-``bench-cases``         writes the cases (``BENCH_CANDIDATES``, 8 by default)
-``bench``               builds the testbench in Verilator and runs all twelve
-``bench-NAME``          runs one, for example ``bench-stalls_seed2``
-``fourstate-bench``     runs all twelve in the simulator, in four states
-``fourstate-NAME``      runs one in the simulator
-======================  =======================================================
+The runs of release 1.1 are made from the project root with the targets of
+``eco/source.mk`` in the following table. ``eco-bench`` builds and runs the
+copy with the targets of ``tb/bench.mk``, given the copy's sources. Each
+run prints its verdict and time, and the target fails if a run does not
+end with ``BENCH PASS``.
+
+==================  ===========================================================
+Target              Action
+==================  ===========================================================
+``eco-source``      copies the sources to ``build/mvr_eco/src``, applies
+                    ``eco/overrides.patch`` and writes the cases with the
+                    copy's own generator, again only when an input changes
+``eco-bench``       builds the testbench of the copy in Verilator and runs all
+                    twelve, with builds and logs in ``build/mvr_eco/bench``
+``ci-sim-eco``      sign-off's lock, design, bench, coverage and mutant checks
+                    of release 1.1 (``signoff/mvr_eco.toml``)
+==================  ===========================================================
 
 The Verilator runs raise its error limit, so a run with faults still prints
 its verdict, and the twelve runs together take about 10 s.
diff -ruN a/tb/mvr_tb.sv b/tb/mvr_tb.sv
--- a/tb/mvr_tb.sv	2026-12-25 13:39:56.312810276 +0000
+++ b/tb/mvr_tb.sv	2026-12-25 13:39:56.342776358 +0000
@@ -20,16 +20,19 @@
   localparam int          DECISION_PASS = 3072;
   localparam int          SUM_BOUND     = 2043;
   localparam int          SHOWN_ERRORS  = 30;
+  localparam int          STATUS_SETTLE = 100;
   localparam real         APB_PERIOD    = 5.0;
   localparam real         APB_OFFSET    = 1.337;
   localparam real         APB_SKEW      = 0.1;
   localparam logic [31:0] MAGIC         = 32'h4D56_5254;
+  localparam string       CASES         = "build/mvr_eco/src/tests/cases/";
 
   localparam logic [11:0] ADDR_ID           = 12'h000;
   localparam logic [11:0] ADDR_WEIGHTS      = 12'h004;
   localparam logic [11:0] ADDR_APPLY        = 12'h008;
   localparam logic [11:0] ADDR_STATUS       = 12'h00C;
   localparam logic [11:0] ADDR_CORE_WEIGHTS = 12'h010;
+  localparam logic [11:0] ADDR_OVERRIDES    = 12'h014;
 
   localparam logic [31:0] ID_VALUE      = 32'h4D56_5231;
   localparam logic [31:0] RESET_WEIGHTS = 32'h0080_1004;
@@ -199,6 +202,7 @@
   int          out_hold_left = 0;
   bit          out_pulse     = 1'b0;
   int          out_mismatch  = 0;
+  logic [23:0] overrides     = '0;
   bit          tile_override = 1'b0;
   int          tile_number   = 0;
   int          tiles_done    = 0;
@@ -296,6 +300,7 @@
       fail($sformatf("decision sum %0d above %0d at output beat %0d", m_axis_tdata[31:20],
                      SUM_BOUND, out_next));
     got[out_next] = m_axis_tdata;
+    overrides += 24'(expected[out_next][65]);
     if (block == 0 && tiles_done < MAX_TILES)
       tile_first[tiles_done] = cycle;
     if (out_mode == 2 && (block + tiles_done) % 3 == 0)
@@ -597,6 +602,23 @@
   endtask
 
   // ==========================================================================
+  // Override count
+  // ==========================================================================
+
+  // The status word follows the core within a few handshakes, so after a
+  // settling time one read must return the model's count exactly.
+  task automatic check_overrides(input string what, output logic [23:0] count);
+    logic [31:0] data;
+    wait_cycles(STATUS_SETTLE);
+    apb_read(ADDR_OVERRIDES, data);
+    count = data[23:0];
+    if (data !== {8'd0, overrides})
+      fail($sformatf("%s: OVERRIDES %h, expected %h from the model", what, data,
+                     {8'd0, overrides}));
+    $display("mvr_tb: %s, OVERRIDES %0d, model %0d", what, data, overrides);
+  endtask
+
+  // ==========================================================================
   // Runs
   // ==========================================================================
 
@@ -659,6 +681,7 @@
     apb_expect(ADDR_APPLY, 32'h0);
     apb_poll(ADDR_STATUS, 32'h0, 20, "STATUS after reset");
     apb_poll(ADDR_CORE_WEIGHTS, RESET_WEIGHTS, 20, "CORE_WEIGHTS after reset");
+    apb_expect(ADDR_OVERRIDES, 32'h0);
 
     // WEIGHTS read and write
     patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0012_3456};
@@ -674,7 +697,7 @@
     apb_expect(ADDR_APPLY, 32'h0);
 
     // unmapped addresses
-    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h040, 12'h100, 12'h400, 12'h800,
+    unmapped = '{12'h814, 12'h018, 12'h01C, 12'h020, 12'h040, 12'h100, 12'h400, 12'h800,
                  12'h804, 12'h808, 12'hFFC, 12'h006};
     foreach (unmapped[n]) begin
       logic [31:0] data;
@@ -688,9 +711,11 @@
     apb_write(ADDR_ID, 32'h0, 1'b1);
     apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
     apb_write(ADDR_CORE_WEIGHTS, 32'hFFFF_FFFF, 1'b1);
+    apb_write(ADDR_OVERRIDES, 32'hFFFF_FFFF, 1'b1);
     apb_expect(ADDR_ID, ID_VALUE);
     apb_expect(ADDR_STATUS, 32'h0);
     apb_expect(ADDR_CORE_WEIGHTS, RESET_WEIGHTS);
+    apb_expect(ADDR_OVERRIDES, 32'h0);
 
     // Back-to-back accesses right after APPLY fall inside the transfer,
     // because its request and acknowledge each cross two synchronizer flops.
@@ -749,6 +774,7 @@
     out_next      = plan[8];
     tile_number   = 0;
     status_tiles  = 0;
+    overrides     = '0;
     if (s_axis_tvalid !== 1'b1)
       fail("core_reset: no input beat offered as rst_n was released");
     apb_transfer(1'b0, ADDR_WEIGHTS, 32'h0, data, refused);
@@ -757,6 +783,7 @@
                      refused, plan[5]));
 
     apb_poll(ADDR_STATUS, 32'h0, 40, "STATUS after the core reset");
+    apb_poll(ADDR_OVERRIDES, 32'h0, 40, "OVERRIDES after the core reset");
     wait_output(out_end, 8 * TILE_BUDGET * 3, "core_reset: after the reset");
     apb_poll(ADDR_STATUS, 32'd3, 40, "STATUS after the tiles");
     apb_poll(ADDR_CORE_WEIGHTS, RESET_WEIGHTS, 20, "CORE_WEIGHTS after the core reset");
@@ -832,6 +859,7 @@
     logic [31:0] written = plan[5];
     logic [31:0] after   = plan[6];
     logic [31:0] kept;
+    logic [23:0] count;
     int          section;
     string       label;
 
@@ -846,6 +874,7 @@
     if (core) begin
       tile_number  = 0;
       status_tiles = 0;
+      overrides    = '0;
     end
 
     // no handshake left waiting
@@ -873,6 +902,7 @@
     wait_output(out_end, 4 * TILE_BUDGET, label);
     apb_poll(ADDR_CORE_WEIGHTS, after, 20, {label, ": CORE_WEIGHTS"});
     apb_poll(ADDR_STATUS, status_tiles, 40, {label, ": STATUS"});
+    check_overrides(label, count);
   endtask
 
   task automatic run_reset_sweep();
@@ -978,17 +1008,32 @@
   endtask
 
   task automatic run_extremes();
-    int first_beat = 0;
-    int first_out  = 0;
+    int          first_beat = 0;
+    int          first_out  = 0;
+    logic [23:0] count;
+    logic [23:0] previous   = '0;
+    int          lambda_0   = 0;
+    int          lambda_255 = 0;
     for (int n = 0; n < plan[5]; n++) begin
-      int tiles = plan[7 + 2 * n];
+      int tiles  = plan[7 + 2 * n];
+      int lambda = plan[6 + 2 * n][15:8];
       transfer_weights(plan[6 + 2 * n]);
       apb_poll(ADDR_CORE_WEIGHTS, plan[6 + 2 * n], 20, "CORE_WEIGHTS of an extreme set");
       send_beats(first_beat, tiles * BEATS);
       first_beat += tiles * BEATS;
       first_out  += tiles * BLOCKS;
       wait_output(first_out, 8 * TILE_BUDGET * tiles, "extremes");
+
+      // overrides of each strip by lambda
+      check_overrides($sformatf("extremes strip %0d, weights %h", n, plan[6 + 2 * n]), count);
+      if (lambda == 0)
+        lambda_0 += int'(count - previous);
+      if (lambda == 255)
+        lambda_255 += int'(count - previous);
+      previous = count;
     end
+    $display("FIGURE overrides_lambda_0 %0d", lambda_0);
+    $display("FIGURE overrides_lambda_255 %0d", lambda_255);
   endtask
 
   task automatic run_corners();
@@ -1014,6 +1059,14 @@
     wait_cycles(plan[7]);
     between_edges();
     out_hold = 1'b0;
+
+    // a third over a run of overrides, each held decision counted once
+    wait_output(plan[8], 8 * TILE_BUDGET, "corners");
+    between_edges();
+    out_hold = 1'b1;
+    wait_cycles(plan[9]);
+    between_edges();
+    out_hold = 1'b0;
     wait_output(out_end, 8 * TILE_BUDGET * plan[4], "corners");
   endtask
 
@@ -1026,7 +1079,8 @@
   endfunction
 
   initial begin : main
-    string folder;
+    string       folder;
+    logic [23:0] count;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
@@ -1044,7 +1098,7 @@
     // cases
     for (int n = 0; n < MAX_PLAN; n++)
       plan[n] = '0;
-    folder = {"tests/cases/", case_folder(test_name)};
+    folder = {CASES, case_folder(test_name)};
     $readmemh({folder, "/plan.hex"}, plan);
     if (plan[0] !== MAGIC)
       abort_run($sformatf("no cases for test '%s' in %s", test_name, folder));
@@ -1087,6 +1141,7 @@
     wait_cycles(400);
     if (out_next != out_end)
       fail($sformatf("%0d output beats of %0d", out_next, out_end));
+    check_overrides("end of the run", count);
     $display("mvr_tb: test %s seed %0d, %0d output tiles, %0d mismatched beats", test_name,
              seed, tiles_done, out_mismatch);
     completed = 1'b1;
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py	2026-12-25 13:39:56.321562314 +0000
+++ b/tests/gen_cases.py	2026-12-25 13:39:56.343311211 +0000
@@ -54,6 +54,14 @@
 ROW_HOLD        = 1000
 LAST_RELEASES   = (228, 232, 236, 240, 244, 248)
 
+# uniform tile of the extremes run under lambda 0, then 255
+LAMBDA_SETS     = (EXTREMES[2], EXTREMES[0])
+LAMBDA_MANY     = BLOCKS // 2
+
+# third hold of the corners run, over a run of overrides
+HELD_OVERRIDES  = 16
+THIRD_HOLD      = 2000
+
 
 def register(weights):
     """WEIGHTS register word: w_amb 4:0, lambda 15:8, trunc 23:16."""
@@ -128,8 +136,15 @@
         self.K = K
         self.beats = []
         self.expect = []
+        self.flags = []
+        self.overrides = None
         self.plan = []
 
+    def run(self, weights_for_tile=None):
+        """Expected beats, flags and override count of the whole stream after a reset."""
+        self.expect, self.flags, self.overrides = model.model_run(self.beats, weights_for_tile,
+                                                                  self.K)
+
     def entry(self, value, label):
         self.plan.append((value & 0xFFFFFFFF, label))
 
@@ -137,6 +152,7 @@
         folder = os.path.join(out_dir, self.name)
         os.makedirs(folder, exist_ok=True)
         require(len(self.expect) % BLOCKS == 0, f'{self.name}: partial output tile')
+        require(len(self.flags) == len(self.expect), f'{self.name}: override flags missing')
         require(len(self.beats) <= MAX_BEATS and len(self.expect) <= MAX_EXPECT
                 and len(self.plan) + 5 <= MAX_PLAN, f'{self.name}: more than the bench holds')
         plan = [(MAGIC, 'magic'), (self.K, 'candidates'), (len(self.beats), 'input beats'),
@@ -145,7 +161,8 @@
         files = {
             'beats.hex':  [f'{(tlast << 3 | tuser) & 0xF:x}{tdata:016x}'
                            for tdata, tlast, tuser in self.beats],
-            'expect.hex': [f'{tlast:x}{word:016x}' for word, tlast in self.expect],
+            'expect.hex': [f'{flag << 1 | tlast:x}{word:016x}'
+                           for (word, tlast), flag in zip(self.expect, self.flags)],
             'plan.hex':   [f'{value:08x}  // {label}' for value, label in plan],
         }
         for name, lines in files.items():
@@ -163,14 +180,14 @@
 def workload(K):
     case = Case('workload', K)
     case.beats = strip_beats(field(11, 6, 6, K))
-    case.expect = model.model_stream(case.beats, K=K)
+    case.run()
     return case
 
 
 def apb(K):
     case = Case('apb', K)
     case.beats = strip_beats(field(12, 2, 2, K))
-    case.expect = model.model_stream(case.beats, lambda n: APB_WEIGHTS, K)
+    case.run(lambda n: APB_WEIGHTS)
     case.entry(register(APB_WEIGHTS), 'weights for the tiles')
     return case
 
@@ -185,7 +202,7 @@
     for after, first, second in changes:
         for n in range(after + 2, 7):
             per_tile[n] = second or first
-    case.expect = model.model_stream(case.beats, lambda n: per_tile[n], K)
+    case.run(lambda n: per_tile[n])
 
     case.entry(len(changes), 'weight changes')
     for after, first, second in changes:
@@ -201,14 +218,19 @@
     hold_beat = 2 * BEATS + 600
     reset_output = BLOCKS + 100
 
-    before = model.model_stream(case.beats[:3 * BEATS], lambda n: RESET_WEIGHTS, K)[:2 * BLOCKS]
-    after = model.model_stream(case.beats[hold_beat:], K=K)
+    before, before_flags, _ = model.model_run(case.beats[:3 * BEATS], lambda n: RESET_WEIGHTS, K)
+    after, after_flags, after_overrides = model.model_run(case.beats[hold_beat:], K=K)
+    before = before[:2 * BLOCKS]
+    before_flags = before_flags[:2 * BLOCKS]
     loader = model.Loader()
     loader.beats(case.beats[hold_beat:])
     require(loader.frame_errors == 0, 'core_reset: discarded beats counted as errors')
     require(len(after) == 3 * BLOCKS and after[0][0] >> 63 == 1
             and after[0][0] >> 40 & 0xFF == 0, 'core_reset: first tile after the reset')
+    require(sum(before_flags[:reset_output]) > 0, 'core_reset: no override before the reset')
     case.expect = before + after
+    case.flags = before_flags + after_flags
+    case.overrides = after_overrides
 
     case.entry(register(RESET_WEIGHTS), 'weights before the reset')
     case.entry(hold_beat, 'input held at beat')
@@ -220,7 +242,7 @@
 def apb_reset(K):
     case = Case('apb_reset', K)
     case.beats = strip_beats(field(15, 4, 4, K))
-    case.expect = model.model_stream(case.beats, lambda n: STATUS_WEIGHTS, K)
+    case.run(lambda n: STATUS_WEIGHTS)
     case.entry(register(STATUS_WEIGHTS), 'weights for the tiles')
     case.entry(2 * BEATS + 300, 'input held at beat')
     case.entry(BLOCKS + 60, 'reset after output beat')
@@ -235,13 +257,15 @@
     case.beats = strip_beats([first]) + strip_beats([second])
 
     # The bench puts its own tile number into bits 47:40.
-    outputs = {}
-    for weights in (DEFAULT_WEIGHTS, SWEEP_NEW, SWEEP_AFTER):
-        outputs[weights] = model.Core(K).run_tile(first, True, True, weights)
-    require(len({tuple(words) for words in outputs.values()}) == 3,
-            'reset_sweep: weight sets not told apart by the output')
-    case.expect = (outputs[DEFAULT_WEIGHTS] + outputs[SWEEP_NEW] + outputs[SWEEP_AFTER]
-                   + model.Core(K).run_tile(second, True, True, SWEEP_AFTER))
+    # Each section holds one tile after a reset, and the bench follows the resets
+    # for the override count.
+    for cands, weights in ((first, DEFAULT_WEIGHTS), (first, SWEEP_NEW), (first, SWEEP_AFTER),
+                           (second, SWEEP_AFTER)):
+        core = model.Core(K)
+        case.expect += core.run_tile(cands, True, True, weights)
+        case.flags += core.override_flags
+    sections = [tuple(case.expect[BLOCKS * n:BLOCKS * (n + 1)]) for n in range(3)]
+    require(len(set(sections)) == 3, 'reset_sweep: weight sets not told apart by the output')
 
     case.entry(register(SWEEP_NEW), 'weights written before each reset')
     case.entry(register(SWEEP_AFTER), 'weights written after each reset')
@@ -271,7 +295,7 @@
                   + strip_beats([padded], first=False, last=True))
     uniform_beat = len(case.beats)
     case.beats += strip_beats(uniform)
-    case.expect = model.model_stream(case.beats, K=K)
+    case.run()
 
     tiles = [tile_number_cleared(case.expect[BLOCKS * n:BLOCKS * (n + 1)]) for n in range(7)]
     require(tiles[3] == tiles[5], 'strip: tile after a strip-last tile differs from a first')
@@ -319,7 +343,7 @@
 
     case.beats = (good[0] + good[1] + good[2] + good[3] + spare[0] + good[4] + partial
                   + good[5] + extra + good[6] + good[7])
-    case.expect = model.model_stream(case.beats, K=K)
+    case.run()
     loader = model.Loader()
     tiles = loader.beats(case.beats)
     require(len(tiles) == 8 and loader.frame_errors == 6,
@@ -342,27 +366,44 @@
     # and in the far tile they reach the chosen candidate of every lane.
     strips = ([(EXTREMES[0], [upper, lower, far])]
               + [(weights, [upper]) for weights in EXTREMES[1:]])
-    for weights, tiles in strips:
+
+    # The extreme tiles give no override under any set, so a uniform tile follows
+    # under lambda 0 and under lambda 255.
+    uniform = uniform_tile(random.Random(23), 0)
+    strips += [(weights, [uniform]) for weights in LAMBDA_SETS]
+
+    overrides = []
+    for index, (weights, tiles) in enumerate(strips):
         beats = strip_beats(tiles)
         case.beats += beats
+        flags = []
         for n, cands in enumerate(tiles):
             output = core.run_tile(cands, n == 0, n == len(tiles) - 1, weights)
             case.expect += output
-            if weights == model.EXTREME_WEIGHTS and n == 0:
+            flags += core.override_flags
+            if index == 0 and n == 0:
                 require(core.max_message == 255, f'extremes: message {core.max_message}')
                 require(core.max_belief == model.BELIEF_BOUND,
                         f'extremes: belief {core.max_belief}')
-            if weights == model.EXTREME_WEIGHTS and n >= 1:
+            if index == 0 and n >= 1:
                 require(core.max_edge_message == 255,
                         f'extremes: edge message {core.max_edge_message}')
-            if weights == model.EXTREME_WEIGHTS and n == 2:
+            if index == 0 and n == 2:
                 fields = [model.unpack_decision(word) for word, _ in output[:32]]
                 require(all(k == c % K and total >= 255 for c, (k, _, _, total, *_)
                             in enumerate(fields)),
                         'extremes: far tile row 0 not decided by its edge messages')
-    per_tile = [EXTREMES[0]] * 3 + list(EXTREMES[1:])
-    require(model.model_stream(case.beats, lambda n: per_tile[n], K) == case.expect,
-            'extremes: stream and core differ')
+        case.flags += flags
+        overrides.append(sum(flags))
+    case.overrides = core.overrides
+
+    require(all(count == 0 for count, (weights, _) in zip(overrides, strips) if weights.lam == 0),
+            f'extremes: overrides under lambda 0 ({overrides})')
+    require(overrides[-1] >= LAMBDA_MANY,
+            f'extremes: {overrides[-1]} overrides under lambda 255, fewer than {LAMBDA_MANY}')
+    per_tile = [EXTREMES[0]] * 3 + list(EXTREMES[1:]) + list(LAMBDA_SETS)
+    require(model.model_run(case.beats, lambda n: per_tile[n], K)
+            == (case.expect, case.flags, case.overrides), 'extremes: stream and core differ')
 
     case.entry(len(strips), 'strips')
     for weights, tiles in strips:
@@ -393,17 +434,27 @@
     for _ in range(BLOCKS):
         words = [extreme_vector(rng) for _ in range(3)]
         ties.append([words[rng.randrange(3)] for _ in range(8)])
+    uniform = uniform_tile(rng, 0)
     last, = field(21, 1, 1, K)
 
-    tiles = [ones, full, few, ties, last]
+    tiles = [ones, full, few, ties, uniform, last]
     case.beats = strip_beats(tiles)
-    case.expect = model.model_stream(case.beats, K=K)
+    case.run()
     require(all(word & 7 == 0 for word, _ in case.expect[:BLOCKS]),
             'corners: ties in the all-ones tile not won by index 0')
 
+    # The third hold starts where the next beats are all overrides, so every
+    # decision that the stall holds in the pipeline is one.
+    first = 4 * BLOCKS
+    third = next((n for n in range(first, first + BLOCKS - HELD_OVERRIDES)
+                  if all(case.flags[n:n + HELD_OVERRIDES])), None)
+    require(third is not None, f'corners: no {HELD_OVERRIDES} overrides in a row')
+
     case.entry(3000, 'output held before the first beat, cycles')
     case.entry(2 * BLOCKS + 100, 'second hold after output beat')
     case.entry(2500, 'second hold, cycles')
+    case.entry(third, 'third hold after output beat')
+    case.entry(THIRD_HOLD, 'third hold, cycles')
     return case
 
 
@@ -427,8 +478,9 @@
     for run in RUNS:
         case = run(args.candidates)
         case.write(args.out, header)
+        overrides = 'followed by the bench' if case.overrides is None else case.overrides
         print(f'{case.name:12} {len(case.beats):6} input beats  '
-              f'{len(case.expect):5} output beats')
+              f'{len(case.expect):5} output beats  overrides {overrides}')
     return 0
 
 
