diff -ruN a/rtl/rdd_regs.sv b/rtl/rdd_regs.sv
--- a/rtl/rdd_regs.sv
+++ b/rtl/rdd_regs.sv
@@ -85,6 +85,8 @@
   localparam int RESET_ENDED = 3;
   localparam int INDEX_ERROR = 4;
   localparam int RECORD_FULL = 5;
+  localparam int WIDTH_IGNORED = 6;
+  localparam logic [3:0] REVISION = 4'd1;
 
   // resets of the other domains
   logic core_alive;
@@ -165,8 +167,8 @@
   // registers
   logic        run_q;
   logic        roll_q;
-  logic [5:0]  events_q;
-  logic [5:0]  irq_enable_q;
+  logic [6:0]  events_q;
+  logic [6:0]  irq_enable_q;
   logic [15:0] roll_width_q;
   logic [5:0]  raw_base_q;
   logic [1:0]  cmd_channel_q;
@@ -195,7 +197,7 @@
   logic        acq_reset_seen;
   logic        pix_reset_seen;
   logic [3:0]  record_full;
-  logic [5:0]  event_set;
+  logic [6:0]  event_set;
 
   logic        write_ctrl;
   logic        run_next;
@@ -223,6 +225,7 @@
     end
     event_set[ROLL_OVERRUN] = roll_overrun_event;
     event_set[INDEX_ERROR] = index_error;
+    event_set[WIDTH_IGNORED] = write_fire && (write_reg == ROLL_WIDTH) && run_q;
   end
 
   assign write_ctrl = write_fire && (write_reg == CTRL);
@@ -232,7 +235,7 @@
     write_old = '0;
     case (write_reg)
       CTRL: write_old[1:0] = {roll_q, run_q};
-      IRQ_ENABLE: write_old[5:0] = irq_enable_q;
+      IRQ_ENABLE: write_old[6:0] = irq_enable_q;
       ROLL_WIDTH: write_old[15:0] = roll_width_q;
       RAW_BASE: write_old[27:22] = raw_base_q;
       CMD_CHANNEL: write_old[1:0] = cmd_channel_q;
@@ -292,14 +295,14 @@
       end
 
       if (write_fire && (write_reg == EVENTS)) begin
-        events_q <= (events_q & ~(w_data_q[5:0] & write_mask[5:0])) | event_set;
+        events_q <= (events_q & ~(w_data_q[6:0] & write_mask[6:0])) | event_set;
       end else begin
         events_q <= events_q | event_set;
       end
 
       if (write_fire) begin
         case (write_reg)
-          IRQ_ENABLE: irq_enable_q <= write_value[5:0];
+          IRQ_ENABLE: irq_enable_q <= write_value[6:0];
           ROLL_WIDTH: begin
             // clk_acq takes the width without a synchronizer, so it may change only while stopped
             if (!run_q) begin
@@ -354,8 +357,8 @@
         read_value[3] = roll_q && running;
         read_value[7:4] = record_full;
       end
-      EVENTS: read_value[5:0] = events_q;
-      IRQ_ENABLE: read_value[5:0] = irq_enable_q;
+      EVENTS: read_value[6:0] = events_q;
+      IRQ_ENABLE: read_value[6:0] = irq_enable_q;
       ROLL_WIDTH: read_value[15:0] = roll_width_q;
       RAW_BASE: read_value[27:22] = raw_base_q;
       CMD_CHANNEL: read_value[1:0] = cmd_channel_q;
@@ -374,7 +377,7 @@
         read_value[22:16] = pub_l1[read_reg[1:0]];
         read_value[26:24] = pub_l2[read_reg[1:0]];
       end
-      ID: read_value = {16'h5244, 12'd0, 4'(BOUNDARIES_PER_WORD)};
+      ID: read_value = {16'h5244, 8'd0, REVISION, 4'(BOUNDARIES_PER_WORD)};
       default: read_value = '0;
     endcase
   end
