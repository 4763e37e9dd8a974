--- a/model/mvr_model.py
+++ b/model/mvr_model.py
@@ -26,6 +26,7 @@
 DECISION_BOUND = 2043
 PADDING_ROW    = 4
 OVERRIDE_WRAP  = 1 << 24
+ERRORS_MAX     = 255
 
 Weights = collections.namedtuple('Weights', 'w_amb lam trunc')
 
@@ -141,7 +142,7 @@
         self.previous_last  = False
 
     def _error(self):
-        self.frame_errors += 1
+        self.frame_errors = min(self.frame_errors + 1, ERRORS_MAX)
         self.error_seen = True
 
     def beats(self, stream):
@@ -700,6 +701,17 @@
     _expect(found == [(0, 1, 0), (2, 1, 0), (3, 0, 0)], f'reset in mid-tile: tiles {found}')
     _expect(loader.frame_errors == 0, f'reset in mid-tile: {loader.frame_errors} errors')
 
+    # count held at 255, from markers mid-tile with two errors each at tlast 1
+    loader = Loader()
+    single, double = (0, 0, 4), (0, 1, 4)
+    counts = []
+    for beat in [single] + [double] * 129 + [single, double] + A:
+        loader.beats([beat])
+        counts.append(loader.frame_errors)
+    _expect(counts[:3] == [0, 2, 4] and counts[126:129] == [252, 254, ERRORS_MAX],
+            f'saturation: counts {counts[:3]} and {counts[126:129]}')
+    _expect(set(counts[128:]) == {ERRORS_MAX}, 'saturation: count left 255')
+
 
 def _check_padding():
     rng = random.Random(7)
--- a/rtl/mvr_stream_in.v
+++ b/rtl/mvr_stream_in.v
@@ -88,6 +88,20 @@
   wire [1:0] new_errors = {1'b0, abandon | counted} + {1'b0, tlast_error};
 
   // ==========================================================================
+  // Saturating error count
+  // ==========================================================================
+
+  // The increment is gated rather than the sum clamped at 255. A clamp gives
+  // another next count for an increment of 3, which the increment register
+  // never holds but equivalence checking and scan treat as possible.
+  wire       count_high = &errors[7:1];
+  wire       saturated  = count_high & errors[0];
+  wire [1:0] error_step;
+
+  assign error_step[1] = error_increment[1] & !count_high;
+  assign error_step[0] = !saturated & (error_increment[0] | (count_high & error_increment[1]));
+
+  // ==========================================================================
   // Memory write
   // ==========================================================================
 
@@ -136,7 +150,7 @@
       full    <= full_next;
       // The count adds a cycle later, off the input path.
       error_increment <= new_errors;
-      errors          <= errors + {6'd0, error_increment};
+      errors          <= errors + {6'd0, error_step};
 
       // beats of a tile
       if (tile_beat) begin
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -9,7 +9,7 @@
 1. Testbench
 ============
 
-``tb/mvr_tb.sv`` (top module ``mvr_tb``) is the testbench of release 1.1.
+``tb/mvr_tb.sv`` (top module ``mvr_tb``) is the testbench of release 1.2.
 It holds one instance of ``mvr``, named ``dut``, with its parameters as
 built. It drives the ports only and compares every output beat, bit for
 bit, and every register read with the files that ``tests/gen_cases.py``
@@ -18,9 +18,10 @@
 project root in Verilator and in the simulator, where it runs in four
 states.
 
-Release 1.1 is applied as a patch to a copy of the sources in
-``build/mvr_eco/src``, and the testbench reads its cases from
-``build/mvr_eco/src/tests/cases``, which the copy's own generator writes.
+Releases 1.1 and 1.2 are applied as patches, in that order, to a copy of
+the sources in ``build/mvr_metal/src``, and the testbench reads its cases
+from ``build/mvr_metal/src/tests/cases``, which the copy's own generator
+writes.
 
 The core clock period is taken from ``+period_ns`` (0.889 ns by default) and
 split into whole picoseconds. ``apb_clk`` runs at 5.0 ns, asynchronous to the
@@ -149,7 +150,16 @@
 ``+test=malformed``        An early ``s_axis_tlast``, a late one, a tile without start marker,
                            a start marker at beat 301 of a tile, and seven beats after a
                            complete tile, among eight good tiles. STATUS must show eight tiles
-                           and six framing errors.
+                           and six framing errors. Start markers follow, each of which
+                           abandons the tile that the one before started. With
+                           ``s_axis_tlast`` at 1 a marker is two framing errors in one cycle,
+                           and with it at 0 one error, so 125 markers bring the count to 254.
+                           One marker of two errors then takes it to 255, and a marker of one
+                           error and another of two leave it at 255. Two good tiles follow,
+                           with an abandoned tile, an early ``s_axis_tlast`` and seven beats
+                           after a complete tile, and the count stays at 255. Input stops
+                           after each of these steps, and once the tiles before it have left,
+                           one read of STATUS must equal the model's value exactly.
 ``+test=extremes``         The model's extreme tile under weights 31/255/255 (a strip of
                            three tiles), 0/255/255, 31/0/255, 31/255/0 and 0/0/0. The strip's
                            third tile has in column ``c`` a cheap candidate ``c`` mod ``K``
@@ -179,8 +189,9 @@
 
 The following table gives the review findings (doc/design_review.rst) and
 the runs that cover them. Findings R11 to R14 concern timing, floorplan,
-size and hold, and findings E2 to E5 the ECO's layout, timing and
-equivalence. They are covered by flow runs, not by the testbench. The
+size and hold, findings E2 to E5 the ECO's layout, timing and
+equivalence, and findings M1 to M4 the metal-only ECO's equivalence and
+layout. They are covered by flow runs, not by the testbench. The
 assertion of finding R4 on memory accesses is not reachable from the ports.
 
 =========  =====================================================================
@@ -209,6 +220,9 @@
            held by stalls, over a run of overrides in ``corners``, with
            OVERRIDES exact against the model), and OVERRIDES at the end of
            every other run
+M5         ``malformed`` (framing-error count to 254, then 254 plus two, 255
+           plus one and 255 plus two, and errors after saturation, with
+           STATUS exact after each step)
 =========  =====================================================================
 
 The following table gives the cases of the second review of the plan and the
@@ -262,22 +276,23 @@
 6. Build and run
 ================
 
-The runs of release 1.1 are made from the project root with the targets of
-``eco/source.mk`` in the following table. ``eco-bench`` builds and runs the
-copy with the targets of ``tb/bench.mk``, given the copy's sources. Each
+The runs of release 1.2 are made from the project root with the targets of
+``eco/source.mk`` in the following table. ``metal-bench`` builds and runs
+the copy with the targets of ``tb/bench.mk``, given the copy's sources. Each
 run prints its verdict and time, and the target fails if a run does not
 end with ``BENCH PASS``.
 
 ==================  ===========================================================
 Target              Action
 ==================  ===========================================================
-``eco-source``      copies the sources to ``build/mvr_eco/src``, applies
-                    ``eco/overrides.patch`` and writes the cases with the
-                    copy's own generator, again only when an input changes
-``eco-bench``       builds the testbench of the copy in Verilator and runs all
-                    twelve, with builds and logs in ``build/mvr_eco/bench``
-``ci-sim-eco``      sign-off's lock, design, bench, coverage and mutant checks
-                    of release 1.1 (``signoff/mvr_eco.toml``)
+``metal-source``    copies the sources to ``build/mvr_metal/src``, applies
+                    ``eco/overrides.patch`` and then ``eco/saturate.patch``,
+                    and writes the cases with the copy's own generator, again
+                    only when an input changes
+``metal-bench``     builds the testbench of the copy in Verilator and runs all
+                    twelve, with builds and logs in ``build/mvr_metal/bench``
+``ci-sim-metal``    sign-off's lock, design, bench, coverage and mutant checks
+                    of release 1.2 (``signoff/mvr_metal.toml``)
 ==================  ===========================================================
 
 The Verilator runs raise its error limit, so a run with faults still prints
--- a/tb/mvr_tb.sv
+++ b/tb/mvr_tb.sv
@@ -25,7 +25,7 @@
   localparam real         APB_OFFSET    = 1.337;
   localparam real         APB_SKEW      = 0.1;
   localparam logic [31:0] MAGIC         = 32'h4D56_5254;
-  localparam string       CASES         = "build/mvr_eco/src/tests/cases/";
+  localparam string       CASES         = "build/mvr_metal/src/tests/cases/";
 
   localparam logic [11:0] ADDR_ID           = 12'h000;
   localparam logic [11:0] ADDR_WEIGHTS      = 12'h004;
@@ -1001,10 +1001,28 @@
     end
   endtask
 
+  // Input stops at each point of the plan. Once the tiles loaded before it
+  // have left, one read of STATUS must equal the model's.
   task automatic run_malformed();
-    send_beats(0, in_count);
-    wait_output(out_end, 8 * TILE_BUDGET * plan[4], "malformed");
-    apb_poll(ADDR_STATUS, plan[5] << 16 | plan[4], 40, "STATUS after the malformed tiles");
+    logic [31:0] data;
+    logic [31:0] status;
+    int          last_beat;
+    string       label;
+    for (int n = 0; n < plan[5]; n++) begin
+      last_beat = plan[6 + 2 * n];
+      status    = plan[7 + 2 * n];
+      label     = $sformatf("malformed: STATUS after input beat %0d", last_beat);
+      between_edges();
+      in_limit = last_beat;
+      wait_input(last_beat, 8 * TILE_BUDGET * plan[4], label);
+      wait_output(BLOCKS * int'(status[15:0]), 8 * TILE_BUDGET * plan[4], label);
+      wait_cycles(STATUS_SETTLE);
+      apb_read(ADDR_STATUS, data);
+      if (data !== status)
+        fail($sformatf("%s: %h, expected %h from the model", label, data, status));
+      $display("mvr_tb: %s, %0d framing errors and %0d tiles, model %0d and %0d", label,
+               data[23:16], data[15:0], status[23:16], status[15:0]);
+    end
   endtask
 
   task automatic run_extremes();
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -62,6 +62,10 @@
 HELD_OVERRIDES  = 16
 THIRD_HOLD      = 2000
 
+# start markers of the malformed run, with one and two framing errors each
+SINGLE_ERROR    = (0, 0, 4)
+DOUBLE_ERROR    = (0, 1, 4)
+
 
 def register(weights):
     """WEIGHTS register word: w_amb 4:0, lambda 15:8, trunc 23:16."""
@@ -326,6 +330,8 @@
     rng = random.Random(20)
     spare = [model.tile_beats(random_tile(rng, lambda r: r.getrandbits(32)), 0, 0)
              for _ in range(2)]
+    after = [model.tile_beats(cands, n == 0, n == 1)
+             for n, cands in enumerate(field(24, 2, 2, K))]
 
     # early tlast
     set_tlast(good[1], 700, 1)
@@ -343,15 +349,44 @@
 
     case.beats = (good[0] + good[1] + good[2] + good[3] + spare[0] + good[4] + partial
                   + good[5] + extra + good[6] + good[7])
-    case.run()
+    steps = [len(case.beats)]
+
+    # Each start marker after the first abandons the tile that the one before
+    # started, so a run of double markers takes the count to 254. A double
+    # marker then meets 254, and a single and a double one meet 255.
     loader = model.Loader()
-    tiles = loader.beats(case.beats)
-    require(len(tiles) == 8 and loader.frame_errors == 6,
-            f'malformed: {len(tiles)} tiles, {loader.frame_errors} framing errors')
-    require([first for _, first, _ in tiles] == [1, 1, 1, 1, 1, 1, 1, 0],
-            'malformed: strip-first tiles')
+    loader.beats(case.beats)
+    marker = SINGLE_ERROR
+    while loader.frame_errors < 254:
+        case.beats.append(marker)
+        loader.beats([marker])
+        marker = DOUBLE_ERROR
+    steps.append(len(case.beats))
+    for beat in (DOUBLE_ERROR, SINGLE_ERROR, DOUBLE_ERROR):
+        case.beats.append(beat)
+        steps.append(len(case.beats))
+
+    # an abandoned tile, an early tlast and beats after a tile, all at 255
+    set_tlast(after[0], 500, 1)
+    case.beats += after[0] + extra + after[1]
+    steps.append(len(case.beats))
+    case.run()
 
-    case.entry(loader.frame_errors, 'framing errors')
+    status = []
+    for step in steps:
+        loader = model.Loader()
+        tiles = loader.beats(case.beats[:step])
+        status.append((loader.frame_errors, len(tiles)))
+    require(status == [(6, 8), (254, 8), (255, 8), (255, 8), (255, 8), (255, 10)],
+            f'malformed: framing errors and tiles {status}')
+    require(steps[1] - steps[0] <= 130, f'malformed: {steps[1] - steps[0]} beats to 254')
+    require([first for _, first, _ in model.Loader().beats(case.beats)]
+            == [1, 1, 1, 1, 1, 1, 1, 0, 1, 1], 'malformed: strip-first tiles')
+
+    case.entry(len(steps), 'STATUS reads')
+    for step, (errors, tiles) in zip(steps, status):
+        case.entry(step, 'STATUS read after input beat')
+        case.entry(errors << 16 | tiles, 'STATUS')
     return case
 
 
