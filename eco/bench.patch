diff -ruN a/tb/rdd_bench.sv b/tb/rdd_bench.sv
--- a/tb/rdd_bench.sv
+++ b/tb/rdd_bench.sv
@@ -130,7 +130,7 @@
     pulse_resets(1, 1, 1, 1, 400.0 + 20.0 * $urandom_range(10));
     repeat (8) @(posedge bus.clk_cfg);
     cfg_read(ID, data);
-    if (data[31:16] != 16'h5244 || data[3:0] != 4'(BOUNDARIES_PER_WORD))
+    if (data[31:16] != 16'h5244 || data[7:4] != 4'(REVISION) || data[3:0] != 4'(BOUNDARIES_PER_WORD))
       fail($sformatf("ID reads 0x%08h", data));
     set_raw_base(6'($urandom_range(63)));
     // no GO since the reset, so no readout is active
@@ -246,7 +246,7 @@
   endtask
 
   task automatic issue_readout(command_t command, output readout_t readout, input logic [31:0] go = 32'h1,
-                               input bit quick = 0, input logic [31:0] clear = 32'h3F);
+                               input bit quick = 0, input logic [31:0] clear = ALL_EVENTS);
     logic [31:0] result;
     logic [31:0] status;
     logic [31:0] events;
@@ -437,7 +437,7 @@
     check_readout(readout, records_lost);
   endtask
 
-  task automatic readout(command_t command, real timeout_ns = 300000.0, logic [31:0] clear = 32'h3F);
+  task automatic readout(command_t command, real timeout_ns = 300000.0, logic [31:0] clear = ALL_EVENTS);
     readout_t result;
     issue_readout(command, result, 32'h1, 0, clear);
     finish_readout(result, 0, timeout_ns);
@@ -450,7 +450,7 @@
     records = received.size();
     requests = hub_requests.size();
     program_command(command);
-    cfg_write(EVENTS, 32'h3F);
+    cfg_write(EVENTS, ALL_EVENTS);
     cfg_write(CMD_GO, 32'h1);
     repeat (8) @(posedge bus.clk_cfg);
     expect_register(EVENTS, READOUT_DONE | CMD_REFUSED, CMD_REFUSED, {"refusal: ", reason});
@@ -462,7 +462,7 @@
     repeat (100) @(posedge bus.clk_core);
     if (!other_active && (received.size() != records || hub_requests.size() != requests))
       fail({"refused command read or delivered data: ", reason});
-    cfg_write(EVENTS, 32'h3F);
+    cfg_write(EVENTS, ALL_EVENTS);
   endtask
 
   // roll entries received since the last check must be a subsequence of the
@@ -886,7 +886,7 @@
     readout(make_command(1, 0.0, 16.5, 100));
 
     // a new start clears the end of the record
-    cfg_write(EVENTS, 32'h3F);
+    cfg_write(EVENTS, ALL_EVENTS);
     start_acquisition(0, 2);
     expect_register(STATUS, 32'hF0, 32'h0, "RECORD_FULL after a new start");
     expect_register(WORD_COUNT, 32'h1FFFFF, 32'h0, "word count after a new start");
@@ -1085,7 +1085,7 @@
     wait_ns(600.0);
     expect_record_ended("rst_acq_n", 1);
     front_end_idle();
-    cfg_write(EVENTS, 32'h3F);
+    cfg_write(EVENTS, ALL_EVENTS);
 
     // rst_acq_n during a readout
     start_acquisition(0, 2);
@@ -1285,7 +1285,7 @@
                      hub_requests.size() - requests, received.size() - records));
     $display("%0.1f ns: rst_core_n with %s GO count %0d", $realtime, parity ? string'("odd") : string'("even"), go_writes);
     expect_register(CTRL, 32'h1, 32'h0, "CTRL.RUN after rst_core_n");
-    cfg_write(EVENTS, 32'h3F);
+    cfg_write(EVENTS, ALL_EVENTS);
 
     // a new GO works
     start_acquisition(0, 2);
@@ -1340,7 +1340,7 @@
     accounted = received.size();
     hub_in_order(3);
     cfg_write(RAW_BASE, {4'b0, raw_base, 22'b0});
-    cfg_write(EVENTS, 32'h3F);
+    cfg_write(EVENTS, ALL_EVENTS);
     start_acquisition(0, 2);
     channel = $urandom_range(3);
     set_channels(channel == 0, channel == 1, channel == 2, channel == 3);
@@ -1366,7 +1366,7 @@
       wait_ns(400.0);
       if (which == 4'b1111) begin
         expect_register(CTRL, 32'h3, 32'h0, "CTRL after all resets");
-        expect_register(EVENTS, 32'h3F, 32'h0, "EVENTS after all resets together");
+        expect_register(EVENTS, ALL_EVENTS, 32'h0, "EVENTS after all resets together");
       end else if (which[1]) begin
         expect_register(CTRL, 32'h3, 32'h0, "CTRL after rst_cfg_n");
       end else if (which[0] || which[2]) begin
@@ -1395,7 +1395,7 @@
                         core ? string'("rst_core_n") : string'("rst_acq_n"), step));
         check_roll(delivered);
         cfg_write(CTRL, 32'h0);
-        cfg_write(EVENTS, 32'h3F);
+        cfg_write(EVENTS, ALL_EVENTS);
         roll_state = ROLL_REQUIRED;
         start_acquisition(1, 2);
         acquire(24, 0);
@@ -1424,7 +1424,7 @@
         wait_register(READOUT_STATUS, 32'h10000, 32'h0, 20000.0, "readout end after an output reset");
         wait_ns(800.0);
         check_cut_readout(result);
-        cfg_write(EVENTS, 32'h3F);
+        cfg_write(EVENTS, ALL_EVENTS);
       end
     end
     recover("output crossing steps");
@@ -1455,7 +1455,7 @@
                           $sformatf("ROLL_WIDTH after rst_cfg_n %0d cycles into a write", step));
         end
         cfg_write(IRQ_ENABLE, 32'h15);
-        expect_register(IRQ_ENABLE, 32'h3F, 32'h15, "IRQ_ENABLE after rst_cfg_n");
+        expect_register(IRQ_ENABLE, ALL_EVENTS, 32'h15, "IRQ_ENABLE after rst_cfg_n");
         cfg_write(IRQ_ENABLE, 32'h0);
       end
     end
@@ -1578,7 +1578,7 @@
 
   task automatic test_registers();
     register_t writable[9] = '{
-      '{IRQ_ENABLE, 32'h3F, 32'h0},
+      '{IRQ_ENABLE, ALL_EVENTS, 32'h0},
       '{ROLL_WIDTH, 32'hFFFF, 32'h2},
       '{RAW_BASE, 32'h0FC00000, 32'h0},
       '{CMD_CHANNEL, 32'h3, 32'h0},
@@ -1606,7 +1606,7 @@
       expect_register(read_only[index], 32'hFFFFFFFF, 32'h0, "reset value");
     foreach (unmapped[index])
       expect_register(unmapped[index], 32'hFFFFFFFF, 32'h0, "unmapped address");
-    expect_register(ID, 32'hFFFFFFFF, {16'h5244, 16'(BOUNDARIES_PER_WORD)}, "ID");
+    expect_register(ID, 32'hFFFFFFFF, id_register(BOUNDARIES_PER_WORD), "ID");
     if (bus.cfg_irq)
       fail("cfg_irq high after reset");
 
@@ -1656,7 +1656,7 @@
       expect_register(unmapped[index], 32'hFFFFFFFF, 32'h0, "unmapped address after a write");
     end
     cfg_write(ID, 32'h0);
-    expect_register(ID, 32'hFFFFFFFF, {16'h5244, 16'(BOUNDARIES_PER_WORD)}, "ID after a write");
+    expect_register(ID, 32'hFFFFFFFF, id_register(BOUNDARIES_PER_WORD), "ID after a write");
 
     // a record to read
     set_raw_base(6'h2B);
@@ -1694,7 +1694,7 @@
     // a GO while acquisition is starting
     program_command(legal);
     restart_record();
-    cfg_write(EVENTS, 32'h3F);
+    cfg_write(EVENTS, ALL_EVENTS);
     cfg_write(CTRL, 32'h1);
     cfg_write(CMD_GO, 32'h1);
     wait_register(EVENTS, READOUT_DONE | CMD_REFUSED, CMD_REFUSED, 2000.0, "GO while starting");
@@ -1708,9 +1708,9 @@
     program_command(make_command(2, 0.0, 16.0, 0));
     cfg_write(CMD_GO, 32'h1);
     wait_register(EVENTS, CMD_REFUSED, CMD_REFUSED, 2000.0, "CMD_REFUSED");
-    expect_register(EVENTS, 32'h3F, READOUT_DONE | CMD_REFUSED, "both events");
+    expect_register(EVENTS, ALL_EVENTS, READOUT_DONE | CMD_REFUSED, "both events");
     cfg_write(EVENTS, 32'h0);
-    expect_register(EVENTS, 32'h3F, READOUT_DONE | CMD_REFUSED, "EVENTS after writing 0");
+    expect_register(EVENTS, ALL_EVENTS, READOUT_DONE | CMD_REFUSED, "EVENTS after writing 0");
     repeat (4) @(posedge bus.clk_cfg);
     if (bus.cfg_irq)
       fail("cfg_irq high with IRQ_ENABLE 0");
@@ -1719,7 +1719,7 @@
     if (!bus.cfg_irq)
       fail("cfg_irq low with CMD_REFUSED set and enabled");
     cfg_write(EVENTS, READOUT_DONE);
-    expect_register(EVENTS, 32'h3F, CMD_REFUSED, "EVENTS after clearing READOUT_DONE");
+    expect_register(EVENTS, ALL_EVENTS, CMD_REFUSED, "EVENTS after clearing READOUT_DONE");
     repeat (4) @(posedge bus.clk_cfg);
     if (!bus.cfg_irq)
       fail("cfg_irq fell when a disabled event was cleared");
@@ -1754,7 +1754,7 @@
       cfg_split_order = 0;
       expect_register(IRQ_ENABLE, 32'hFFFFFFFF, 32'h0, "IRQ_ENABLE after a split write");
     end
-    cfg_write(EVENTS, 32'h3F);
+    cfg_write(EVENTS, ALL_EVENTS);
 
     // GO and ABORT in one write: on an idle block the GO stands alone
     issue_readout(legal, result, 32'h3);
@@ -1781,6 +1781,225 @@
     wait_ns(500.0);
   endtask
 
+  // ROLL_WIDTH writes and WIDTH_IGNORED
+
+  task automatic arm_idle();
+    logic [31:0] data;
+    int ticket;
+    ticket = cfg_tickets;
+    cfg_read(READOUT_STATUS, data);
+    if (!data[16])
+      mark_idle(ticket);
+  endtask
+
+  task automatic check_width_write(logic [31:0] data, logic [3:0] strobe, bit run, string what);
+    logic [31:0] width;
+    logic [31:0] events;
+    logic [15:0] wanted;
+    bit ignored;
+    cfg_read(ROLL_WIDTH, width);
+    cfg_read(EVENTS, events);
+    if (run && events[6])
+      fail({"WIDTH_IGNORED already set before a ROLL_WIDTH write ", what});
+    wanted = roll_width_write(width[15:0], data, strobe, run, ignored);
+    cfg_write(ROLL_WIDTH, data, strobe);
+    expect_register(ROLL_WIDTH, 32'hFFFFFFFF, {16'h0, wanted}, {"ROLL_WIDTH after a write ", what});
+    expect_register(EVENTS, WIDTH_IGNORED, ignored ? WIDTH_IGNORED : events,
+                    {"WIDTH_IGNORED after a ROLL_WIDTH write ", what});
+  endtask
+
+  // Writes a register and gives the clk_cfg edges from the acceptance of the write
+  // to the next change of cfg_irq, or -1 if cfg_irq holds for 10 edges after the response.
+  task automatic irq_delay(logic [7:0] address, logic [31:0] data, output int delay);
+    int ticket;
+    int changes;
+    ticket = cfg_tickets;
+    changes = irq_change_edges.size();
+    cfg_write(address, data);
+    repeat (10) @(posedge bus.clk_cfg);
+    delay = -1;
+    if (irq_change_edges.size() > changes)
+      delay = int'(longint'(irq_change_edges[changes]) - longint'(cfg_taken_edge[ticket]));
+    if (irq_change_edges.size() > changes + 1)
+      fail($sformatf("cfg_irq changed %0d times after one write to 0x%02h", irq_change_edges.size() - changes,
+                     address));
+  endtask
+
+  task automatic test_roll_width();
+    logic [31:0] data;
+    logic [15:0] width;
+    logic [15:0] wanted;
+    bit ignored;
+    int delay;
+    int delay_enable;
+    int delay_clear;
+    int delay_set;
+    int ticket;
+    hub_in_order(4);
+    sink_mode = READY_HIGH;
+
+    // stopped: the width is taken and WIDTH_IGNORED holds
+    cfg_write(EVENTS, ALL_EVENTS);
+    check_width_write(32'd40, 4'hF, 0, "while stopped");
+    check_width_write(32'd7, 4'h0, 0, "with no strobe while stopped");
+    check_width_write(32'd1, 4'hF, 0, "of 1 while stopped");
+    check_width_write(32'd0, 4'hF, 0, "of 0 while stopped");
+    check_width_write(32'h00000100, 4'h2, 0, "of byte 1 while stopped");
+
+    // STARTING
+    cfg_read(ROLL_WIDTH, data);
+    width = data[15:0];
+    wanted = roll_width_write(width, 32'd9, 4'hF, 1, ignored);
+    front_end_idle();
+    restart_record();
+    cfg_write(CTRL, 32'h1);
+    expect_register(STATUS, 32'h3, 32'h2, "STATUS.STARTING before a ROLL_WIDTH write");
+    cfg_write(ROLL_WIDTH, 32'd9);
+    cfg_read(STATUS, data);
+    if (data[1:0] != 2'b10)
+      fail($sformatf("STATUS reads 0x%08h after the ROLL_WIDTH write, so it may not have met STARTING", data));
+    expect_register(ROLL_WIDTH, 32'hFFFFFFFF, {16'h0, wanted}, "ROLL_WIDTH written while STARTING");
+    expect_register(EVENTS, ALL_EVENTS, WIDTH_IGNORED, "WIDTH_IGNORED after a ROLL_WIDTH write while STARTING");
+    wait_register(STATUS, 32'h3, 32'h1, 100.0 * 2.0 * 8.5106, "acquisition start");
+    front_recording = 1;
+
+    // RUNNING, with every strobe, none and one byte
+    cfg_write(EVENTS, ALL_EVENTS);
+    check_width_write(32'd3, 4'hF, 1, "while RUNNING");
+    cfg_write(EVENTS, WIDTH_IGNORED);
+    check_width_write(32'd5, 4'h0, 1, "with no strobe while RUNNING");
+    cfg_write(EVENTS, WIDTH_IGNORED);
+    check_width_write(32'h00000200, 4'h2, 1, "of byte 1 while RUNNING");
+    if (bus.cfg_irq !== 1'b0)
+      fail("cfg_irq high after WIDTH_IGNORED was set with IRQ_ENABLE 0");
+
+    // write one to clear
+    cfg_write(EVENTS, 32'h0);
+    expect_register(EVENTS, ALL_EVENTS, WIDTH_IGNORED, "WIDTH_IGNORED after writing 0 to EVENTS");
+    cfg_write(EVENTS, ALL_EVENTS & ~WIDTH_IGNORED);
+    expect_register(EVENTS, ALL_EVENTS, WIDTH_IGNORED, "WIDTH_IGNORED after clearing the other events");
+    cfg_write(EVENTS, WIDTH_IGNORED, 4'hE);
+    expect_register(EVENTS, ALL_EVENTS, WIDTH_IGNORED, "WIDTH_IGNORED after a 1 written without its byte strobe");
+    cfg_write(EVENTS, WIDTH_IGNORED);
+    expect_register(EVENTS, ALL_EVENTS, 32'h0, "WIDTH_IGNORED after a 1 written to it");
+
+    // The interrupt must follow WIDTH_IGNORED with the delay of an enable and of a
+    // clear, counted from the clk_cfg edge that accepts the write.
+    cfg_write(IRQ_ENABLE, ALL_EVENTS & ~WIDTH_IGNORED);
+    irq_delay(ROLL_WIDTH, 32'd6, delay);
+    if (delay != -1 || bus.cfg_irq !== 1'b0)
+      fail("cfg_irq changed when WIDTH_IGNORED was set with IRQ_ENABLE bit 6 clear");
+    expect_register(EVENTS, ALL_EVENTS, WIDTH_IGNORED, "WIDTH_IGNORED set with IRQ_ENABLE bit 6 clear");
+    irq_delay(IRQ_ENABLE, ALL_EVENTS, delay_enable);
+    if (bus.cfg_irq !== 1'b1)
+      fail("cfg_irq low with WIDTH_IGNORED set and IRQ_ENABLE bit 6 written 1");
+    irq_delay(EVENTS, WIDTH_IGNORED, delay_clear);
+    if (bus.cfg_irq !== 1'b0)
+      fail("cfg_irq high after WIDTH_IGNORED was cleared");
+    irq_delay(ROLL_WIDTH, 32'd6, delay_set);
+    if (bus.cfg_irq !== 1'b1)
+      fail("cfg_irq low after a ROLL_WIDTH write while RUNNING set WIDTH_IGNORED with IRQ_ENABLE bit 6 set");
+    if (delay_enable < 2 || delay_clear != delay_enable || delay_set != delay_enable)
+      fail($sformatf("cfg_irq changed %0d clk_cfg edges after a write that set WIDTH_IGNORED, %0d after enabling it and %0d after clearing it",
+                     delay_set, delay_enable, delay_clear));
+    $display("roll_width: cfg_irq follows WIDTH_IGNORED %0d clk_cfg edges after the write is accepted", delay_set);
+
+    // rst_cfg_n with the bit set and enabled while RUNNING, and a ROLL_WIDTH write
+    // presented through the release
+    readout_idle = 0;
+    ticket = cfg_tickets;
+    bus.rst_cfg_n = 1'b0;
+    #50.0;
+    fork
+      cfg_write(ROLL_WIDTH, 32'd23);
+    join_none
+    #(reset_minimum_ns - 50.0);
+    bus.rst_cfg_n = 1'b1;
+    while (cfg_completed <= ticket)
+      @(posedge bus.clk_cfg);
+    front_recording = 0;
+    expect_register(ROLL_WIDTH, 32'hFFFFFFFF, 32'd23, "ROLL_WIDTH written in the first clk_cfg cycle after rst_cfg_n");
+    expect_register(EVENTS, ALL_EVENTS, 32'h0, "WIDTH_IGNORED after rst_cfg_n and a ROLL_WIDTH write");
+    expect_register(IRQ_ENABLE, 32'hFFFFFFFF, 32'h0, "IRQ_ENABLE after rst_cfg_n with bit 6 set");
+    expect_register(CTRL, 32'hFFFFFFFF, 32'h0, "CTRL after rst_cfg_n while RUNNING");
+    if (bus.cfg_irq !== 1'b0)
+      fail("cfg_irq high after rst_cfg_n with WIDTH_IGNORED set and enabled");
+    wait_register(STATUS, 32'h3, 32'h0, 2000.0, "acquisition stop by rst_cfg_n");
+    arm_idle();
+
+    // rst_acq_n clears RUN, and writes while it lasts and after it are taken
+    start_acquisition(0, 50);
+    cfg_write(EVENTS, ALL_EVENTS);
+    readout_idle = 0;
+    bus.rst_acq_n = 1'b0;
+    wait_register(CTRL, 32'h1, 32'h0, 500.0, "CTRL.RUN during rst_acq_n");
+    check_width_write(32'd61, 4'hF, 0, "during rst_acq_n");
+    cfg_write(CTRL, 32'h1);
+    expect_register(CTRL, 32'h1, 32'h0, "CTRL.RUN written 1 during rst_acq_n");
+    check_width_write(32'd62, 4'hF, 0, "after a start written during rst_acq_n");
+    bus.rst_acq_n = 1'b1;
+    front_recording = 0;
+    wait_ns(600.0);
+    expect_register(CTRL, 32'h1, 32'h0, "CTRL.RUN after a start written during rst_acq_n");
+    check_width_write(32'd63, 4'hF, 0, "after rst_acq_n cleared RUN");
+    expect_register(EVENTS, ALL_EVENTS, RESET_ENDED, "EVENTS after ROLL_WIDTH writes once rst_acq_n cleared RUN");
+    arm_idle();
+
+    // Step a ROLL_WIDTH write across the clearing of RUN by each reset. Each write
+    // is either ignored with the bit or taken without it. One queued eight clk_cfg
+    // edges before the reset still meets RUN at 1, and one eight edges after meets it cleared.
+    for (int core = 0; core < 2; core++) begin
+      string name;
+      string outcomes;
+      name = core ? "rst_core_n" : "rst_acq_n";
+      outcomes = "";
+      for (int offset = -8; offset <= 8; offset++) begin
+        logic [31:0] events;
+        bit taken;
+        string place;
+        place = (offset > 0) ? $sformatf("%0d clk_cfg edges after %s", offset, name)
+                             : $sformatf("%0d clk_cfg edges before %s", -offset, name);
+        start_acquisition(0, 100);
+        cfg_write(EVENTS, ALL_EVENTS);
+        ticket = cfg_tickets;
+        if (offset > 0) begin
+          #0.5;
+          fork
+            pulse_resets(core == 1, 0, core == 0, 0, reset_minimum_ns);
+          join_none
+          repeat (offset) @(posedge bus.clk_cfg);
+        end
+        fork
+          cfg_write(ROLL_WIDTH, 32'd200 + offset);
+        join_none
+        if (offset <= 0) begin
+          repeat (-offset) @(posedge bus.clk_cfg);
+          #0.5;
+          pulse_resets(core == 1, 0, core == 0, 0, reset_minimum_ns);
+        end
+        while (cfg_completed <= ticket)
+          @(posedge bus.clk_cfg);
+        wait_ns(reset_minimum_ns + 600.0);
+        front_recording = 0;
+        cfg_read(ROLL_WIDTH, data);
+        cfg_read(EVENTS, events);
+        taken = (data == 32'd200 + offset);
+        if (taken == events[6] || (!taken && data != 32'd100))
+          fail($sformatf("ROLL_WIDTH written %s: ROLL_WIDTH %0d and WIDTH_IGNORED %0d", place, data, events[6]));
+        else if (offset == -8 && taken)
+          fail($sformatf("ROLL_WIDTH written %s was taken, with WIDTH_IGNORED %0d", place, events[6]));
+        else if (offset == 8 && !taken)
+          fail($sformatf("ROLL_WIDTH written %s was ignored, with WIDTH_IGNORED %0d", place, events[6]));
+        if (!events[3])
+          fail($sformatf("RESET_ENDED not set by %s during a ROLL_WIDTH write", name));
+        outcomes = {outcomes, taken ? "t" : "i"};
+        arm_idle();
+      end
+      $display("roll_width: writes from 8 clk_cfg edges before %s to 8 after: %s (i ignored, t taken)",
+               name, outcomes);
+    end
+  endtask
+
   task automatic run();
     bring_up();
     case (test_name)
@@ -1795,6 +2014,7 @@
       "narrow": test_narrow();
       "level2": test_level2();
       "record_end": test_record_end();
+      "roll_width": test_roll_width();
       default: fail({"unknown test ", test_name});
     endcase
     repeat (20) @(posedge bus.clk_pix);
diff -ruN a/tb/rdd_bench_pkg.sv b/tb/rdd_bench_pkg.sv
--- a/tb/rdd_bench_pkg.sv
+++ b/tb/rdd_bench_pkg.sv
@@ -31,6 +31,8 @@
   localparam logic [31:0] RESET_ENDED = 32'h8;
   localparam logic [31:0] INDEX_ERROR = 32'h10;
   localparam logic [31:0] RECORD_FULL = 32'h20;
+  localparam logic [31:0] WIDTH_IGNORED = 32'h40;
+  localparam logic [31:0] ALL_EVENTS = (32'h1 << EVENT_BITS) - 1;
   // what a readout clears before its GO when other events must stay
   localparam logic [31:0] KEEP_EVENTS = READOUT_DONE | CMD_REFUSED;
 
@@ -117,6 +119,12 @@
   // the order (0 either, 1 address first, 2 data first)
   int              cfg_split = 0;
   int              cfg_split_order = 0;
+  // clk_cfg edges as the master counts them, the edge at which the later half of
+  // each write was accepted, and the edges at which cfg_irq was seen to change
+  longint unsigned cfg_edge = 0;
+  longint unsigned cfg_taken_edge[int];
+  logic            irq_level = 1'b0;
+  longint unsigned irq_change_edges[$];
 
   // front end
   int              front_words_left = 0;
diff -ruN a/tb/rdd_cfg_master.sv b/tb/rdd_cfg_master.sv
--- a/tb/rdd_cfg_master.sv
+++ b/tb/rdd_cfg_master.sv
@@ -17,7 +17,8 @@
   input  logic        cfg_rvalid,
   output logic        cfg_rready,
   input  logic [31:0] cfg_rdata,
-  input  logic [1:0]  cfg_rresp
+  input  logic [1:0]  cfg_rresp,
+  input  logic        cfg_irq
 );
   import rdd_bench_pkg::*;
 
@@ -58,6 +59,12 @@
   endfunction
 
   always @(posedge clk) begin
+    cfg_edge++;
+    if (cfg_irq !== irq_level) begin
+      irq_level = cfg_irq;
+      irq_change_edges.push_back(cfg_edge);
+    end
+
     if (!rst_n) begin
       reset_edges <= reset_edges + 1;
       go_writes = 0;
@@ -83,6 +90,8 @@
       data_done = 1;
       cfg_wvalid <= 1'b0;
     end
+    if (state == WRITE && address_done && data_done && !cfg_taken_edge.exists(cfg_completed))
+      cfg_taken_edge[cfg_completed] = cfg_edge;
     if (cfg_arvalid && cfg_arready) begin
       address_done = 1;
       cfg_arvalid <= 1'b0;
diff -ruN a/tb/tipton_rdd_tb.sv b/tb/tipton_rdd_tb.sv
--- a/tb/tipton_rdd_tb.sv
+++ b/tb/tipton_rdd_tb.sv
@@ -110,7 +110,8 @@
     .cfg_rvalid,
     .cfg_rready,
     .cfg_rdata,
-    .cfg_rresp
+    .cfg_rresp,
+    .cfg_irq
   );
 
   // clocks
diff -ruN a/tests/cases/registers.txt b/tests/cases/registers.txt
--- a/tests/cases/registers.txt
+++ b/tests/cases/registers.txt
@@ -12,9 +12,10 @@
   GO and ABORT in one write on an idle block and during a readout.
 
 Expect
-  The reset values and masks of the interface reference, ID 0x52440004, and
-  ROLL_WIDTH at 2 after a write of 0 or 1. Once each register has taken its
-  eight writes, every read-write register still reads its own last value.
+  The reset values and masks of the interface reference, with IRQ_ENABLE
+  bits 6:0, ID 0x52440014 (revision 1), and ROLL_WIDTH at 2 after a write
+  of 0 or 1. Once each register has taken its eight writes, every
+  read-write register still reads its own last value.
   Each refusal sets CMD_REFUSED and READOUT_STATUS.REFUSED within 8 clk_cfg
   cycles of the GO, starts nothing, and leaves an active readout running. An
   accepted GO clears REFUSED.
diff -ruN a/tests/cases/roll_width.txt b/tests/cases/roll_width.txt
--- a/tests/cases/roll_width.txt
+++ b/tests/cases/roll_width.txt
@@ -0,0 +1,49 @@
+ROLL_WIDTH writes and WIDTH_IGNORED (test=roll_width)
+
+Drive
+  ROLL_WIDTH written while stopped with every byte strobe, with none, with
+  1 and 0, and with byte 1 alone. The same three writes while RUNNING, with
+  WIDTH_IGNORED cleared before each, and one full write while STARTING,
+  with STATUS read as STARTING before the write and after its response.
+  EVENTS written with 0, with every bit but WIDTH_IGNORED, with bit 6 but
+  no strobe on byte 0, and with bit 6 alone.
+  IRQ_ENABLE written with every bit but 6 before a ROLL_WIDTH write while
+  RUNNING, then with bit 6, then EVENTS cleared and written again by
+  ROLL_WIDTH.
+  rst_cfg_n while RUNNING with WIDTH_IGNORED set and enabled, and a
+  ROLL_WIDTH write presented through the reset into the first clk_cfg cycle
+  after it.
+  rst_acq_n held until CTRL.RUN reads 0, then ROLL_WIDTH written, CTRL.RUN
+  written 1 and ROLL_WIDTH written again during the reset, and ROLL_WIDTH
+  written once more after it.
+  rst_acq_n and rst_core_n at their minimum length, each stepped from eight
+  clk_cfg edges after a ROLL_WIDTH write is queued while RUNNING to eight
+  edges before it.
+
+Expect
+  While stopped the width is taken by strobes, a 1 or a 0 stores 2, and
+  WIDTH_IGNORED keeps its value (0). Every write while STARTING or RUNNING leaves the width and sets
+  WIDTH_IGNORED, which the first read after the write response shows, with
+  no other event.
+  WIDTH_IGNORED clears only when written with 1 under its byte strobe, and
+  the other events do not touch it.
+  cfg_irq stays low while IRQ_ENABLE bit 6 is 0. With it set, cfg_irq rises
+  after the write that enables it and after a ROLL_WIDTH write, and falls
+  after the clear, each the same number of clk_cfg edges (3 here) after the
+  edge that accepts the write.
+  After rst_cfg_n, EVENTS, IRQ_ENABLE and CTRL read 0 and cfg_irq is low.
+  The write presented through the reset is taken without the bit.
+  Writes during rst_acq_n and after it are taken without the bit, the start
+  written during it has no effect, and EVENTS reads RESET_ENDED alone.
+  Each stepped write is either ignored with the bit set or taken without
+  it. The write queued eight edges before the reset is ignored and the one
+  eight edges after is taken. RESET_ENDED is set every time.
+
+Not reachable
+  An EVENTS write clearing WIDTH_IGNORED in the cycle in which a ROLL_WIDTH
+  write sets it, because the AXI4-Lite port performs one write at a time.
+
+Old RTL
+  Release 1.0 (ID 0x52440004) fails the ID check of every run, and here
+  every check of WIDTH_IGNORED and of cfg_irq with bit 6, and each stepped
+  write that meets RUN at 1 (ROLL_WIDTH kept without the bit).
diff -ruN a/tests/eco/bench_on_release_1_0.sh b/tests/eco/bench_on_release_1_0.sh
--- a/tests/eco/bench_on_release_1_0.sh
+++ b/tests/eco/bench_on_release_1_0.sh
@@ -0,0 +1,56 @@
+#!/usr/bin/env bash
+set -uo pipefail
+
+if (($# != 2)); then
+  echo "usage: $0 PATCHED_COPY OUT_FOLDER" >&2
+  exit 2
+fi
+source=$(realpath "$1")
+mkdir -p "$2"
+out=$(realpath "$2")
+root=$(realpath "$(dirname "$0")/../..")
+result="bench on release 1.0 RTL"
+
+# the patched copy with the release 1.0 register block
+rm -rf "$out/project" "$out/bench"
+mkdir -p "$out/project/scripts"
+for part in rtl model tb tests design.json; do
+  if ! cp -r "$source/$part" "$out/project/" 2> /dev/null; then
+    echo "$result: FAIL, $source has no $part"
+    exit 1
+  fi
+done
+cp "$root/scripts/run_bench.sh" "$out/project/scripts/"
+
+# OLD_REGS names another rdd_regs.sv, to show that the check is not vacuous
+if [[ -n ${OLD_REGS:-} ]]; then
+  if ! cp "$OLD_REGS" "$out/project/rtl/rdd_regs.sv" 2> /dev/null; then
+    echo "$result: FAIL, no file $OLD_REGS"
+    exit 1
+  fi
+elif ! git -C "$root" show HEAD:rtl/rdd_regs.sv > "$out/project/rtl/rdd_regs.sv" 2> /dev/null; then
+  echo "$result: FAIL, git show HEAD:rtl/rdd_regs.sv failed in $root"
+  exit 1
+fi
+
+BENCH_NAME=release-1.0 BENCH_OUT="$out/bench" BENCH_TESTS="roll_width registers" BENCH_JOBS=${BENCH_JOBS:-4} \
+  "$out/project/scripts/run_bench.sh" > "$out/run.log" 2>&1
+status=$?
+
+if grep -q 'did not compile' "$out/run.log"; then
+  echo "$result: FAIL, the bench did not compile (see $out/bench/compile.log)"
+  exit 1
+fi
+if ((status == 0)); then
+  echo "$result: FAIL, the bench passed (see $out/run.log)"
+  exit 1
+fi
+
+# Release 1.0 reads ID 0x52440004 and has no WIDTH_IGNORED, and the bench must say so.
+width=$(grep -m1 '^BENCH FAIL.*WIDTH_IGNORED' "$out/bench/roll_width.log" 2> /dev/null)
+id=$(grep -m1 '^BENCH FAIL.*ID.* reads 0x52440004' "$out/bench/registers.log" 2> /dev/null)
+if [[ -z $width || -z $id ]]; then
+  echo "$result: FAIL, the bench failed without naming WIDTH_IGNORED and the ID (see $out/run.log)"
+  exit 1
+fi
+echo "$result: pass, the bench fails as it must (roll_width: ${width#BENCH FAIL at }; registers: ${id#BENCH FAIL at })"
--- a/design.json
+++ b/design.json
@@ -96,7 +96,8 @@
       "+test=registers",
       "+test=narrow",
       "+test=level2",
-      "+test=reorder +seed=2"
+      "+test=reorder +seed=2",
+      "+test=roll_width"
     ]
   },
   "spec": "doc/specification.rst",
