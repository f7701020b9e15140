diff -ruN a/rtl/rdd_async_fifo.sv b/rtl/rdd_async_fifo.sv
--- a/rtl/rdd_async_fifo.sv
+++ b/rtl/rdd_async_fifo.sv
@@ -14,6 +14,7 @@
 
   input  logic                           rd_clk,
   input  logic                           rd_rst_n,
+  input  logic                           rd_rst_next_n,
   output logic                           rd_valid,
   input  logic                           rd_ready,
   output logic [WIDTH-1:0]               rd_data
@@ -178,14 +179,12 @@
     end
   endgenerate
 
-  always_ff @(posedge wr_store_clk or negedge wr_rst_n) begin
-    if (!wr_rst_n) begin
-      store_q <= '0;
-    end else begin
-      for (int i = 0; i < DEPTH; i++) begin
-        if (entry_write[i]) begin
-          store_q[i] <= entry_data[i];
-        end
+  // The storage has no reset, so that a reset of the write side never changes a word
+  // while the read side, in another clock, may still be reading it.
+  always_ff @(posedge wr_store_clk) begin
+    for (int i = 0; i < DEPTH; i++) begin
+      if (entry_write[i]) begin
+        store_q[i] <= entry_data[i];
       end
     end
   end
@@ -229,7 +228,7 @@
         rd_slot_q <= {rd_slot_q[DEPTH-2:0], rd_slot_q[DEPTH-1]};
       end
       rd_gray_q <= rd_gray_next;
-      empty_q <= rd_gray_next == pub_gray_sync;
+      empty_q <= (rd_gray_next == pub_gray_sync) || !rd_rst_next_n;
     end
   end
 
diff -ruN a/rtl/rdd_output.sv b/rtl/rdd_output.sv
--- a/rtl/rdd_output.sv
+++ b/rtl/rdd_output.sv
@@ -6,6 +6,7 @@
   input  logic                                 clk_pix,
   input  logic                                 rst_n,
   input  logic                                 rst_fifo_core_n,
+  input  logic                                 rst_fifo_core_next_n,
   input  logic                                 rst_fifo_pix_n,
   input  logic                                 rst_pix_n,
 
@@ -153,6 +154,7 @@
     .wr_pending(fifo_pending),
     .rd_clk(clk_pix),
     .rd_rst_n(rst_fifo_pix_n),
+    .rd_rst_next_n(1'b1),
     .rd_valid(fifo_valid),
     .rd_ready(fifo_ready),
     .rd_data(fifo_data)
@@ -186,13 +188,16 @@
 
   assign taken_count = rec_take ? valid_count : 4'(roll_take);
 
+  // rec_ready also clears through its data input at the edge where the reset asserts,
+  // because the readout logic that reads it lies outside this reset and the reset net
+  // reaches the flop too late in that cycle.
   always_ff @(posedge clk_core or negedge rst_fifo_core_n) begin
     if (!rst_fifo_core_n) begin
       rec_ready <= 1'b0;
       room_one_q <= 1'b0;
       out_pending <= 1'b0;
     end else begin
-      rec_ready <= ready_next;
+      rec_ready <= ready_next && rst_fifo_core_next_n;
       room_one_q <= room_one_next;
       out_pending <= rec_take || roll_take || fifo_pending || (|stage_valid_q);
     end
diff -ruN a/rtl/rdd_pyramid_writer.sv b/rtl/rdd_pyramid_writer.sv
--- a/rtl/rdd_pyramid_writer.sv
+++ b/rtl/rdd_pyramid_writer.sv
@@ -2,6 +2,7 @@
   input  logic              clk_core,
   input  logic              clk_pyramid,
   input  logic              rst_n,
+  input  logic              rst_next_n,
 
   input  logic              cfg_run,
   input  logic              acq_on,
@@ -120,7 +121,7 @@
       state_q <= state_next;
       run_q <= cfg_run;
       linger_q <= acq_on_sync ? 2'd3 : linger_q - 2'(linger_q != 0);
-      acq_running_core <= active || acq_on_sync || (linger_q != 0);
+      acq_running_core <= (active || acq_on_sync || (linger_q != 0)) && rst_next_n;
       core_running <= state_next == RUNNING;
     end
   end
@@ -398,7 +399,7 @@
       mismatch_hold_q <= 1'b0;
     end else begin
       wr_fine_valid <= take && !clear;
-      wr_fine_hi <= in_index[9];
+      wr_fine_hi <= in_index[9] && rst_next_n;
       wr_fine_addr <= in_index[8:0];
       wr_fine_lane <= in_channel;
       wr_fine_minmax <= {in_max, in_min};
@@ -445,8 +446,8 @@
     if (!rst_n) begin
       pyr_busy <= 1'b0;
     end else begin
-      pyr_busy <= in_valid_q || wr_fine_valid || wr_coarse_valid || fine_pub_q || coarse_pub_q
-                  || coarse_any || mismatch_q || mismatch_hold_q;
+      pyr_busy <= (in_valid_q || wr_fine_valid || wr_coarse_valid || fine_pub_q || coarse_pub_q
+                   || coarse_any || mismatch_q || mismatch_hold_q) && rst_next_n;
     end
   end
 
diff -ruN a/rtl/rdd_reset_sync.sv b/rtl/rdd_reset_sync.sv
--- a/rtl/rdd_reset_sync.sv
+++ b/rtl/rdd_reset_sync.sv
@@ -1,10 +1,12 @@
 module rdd_reset_sync #(
-  parameter bit SYNC_ASSERT = 1'b0
+  parameter bit SYNC_ASSERT = 1'b0,
+  parameter bit AHEAD = 1'b0
 ) (
   input  logic clk,
   input  logic rst_in_n,
   input  logic test_mode,
-  output logic rst_out_n
+  output logic rst_out_n,
+  output logic rst_next_n
 );
 
   logic meta_q;
@@ -25,14 +27,31 @@
     if (SYNC_ASSERT) begin : g_sync_assert
       logic assert_q;
 
-      // no reset on this stage, so that its output also asserts on a clock edge
-      always_ff @(posedge clk) begin
-        assert_q <= release_q;
+      // no reset on these stages, so that the output also asserts on a clock edge
+      if (AHEAD) begin : g_ahead
+        logic ahead_q;
+
+        // The stage ahead gives, one edge early, the value that the output takes at the
+        // next edge, so that flops whose cleared value reaches logic of another reset can
+        // load it through their data input at the edge where the rest assert.
+        always_ff @(posedge clk) begin
+          ahead_q <= release_q;
+          assert_q <= ahead_q;
+        end
+
+        assign rst_next_n = ahead_q;
+      end else begin : g_direct
+        always_ff @(posedge clk) begin
+          assert_q <= release_q;
+        end
+
+        assign rst_next_n = 1'b1;
       end
 
       assign sync_n = assert_q;
     end else begin : g_async_assert
       assign sync_n = release_q;
+      assign rst_next_n = 1'b1;
     end
   endgenerate
 
diff -ruN a/rtl/tipton_rdd.sv b/rtl/tipton_rdd.sv
--- a/rtl/tipton_rdd.sv
+++ b/rtl/tipton_rdd.sv
@@ -74,54 +74,83 @@
   logic rst_output_core_n;
   logic rst_entry_acq_n;
   logic rst_output_pix_n;
+  logic rst_core_next_n;
+  logic rst_acq_core_next_n;
+  logic rst_pix_core_next_n;
+  logic rst_entry_core_next_n;
+  logic rst_output_core_next_n;
 
-  rdd_reset_sync u_reset_core (
+  rdd_reset_sync #(
+    .SYNC_ASSERT(1'b1),
+    .AHEAD(1'b1)
+  ) u_reset_core (
     .clk(clk_core),
     .rst_in_n(rst_core_n),
     .test_mode(test_mode),
-    .rst_out_n(rst_core_sync_n)
+    .rst_out_n(rst_core_sync_n),
+    .rst_next_n(rst_core_next_n)
   );
 
-  rdd_reset_sync u_reset_acq_core (
+  rdd_reset_sync #(
+    .SYNC_ASSERT(1'b1),
+    .AHEAD(1'b1)
+  ) u_reset_acq_core (
     .clk(clk_core),
     .rst_in_n(rst_acq_n),
     .test_mode(test_mode),
-    .rst_out_n(rst_acq_core_n)
+    .rst_out_n(rst_acq_core_n),
+    .rst_next_n(rst_acq_core_next_n)
   );
 
-  rdd_reset_sync u_reset_pix_core (
+  rdd_reset_sync #(
+    .SYNC_ASSERT(1'b1),
+    .AHEAD(1'b1)
+  ) u_reset_pix_core (
     .clk(clk_core),
     .rst_in_n(rst_pix_n),
     .test_mode(test_mode),
-    .rst_out_n(rst_pix_core_n)
+    .rst_out_n(rst_pix_core_n),
+    .rst_next_n(rst_pix_core_next_n)
   );
 
-  rdd_reset_sync u_reset_acq (
+  rdd_reset_sync #(
+    .SYNC_ASSERT(1'b1)
+  ) u_reset_acq (
     .clk(clk_acq),
     .rst_in_n(rst_acq_n),
     .test_mode(test_mode),
-    .rst_out_n(rst_acq_sync_n)
+    .rst_out_n(rst_acq_sync_n),
+    .rst_next_n()
   );
 
-  rdd_reset_sync u_reset_core_acq (
+  rdd_reset_sync #(
+    .SYNC_ASSERT(1'b1)
+  ) u_reset_core_acq (
     .clk(clk_acq),
     .rst_in_n(rst_core_n),
     .test_mode(test_mode),
-    .rst_out_n(rst_core_acq_n)
+    .rst_out_n(rst_core_acq_n),
+    .rst_next_n()
   );
 
-  rdd_reset_sync u_reset_pix (
+  rdd_reset_sync #(
+    .SYNC_ASSERT(1'b1)
+  ) u_reset_pix (
     .clk(clk_pix),
     .rst_in_n(rst_pix_n),
     .test_mode(test_mode),
-    .rst_out_n(rst_pix_sync_n)
+    .rst_out_n(rst_pix_sync_n),
+    .rst_next_n()
   );
 
-  rdd_reset_sync u_reset_core_pix (
+  rdd_reset_sync #(
+    .SYNC_ASSERT(1'b1)
+  ) u_reset_core_pix (
     .clk(clk_pix),
     .rst_in_n(rst_core_n),
     .test_mode(test_mode),
-    .rst_out_n(rst_core_pix_n)
+    .rst_out_n(rst_core_pix_n),
+    .rst_next_n()
   );
 
   rdd_reset_sync #(
@@ -130,7 +159,8 @@
     .clk(clk_cfg),
     .rst_in_n(rst_cfg_n),
     .test_mode(test_mode),
-    .rst_out_n(rst_cfg_sync_n)
+    .rst_out_n(rst_cfg_sync_n),
+    .rst_next_n()
   );
 
   // both sides of each FIFO are cleared by a reset of either of its clocks, combined
@@ -139,6 +169,8 @@
   assign rst_output_core_n = rst_core_sync_n & rst_pix_core_n;
   assign rst_entry_acq_n = rst_acq_sync_n & rst_core_acq_n;
   assign rst_output_pix_n = rst_pix_sync_n & rst_core_pix_n;
+  assign rst_entry_core_next_n = rst_core_next_n & rst_acq_core_next_n;
+  assign rst_output_core_next_n = rst_core_next_n & rst_pix_core_next_n;
 
   // register fields and status
   logic              cfg_run;
@@ -310,6 +342,7 @@
     .wr_pending(),
     .rd_clk(clk_core),
     .rd_rst_n(rst_entry_core_n),
+    .rd_rst_next_n(rst_entry_core_next_n),
     .rd_valid(entry_fifo_not_empty),
     .rd_ready(entry_ready),
     .rd_data(entry_data)
@@ -334,6 +367,7 @@
     .clk_core(clk_core),
     .clk_pyramid(gclk_pyramid),
     .rst_n(rst_entry_core_n),
+    .rst_next_n(rst_entry_core_next_n),
     .cfg_run(cfg_run),
     .acq_on(acq_on),
     .acq_ready(acq_ready),
@@ -625,6 +659,7 @@
     .clk_pix(clk_pix),
     .rst_n(rst_core_sync_n),
     .rst_fifo_core_n(rst_output_core_n),
+    .rst_fifo_core_next_n(rst_output_core_next_n),
     .rst_fifo_pix_n(rst_output_pix_n),
     .rst_pix_n(rst_pix_sync_n),
     .rec_valid(rec_valid),
