diff -ruN a/rtl/rdd_async_fifo.sv b/rtl/rdd_async_fifo.sv
--- a/rtl/rdd_async_fifo.sv
+++ b/rtl/rdd_async_fifo.sv
@@ -178,14 +178,12 @@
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
diff -ruN a/rtl/tipton_rdd.sv b/rtl/tipton_rdd.sv
--- a/rtl/tipton_rdd.sv
+++ b/rtl/tipton_rdd.sv
@@ -75,49 +75,63 @@
   logic rst_entry_acq_n;
   logic rst_output_pix_n;
 
-  rdd_reset_sync u_reset_core (
+  rdd_reset_sync #(
+    .SYNC_ASSERT(1'b1)
+  ) u_reset_core (
     .clk(clk_core),
     .rst_in_n(rst_core_n),
     .test_mode(test_mode),
     .rst_out_n(rst_core_sync_n)
   );
 
-  rdd_reset_sync u_reset_acq_core (
+  rdd_reset_sync #(
+    .SYNC_ASSERT(1'b1)
+  ) u_reset_acq_core (
     .clk(clk_core),
     .rst_in_n(rst_acq_n),
     .test_mode(test_mode),
     .rst_out_n(rst_acq_core_n)
   );
 
-  rdd_reset_sync u_reset_pix_core (
+  rdd_reset_sync #(
+    .SYNC_ASSERT(1'b1)
+  ) u_reset_pix_core (
     .clk(clk_core),
     .rst_in_n(rst_pix_n),
     .test_mode(test_mode),
     .rst_out_n(rst_pix_core_n)
   );
 
-  rdd_reset_sync u_reset_acq (
+  rdd_reset_sync #(
+    .SYNC_ASSERT(1'b1)
+  ) u_reset_acq (
     .clk(clk_acq),
     .rst_in_n(rst_acq_n),
     .test_mode(test_mode),
     .rst_out_n(rst_acq_sync_n)
   );
 
-  rdd_reset_sync u_reset_core_acq (
+  rdd_reset_sync #(
+    .SYNC_ASSERT(1'b1)
+  ) u_reset_core_acq (
     .clk(clk_acq),
     .rst_in_n(rst_core_n),
     .test_mode(test_mode),
     .rst_out_n(rst_core_acq_n)
   );
 
-  rdd_reset_sync u_reset_pix (
+  rdd_reset_sync #(
+    .SYNC_ASSERT(1'b1)
+  ) u_reset_pix (
     .clk(clk_pix),
     .rst_in_n(rst_pix_n),
     .test_mode(test_mode),
     .rst_out_n(rst_pix_sync_n)
   );
 
-  rdd_reset_sync u_reset_core_pix (
+  rdd_reset_sync #(
+    .SYNC_ASSERT(1'b1)
+  ) u_reset_core_pix (
     .clk(clk_pix),
     .rst_in_n(rst_core_n),
     .test_mode(test_mode),
