diff -ruN a/rtl/mvr.v b/rtl/mvr.v
--- a/rtl/mvr.v
+++ b/rtl/mvr.v
@@ -97,6 +97,7 @@
   mvr_apb u_apb (
     .apb_clk          (apb_clk),
     .reset            (apb_reset),
+    .port_reset       (apb_port_reset),
     .apb_psel         (apb_psel),
     .apb_penable      (apb_penable),
     .apb_pwrite       (apb_pwrite),
diff -ruN a/rtl/mvr_apb.v b/rtl/mvr_apb.v
--- a/rtl/mvr_apb.v
+++ b/rtl/mvr_apb.v
@@ -5,6 +5,7 @@
 module mvr_apb (
   input         apb_clk,
   input         reset,
+  input         port_reset,
   input         apb_psel,
   input         apb_penable,
   input         apb_pwrite,
@@ -98,7 +99,9 @@
   // Writes
   // ==========================================================================
 
-  wire access = apb_psel & apb_penable & !reset;
+  // Writes are held off from the pin's fall, as apb_pready is, so that an
+  // access the master sees refused at that edge has no effect.
+  wire access = apb_psel & apb_penable & !port_reset;
 
   always @(posedge apb_clk) begin
     if (reset)
diff -ruN a/rtl/mvr_cdc.v b/rtl/mvr_cdc.v
--- a/rtl/mvr_cdc.v
+++ b/rtl/mvr_cdc.v
@@ -127,6 +127,7 @@
 
   wire        status_request_apb;
   reg  [68:0] status_copy;
+  reg         status_discard;
 
   mvr_sync u_status_request_sync (
     .clk   (apb_clk),
@@ -142,10 +143,22 @@
       status_acknowledge <= status_request_apb;
   end
 
+  wire        status_arrives = status_request_apb & !status_acknowledge;
+
+  // The core keeps its request and held word through an APB reset, so the
+  // first word after the reset was loaded before the release. It is
+  // acknowledged but not copied, and the next word is loaded after it.
+  always @(posedge apb_clk) begin
+    if (apb_reset)
+      status_discard <= 1'b1;
+    else if (status_arrives)
+      status_discard <= 1'b0;
+  end
+
   always @(posedge apb_clk) begin
     if (apb_reset)
       status_copy <= {24'd0, WEIGHTS_RESET, 8'd0, 16'd0};
-    else if (status_request_apb & !status_acknowledge)
+    else if (status_arrives & !status_discard)
       status_copy <= status_held;
   end
 
diff -ruN a/rtl/mvr_reset_sync.v b/rtl/mvr_reset_sync.v
--- a/rtl/mvr_reset_sync.v
+++ b/rtl/mvr_reset_sync.v
@@ -11,8 +11,8 @@
 );
 
   // Assertion and release both pass the two flops, so that the registers
-  // behind them see a reset of their own clock. The ports are held off from
-  // the pin's fall by port_reset, which reaches only port gating.
+  // behind them see a reset of their own clock. port_reset holds the ports
+  // off from the pin's fall, and in the APB domain also the write enables.
   reg release_first;
   reg release_second;
 
diff -ruN a/rtl/mvr_stream_in.v b/rtl/mvr_stream_in.v
--- a/rtl/mvr_stream_in.v
+++ b/rtl/mvr_stream_in.v
@@ -234,7 +234,6 @@
   assign mem_addr1 = core_read[1] ? core_addr1 : pending_block;
   assign mem_wdata = word;
 
-  // The reset asserts without a clock, and tready drops with it.
   assign s_axis_tready = ready & !reset;
   assign tile_full     = full;
   assign tile_first    = first_flag;
