diff --git a/tb/rdd_bench.sv b/tb/rdd_bench.sv
index 43f6769..df5a504 100644
--- a/tb/rdd_bench.sv
+++ b/tb/rdd_bench.sv
@@ -1247,6 +1247,179 @@ class rdd_bench;
         readout(make_command(0, 24.0, 17.5, 400));
       check_core_reset_drops_go(pass == 2);
     end
+
+    resets_at_points();
+  endtask
+
+  // Waits for a rising edge of one clock (0 clk_core, 1 clk_acq, 2 clk_pix) and then
+  // for a point of the cycle after it: 0 the edge's own time step, 1 just after it,
+  // 2 just before the next edge, 3 away from both.
+  task automatic wait_point(int clock, int place, output string where);
+    string names[3] = '{"clk_core", "clk_acq", "clk_pix"};
+    realtime first_edge;
+    int period_ps;
+    int offset_ps;
+    for (int pass = 0; pass < 2; pass++) begin
+      case (clock)
+        0: @(posedge bus.clk_core);
+        1: @(posedge bus.clk_acq);
+        default: @(posedge bus.clk_pix);
+      endcase
+      if (pass == 0)
+        first_edge = $realtime;
+    end
+    period_ps = int'(($realtime - first_edge) * 1000.0);
+    case (place)
+      0: offset_ps = 0;
+      1: offset_ps = int'($urandom_range(200, 1));
+      2: offset_ps = period_ps - int'($urandom_range(200, 1));
+      default: offset_ps = int'($urandom_range(period_ps - 201, 201));
+    endcase
+    #(0.001 * offset_ps);
+    where = $sformatf("%0d ps after a %s edge", offset_ps, names[clock]);
+  endtask
+
+  // Released at a random point too. The hub's requests are counted at the first
+  // clk_core edge after the fall, from which it sees the reset.
+  task automatic pulse_at_point(bit core, bit acq, bit pix, int clock, int place, output int requests);
+    string where;
+    real length;
+    real start;
+    wait_point(clock, place, where);
+    $display("%0.3f ns: %s at %s", $realtime, core ? string'("rst_core_n") : acq ? string'("rst_acq_n")
+             : string'("rst_pix_n"), where);
+    length = reset_minimum_ns + 0.001 * $urandom_range(20000);
+    start = $realtime;
+    readout_idle = 0;
+    if (core)
+      bus.rst_core_n = 1'b0;
+    if (acq)
+      bus.rst_acq_n = 1'b0;
+    if (pix)
+      bus.rst_pix_n = 1'b0;
+    @(posedge bus.clk_core);
+    #0.1;
+    requests = hub_requests.size();
+    #(length - ($realtime - start));
+    bus.rst_core_n = 1'b1;
+    bus.rst_acq_n = 1'b1;
+    bus.rst_pix_n = 1'b1;
+  endtask
+
+  // Waits in mid-readout for a response accepted at the last clk_core edge, with
+  // reads outstanding and records taken.
+  task automatic wait_response_traffic(readout_t result);
+    longint unsigned responses;
+    int records;
+    real limit;
+    records = 4 + $urandom_range(30);
+    responses = hub_responses;
+    limit = $realtime + 20000.0;
+    while ($realtime < limit) begin
+      @(negedge bus.clk_core);
+      if (hub_responses != responses && hub_outstanding >= 4 && received.size() >= result.first_record + records)
+        return;
+      responses = hub_responses;
+    end
+    fail("no response traffic in mid-readout within 20000 ns");
+  endtask
+
+  // Waits for records leaving at one a clk_pix cycle, three cycles in a row.
+  task automatic wait_records_leaving(readout_t result);
+    int records;
+    int taken;
+    int streak;
+    real limit;
+    records = 4 + $urandom_range(30);
+    taken = received.size();
+    streak = 0;
+    limit = $realtime + 20000.0;
+    while ($realtime < limit) begin
+      @(negedge bus.clk_pix);
+      streak = (received.size() == taken + 1) ? streak + 1 : 0;
+      taken = received.size();
+      if (streak >= 3 && taken >= result.first_record + records)
+        return;
+    end
+    fail("records not leaving at one a clk_pix cycle within 20000 ns");
+  endtask
+
+  // The readout's end is seen at cfg_irq, which follows READOUT_DONE, so no read may
+  // still be outstanding when it rises.
+  task automatic expect_end_after_tags(string what);
+    real limit;
+    limit = $realtime + 50000.0;
+    while (!bus.cfg_irq && $realtime < limit)
+      @(posedge bus.clk_core);
+    if (!bus.cfg_irq)
+      fail($sformatf("%s: no READOUT_DONE interrupt within 50000 ns", what));
+    else if (hub_outstanding != 0)
+      fail($sformatf("%s: readout ended with %0d reads outstanding", what, hub_outstanding));
+  endtask
+
+  task automatic acquire_record(int words);
+    start_acquisition(0, 2);
+    set_channels(1, 0, 0, 0);
+    acquire(words, 0);
+    stop_acquisition();
+  endtask
+
+  // rst_pix_n, rst_acq_n and rst_core_n alone at points near and away from the edges
+  // of each clock that they feed, in mid-readout
+  task automatic resets_at_points();
+    readout_t result;
+    logic [31:0] data;
+    int requests;
+    sink_mode = READY_HIGH;
+    hub_shuffled(10, 50, 0);
+    cfg_write(IRQ_ENABLE, READOUT_DONE);
+    acquire_record(1500);
+
+    // rst_pix_n with a response held in the reorder ring
+    for (int point = 0; point < 8; point++) begin
+      issue_readout(make_command(0, 0.001 * $urandom_range(8000), 16.0 + 0.01 * $urandom_range(800), 600), result);
+      wait_response_traffic(result);
+      pulse_at_point(0, 0, 1, (point < 4) ? 0 : 2, point % 4, requests);
+      expect_end_after_tags("rst_pix_n at a random point");
+      finish_readout(result, 1, 50000.0, 1);
+      readout(make_command(0, 0.001 * $urandom_range(8000), 20.0 + 0.01 * $urandom_range(800), 200));
+    end
+
+    // rst_acq_n with a response held in the reorder ring
+    for (int point = 0; point < 8; point++) begin
+      issue_readout(make_command(0, 0.001 * $urandom_range(8000), 16.0 + 0.01 * $urandom_range(800), 600), result);
+      wait_response_traffic(result);
+      pulse_at_point(0, 1, 0, (point < 4) ? 0 : 1, point % 4, requests);
+      expect_end_after_tags("rst_acq_n at a random point");
+      finish_readout(result, 1, 50000.0);
+      cfg_write(EVENTS, ALL_EVENTS);
+      acquire_record(1500);
+      readout(make_command(0, 0.001 * $urandom_range(8000), 20.0 + 0.01 * $urandom_range(800), 200));
+    end
+
+    // rst_core_n while records leave at one a clk_pix cycle with more behind them
+    hub_shuffled(4, 20, 0);
+    for (int point = 0; point < 12; point++) begin
+      issue_readout(make_command(0, 0.001 * $urandom_range(8000), 2.0 + 0.01 * $urandom_range(600), 600), result);
+      wait_records_leaving(result);
+      pulse_at_point(1, 0, 0, 2 - point / 4, point % 4, requests);
+      cfg_read(READOUT_STATUS, data);
+      if (data[16])
+        fail("READOUT_STATUS.ACTIVE in the first access after rst_core_n at a random point");
+      wait_ns(400.0);
+      expect_register(READOUT_STATUS, 32'hFFFFFFFF, 32'h0, "READOUT_STATUS after rst_core_n at a random point");
+      if (hub_requests.size() != requests)
+        fail("read requests after rst_core_n at a random point without a new command");
+      check_cut_readout(result);
+      cfg_write(EVENTS, ALL_EVENTS);
+      acquire_record(1500);
+      requests = hub_requests.size();
+      readout(make_command(0, 0.001 * $urandom_range(8000), 20.0 + 0.01 * $urandom_range(800), 200));
+      if (hub_tags.size() > requests && hub_tags[requests] != 0)
+        fail($sformatf("first read after rst_core_n at a random point carries tag %0d", hub_tags[requests]));
+    end
+    cfg_write(IRQ_ENABLE, 32'h0);
+    hub_in_order(5);
   endtask
 
   // After rst_core_n no readout may start by itself, whatever the clk_cfg GO toggle holds.
diff --git a/tb/rdd_cfg_master.sv b/tb/rdd_cfg_master.sv
index ef2a1a0..bfe3e9a 100644
--- a/tb/rdd_cfg_master.sv
+++ b/tb/rdd_cfg_master.sv
@@ -29,7 +29,10 @@ module rdd_cfg_master (
   int  state = IDLE;
   bit  address_done = 0;
   bit  data_done = 0;
-  int  reset_edges = 0;
+  realtime fall_time = -1.0;
+  realtime edge_time = -1.0;
+  bit  was_reset = 0;
+  int  fall_edges = 0;
   int  split_wait = 0;
   bit  data_later = 0;
   logic [31:0] held_data = '0;
@@ -58,6 +61,9 @@ module rdd_cfg_master (
     split_wait = 0;
   endfunction
 
+  always @(negedge rst_n)
+    fall_time = $realtime;
+
   always @(posedge clk) begin
     cfg_edge++;
     if (cfg_irq !== irq_level) begin
@@ -65,20 +71,22 @@ module rdd_cfg_master (
       irq_change_edges.push_back(cfg_edge);
     end
 
+    // Edges are counted as at the hub. A transfer at the first edge may still be
+    // performed.
+    if (!rst_n)
+      fall_edges = (!was_reset || fall_time == edge_time) ? 1 : fall_edges + 1;
+    was_reset = !rst_n;
+    edge_time = $realtime;
     if (!rst_n) begin
-      reset_edges <= reset_edges + 1;
       go_writes = 0;
-      // a transfer at the first edge may still be performed
-      if (reset_edges > 0 && ((cfg_awvalid && cfg_awready) || (cfg_wvalid && cfg_wready)
+      if (fall_edges >= 2 && ((cfg_awvalid && cfg_awready) || (cfg_wvalid && cfg_wready)
                               || (cfg_arvalid && cfg_arready)))
         fail("a configuration transfer accepted during rst_cfg_n");
-      if (reset_edges > 1 && (cfg_awready || cfg_wready || cfg_arready))
+      if (fall_edges >= 3 && (cfg_awready || cfg_wready || cfg_arready))
         fail($sformatf("configuration ready high during rst_cfg_n (aw %0d w %0d ar %0d)", cfg_awready,
                        cfg_wready, cfg_arready));
-      if (reset_edges > 1 && (cfg_bvalid || cfg_rvalid))
+      if (fall_edges >= 3 && (cfg_bvalid || cfg_rvalid))
         fail($sformatf("configuration response valid during rst_cfg_n (b %0d r %0d)", cfg_bvalid, cfg_rvalid));
-    end else begin
-      reset_edges <= 0;
     end
 
     // handshakes at this edge
diff --git a/tb/rdd_column_sink.sv b/tb/rdd_column_sink.sv
index 5f612ee..ac1564f 100644
--- a/tb/rdd_column_sink.sv
+++ b/tb/rdd_column_sink.sv
@@ -8,7 +8,10 @@ module rdd_column_sink (
   import rdd_bench_pkg::*;
   import rdd_model_pkg::*;
 
-  int          reset_edges = 0;
+  realtime     fall_time = -1.0;
+  realtime     edge_time = -1.0;
+  bit          was_reset = 0;
+  int          fall_edges = 0;
   logic        reset_reported = 0;
   logic        held_valid = 0;
   logic [36:0] held_data = '0;
@@ -16,16 +19,23 @@ module rdd_column_sink (
 
   initial col_ready = 1'b0;
 
+  always @(negedge rst_n)
+    fall_time = $realtime;
+
+  // counted as at the hub
   always @(posedge clk) begin
+    if (!rst_n)
+      fall_edges = (!was_reset || fall_time == edge_time) ? 1 : fall_edges + 1;
+    was_reset = !rst_n;
+    edge_time = $realtime;
+
     if (!rst_n) begin
-      reset_edges <= reset_edges + 1;
-      if (reset_edges > 0 && col_valid && !reset_reported) begin
-        fail("col_valid high during rst_pix_n");
+      if (fall_edges >= 2 && col_valid && !reset_reported) begin
+        fail($sformatf("col_valid high at clk_pix edge %0d of rst_pix_n", fall_edges));
         reset_reported <= 1'b1;
       end
       held_valid <= 1'b0;
     end else begin
-      reset_edges <= 0;
       reset_reported <= 1'b0;
       if (held_valid && (!col_valid || col_data != held_data))
         fail("column record withdrawn or changed before it was accepted");
diff --git a/tb/rdd_hub.sv b/tb/rdd_hub.sv
index b79e5a2..ecb81dd 100644
--- a/tb/rdd_hub.sv
+++ b/tb/rdd_hub.sv
@@ -20,7 +20,10 @@ module rdd_hub (
 
   pending_t pending[$];
   bit       tag_busy[64] = '{default: 0};
-  int       reset_edges = 0;
+  realtime  fall_time = -1.0;
+  realtime  edge_time = -1.0;
+  bit       was_reset = 0;
+  int       fall_edges = 0;
   logic     held_valid = 0;
   logic     idle_ready_low = 0;
   logic [27:0] held_address = '0;
@@ -39,14 +42,25 @@ module rdd_hub (
     core_cycle <= core_cycle + 1;
   end
 
+  always @(negedge rst_n)
+    fall_time = $realtime;
+
+  // Edges are counted from the fall of rst_core_n, and one in its time step counts as
+  // before it. Such an edge may read as the first when it runs ahead of the fall
+  // process, and the next edge corrects the count. The core enters reset at the
+  // second edge, whose transfers are still performed, so the checks start at the third.
   always @(posedge clk) begin
+    if (!rst_n)
+      fall_edges = (!was_reset || fall_time == edge_time) ? 1 : fall_edges + 1;
+    was_reset = !rst_n;
+    edge_time = $realtime;
+
     if (!rst_n) begin
       // the hub is reset with the core and forgets every request
-      reset_edges <= reset_edges + 1;
-      if (reset_edges > 0 && rd_req_valid)
-        fail("rd_req_valid high during rst_core_n");
-      if (reset_edges > 0 && rd_rsp_ready)
-        fail("rd_rsp_ready high during rst_core_n");
+      if (fall_edges >= 3 && rd_req_valid)
+        fail($sformatf("rd_req_valid high at clk_core edge %0d of rst_core_n", fall_edges));
+      if (fall_edges >= 3 && rd_rsp_ready)
+        fail($sformatf("rd_rsp_ready high at clk_core edge %0d of rst_core_n", fall_edges));
       readout_idle = 0;
       pending.delete();
       for (int tag = 0; tag < 64; tag++)
@@ -58,7 +72,6 @@ module rdd_hub (
       rd_req_ready <= 1'b1;
     end else begin
       bit slot_free;
-      reset_edges <= 0;
 
       // rd_rsp_ready is high while no readout is active (interface reference)
       if (readout_idle)
diff --git a/tb/tipton_rdd_tb.sv b/tb/tipton_rdd_tb.sv
index 22cc5e0..5be46de 100644
--- a/tb/tipton_rdd_tb.sv
+++ b/tb/tipton_rdd_tb.sv
@@ -144,22 +144,33 @@ module tipton_rdd_tb;
     forever #6.734 clk_pix = !clk_pix;
   end
 
-  // The output FIFO empties when rst_core_n falls, so at most the record
-  // already in the column port register can still be taken. A fall in the same
-  // time step as a clk_pix edge counts as after that edge: rst_core_late follows
-  // rst_core_n 1 ps later, so the edge's transfer and the record that the edge
-  // loads into the port register belong to the time before the reset.
+  // Records taken while rst_core_n is low, with clk_pix edges counted as at the hub.
+  // The output FIFO read side is cleared at the first or second edge after the fall,
+  // so after the second only the record then held in the column port register may
+  // still be taken.
+  realtime core_fall_time = -1.0;
+  realtime pix_edge_time = -1.0;
+  bit core_was_reset = 0;
+  int core_fall_edges = 0;
   int core_reset_records = 0;
-  logic rst_core_late;
-  always @(rst_core_n) rst_core_late <= #0.001 rst_core_n;
+  always @(negedge rst_core_n)
+    core_fall_time = $realtime;
   always @(posedge clk_pix) begin
-    if (rst_core_late !== 1'b0) begin
-      core_reset_records <= 0;
-    end else if (col_valid && col_ready && rst_pix_n) begin
-      core_reset_records <= core_reset_records + 1;
-      if (core_reset_records == 1)
-        fail("more than one column record delivered during rst_core_n");
+    if (rst_core_n === 1'b0) begin
+      if (!core_was_reset || core_fall_time == pix_edge_time) begin
+        core_fall_edges = 1;
+        core_reset_records = 0;
+      end else begin
+        core_fall_edges++;
+      end
+      if (core_fall_edges > 2 && col_valid && col_ready && rst_pix_n) begin
+        core_reset_records++;
+        if (core_reset_records == 2)
+          fail("more than one column record delivered during rst_core_n after its second clk_pix edge");
+      end
     end
+    core_was_reset = (rst_core_n === 1'b0);
+    pix_edge_time = $realtime;
   end
 
   // scan_out is low in functional mode (interface reference, Ports); checked at every
@@ -197,6 +208,7 @@ module tipton_rdd_tb;
     bench = new(bus, test_name);
     case (test_name)
       "workload": watchdog_ns = 1500000.0;
+      "resets": watchdog_ns = 2000000.0;
       "reset_min": watchdog_ns = 1500000.0;
       "reorder": watchdog_ns = 1500000.0;
       "level2": watchdog_ns = 6000000.0;
diff --git a/tests/cases/core_reset_tags_outstanding.txt b/tests/cases/core_reset_tags_outstanding.txt
index ea8364a..c6296b0 100644
--- a/tests/cases/core_reset_tags_outstanding.txt
+++ b/tests/cases/core_reset_tags_outstanding.txt
@@ -12,7 +12,8 @@ Drive
   once STATUS.RUNNING reads 1, and issue the same readout.
 
 Expect
-  rd_req_valid and rd_rsp_ready are low during the reset.
+  rd_req_valid and rd_rsp_ready are low from the third clk_core edge after
+  rst_core_n falls until the end of the reset.
   CTRL.RUN reads 0 and EVENTS.RESET_ENDED is set after the reset.
   No rd_req_valid after the reset until the new command is accepted.
   The first request of the new readout carries tag 0, and its records equal
diff --git a/tests/cases/reset_rules.txt b/tests/cases/reset_rules.txt
index 4a1d0fb..5864375 100644
--- a/tests/cases/reset_rules.txt
+++ b/tests/cases/reset_rules.txt
@@ -6,27 +6,51 @@ Drive
   checkers read the design's internal signals, which the sign-off bench may
   not do, so this top (tests/resets/reset_rules_tb.sv) is built and run by
   make check-reset-rules.
+  The resets at random points of test=resets (see resets.txt) drive the
+  synchronizers at and near every edge of their clocks.
 
 Expect
-  Each synchronizer output asserts as soon as its reset port falls (the
-  clk_cfg one at the latest at the second clk_cfg edge), and is released no
-  earlier than the second edge of its clock after the reset port rises (the
-  third for clk_cfg) and no later than one edge after that, as the
-  specification gives in Resets. A release in the same time step as a clock
-  edge is counted and left unchecked.
+  Each synchronizer output asserts exactly at one edge of its clock after
+  its reset port falls and is released exactly at a later edge after the
+  port rises, as the specification gives in Resets for zero-delay
+  simulation:
+
+    Instances                                  Asserted at edge  Released at edge
+    u_reset_core, u_reset_acq_core,            2                 4
+    u_reset_pix_core (clk_core)
+    u_reset_acq, u_reset_core_acq,             1                 3
+    u_reset_pix, u_reset_core_pix,
+    u_reset_cfg
+
+  Edges are counted strictly after the change of the port, so an edge in
+  the time step of the fall or rise counts as before it. A rise in the time
+  step of an edge may be taken by that edge, and that release may then come
+  one edge earlier. Every release is checked, and an instance with no
+  checked assertion or release fails the run.
+  In functional mode a synchronizer output changes only in the time step of
+  a rising edge of its clock. A change at any other time fails with the
+  instance and the time since its clock's last edge.
   While rst_core_n is in effect in clk_core, the fill counts of both column
   walkers and r1_tail_valid of the column reducer read 0, because every
   clk_core flop is reset. In test=resets each of them is loaded in the
   cycle before at least one of the resets, or the run fails.
+  In test=resets, at least one rst_pix_n and one rst_acq_n alone take
+  effect in clk_core while the reorder ring holds a response and
+  out-of-order words are stored, and at least one rst_core_n alone takes
+  effect in clk_pix while a record is taken at the column port with another
+  in the skid register or the output FIFO, or the run fails.
 
 Not reachable at the ports
+  A synchronizer output that changes between clock edges can put a flop
+  that its reset does not clear, a clock-gate enable or a macro input into
+  its setup and hold window. The simulation has no such window, so the
+  ports show nothing, and only the rule above finds it.
   A first synchronizer flop held at 1 (u_reset_core_acq.meta_q stuck at 1)
-  releases the clk_acq side of the entry FIFO one clk_acq edge after
-  rst_core_n rises instead of two. The chain that must end before that
-  release (RUN at 0 through the clk_acq synchronizer and the reducer's
-  state) takes 100.1 ns from the fall of rst_core_n, so the reset must last
-  92.1 ns instead of 84.1 ns. The shortest legal reset is 272.3 ns, so the
-  chain still ends first, and the early release reaches no port.
+  releases the clk_acq side of the entry FIFO at the second clk_acq edge
+  after rst_core_n rises instead of the third. The chain that must end
+  before that release (RUN at 0 through the clk_acq synchronizer and the
+  reducer's state) is far shorter than the shortest legal reset of
+  272.3 ns, so it still ends first, and the early release reaches no port.
   A walker fill count or r1_tail_valid left without its reset keeps a stale
   value through rst_core_n. The ZOOM gate is closed from the reset until a
   command is accepted, and a command clears both fill counts with its load
@@ -41,3 +65,6 @@ Fault runs
   synchronizer's first flop reset to 1, the walkers' fill count without its
   reset, and r1_tail_valid without its reset. Each must fail test=resets on
   its own rule.
+  A copy of tipton_rdd.sv with SYNC_ASSERT at 0 in every synchronizer,
+  whose outputs then assert with the raw port, must fail test=resets on an
+  output change between clock edges.
diff --git a/tests/cases/resets.txt b/tests/cases/resets.txt
index e9e7e73..b053db6 100644
--- a/tests/cases/resets.txt
+++ b/tests/cases/resets.txt
@@ -14,20 +14,42 @@ Drive
   reset and into the first clk_cfg cycle after.
   rst_core_n on an idle block after an odd and an even number of GO writes,
   and after a GO written during the reset (see core_reset_go.txt).
+  Each of rst_pix_n, rst_acq_n and rst_core_n alone at points of the clock
+  cycles drawn from +seed. The reset falls after a rising edge of one of the
+  clocks that it feeds, in the edge's own time step, 1 to 200 ps after it,
+  1 to 200 ps before the next edge, or anywhere between, and every such
+  clock and place is taken once. Its length is the minimum plus 0 to 20 ns,
+  so its release also falls at a random point.
+  rst_pix_n (8 points) and rst_acq_n (8 points) during a zoom readout of
+  600 columns with col_ready high, while the hub answers out of order with
+  a latency of 10 to 50 cycles, once a response has been accepted at the
+  last clk_core edge with at least 4 reads outstanding. After each, the next
+  readout follows, after a new acquisition for rst_acq_n.
+  rst_core_n (12 points) during a readout of 2 to 8 samples a column, whose
+  records outrun the column port, once records have been taken at three
+  clk_pix edges in a row, then a new acquisition and readout.
 
 Expect
-  No transfer is accepted on a port while its domain is in reset:
-  rd_req_valid and rd_rsp_ready low from the second clk_core edge, col_valid
-  low from the second clk_pix edge of rst_pix_n, and the AXI readies and
-  response valids low from the third clk_cfg edge. During rst_core_n at most
-  the record already presented at the column port is taken.
+  No transfer is accepted on a port while its domain is in reset, counted
+  in edges after the fall, with an edge in the time step of the fall
+  counting as before it: rd_req_valid and rd_rsp_ready low from the third
+  clk_core edge after rst_core_n falls, col_valid low from the second
+  clk_pix edge after rst_pix_n falls, no AXI transfer from the second
+  clk_cfg edge after rst_cfg_n falls, and the AXI readies and response
+  valids low from the third.
+  During rst_core_n, at most one record is taken after the second clk_pix
+  edge after the fall, and every record taken during the reset is the
+  model's next record.
   After rst_acq_n or rst_core_n: CTRL.RUN and STATUS.RUNNING read 0, word and
   block counts read 0, and RESET_ENDED is set if RUN was 1.
-  rst_core_n ends a readout at once with READOUT_STATUS at 0, and no request
-  follows until a new command, whose first request carries tag 0.
+  rst_core_n ends a readout as clk_core enters reset, with READOUT_STATUS at
+  0, and no request follows until a new command, whose first request
+  carries tag 0.
   rst_acq_n, rst_pix_n and rst_cfg_n abort a readout (ABORTED 1), every
   outstanding read is still accepted, and the records delivered are a prefix
-  of the model's.
+  of the model's. For the resets at random points, cfg_irq (READOUT_DONE
+  enabled) rises only once no read is outstanding, and the next readout
+  equals the model.
   Roll records after rst_pix_n continue as the model's roll entries.
   After rst_cfg_n the registers read their reset values, the write presented
   through the reset is performed once, and the record is kept and reads out.
diff --git a/tests/resets/reset_rules_tb.sv b/tests/resets/reset_rules_tb.sv
index bdb1355..efee1cb 100644
--- a/tests/resets/reset_rules_tb.sv
+++ b/tests/resets/reset_rules_tb.sv
@@ -1,82 +1,138 @@
-// A synchronizer of STAGES flops releases its output at the STAGES-th edge
-// after its input rises, or one later, and never earlier. One with EDGE_ASSERT
-// asserts at the latest at the second edge after the fall, the others at once.
+// A synchronizer asserts its output exactly at the ASSERTS-th edge of its clock
+// after its input falls and releases it exactly at the RELEASES-th edge after the
+// input rises. In functional mode its output changes only in the time step of a
+// rising edge of its clock.
 module reset_release_check #(
   parameter string NAME = "",
-  parameter int    STAGES = 2,
-  parameter bit    EDGE_ASSERT = 1'b0
+  parameter int    ASSERTS = 1,
+  parameter int    RELEASES = 3
 ) (
   input logic clk,
+  input logic test_mode,
   input logic reset_n,
   input logic released_n
 );
   import rdd_bench_pkg::*;
 
-  longint  edges = 0;
-  longint  rise_edge = 0;
-  longint  fall_edge = 0;
   realtime edge_time = -1.0;
   realtime rise_time = -1.0;
+  realtime fall_time = -1.0;
+  int      edges = 0;
+  int      fall_mark = 0;
+  int      rise_mark = 0;
   bit      armed = 0;
+  bit      high_at_fall = 0;
+  bit      asserted = 0;
   bit      tied = 0;
   bit      reported = 0;
   int      releases = 0;
+  int      checked_releases = 0;
   int      tied_releases = 0;
+  int      checked_asserts = 0;
+  int      tied_asserts = 0;
+  bit      fall_tied = 0;
+  int      changes = 0;
+  int      stray_changes = 0;
 
-  always @(posedge clk) begin
-    edges++;
-    edge_time = $realtime;
-    if (rise_time == $realtime)
-      tied = 1;
-  end
-
+  // Edges are counted strictly after each change of the input, so an edge in its
+  // time step counts as before it whichever process runs first. The marks hold the
+  // number of edges up to and including that time step.
   always @(negedge reset_n) begin
-    fall_edge = edges;
-    armed = 1;
+    fall_time = $realtime;
+    fall_mark = edges;
+    fall_tied = (edge_time == $realtime);
+    high_at_fall = released_n;
+    asserted = 0;
+    armed = !test_mode;
   end
 
-  // A release in the same time step as a clock edge may count that edge or
-  // not, so it is left unchecked.
   always @(posedge reset_n) begin
-    rise_edge = edges;
     rise_time = $realtime;
+    rise_mark = edges;
     tied = (edge_time == $realtime);
-    if (armed)
+    if (armed && asserted)
       releases++;
   end
 
-  // sampled away from the clock edge
+  always @(posedge clk) begin
+    edges++;
+    edge_time = $realtime;
+    if (fall_time == $realtime) begin
+      fall_mark = edges;
+      fall_tied = 1;
+    end
+    if (rise_time == $realtime) begin
+      rise_mark = edges;
+      tied = 1;
+    end
+  end
+
+  // The clock process of this time step has run before the design's flops
+  // update, so an output change at an edge finds edge_time at the present time.
+  // Changes before the first edge of the clock are not counted.
+  always @(released_n) begin
+    if (edge_time >= 0.0 && !test_mode) begin
+      changes++;
+      if (edge_time != $realtime) begin
+        stray_changes++;
+        if (stray_changes == 1)
+          fail($sformatf("%s output changed to %0d %0.3f ns after the last edge of its clock, not at an edge",
+                         NAME, released_n, $realtime - edge_time));
+      end
+    end
+  end
+
+  // Sampled away from the clock edge. A rise in the time step of an edge may be
+  // taken by that edge or not, so its release may come one edge early.
   always @(negedge clk) begin
-    longint after;
+    int after;
+    int earliest;
+    if (test_mode)
+      armed = 0;
     if (armed && !reported) begin
-      if (reset_n) begin
-        after = edges - rise_edge;
-        if (tied) begin
-          if (after == 1)
-            tied_releases++;
-        end else if (after < STAGES && released_n) begin
-          fail($sformatf("%s released %0d edges of its clock after its input rose, through %0d flops", NAME,
-                         after, STAGES));
+      if (!reset_n) begin
+        after = edges - fall_mark;
+        if (after < ASSERTS && !released_n && high_at_fall) begin
+          fail($sformatf("%s asserted %0d edges of its clock after its input fell, not %0d", NAME, after,
+                         ASSERTS));
           reported = 1;
-        end else if (after > STAGES + 1 && !released_n) begin
-          fail($sformatf("%s still in reset %0d edges after its input rose", NAME, after));
+        end else if (after >= ASSERTS && released_n) begin
+          fail($sformatf("%s not asserted %0d edges after its input fell", NAME, after));
           reported = 1;
+        end else if (after == ASSERTS && high_at_fall) begin
+          checked_asserts++;
+          if (fall_tied)
+            tied_asserts++;
         end
-      end else begin
-        after = edges - fall_edge;
-        if (released_n && (!EDGE_ASSERT || after >= 2)) begin
-          fail($sformatf("%s not asserted %0d edges after its input fell", NAME, after));
+        if (!released_n)
+          asserted = 1;
+      end else if (asserted) begin
+        after = edges - rise_mark;
+        earliest = tied ? RELEASES - 1 : RELEASES;
+        if (after < earliest && released_n) begin
+          fail($sformatf("%s released %0d edges of its clock after its input rose, through %0d flops", NAME,
+                         after, RELEASES));
+          reported = 1;
+        end else if (after >= RELEASES && !released_n) begin
+          fail($sformatf("%s still in reset %0d edges after its input rose", NAME, after));
           reported = 1;
+        end else if (after == RELEASES) begin
+          checked_releases++;
+          if (tied)
+            tied_releases++;
+          armed = 0;
         end
       end
     end
   end
 
   final begin
-    $display("reset rules: %s released %0d times, %0d of them on a clock edge and not checked", NAME, releases,
-             tied_releases);
-    if (releases == tied_releases)
-      $display("reset rules: FAIL, no release of %s was checked", NAME);
+    $display("reset rules: %s asserted at edge %0d after %0d falls (%0d in the time step of an edge), released at edge %0d after %0d rises (%0d in the time step of an edge), %0d of %0d output changes away from an edge",
+             NAME, ASSERTS, checked_asserts, tied_asserts, RELEASES, checked_releases, tied_releases, stray_changes,
+             changes);
+    if (checked_asserts == 0 || checked_releases == 0 || checked_releases != releases)
+      $display("reset rules: FAIL, %s has %0d releases and %0d of them checked, %0d assertions checked", NAME,
+               releases, checked_releases, checked_asserts);
   end
 endmodule
 
@@ -85,23 +141,31 @@ module reset_rules_tb;
 
   tipton_rdd_tb bench ();
 
-  // reset synchronizer depth
-  reset_release_check #("u_reset_core", 2) core_check (
-    bench.dut.u_reset_core.clk, bench.dut.u_reset_core.rst_in_n, bench.dut.u_reset_core.rst_out_n);
-  reset_release_check #("u_reset_acq_core", 2) acq_core_check (
-    bench.dut.u_reset_acq_core.clk, bench.dut.u_reset_acq_core.rst_in_n, bench.dut.u_reset_acq_core.rst_out_n);
-  reset_release_check #("u_reset_pix_core", 2) pix_core_check (
-    bench.dut.u_reset_pix_core.clk, bench.dut.u_reset_pix_core.rst_in_n, bench.dut.u_reset_pix_core.rst_out_n);
-  reset_release_check #("u_reset_acq", 2) acq_check (
-    bench.dut.u_reset_acq.clk, bench.dut.u_reset_acq.rst_in_n, bench.dut.u_reset_acq.rst_out_n);
-  reset_release_check #("u_reset_core_acq", 2) core_acq_check (
-    bench.dut.u_reset_core_acq.clk, bench.dut.u_reset_core_acq.rst_in_n, bench.dut.u_reset_core_acq.rst_out_n);
-  reset_release_check #("u_reset_pix", 2) pix_check (
-    bench.dut.u_reset_pix.clk, bench.dut.u_reset_pix.rst_in_n, bench.dut.u_reset_pix.rst_out_n);
-  reset_release_check #("u_reset_core_pix", 2) core_pix_check (
-    bench.dut.u_reset_core_pix.clk, bench.dut.u_reset_core_pix.rst_in_n, bench.dut.u_reset_core_pix.rst_out_n);
-  reset_release_check #("u_reset_cfg", 3, 1'b1) cfg_check (
-    bench.dut.u_reset_cfg.clk, bench.dut.u_reset_cfg.rst_in_n, bench.dut.u_reset_cfg.rst_out_n);
+  // reset synchronizers, the clk_core ones with a stage ahead
+  reset_release_check #("u_reset_core", 2, 4) core_check (
+    bench.dut.u_reset_core.clk, bench.dut.u_reset_core.test_mode,
+    bench.dut.u_reset_core.rst_in_n, bench.dut.u_reset_core.rst_out_n);
+  reset_release_check #("u_reset_acq_core", 2, 4) acq_core_check (
+    bench.dut.u_reset_acq_core.clk, bench.dut.u_reset_acq_core.test_mode,
+    bench.dut.u_reset_acq_core.rst_in_n, bench.dut.u_reset_acq_core.rst_out_n);
+  reset_release_check #("u_reset_pix_core", 2, 4) pix_core_check (
+    bench.dut.u_reset_pix_core.clk, bench.dut.u_reset_pix_core.test_mode,
+    bench.dut.u_reset_pix_core.rst_in_n, bench.dut.u_reset_pix_core.rst_out_n);
+  reset_release_check #("u_reset_acq", 1, 3) acq_check (
+    bench.dut.u_reset_acq.clk, bench.dut.u_reset_acq.test_mode,
+    bench.dut.u_reset_acq.rst_in_n, bench.dut.u_reset_acq.rst_out_n);
+  reset_release_check #("u_reset_core_acq", 1, 3) core_acq_check (
+    bench.dut.u_reset_core_acq.clk, bench.dut.u_reset_core_acq.test_mode,
+    bench.dut.u_reset_core_acq.rst_in_n, bench.dut.u_reset_core_acq.rst_out_n);
+  reset_release_check #("u_reset_pix", 1, 3) pix_check (
+    bench.dut.u_reset_pix.clk, bench.dut.u_reset_pix.test_mode,
+    bench.dut.u_reset_pix.rst_in_n, bench.dut.u_reset_pix.rst_out_n);
+  reset_release_check #("u_reset_core_pix", 1, 3) core_pix_check (
+    bench.dut.u_reset_core_pix.clk, bench.dut.u_reset_core_pix.test_mode,
+    bench.dut.u_reset_core_pix.rst_in_n, bench.dut.u_reset_core_pix.rst_out_n);
+  reset_release_check #("u_reset_cfg", 1, 3) cfg_check (
+    bench.dut.u_reset_cfg.clk, bench.dut.u_reset_cfg.test_mode,
+    bench.dut.u_reset_cfg.rst_in_n, bench.dut.u_reset_cfg.rst_out_n);
 
   // Every clk_core flop is cleared by rst_core_n. The walkers' fill counts and
   // r1_tail_valid are reloaded before any port sees them, so only this check
@@ -141,6 +205,36 @@ module reset_rules_tb;
     was_reset <= !core_reset_n;
   end
 
+  // The resets at random points must meet the states they are aimed at: a response
+  // held in the reorder ring, with out-of-order words stored, when the clk_core copy
+  // of rst_pix_n or rst_acq_n takes effect, and a record taken at the column port
+  // with more behind it when the clk_pix copy of rst_core_n does. Each is sampled
+  // in the middle of the cycle that ends at the synchronizer's edge.
+  logic ring_held = 1'b0;
+  logic records_behind = 1'b0;
+  int   pix_ring_resets = 0;
+  int   acq_ring_resets = 0;
+  int   core_leaving_resets = 0;
+
+  always @(negedge bench.clk_core)
+    ring_held = bench.dut.u_reorder_buffer.ring_count_q != 2'd0 && bench.dut.u_reorder_buffer.stored_q != '0;
+
+  always @(negedge bench.clk_pix)
+    records_behind = bench.col_valid && bench.col_ready
+                     && (bench.dut.u_output.skid_valid_q || bench.dut.u_output.fifo_valid);
+
+  always @(negedge bench.dut.u_reset_pix_core.rst_out_n)
+    if (bench.rst_core_n && bench.rst_acq_n && ring_held)
+      pix_ring_resets++;
+
+  always @(negedge bench.dut.u_reset_acq_core.rst_out_n)
+    if (bench.rst_core_n && bench.rst_pix_n && ring_held)
+      acq_ring_resets++;
+
+  always @(negedge bench.dut.u_reset_core_pix.rst_out_n)
+    if (bench.rst_pix_n && records_behind)
+      core_leaving_resets++;
+
   // test=resets resets the core in mid-readout, where each of them is loaded
   final begin
     string test_name;
@@ -149,5 +243,9 @@ module reset_rules_tb;
     if ($value$plusargs("test=%s", test_name) && test_name == "resets"
         && (loaded[0] == 0 || loaded[1] == 0 || loaded[2] == 0))
       $display("reset rules: FAIL, a flop was never loaded when rst_core_n fell");
+    $display("reset rules: a response held in the reorder ring at %0d rst_pix_n and %0d rst_acq_n resets, records leaving at %0d rst_core_n resets",
+             pix_ring_resets, acq_ring_resets, core_leaving_resets);
+    if (test_name == "resets" && (pix_ring_resets == 0 || acq_ring_resets == 0 || core_leaving_resets == 0))
+      $display("reset rules: FAIL, a reset at a random point missed the traffic that it was aimed at");
   end
 endmodule
