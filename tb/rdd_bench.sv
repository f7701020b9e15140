import rdd_model_pkg::*;
import rdd_bench_pkg::*;

class rdd_bench;
  virtual rdd_bench_if bus;
  string test_name;
  int    accounted = 0;
  int    roll_checked = 0;

  function new(virtual rdd_bench_if bus, string test_name);
    this.bus = bus;
    this.test_name = test_name;
  endfunction

  task automatic finish_bench();
    if (model_faults != 0)
      fail($sformatf("reference model reported %0d mean or sum out of range", model_faults));
    $display("bench %s: %0d errors, %0d records, %0d reads, peak %0d outstanding, %0d idle cycles with rd_rsp_ready checked",
             test_name, errors, received.size(), hub_requests.size(), hub_peak_outstanding, hub_idle_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic fatal(string reason);
    fail(reason);
    finish_bench();
  endtask

  // configuration accesses

  task automatic cfg_access(bit write, logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                            output logic [31:0] result, output bit cut, output longint unsigned done);
    int ticket;
    int waited;
    ticket = cfg_tickets;
    cfg_tickets++;
    if (write && address == CMD_GO) begin
      readout_idle = 0;
      last_go_ticket = ticket;
    end
    cfg_queue.push_back('{write, address, data, strobe});
    waited = 0;
    while (cfg_completed <= ticket) begin
      @(posedge bus.clk_cfg);
      waited++;
      if (waited > 4000)
        fatal($sformatf("configuration %s of 0x%02h not answered", write ? string'("write") : string'("read"), address));
    end
    result = cfg_results[ticket];
    cut = cfg_cut[ticket];
    done = cfg_done_cycle[ticket];
  endtask

  task automatic cfg_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [31:0] result;
    bit cut;
    longint unsigned done;
    cfg_access(1, address, data, strobe, result, cut, done);
  endtask

  task automatic cfg_read(logic [7:0] address, output logic [31:0] data);
    bit cut;
    longint unsigned done;
    cfg_access(0, address, '0, '0, data, cut, done);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] mask, logic [31:0] wanted, string what);
    logic [31:0] data;
    cfg_read(address, data);
    if ((data & mask) != (wanted & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, wanted 0x%08h under mask 0x%08h", what, address,
                     data, wanted, mask));
  endtask

  task automatic wait_register(logic [7:0] address, logic [31:0] mask, logic [31:0] wanted, real timeout_ns,
                               string what);
    logic [31:0] data;
    real limit;
    limit = $realtime + timeout_ns;
    forever begin
      cfg_read(address, data);
      if ((data & mask) == (wanted & mask))
        return;
      if ($realtime > limit) begin
        fail($sformatf("%s: register 0x%02h still 0x%08h after %0.0f ns", what, address, data, timeout_ns));
        return;
      end
    end
  endtask

  // Marks the block idle for the hub's rd_rsp_ready check, after a read of
  // READOUT_STATUS with ACTIVE low whose ticket is at least 'ticket', when no GO or
  // ABORT write was queued after that ticket and no read is outstanding at the hub.
  // It adds no access, so the bench's timing is that of the runs before the check.
  function automatic void mark_idle(int ticket);
    if (last_go_ticket < ticket && hub_outstanding == 0)
      readout_idle = 1;
  endfunction

  task automatic wait_ns(real time_ns);
    #(time_ns);
    @(posedge bus.clk_cfg);
  endtask

  // resets

  task automatic pulse_resets(bit core, bit cfg, bit acq, bit pix, real length_ns);
    readout_idle = 0;
    if (core)
      bus.rst_core_n = 1'b0;
    if (cfg)
      bus.rst_cfg_n = 1'b0;
    if (acq)
      bus.rst_acq_n = 1'b0;
    if (pix)
      bus.rst_pix_n = 1'b0;
    #(length_ns);
    bus.rst_core_n = 1'b1;
    bus.rst_cfg_n = 1'b1;
    bus.rst_acq_n = 1'b1;
    bus.rst_pix_n = 1'b1;
  endtask

  task automatic bring_up();
    logic [31:0] data;
    #1.0;
    pulse_resets(1, 1, 1, 1, 400.0 + 20.0 * $urandom_range(10));
    repeat (8) @(posedge bus.clk_cfg);
    cfg_read(ID, data);
    if (data[31:16] != 16'h5244 || data[3:0] != 4'(BOUNDARIES_PER_WORD))
      fail($sformatf("ID reads 0x%08h", data));
    set_raw_base(6'($urandom_range(63)));
    // no GO since the reset, so no readout is active
    mark_idle(0);
  endtask

  task automatic set_raw_base(logic [5:0] base);
    raw_base = base;
    hub_memory.delete();
    cfg_write(RAW_BASE, {4'b0, base, 22'b0});
  endtask

  // acquisition

  task automatic set_channels(int weight0, int weight1, int weight2, int weight3);
    front_channel_weight[0] = weight0;
    front_channel_weight[1] = weight1;
    front_channel_weight[2] = weight2;
    front_channel_weight[3] = weight3;
  endtask

  task automatic front_end_idle();
    front_words_left = 0;
    repeat (3) @(posedge bus.clk_acq);
  endtask

  // The front end holds acq_valid low from the RUN write until RUNNING reads 1.
  task automatic start_acquisition(bit roll, int width, int width_while_starting = -1);
    logic [31:0] control;
    front_end_idle();
    front_recording = 0;
    cfg_read(CTRL, control);
    if (control[0])
      cfg_write(CTRL, 32'h0);
    cfg_write(ROLL_WIDTH, width);
    roll_width = (width < 2) ? 2 : width;
    restart_record();
    roll_checked = 0;
    cfg_write(CTRL, {30'b0, roll, 1'b1});
    if (width_while_starting >= 0) begin
      expect_register(STATUS, 32'h3, 32'h2, "STATUS.STARTING before a ROLL_WIDTH write");
      cfg_write(ROLL_WIDTH, width_while_starting);
    end
    wait_register(STATUS, 32'h3, 32'h1, 100.0 * 2.0 * 8.5106, "acquisition start");
    if (width_while_starting >= 0)
      expect_register(ROLL_WIDTH, 32'hFFFF, roll_width, "ROLL_WIDTH written while STARTING");
    front_recording = 1;
  endtask

  task automatic acquire(int words, int gap_percent);
    front_gap_percent = gap_percent;
    front_words_left = words;
    while (front_words_left > 0)
      @(posedge bus.clk_acq);
    @(posedge bus.clk_acq);
  endtask

  task automatic settle();
    for (int channel = 0; channel < 4; channel++) begin
      wait_register(WORD_COUNT + 8'(4 * channel), 32'h1FFFFF, word_count(channel), 20000.0,
                    $sformatf("word count of channel %0d", channel));
      wait_register(BLOCK_COUNT + 8'(4 * channel), 32'h07FF07FF,
                    block_count_register(settled_snapshot(channel)), 20000.0,
                    $sformatf("block count of channel %0d", channel));
    end
  endtask

  task automatic stop_acquisition();
    front_end_idle();
    repeat (4) @(posedge bus.clk_acq);
    cfg_write(CTRL, 32'h0);
    expect_register(STATUS, 32'hF, 32'h0, "STATUS after a stop");
    front_recording = 0;
    settle();
  endtask

  // readouts

  function automatic command_t make_command(int channel, real start, real step, int columns);
    command_t command;
    command.channel = channel;
    command.start = longint'(start * 65536.0);
    command.step = longint'(step * 65536.0);
    command.columns = columns;
    return command;
  endfunction

  task automatic program_command(command_t command);
    cfg_write(CMD_CHANNEL, command.channel);
    cfg_write(CMD_COLUMNS, command.columns);
    cfg_write(CMD_START_FRAC, command.start[15:0]);
    cfg_write(CMD_START_INT, command.start[47:16]);
    cfg_write(CMD_STEP_FRAC, command.step[15:0]);
    cfg_write(CMD_STEP_INT, command.step[47:16]);
  endtask

  task automatic read_snapshot(int channel, output snapshot_t snapshot);
    logic [31:0] data;
    cfg_read(WORD_COUNT + 8'(4 * channel), data);
    snapshot.words = int'(data[20:0]);
    cfg_read(BLOCK_COUNT + 8'(4 * channel), data);
    snapshot.fine = int'(data[10:0]);
    snapshot.level1 = int'(data[22:16]);
    snapshot.level2 = int'(data[26:24]);
  endtask

  task automatic check_no_stray(string where);
    if (received.size() > accounted) begin
      fail($sformatf("%0d column records arrived %s without a readout or roll entry, first %s",
                     received.size() - accounted, where, record_text(received[accounted])));
      accounted = received.size();
    end
  endtask

  task automatic issue_readout(command_t command, output readout_t readout, input logic [31:0] go = 32'h1,
                               input bit quick = 0, input logic [31:0] clear = 32'h3F);
    logic [31:0] result;
    logic [31:0] status;
    logic [31:0] events;
    bit cut;
    check_no_stray("before a readout");
    program_command(command);
    cfg_write(EVENTS, clear);
    readout.command = command;
    $display("%0.1f ns: readout of channel %0d, start %0.4f, step %0.4f, %0d columns", $realtime,
             command.channel, command.start / 65536.0, command.step / 65536.0, command.columns);
    read_snapshot(command.channel, readout.low);
    readout.first_record = received.size();
    readout.first_request = hub_requests.size();
    readout.delivered = 0;
    readout.aborted = 0;
    readout.items = 0;
    cfg_access(1, CMD_GO, go, 4'hF, result, cut, readout.go_cycle);
    if (quick)
      return;
    repeat (8) @(posedge bus.clk_cfg);
    cfg_read(READOUT_STATUS, status);
    cfg_read(EVENTS, events);
    if (status[18] || events[1])
      fail($sformatf("command refused: channel %0d, %0d columns", command.channel, command.columns));
    else if (!status[16] && !events[0])
      fail("GO neither accepted nor refused within 8 clk_cfg cycles");
    else if (!events[0]) begin
      cfg_read(STATUS, status);
      cfg_read(EVENTS, events);
      if (!status[2] && !events[0])
        fail("STATUS.READOUT_ACTIVE low during a readout");
    end
  endtask

  // Compares the records and raw reads of one readout with the model, for
  // every snapshot between the counts read before the GO write and after the end.
  task automatic check_readout(inout readout_t readout, input bit records_lost);
    int count;
    int best_match;
    int best_fine;
    int best_level1;
    int best_level2;
    bit matched;
    int requests;
    snapshot_t high;

    count = received.size() - readout.first_record;
    requests = hub_requests.size() - readout.first_request;
    high = readout.high;
    if (high.words < readout.low.words)
      high = readout.low;
    if (high.fine < readout.low.fine)
      high.fine = readout.low.fine;
    if (high.level1 < readout.low.level1)
      high.level1 = readout.low.level1;
    if (high.level2 < readout.low.level2)
      high.level2 = readout.low.level2;

    if (!readout.aborted) begin
      int least;
      int most;
      least = deliverable_columns(readout.command, readout.low.words);
      most = deliverable_columns(readout.command, high.words);
      if (readout.delivered < least || readout.delivered > most)
        fail($sformatf("readout delivered %0d columns, the snapshot allows %0d to %0d", readout.delivered,
                       least, most));
    end
    if (count > readout.delivered || (!records_lost && count != readout.delivered))
      fail($sformatf("%0d records reached the column port, READOUT_STATUS.COLUMNS is %0d", count,
                     readout.delivered));

    matched = 0;
    best_match = -1;
    best_fine = readout.low.fine;
    best_level1 = readout.low.level1;
    best_level2 = readout.low.level2;
    for (int fine = readout.low.fine; fine <= high.fine && !matched; fine++) begin
      for (int level1 = readout.low.level1; level1 <= high.level1 && !matched; level1++) begin
        for (int level2 = readout.low.level2; level2 <= high.level2 && !matched; level2++) begin
          snapshot_t snapshot;
          int good;
          int raw_wanted;
          bit requests_good;
          snapshot.words = high.words;
          snapshot.fine = fine;
          snapshot.level1 = level1;
          snapshot.level2 = level2;
          plan_readout(readout.command, snapshot);
          good = 0;
          while (good < count && good < plan_records.size()
                 && received[readout.first_record + good] == plan_records[good])
            good++;
          raw_wanted = (readout.delivered > 0 && readout.delivered <= plan_raw_through.size())
                       ? plan_raw_through[readout.delivered - 1] : 0;
          requests_good = readout.aborted ? (requests <= plan_raw_words.size()) : (requests == raw_wanted);
          for (int index = 0; index < requests && index < plan_raw_words.size() && requests_good; index++)
            if (hub_requests[readout.first_request + index] != int'(raw_address(readout.command.channel,
                                                                               plan_raw_words[index])))
              requests_good = 0;
          if (good == count && requests_good) begin
            matched = 1;
            readout.items = (readout.delivered > 0 && readout.delivered <= plan_items_through.size())
                            ? plan_items_through[readout.delivered - 1] : 0;
          end
          if (good > best_match) begin
            best_match = good;
            best_fine = fine;
            best_level1 = level1;
            best_level2 = level2;
          end
        end
      end
    end

    if (!matched) begin
      snapshot_t snapshot;
      snapshot.words = high.words;
      snapshot.fine = best_fine;
      snapshot.level1 = best_level1;
      snapshot.level2 = best_level2;
      plan_readout(readout.command, snapshot);
      if (best_match < count) begin
        int bad;
        bad = 0;
        for (int index = best_match; index < count && index < plan_records.size(); index++) begin
          if (received[readout.first_record + index] != plan_records[index]) begin
            if (bad < 6)
              $display("  column %0d: record %s, model %s", index, record_text(received[readout.first_record + index]),
                       record_text(plan_records[index]));
            bad++;
          end
        end
        fail($sformatf("column %0d of channel %0d: record %s, model %s (%0d of %0d records differ)",
                       best_match, readout.command.channel, record_text(received[readout.first_record + best_match]),
                       best_match < plan_records.size() ? record_text(plan_records[best_match]) : "none",
                       bad, count));
      end else begin
        int index;
        int raw_wanted;
        raw_wanted = (readout.delivered > 0 && readout.delivered <= plan_raw_through.size())
                     ? plan_raw_through[readout.delivered - 1] : 0;
        index = 0;
        while (index < requests && index < plan_raw_words.size()
               && hub_requests[readout.first_request + index] == int'(raw_address(readout.command.channel,
                                                                                  plan_raw_words[index])))
          index++;
        fail($sformatf("raw reads of the readout: %0d issued, model %0d, first difference at read %0d (0x%07h)",
                       requests, raw_wanted, index,
                       index < requests ? hub_requests[readout.first_request + index] : 0));
      end
    end
    if (count > 0)
      readout.last_cycle = received_cycle[readout.first_record + count - 1];
    accounted = received.size();
  endtask

  // Waits for the end of a readout and checks its status, records and reads.
  // expect_abort: 0 normal end, 1 aborted, 2 either.
  task automatic finish_readout(inout readout_t readout, input int expect_abort, input real timeout_ns,
                                input bit records_lost = 0);
    logic [31:0] data;
    real limit;
    int ticket;
    wait_register(EVENTS, READOUT_DONE, READOUT_DONE, timeout_ns, "end of readout");
    if (hub_outstanding != 0)
      fail($sformatf("readout ended with %0d reads outstanding, %0d not yet presented, rd_rsp_ready low for %0d cycles",
                     hub_outstanding, hub_waiting, hub_refused));
    ticket = cfg_tickets;
    cfg_read(READOUT_STATUS, data);
    if (!data[16])
      mark_idle(ticket);
    if (data[16])
      fail("READOUT_STATUS.ACTIVE still high after READOUT_DONE");
    expect_register(STATUS, 32'h4, 32'h0, "STATUS.READOUT_ACTIVE after READOUT_DONE");
    if (expect_abort != 2 && data[17] != expect_abort[0])
      fail($sformatf("READOUT_STATUS.ABORTED is %0d, wanted %0d", data[17], expect_abort));
    readout.aborted = data[17];
    readout.delivered = int'(data[11:0]);
    $display("%0.1f ns: readout ended, %0d columns%s", $realtime, readout.delivered,
             readout.aborted ? string'(", aborted") : string'(""));
    read_snapshot(readout.command.channel, readout.high);

    // drain the output FIFO
    limit = $realtime + 20000.0;
    while (!records_lost && received.size() < readout.first_record + readout.delivered && $realtime < limit)
      @(posedge bus.clk_pix);
    repeat (60) @(posedge bus.clk_pix);
    check_readout(readout, records_lost);
  endtask

  task automatic readout(command_t command, real timeout_ns = 300000.0, logic [31:0] clear = 32'h3F);
    readout_t result;
    issue_readout(command, result, 32'h1, 0, clear);
    finish_readout(result, 0, timeout_ns);
  endtask

  task automatic expect_refused(command_t command, string reason, bit other_active);
    logic [31:0] data;
    int records;
    int requests;
    records = received.size();
    requests = hub_requests.size();
    program_command(command);
    cfg_write(EVENTS, 32'h3F);
    cfg_write(CMD_GO, 32'h1);
    repeat (8) @(posedge bus.clk_cfg);
    expect_register(EVENTS, READOUT_DONE | CMD_REFUSED, CMD_REFUSED, {"refusal: ", reason});
    cfg_read(READOUT_STATUS, data);
    if (!data[18])
      fail({"READOUT_STATUS.REFUSED clear after a refusal: ", reason});
    if (data[16] != other_active)
      fail({"READOUT_STATUS.ACTIVE changed by a refusal: ", reason});
    repeat (100) @(posedge bus.clk_core);
    if (!other_active && (received.size() != records || hub_requests.size() != requests))
      fail({"refused command read or delivered data: ", reason});
    cfg_write(EVENTS, 32'h3F);
  endtask

  // roll entries received since the last check must be a subsequence of the
  // expected ones; only entries marked ROLL_REQUIRED may not be skipped
  task automatic check_roll(output int delivered);
    delivered = 0;
    for (int index = accounted; index < received.size(); index++) begin
      bit found;
      found = 0;
      while (roll_checked < roll_expected.size() && !found) begin
        if (roll_expected[roll_checked] == received[index] && roll_expected_state[roll_checked] != ROLL_NONE) begin
          found = 1;
        end else if (roll_expected_state[roll_checked] == ROLL_REQUIRED) begin
          fail($sformatf("roll entry %s missing, %s arrived instead", record_text(roll_expected[roll_checked]),
                         record_text(received[index])));
          accounted = received.size();
          roll_checked = roll_expected.size();
          return;
        end
        roll_checked++;
      end
      if (!found) begin
        fail($sformatf("roll record %s matches no expected roll entry", record_text(received[index])));
        accounted = received.size();
        roll_checked = roll_expected.size();
        return;
      end
      delivered++;
    end
    accounted = received.size();
  endtask

  // every required entry up to now must have arrived
  task automatic check_roll_complete();
    int delivered;
    int missing;
    check_roll(delivered);
    missing = 0;
    while (roll_checked < roll_expected.size()) begin
      if (roll_expected_state[roll_checked] == ROLL_REQUIRED) begin
        if (missing == 0)
          fail($sformatf("roll entry %s never arrived", record_text(roll_expected[roll_checked])));
        missing++;
      end
      roll_checked++;
    end
    if (missing > 1)
      $display("  %0d required roll entries never arrived", missing);
  endtask

  task automatic hub_in_order(int latency);
    hub_reorder = 0;
    hub_latency_min = latency;
    hub_latency_max = latency;
    hub_request_stall = 0;
    hub_response_stall = 0;
  endtask

  task automatic hub_shuffled(int latency_min, int latency_max, int stall_percent);
    hub_reorder = 1;
    hub_latency_min = latency_min;
    hub_latency_max = latency_max;
    hub_request_stall = stall_percent;
    hub_response_stall = stall_percent;
  endtask

  task automatic expect_index_clean();
    expect_register(EVENTS, INDEX_ERROR, 32'h0, "INDEX_ERROR event");
  endtask

  // workload

  task automatic test_workload();
    readout_t result;
    longint unsigned cycles;
    hub_in_order(4);
    sink_mode = READY_HIGH;
    start_acquisition(0, 2);
    set_channels(0, 1, 0, 0);
    acquire(51300, 0);
    stop_acquisition();

    // Cycles count from the GO write's response, which comes a few cycles
    // before the command is accepted, so the figure is slightly pessimistic.
    issue_readout(make_command(1, 0.0, 400.0, 2048), result);
    finish_readout(result, 0, 700000.0);
    cycles = result.last_cycle - result.go_cycle;
    if (result.items < 50000)
      fail($sformatf("workload read %0d items, fewer than 50,000", result.items));
    if (cycles == 0)
      fail("workload delivered no record");
    else
      $display("FIGURE items_per_kcycle %0d", (1000 * longint'(result.items)) / cycles);
    $display("workload: %0d items, %0d records in %0d clk_core cycles", result.items, result.delivered, cycles);

    // pyramid levels with raw edges, the last column past the data
    readout(make_command(1, 100.5, 262144.75, 4));
    readout(make_command(1, 17.25, 16390.5, 8));
  endtask

  // reordered responses and a stalling renderer

  task automatic test_reorder();
    hub_shuffled(2, 40, 20);
    sink_mode = READY_BURSTS;
    start_acquisition(0, 2);
    set_channels(1, 0, 8, 1);
    acquire(40000, 5);
    stop_acquisition();

    readout(make_command(2, 0.0, 20.0, 2048));
    readout(make_command(2, 5000.25, 17000.5, 4));
    sink_mode = READY_RANDOM;
    sink_ready_percent = 30;
    readout(make_command(0, 3.5, 37.25, 300));
    hub_shuffled(1, 90, 40);
    sink_mode = READY_BURSTS;
    readout(make_command(2, 16383.0, 16385.0, 3));
    readout(make_command(3, 0.0, 48.0, 2048));

    // ZOOM stops while a raw read is presented, with and without request stalls
    hub_shuffled(4, 60, 0);
    hub_request_stall = 20;
    hub_stall_length = 8;
    sink_mode = READY_BURSTS;
    sink_high_longest = 40;
    sink_low_longest = 40;
    readout(make_command(2, 0.5, 20.0, 2048));
    hub_request_stall = 0;
    readout(make_command(2, 0.5, 20.0, 2048));

    // ZOOM stops while pyramid reads are queued behind slow raw words
    hub_shuffled(30, 60, 0);
    sink_high_longest = 60;
    sink_low_longest = 60;
    readout(make_command(2, 1000.25, 65537.0, 30));
    sink_high_longest = 40;
    sink_low_longest = 12;

    // columns of whole fine blocks stop ZOOM while pyramid reads are in flight
    for (int pass = 0; pass < 6; pass++) begin
      sink_mode = (pass % 2 == 0) ? READY_BURSTS : READY_RANDOM;
      sink_ready_percent = 10 + 10 * pass;
      readout(make_command(2, 0.0, (pass < 3) ? 16384.0 : 32768.0, 2048));
    end
    readout(make_command(2, 16384.0 * 3 - 40.0, 16384.0 * 2 + 80.0, 4));

    // an abort with pyramid reads in flight, then a readout of other entries at once
    hub_in_order(4);
    sink_mode = READY_HIGH;
    for (int delay = 10; delay <= 20; delay++) begin
      readout_t aborted;
      issue_readout(make_command(2, 0.0, 16384.0, 2048), aborted, 32'h1, 1);
      repeat (delay) @(posedge bus.clk_cfg);
      cfg_write(CMD_GO, 32'h2);
      finish_readout(aborted, 2, 20000.0);
      readout(make_command(2, 114688.0, 32768.0, 2048));
    end
    $display("reorder: peak of %0d reads outstanding, col_valid held against col_ready low for %0d clk_pix cycles",
             hub_peak_outstanding, sink_stalled);
  endtask

  // roll entries against a stalled renderer, then the pyramid

  task automatic test_roll_overrun();
    int long_widths[2] = '{1026, 16384};
    int delivered;
    int total;
    logic [31:0] overruns;
    hub_in_order(4);
    sink_mode = READY_LOW;
    roll_state = ROLL_MAYBE;
    start_acquisition(1, 4);
    expect_register(STATUS, 32'hF, 32'h9, "STATUS in roll mode");
    set_channels(3, 0, 0, 1);
    acquire(5000, 0);
    wait_ns(2000.0);
    sink_mode = READY_HIGH;
    wait_ns(3000.0);
    roll_state = ROLL_REQUIRED;
    acquire(800, 0);
    wait_ns(2000.0);
    roll_state = ROLL_NONE;

    check_roll(delivered);
    check_roll_complete();
    total = roll_expected.size();
    cfg_read(ROLL_OVERRUNS, overruns);
    if (int'(overruns[15:0]) + delivered != total)
      fail($sformatf("%0d roll entries delivered and %0d overruns counted, %0d completed", delivered,
                     overruns[15:0], total));
    if (overruns == 0)
      fail("the renderer stall caused no roll overrun");
    expect_register(EVENTS, ROLL_OVERRUN, ROLL_OVERRUN, "ROLL_OVERRUN event");
    $display("roll_overrun: %0d entries, %0d delivered, %0d overruns", total, delivered, overruns);

    stop_acquisition();
    cfg_write(ROLL_OVERRUNS, 32'h0);
    expect_register(ROLL_OVERRUNS, 32'hFFFF, 32'h0, "ROLL_OVERRUNS after a write");
    expect_index_clean();

    // the pyramid holds every fine entry in place
    readout(make_command(0, 0.0, 16384.0, 4));
    readout(make_command(0, 1000.0, 20000.0, 3));
    readout(make_command(3, 8.0, 1000.0, 100));

    // long roll columns of high samples, the widths taking bit 10 of W - 2 and a
    // reciprocal of a single bit, so every carry of the roll product counts
    sink_mode = READY_HIGH;
    set_channels(0, 0, 0, 1);
    foreach (long_widths[index]) begin
      roll_state = ROLL_REQUIRED;
      start_acquisition(1, long_widths[index]);
      acquire(2 * long_widths[index] + 8, 0);
      wait_ns(2000.0);
      roll_state = ROLL_NONE;
      check_roll_complete();
      stop_acquisition();
    end

    // Repeat the widest with the level-2 pattern, whose words all have one sum,
    // because a wrong product bit of random words averages out over a column.
    front_pattern_words = 2 * long_widths[1] + 8;
    roll_state = ROLL_REQUIRED;
    start_acquisition(1, long_widths[1]);
    acquire(2 * long_widths[1] + 8, 0);
    wait_ns(2000.0);
    roll_state = ROLL_NONE;
    check_roll_complete();
    stop_acquisition();
    front_pattern_words = 0;
  endtask

  // readouts of a record that is still filling

  task automatic test_filling();
    hub_in_order(6);
    hub_request_stall = 10;
    hub_response_stall = 10;
    sink_mode = READY_RANDOM;
    sink_ready_percent = 70;
    start_acquisition(0, 2);
    set_channels(0, 0, 0, 1);
    front_gap_percent = 0;
    front_words_left = 1000000;

    while (front_sent[3] < 2500)
      @(posedge bus.clk_acq);
    readout(make_command(3, 0.0, 50.5, 2048));
    while (front_sent[3] < 6000)
      @(posedge bus.clk_acq);
    readout(make_command(3, 1000.0, 20000.0, 10));

    // windows past the data and near the record end
    readout(make_command(3, 16000000.0, 100.0, 5));
    readout(make_command(3, 0.0, 16.0, 64));
    readout(make_command(3, 16.0 * front_sent[3] + 200.0, 100.0, 10));
    readout(make_command(3, 16777000.0, 200.0, 4));
    readout(make_command(3, 16.0 * front_sent[3] - 300.0, 30.0, 40));

    // commands accepted around fine and level-1 publishes
    sink_mode = READY_HIGH;
    hub_in_order(4);
    for (int index = 0; index < 20; index++) begin
      int target;
      target = (front_sent[3] / 1024 + 1) * 1024;
      while (front_sent[3] < target)
        @(posedge bus.clk_acq);
      repeat ((index * 7) % 41) @(posedge bus.clk_cfg);
      if (index % 3 == 2)
        readout(make_command(3, 0.0, 262144.0, 1));
      else
        readout(make_command(3, 0.0, 16384.0, 64));
    end

    stop_acquisition();
    readout(make_command(3, 1000.0, 20000.0, 10));
    readout(make_command(3, 0.0, 262144.0, 2));
  endtask

  // a record long enough for two level-2 blocks and the upper fine macros

  task automatic test_level2();
    hub_in_order(4);
    sink_mode = READY_HIGH;
    front_pattern_words = 262144;
    start_acquisition(0, 2);
    set_channels(1, 0, 0, 0);
    front_gap_percent = 0;
    front_words_left = 575000;

    // the other channels' counts stay at 0 while channel 0 publishes
    while (front_sent[0] < 200000)
      @(posedge bus.clk_acq);
    for (int channel = 1; channel < 4; channel++) begin
      expect_register(WORD_COUNT + 8'(4 * channel), 32'h1FFFFF, 32'h0, "word count of an idle channel");
      expect_register(BLOCK_COUNT + 8'(4 * channel), 32'h07FF07FF, 32'h0, "block count of an idle channel");
    end

    // a command accepted as fine entry 255 completes level-1 block 15 and level-2 block 0
    while (front_sent[0] < 262144)
      @(posedge bus.clk_acq);
    repeat (6) @(posedge bus.clk_cfg);
    readout(make_command(0, 0.0, 4194304.0, 1));
    while (front_words_left > 0)
      @(posedge bus.clk_acq);

    // words of another channel once channel 0 is past 2^19 words
    set_channels(0, 1, 0, 0);
    acquire(100, 0);
    stop_acquisition();
    front_pattern_words = 0;

    // level-2 block 0 reads 100, its level-1 blocks would give 99
    readout(make_command(0, 0.0, 4194304.0, 3));
    readout(make_command(0, 250000.0, 300000.0, 4));
    readout(make_command(0, 3.0, 4194310.5, 2));
    readout(make_command(0, 0.0, 1048576.0, 9));
    readout(make_command(0, 123456.75, 262145.0, 3));

    // A level-2 entry costs the read side one cycle, like any pyramid entry, so
    // word 262144 is requested as early as in a readout that starts with it.
    begin
      readout_t raw_first;
      readout_t level2_first;
      longint raw_wait;
      longint level2_wait;
      issue_readout(make_command(0, 4194304.0, 1024.0, 1), raw_first);
      finish_readout(raw_first, 0, 50000.0);
      issue_readout(make_command(0, 0.0, 4195328.0, 1), level2_first);
      finish_readout(level2_first, 0, 50000.0);
      if (hub_requests.size() <= level2_first.first_request || level2_first.first_request <= raw_first.first_request) begin
        fail("no raw read behind level-2 block 0");
      end else begin
        raw_wait = longint'(hub_request_cycle[raw_first.first_request]) - longint'(raw_first.go_cycle);
        level2_wait = longint'(hub_request_cycle[level2_first.first_request]) - longint'(level2_first.go_cycle);
        $display("level2: first raw read %0d cycles after GO, %0d behind level-2 block 0", raw_wait, level2_wait);
        if (level2_wait > raw_wait + 4)
          fail($sformatf("raw read behind level-2 block 0 issued %0d cycles after GO, %0d without the block",
                         level2_wait, raw_wait));
      end
    end

    // fine entries on both sides of the boundary between the macro pairs
    readout(make_command(0, 16384.0 * 500, 16384.0, 64));
    readout(make_command(0, 16384.0 * 508 + 5.5, 65536.25, 2));
  endtask

  // a channel filled to its 2^20-word end

  // Readouts of the last fine blocks are issued while the end passes, then
  // roll mode runs past the end, and the settled record is read at every level.
  task automatic test_record_end();
    int delivered;
    int full_columns;
    hub_in_order(4);
    sink_mode = READY_HIGH;
    start_acquisition(0, 64);
    cfg_write(IRQ_ENABLE, RECORD_FULL);
    set_channels(1, 0, 0, 0);
    front_gap_percent = 0;
    front_words_left = RECORD_WORDS + 1600;

    while (front_sent[0] < RECORD_WORDS - 12000)
      @(posedge bus.clk_acq);
    expect_register(STATUS, 32'hF0, 32'h0, "RECORD_FULL before the end");
    expect_register(EVENTS, RECORD_FULL, 32'h0, "RECORD_FULL event before the end");
    if (bus.cfg_irq !== 1'b0)
      fail("cfg_irq high before the end of the record");

    // Readouts across the end of the filling record, the short ones taking their
    // snapshots a few hundred words apart. They clear only their own events, so
    // that RECORD_FULL and INDEX_ERROR stay to be read.
    readout(make_command(0, 16777216.0 - 16384.0 * 16 - 5.5, 16384.0 * 2 + 1000.25, 8), 300000.0, KEEP_EVENTS);
    while (front_sent[0] < RECORD_WORDS - 800)
      @(posedge bus.clk_acq);
    while (front_sent[0] < RECORD_WORDS + 300)
      readout(make_command(0, 16777216.0 - 9600.5, 100.25, 100), 300000.0, KEEP_EVENTS);
    while (front_words_left > 0)
      @(posedge bus.clk_acq);

    // the count saturates and the pyramid stops at entry 1,023
    wait_register(WORD_COUNT, 32'h1FFFFF, RECORD_WORDS, 5000.0, "word count at the end of the record");
    expect_register(BLOCK_COUNT, 32'h07FF07FF, 32'h04400400, "block count at the end of the record");
    expect_register(STATUS, 32'hFF, 32'h11, "STATUS at the end of the record");
    expect_register(EVENTS, RECORD_FULL | INDEX_ERROR, RECORD_FULL, "EVENTS at the end of the record");
    if (bus.cfg_irq !== 1'b1)
      fail("cfg_irq low after the RECORD_FULL event with its enable set");

    // roll entries go on past the end, on the full channel and on another one
    cfg_write(CTRL, 32'h3);
    wait_ns(1000.0);
    expect_register(STATUS, 32'hFF, 32'h19, "STATUS in roll mode after the end");
    roll_state = ROLL_REQUIRED;
    full_columns = roll_expected.size();
    set_channels(3, 1, 0, 0);
    acquire(2048 + 64, 0);
    wait_ns(2000.0);
    roll_state = ROLL_NONE;
    check_roll(delivered);
    check_roll_complete();
    if (delivered != roll_expected.size() - full_columns)
      fail($sformatf("%0d roll entries delivered past the end of channel 0, %0d completed", delivered,
                     roll_expected.size() - full_columns));
    $display("record_end: %0d roll entries past the end, channel 0 at %0d words sent", delivered, front_sent[0]);
    if (front_sent[0] < RECORD_WORDS + 2 * WORDS_PER_FINE)
      fail($sformatf("only %0d words of channel 0 sent", front_sent[0]));
    stop_acquisition();
    expect_register(STATUS, 32'hF0, 32'h10, "RECORD_FULL after the stop");
    expect_index_clean();

    // the settled record at every level, its last words, and the channel after it
    readout(make_command(0, 0.0, 4194304.0, 4));
    readout(make_command(0, 0.0, 262144.0, 64));
    readout(make_command(0, 16384.0 * 960, 16384.0, 64));
    readout(make_command(0, 16777216.0 - 1000.0, 100.0, 12));
    readout(make_command(0, 3.0, 4194304.5, 4));
    readout(make_command(0, 16777216.0 - 3.0 * 24576.25, 24576.25, 4));
    readout(make_command(0, 0.0, 16384.0, 4));
    readout(make_command(0, 16777200.0, 100.0, 3));
    readout(make_command(1, 0.0, 16.5, 100));

    // a new start clears the end of the record
    cfg_write(EVENTS, 32'h3F);
    start_acquisition(0, 2);
    expect_register(STATUS, 32'hF0, 32'h0, "RECORD_FULL after a new start");
    expect_register(WORD_COUNT, 32'h1FFFFF, 32'h0, "word count after a new start");
    expect_register(EVENTS, RECORD_FULL, 32'h0, "RECORD_FULL event after a new start");
    repeat (2) @(posedge bus.clk_cfg);
    if (bus.cfg_irq !== 1'b0)
      fail("cfg_irq high after the RECORD_FULL event was cleared");
    cfg_write(IRQ_ENABLE, 32'h0);
    stop_acquisition();
  endtask

  // narrow columns, several column ends in a word

  task automatic test_narrow();
    readout_t result;
    int count;
    int span;
    hub_in_order(3);
    sink_mode = READY_HIGH;
    start_acquisition(0, 2);
    set_channels(1, 0, 3, 0);
    acquire(1200, 0);
    stop_acquisition();

    issue_readout(make_command(2, 0.0, 1.0, 2048), result);
    finish_readout(result, 0, 100000.0);
    count = result.delivered;
    if (count > 1 && received_pix.size() >= result.first_record + count) begin
      span = received_pix[result.first_record + count - 1] - received_pix[result.first_record];
      $display("FIGURE records_per_kpix %0d", (1000 * (count - 1)) / span);
      if (span > count - 1 + 16)
        fail($sformatf("%0d records at step 1.0 took %0d clk_pix cycles with col_ready high", count, span));
    end

    sink_mode = READY_RANDOM;
    sink_ready_percent = 60;
    readout(make_command(2, 7.5, 2.75, 500));
    sink_mode = READY_BURSTS;
    readout(make_command(2, 0.25, 5.0, 400));
    sink_mode = READY_HIGH;
    hub_shuffled(2, 20, 10);
    readout(make_command(0, 0.5, 1.0, 1000));
    readout(make_command(2, 3.0, 1.5, 2048));
    readout(make_command(2, 1.0, 3.0625, 2048));

    // segments inside a word from high samples, wide widths 2 to 16
    start_acquisition(0, 2);
    set_channels(0, 0, 1, 2);
    acquire(900, 0);
    stop_acquisition();
    hub_in_order(3);
    readout(make_command(3, 0.75, 1.5, 1000));
    readout(make_command(3, 0.5, 4.5, 300));
    readout(make_command(3, 2.25, 6.25, 300));
    readout(make_command(3, 1.0, 9.5, 300));
    readout(make_command(3, 0.0, 12.75, 300));
    readout(make_command(3, 3.5, 15.5, 200));
    for (int width = 2; width <= 16; width++) begin
      readout(make_command(3, 0.125 * width, width - 0.625, 250));
      readout(make_command(2, 0.25 * width, width - 0.375, 150));
    end

    test_short_sums();
  endtask

  // Every single-bit fault of the short multiply's carry-save rows that some
  // width and sum can show is shown by one of these pairs {width, sum}. The
  // pairs were found by simulating those faults over every width up to 15 and
  // every sum, because random samples leave about one fault in eight unseen.
  // Widths 2, 4, 8 and 16 are missing because their rows never carry.
  localparam int SHORT_SUMS = 78;
  localparam int SHORT_SUM_TABLE[SHORT_SUMS][2] = '{
    '{1, 182},
    '{3, 3}, '{3, 6}, '{3, 15}, '{3, 27}, '{3, 48}, '{3, 63}, '{3, 81}, '{3, 93}, '{3, 255},
    '{3, 435}, '{3, 452}, '{3, 492}, '{3, 507}, '{3, 639}, '{3, 642}, '{3, 705}, '{3, 753},
    '{5, 10}, '{5, 15}, '{5, 75}, '{5, 95}, '{5, 159}, '{5, 495}, '{5, 671}, '{5, 706},
    '{5, 715}, '{5, 727}, '{5, 820}, '{5, 890}, '{5, 927}, '{5, 930}, '{5, 985}, '{5, 989},
    '{5, 1024}, '{5, 1030}, '{5, 1042}, '{5, 1160}, '{5, 1170}, '{5, 1191},
    '{6, 12}, '{6, 30}, '{6, 126}, '{6, 714}, '{6, 726}, '{6, 762}, '{6, 943}, '{6, 1491},
    '{6, 1530},
    '{7, 7}, '{7, 112}, '{7, 1714}, '{7, 1728}, '{7, 1764},
    '{9, 27}, '{9, 846}, '{9, 1791}, '{9, 1971},
    '{10, 110}, '{10, 190}, '{10, 1451}, '{10, 2010},
    '{11, 815}, '{11, 1881}, '{11, 1958}, '{11, 2047}, '{11, 2299},
    '{12, 3011}, '{12, 3012},
    '{13, 143}, '{13, 325}, '{13, 1962}, '{13, 3068}, '{13, 3185},
    '{14, 3024},
    '{15, 2654}, '{15, 3584}, '{15, 3644}
  };

  // The reducer takes the column ends of a word four at a time, and the k-th
  // end of a pass (k = 1 to 3) closes a column inside the word through the
  // short multiply of record slot k. At a whole step, slot 3 is reached up to
  // width 5 and slot 2 up to width 7. Each width gets a region of its own,
  // long enough for every sum of the width to pass through each such slot.
  task automatic test_short_sums();
    logic [7:0] samples[$];
    command_t commands[$];
    int first;

    first = 0;
    while (first < SHORT_SUMS) begin
      int width;
      int count;
      int region;
      int columns;
      int last_word;
      int end_index;
      int placed[4];
      width = SHORT_SUM_TABLE[first][0];
      count = 0;
      while (first + count < SHORT_SUMS && SHORT_SUM_TABLE[first + count][0] == width)
        count++;
      region = samples.size();
      columns = 0;
      last_word = -1;
      end_index = 0;
      placed = '{default: 0};
      while (placed[1] < count || (width <= 7 && placed[2] < count) || (width <= 5 && placed[3] < count)) begin
        int last_sample;
        int slot;
        int sum;
        last_sample = (columns + 1) * width - 1;
        end_index = (last_sample / 16 == last_word) ? end_index + 1 : 0;
        last_word = last_sample / 16;
        slot = end_index % 4;
        sum = SHORT_SUM_TABLE[first + placed[slot] % count][1];
        placed[slot]++;
        for (int lane = 0; lane < width; lane++)
          samples.push_back(8'(sum / width + ((lane < sum % width) ? 1 : 0)));
        columns++;
        if (columns > 2048)
          fatal($sformatf("short sums of width %0d need more than 2,048 columns", width));
      end
      while (samples.size() % 16 != 0)
        samples.push_back(8'd0);
      commands.push_back(make_command(1, real'(region), real'(width), columns));
      first += count;
    end

    front_script.delete();
    for (int word = 0; word < samples.size() / 16; word++) begin
      word_t data;
      for (int lane = 0; lane < 16; lane++)
        data[8*lane +: 8] = samples[16 * word + lane];
      front_script.push_back(data);
    end
    hub_in_order(3);
    sink_mode = READY_HIGH;
    start_acquisition(0, 2);
    set_channels(0, 1, 0, 0);
    acquire(front_script.size(), 0);
    stop_acquisition();
    front_script.delete();
    foreach (commands[index])
      readout(commands[index]);
  endtask

  // each reset alone in mid-traffic

  task automatic expect_record_ended(string what, bit running);
    expect_register(CTRL, 32'h1, 32'h0, {"CTRL.RUN after ", what});
    expect_register(STATUS, 32'h3, 32'h0, {"STATUS.RUNNING after ", what});
    expect_register(EVENTS, RESET_ENDED, running ? RESET_ENDED : 32'h0, {"RESET_ENDED after ", what});
    for (int channel = 0; channel < 4; channel++) begin
      expect_register(WORD_COUNT + 8'(4 * channel), 32'h1FFFFF, 32'h0, {"word count after ", what});
      expect_register(BLOCK_COUNT + 8'(4 * channel), 32'h07FF07FF, 32'h0, {"block count after ", what});
    end
  endtask

  // records of a readout cut by a reset: a prefix of the model's, reads a prefix too
  task automatic check_cut_readout(inout readout_t result);
    result.aborted = 1;
    result.delivered = received.size() - result.first_record;
    result.high = result.low;
    check_readout(result, 1);
  endtask

  task automatic test_resets();
    readout_t result;
    logic [31:0] data;
    logic [5:0] base;
    hub_in_order(5);
    sink_mode = READY_HIGH;

    // rst_acq_n during acquisition; the stream goes on into the first cycle after
    start_acquisition(0, 2);
    set_channels(1, 1, 0, 0);
    front_gap_percent = 0;
    front_words_left = 1000000;
    wait_ns(3000.0);
    front_recording = 0;
    @(posedge bus.clk_acq);
    #1.0;
    pulse_resets(0, 0, 1, 0, reset_minimum_ns + 30.0);
    wait_ns(600.0);
    expect_record_ended("rst_acq_n", 1);
    front_end_idle();
    cfg_write(EVENTS, 32'h3F);

    // rst_acq_n during a readout
    start_acquisition(0, 2);
    set_channels(1, 0, 0, 0);
    acquire(2000, 0);
    stop_acquisition();
    sink_mode = READY_RANDOM;
    sink_ready_percent = 40;
    issue_readout(make_command(0, 0.0, 30.0, 2000), result);
    wait_ns(3000.0);
    pulse_resets(0, 0, 1, 0, reset_minimum_ns);
    finish_readout(result, 1, 50000.0);
    expect_record_ended("rst_acq_n during a readout", 0);

    // rst_core_n during acquisition and a readout
    start_acquisition(0, 2);
    set_channels(0, 1, 0, 0);
    front_words_left = 1000000;
    while (front_sent[1] < 3000)
      @(posedge bus.clk_acq);
    sink_mode = READY_RANDOM;
    sink_ready_percent = 50;
    issue_readout(make_command(1, 0.0, 25.0, 2048), result);
    wait_ns(4000.0);
    front_recording = 0;
    pulse_resets(1, 0, 0, 0, reset_minimum_ns + 50.0);
    cfg_read(READOUT_STATUS, data);
    if (data[16])
      fail("READOUT_STATUS.ACTIVE in the first access after rst_core_n");
    wait_ns(400.0);
    expect_register(READOUT_STATUS, 32'hFFFFFFFF, 32'h0, "READOUT_STATUS after rst_core_n");
    expect_record_ended("rst_core_n", 1);
    front_end_idle();
    wait_ns(2000.0);
    check_cut_readout(result);

    // rst_core_n with reads outstanding and stored out of order
    start_acquisition(0, 2);
    set_channels(1, 0, 0, 0);
    acquire(2048, 0);
    settle();
    hub_shuffled(40, 60, 0);
    sink_mode = READY_HIGH;
    issue_readout(make_command(0, 0.0, 16.0, 128), result);
    while (hub_outstanding < 8 && received.size() == result.first_record)
      @(posedge bus.clk_core);
    if (hub_outstanding < 8)
      fail("fewer than 8 reads outstanding before rst_core_n");
    #0.5;
    pulse_resets(1, 0, 0, 0, reset_minimum_ns);
    begin
      int requests;
      requests = hub_requests.size();
      wait_ns(1000.0);
      if (hub_requests.size() != requests)
        fail("read requests after rst_core_n without a new command");
    end
    expect_register(CTRL, 32'h1, 32'h0, "CTRL.RUN after rst_core_n with reads outstanding");
    expect_register(EVENTS, RESET_ENDED, RESET_ENDED, "RESET_ENDED after rst_core_n with reads outstanding");
    check_cut_readout(result);
    start_acquisition(0, 2);
    acquire(2048, 0);
    settle();
    issue_readout(make_command(0, 0.0, 16.0, 128), result);
    finish_readout(result, 0, 50000.0);
    if (hub_tags.size() > result.first_request && hub_tags[result.first_request] != 0)
      fail($sformatf("first read after rst_core_n carries tag %0d", hub_tags[result.first_request]));
    stop_acquisition();
    hub_in_order(5);

    // the block works again after a new start
    start_acquisition(0, 2);
    set_channels(0, 1, 1, 0);
    acquire(1600, 0);
    stop_acquisition();
    sink_mode = READY_HIGH;
    readout(make_command(1, 3.0, 21.0, 600));

    // rst_pix_n during a readout; col_ready is high in the first cycle after
    sink_mode = READY_RANDOM;
    sink_ready_percent = 50;
    issue_readout(make_command(2, 7.0, 33.0, 700), result);
    while (received.size() < result.first_record + 20)
      @(posedge bus.clk_pix);
    #0.5;
    pulse_resets(0, 0, 0, 1, reset_minimum_ns);
    sink_mode = READY_HIGH;
    finish_readout(result, 1, 50000.0, 1);
    readout(make_command(2, 7.0, 33.0, 300));

    // rst_pix_n during roll: roll goes on
    roll_state = ROLL_MAYBE;
    start_acquisition(1, 8);
    set_channels(0, 0, 1, 0);
    front_words_left = 1000000;
    wait_ns(500.0);
    roll_state = ROLL_REQUIRED;
    wait_ns(2000.0);
    roll_state = ROLL_MAYBE;
    wait_ns(500.0);
    pulse_resets(0, 0, 0, 1, reset_minimum_ns);
    wait_ns(500.0);
    roll_state = ROLL_REQUIRED;
    wait_ns(2000.0);
    roll_state = ROLL_MAYBE;
    front_end_idle();
    wait_ns(1000.0);
    roll_state = ROLL_NONE;
    check_roll_complete();
    cfg_write(CTRL, 32'h0);

    // rst_cfg_n during a readout, with a write presented through the reset
    start_acquisition(0, 2);
    set_channels(1, 0, 0, 0);
    acquire(2500, 0);
    settle();
    sink_mode = READY_RANDOM;
    sink_ready_percent = 40;
    issue_readout(make_command(0, 0.0, 30.0, 1300), result);
    wait_ns(3000.0);
    bus.rst_cfg_n = 1'b0;
    #50.0;
    fork
      cfg_write(ROLL_WIDTH, 32'd77);
    join_none
    #(reset_minimum_ns - 50.0);
    bus.rst_cfg_n = 1'b1;
    wait_register(READOUT_STATUS, 32'h10000, 32'h0, 50000.0, "readout end after rst_cfg_n");
    expect_register(READOUT_STATUS, 32'h20000, 32'h20000, "READOUT_STATUS.ABORTED after rst_cfg_n");
    expect_register(ROLL_WIDTH, 32'hFFFF, 32'd77, "write presented through rst_cfg_n");
    expect_register(CTRL, 32'h3, 32'h0, "CTRL after rst_cfg_n");
    expect_register(STATUS, 32'h3, 32'h0, "STATUS after rst_cfg_n");
    expect_register(RAW_BASE, 32'hFFFFFFFF, 32'h0, "RAW_BASE after rst_cfg_n");
    expect_register(CMD_STEP_INT, 32'hFFFFFFFF, 32'h1, "CMD_STEP_INT after rst_cfg_n");
    expect_register(CMD_COLUMNS, 32'hFFFFFFFF, 32'h0, "CMD_COLUMNS after rst_cfg_n");
    expect_register(IRQ_ENABLE, 32'hFFFFFFFF, 32'h0, "IRQ_ENABLE after rst_cfg_n");
    wait_ns(1000.0);
    result.aborted = 1;
    cfg_read(READOUT_STATUS, data);
    result.delivered = int'(data[11:0]);
    result.high = result.low;
    check_readout(result, 0);
    settle();

    // the record is kept and reads out with RAW_BASE written again
    base = raw_base;
    cfg_write(RAW_BASE, {4'b0, base, 22'b0});
    sink_mode = READY_HIGH;
    readout(make_command(0, 5.0, 30.0, 1300));

    // GO writes before rst_core_n, an odd and an even number of them, and a GO during it
    for (int pass = 0; pass < 3; pass++) begin
      start_acquisition(0, 2);
      set_channels(1, 0, 0, 0);
      acquire(600, 0);
      stop_acquisition();
      readout(make_command(0, 0.0, 16.0, 500));
      if (go_writes % 2 != ((pass == 0) ? 1 : 0))
        readout(make_command(0, 24.0, 17.5, 400));
      check_core_reset_drops_go(pass == 2);
    end
  endtask

  // After rst_core_n no readout may start by itself, whatever the clk_cfg GO toggle holds.
  task automatic check_core_reset_drops_go(bit go_during_reset);
    logic [31:0] data;
    int records;
    int requests;
    int parity;
    real limit;
    records = received.size();
    requests = hub_requests.size();
    bus.rst_core_n = 1'b0;
    if (go_during_reset) begin
      repeat (4) @(posedge bus.clk_cfg);
      cfg_write(CMD_GO, 32'h1);
    end
    parity = go_writes % 2;
    #(reset_minimum_ns);
    bus.rst_core_n = 1'b1;
    limit = $realtime + 3000.0;
    while ($realtime < limit) begin
      cfg_read(READOUT_STATUS, data);
      if ((data & 32'h70FFF) != 32'h0) begin
        fail($sformatf("READOUT_STATUS 0x%08h after rst_core_n with %0d GO writes before its end", data,
                       go_writes));
        break;
      end
      cfg_read(STATUS, data);
      if (data[2]) begin
        fail($sformatf("STATUS.READOUT_ACTIVE after rst_core_n with %0d GO writes before its end", go_writes));
        break;
      end
    end
    if (hub_requests.size() != requests || received.size() != records)
      fail($sformatf("%0d reads and %0d records after rst_core_n without a new GO",
                     hub_requests.size() - requests, received.size() - records));
    $display("%0.1f ns: rst_core_n with %s GO count %0d", $realtime, parity ? string'("odd") : string'("even"), go_writes);
    expect_register(CTRL, 32'h1, 32'h0, "CTRL.RUN after rst_core_n");
    cfg_write(EVENTS, 32'h3F);

    // a new GO works
    start_acquisition(0, 2);
    acquire(300, 0);
    stop_acquisition();
    readout(make_command(0, 8.0, 20.0, 200));
    if (hub_tags.size() > requests && hub_tags[requests] != 0)
      fail($sformatf("first read after rst_core_n carries tag %0d", hub_tags[requests]));
  endtask

  // resets at their minimum length from random states

  task automatic random_traffic();
    bit roll;
    int channel;
    readout_t result;
    roll = ($urandom_range(3) == 0);
    hub_shuffled(1, 1 + $urandom_range(30), $urandom_range(30));
    sink_mode = READY_RANDOM;
    sink_ready_percent = 20 + $urandom_range(80);
    roll_state = ROLL_MAYBE;
    start_acquisition(roll, 2 + $urandom_range(6));
    set_channels($urandom_range(3), $urandom_range(3), $urandom_range(3), 1);
    front_gap_percent = $urandom_range(50);
    front_words_left = 1000000;
    wait_ns(1000.0 + 20.0 * $urandom_range(100));
    if (!roll) begin
      channel = $urandom_range(3);
      issue_readout(make_command(channel, 0.0, 16.0 + $urandom_range(40), 2048), result);
      wait_ns(50.0 * $urandom_range(40));
    end
  endtask

  // Ends every traffic, then acquires and reads out a short record.
  task automatic recover(string after);
    int channel;
    int ticket;
    int errors_before;
    front_end_idle();
    front_recording = 0;
    roll_state = ROLL_NONE;
    sink_mode = READY_HIGH;
    cfg_write(CTRL, 32'h0);
    ticket = cfg_tickets;
    errors_before = errors;
    wait_register(READOUT_STATUS, 32'h10000, 32'h0, 50000.0, {"readout end after ", after});
    wait_ns(1500.0);
    if (hub_outstanding != 0)
      fail($sformatf("%0d reads still outstanding after %s", hub_outstanding, after));
    if (errors == errors_before)
      mark_idle(ticket);
    accounted = received.size();
    hub_in_order(3);
    cfg_write(RAW_BASE, {4'b0, raw_base, 22'b0});
    cfg_write(EVENTS, 32'h3F);
    start_acquisition(0, 2);
    channel = $urandom_range(3);
    set_channels(channel == 0, channel == 1, channel == 2, channel == 3);
    acquire(200 + $urandom_range(200), 0);
    stop_acquisition();
    readout(make_command(channel, 0.001 * $urandom_range(16000), 16.0 + 0.01 * $urandom_range(3000), 200));
    expect_index_clean();
  endtask

  task automatic test_reset_min();
    bit [3:0] combinations[5] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111};
    readout_t result;
    logic [31:0] data;
    int delivered;

    // alone and together, from random traffic
    foreach (combinations[index]) begin
      bit [3:0] which;
      which = combinations[index];
      random_traffic();
      #(0.1 * $urandom_range(80));
      pulse_resets(which[0], which[1], which[2], which[3], reset_minimum_ns);
      wait_ns(400.0);
      if (which == 4'b1111) begin
        expect_register(CTRL, 32'h3, 32'h0, "CTRL after all resets");
        expect_register(EVENTS, 32'h3F, 32'h0, "EVENTS after all resets together");
      end else if (which[1]) begin
        expect_register(CTRL, 32'h3, 32'h0, "CTRL after rst_cfg_n");
      end else if (which[0] || which[2]) begin
        expect_register(CTRL, 32'h1, 32'h0, $sformatf("CTRL.RUN after resets %b", which));
        expect_register(EVENTS, RESET_ENDED, RESET_ENDED, $sformatf("RESET_ENDED after resets %b", which));
      end
      recover($sformatf("resets %b (core, cfg, acq, pix)", which));
    end

    // stepped across the entry crossing: roll entries every two words
    for (int step = 0; step < 8; step++) begin
      for (int core = 0; core < 2; core++) begin
        sink_mode = READY_HIGH;
        roll_state = ROLL_MAYBE;
        start_acquisition(1, 2);
        set_channels(1, 0, 0, 0);
        acquire(40, 0);
        repeat (step) @(posedge bus.clk_acq);
        #0.5;
        pulse_resets(core == 1, 0, core == 0, 0, reset_minimum_ns);
        wait_ns(500.0);
        front_recording = 0;
        expect_register(CTRL, 32'h1, 32'h0, $sformatf("CTRL.RUN after %s, step %0d",
                        core ? string'("rst_core_n") : string'("rst_acq_n"), step));
        expect_register(EVENTS, RESET_ENDED, RESET_ENDED, $sformatf("RESET_ENDED after %s, step %0d",
                        core ? string'("rst_core_n") : string'("rst_acq_n"), step));
        check_roll(delivered);
        cfg_write(CTRL, 32'h0);
        cfg_write(EVENTS, 32'h3F);
        roll_state = ROLL_REQUIRED;
        start_acquisition(1, 2);
        acquire(24, 0);
        wait_ns(600.0);
        roll_state = ROLL_NONE;
        check_roll_complete();
        cfg_write(CTRL, 32'h0);
      end
    end
    recover("entry crossing steps");

    // stepped across the output crossing
    for (int step = 0; step < 8; step++) begin
      for (int core = 0; core < 2; core++) begin
        sink_mode = READY_HIGH;
        start_acquisition(0, 2);
        set_channels(1, 0, 0, 0);
        acquire(300, 0);
        stop_acquisition();
        issue_readout(make_command(0, 0.0, 16.0, 300), result);
        while (received.size() == result.first_record)
          @(posedge bus.clk_pix);
        repeat (step) @(posedge bus.clk_pix);
        #0.5;
        pulse_resets(core == 1, 0, 0, core == 0, reset_minimum_ns);
        wait_register(READOUT_STATUS, 32'h10000, 32'h0, 20000.0, "readout end after an output reset");
        wait_ns(800.0);
        check_cut_readout(result);
        cfg_write(EVENTS, 32'h3F);
      end
    end
    recover("output crossing steps");

    // stepped across a configuration write and read
    for (int step = 0; step < 5; step++) begin
      for (int write = 0; write < 2; write++) begin
        real released;
        longint unsigned release_cycle;
        int ticket;
        ticket = cfg_tickets;
        fork
          if (write == 1)
            cfg_write(ROLL_WIDTH, 32'd300 + step);
          else
            cfg_read(ROLL_WIDTH, data);
        join_none
        repeat (step) @(posedge bus.clk_cfg);
        #0.5;
        pulse_resets(0, 1, 0, 0, reset_minimum_ns);
        release_cycle = core_cycle;
        while (cfg_completed <= ticket)
          @(posedge bus.clk_cfg);
        if (write == 1) begin
          bit after;
          after = !cfg_cut[ticket] && cfg_done_cycle[ticket] > release_cycle;
          expect_register(ROLL_WIDTH, 32'hFFFF, after ? 32'd300 + step : 32'd2,
                          $sformatf("ROLL_WIDTH after rst_cfg_n %0d cycles into a write", step));
        end
        cfg_write(IRQ_ENABLE, 32'h15);
        expect_register(IRQ_ENABLE, 32'h3F, 32'h15, "IRQ_ENABLE after rst_cfg_n");
        cfg_write(IRQ_ENABLE, 32'h0);
      end
    end
    recover("configuration steps");
  endtask

  // mode changes

  task automatic test_modes();
    readout_t result;
    logic [31:0] data;
    hub_in_order(4);
    sink_mode = READY_HIGH;

    // a stream that runs before RUN and idles until RUNNING
    set_channels(1, 1, 1, 1);
    front_recording = 0;
    front_gap_percent = 30;
    front_words_left = 1000000;
    wait_ns(2000.0);
    start_acquisition(0, 2);
    set_channels(1, 1, 0, 0);
    acquire(1200, 0);
    stop_acquisition();
    readout(make_command(0, 0.0, 16.0, 64));
    readout(make_command(1, 0.0, 16.0, 64));

    // roll, zoom while acquiring, and roll again; ROLL_WIDTH holds while RUN is 1
    roll_state = ROLL_MAYBE;
    start_acquisition(1, 16, 5);
    set_channels(0, 1, 1, 0);
    front_gap_percent = 20;
    front_words_left = 1000000;
    wait_ns(1000.0);
    roll_state = ROLL_REQUIRED;
    cfg_write(ROLL_WIDTH, 32'd3);
    expect_register(ROLL_WIDTH, 32'hFFFF, 32'd16, "ROLL_WIDTH written while RUNNING");
    wait_ns(4000.0);
    roll_state = ROLL_MAYBE;
    wait_ns(500.0);
    cfg_write(CTRL, 32'h1);
    wait_ns(1500.0);
    roll_state = ROLL_NONE;
    check_roll_complete();
    expect_register(STATUS, 32'hF, 32'h1, "STATUS in acquisition after roll");
    readout(make_command(1, 100.0, 77.0, 500));
    readout(make_command(2, 3.0, 16500.0, 3));
    roll_state = ROLL_MAYBE;
    cfg_write(CTRL, 32'h3);
    wait_ns(1500.0);
    roll_state = ROLL_REQUIRED;
    wait_ns(3000.0);
    roll_state = ROLL_MAYBE;
    front_end_idle();
    wait_ns(1000.0);
    roll_state = ROLL_NONE;
    check_roll_complete();
    stop_acquisition();
    check_roll_complete();
    cfg_write(ROLL_WIDTH, 32'd9);
    expect_register(ROLL_WIDTH, 32'hFFFF, 32'd9, "ROLL_WIDTH written after a stop");

    // ROLL set during a readout aborts it; ROLL cleared aborts nothing
    sink_mode = READY_RANDOM;
    sink_ready_percent = 30;
    issue_readout(make_command(1, 0.0, 40.0, 1500), result);
    wait_ns(3000.0);
    cfg_write(CTRL, 32'h2);
    finish_readout(result, 1, 50000.0);
    cfg_write(CTRL, 32'h0);
    readout(make_command(2, 0.0, 40.0, 200));

    // words while acquisition is stopped are ignored
    set_channels(1, 1, 1, 1);
    front_words_left = 300;
    while (front_words_left > 0)
      @(posedge bus.clk_acq);
    settle();

    // a stop during a readout
    start_acquisition(0, 2);
    set_channels(1, 0, 0, 0);
    acquire(3000, 0);
    settle();
    issue_readout(make_command(0, 0.0, 40.0, 1200), result);
    wait_ns(2000.0);
    cfg_write(CTRL, 32'h0);
    finish_readout(result, 1, 50000.0);
    settle();

    // a start during a readout; the old record is checked before the model restarts
    issue_readout(make_command(0, 0.0, 40.0, 1200), result);
    wait_ns(2000.0);
    cfg_write(CTRL, 32'h1);
    finish_readout(result, 1, 50000.0);
    restart_record();
    wait_register(STATUS, 32'h3, 32'h1, 20000.0, "start during a readout");
    settle();
    front_recording = 1;
    acquire(600, 0);
    stop_acquisition();
    sink_mode = READY_HIGH;
    readout(make_command(0, 0.0, 16.0, 600));

    // an abort with the output FIFO full
    sink_mode = READY_LOW;
    issue_readout(make_command(0, 0.0, 20.0, 2048), result);
    wait_ns(3000.0);
    cfg_write(CMD_GO, 32'h2);
    wait_register(EVENTS, READOUT_DONE, READOUT_DONE, 5000.0, "abort with the output FIFO full");
    cfg_read(READOUT_STATUS, data);
    if (data[16] || !data[17])
      fail($sformatf("READOUT_STATUS 0x%08h after an abort with the output FIFO full", data));
    sink_mode = READY_HIGH;
    finish_readout(result, 1, 5000.0);
    readout(make_command(0, 0.0, 20.0, 400));
  endtask

  // registers

  task automatic test_registers();
    register_t writable[9] = '{
      '{IRQ_ENABLE, 32'h3F, 32'h0},
      '{ROLL_WIDTH, 32'hFFFF, 32'h2},
      '{RAW_BASE, 32'h0FC00000, 32'h0},
      '{CMD_CHANNEL, 32'h3, 32'h0},
      '{CMD_COLUMNS, 32'hFFF, 32'h0},
      '{CMD_START_FRAC, 32'hFFFF, 32'h0},
      '{CMD_START_INT, 32'hFFFFFFFF, 32'h0},
      '{CMD_STEP_FRAC, 32'hFFFF, 32'h0},
      '{CMD_STEP_INT, 32'hFFFFFFFF, 32'h1}
    };
    logic [7:0] read_only[13] = '{STATUS, EVENTS, CMD_GO, READOUT_STATUS, ROLL_OVERRUNS, 8'h40, 8'h44, 8'h48,
                                  8'h4C, 8'h50, 8'h54, 8'h58, 8'h5C};
    logic [7:0] unmapped[5] = '{8'h3C, 8'h64, 8'h70, 8'hA0, 8'hFC};
    logic [31:0] current[9];
    readout_t result;
    logic [31:0] data;
    command_t legal;

    // reset values
    pulse_resets(1, 1, 1, 1, reset_minimum_ns);
    repeat (8) @(posedge bus.clk_cfg);
    expect_register(CTRL, 32'hFFFFFFFF, 32'h0, "CTRL reset value");
    foreach (writable[index])
      expect_register(writable[index].address, 32'hFFFFFFFF, writable[index].reset, "reset value");
    foreach (read_only[index])
      expect_register(read_only[index], 32'hFFFFFFFF, 32'h0, "reset value");
    foreach (unmapped[index])
      expect_register(unmapped[index], 32'hFFFFFFFF, 32'h0, "unmapped address");
    expect_register(ID, 32'hFFFFFFFF, {16'h5244, 16'(BOUNDARIES_PER_WORD)}, "ID");
    if (bus.cfg_irq)
      fail("cfg_irq high after reset");

    // byte strobes, with address and data presented apart
    foreach (writable[index])
      current[index] = writable[index].reset;
    cfg_split = 6;
    foreach (writable[index]) begin
      logic [31:0] value;
      value = current[index];
      for (int trial = 0; trial < 8; trial++) begin
        logic [31:0] written;
        logic [3:0] strobe;
        logic [31:0] lanes;
        written = $urandom();
        strobe = (trial == 0) ? 4'hF : 4'($urandom_range(15));
        if (trial == 1)
          written = 32'h1;
        lanes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        cfg_write(writable[index].address, written, strobe);
        value = ((value & ~lanes) | (written & lanes)) & writable[index].mask;
        if (writable[index].address == ROLL_WIDTH && value < 2)
          value = 2;
        expect_register(writable[index].address, 32'hFFFFFFFF, value,
                        $sformatf("write 0x%08h strobe %b", written, strobe));
      end
      current[index] = value;
      foreach (writable[other])
        expect_register(writable[other].address, 32'hFFFFFFFF, current[other],
                        $sformatf("after writes to 0x%02h", writable[index].address));
    end
    cfg_split = 0;
    cfg_write(IRQ_ENABLE, 32'h0);
    cfg_write(CTRL, 32'h2, 4'h0);
    expect_register(CTRL, 32'hFFFFFFFF, 32'h0, "CTRL after a write without strobes");
    cfg_write(CTRL, 32'hFFFFFFFE);
    expect_register(CTRL, 32'hFFFFFFFF, 32'h2, "CTRL.ROLL alone");
    expect_register(STATUS, 32'hFF, 32'h0, "STATUS with ROLL and not RUN");
    cfg_write(CTRL, 32'h0);
    foreach (read_only[index])
      if (read_only[index] != CMD_GO && read_only[index] != EVENTS && read_only[index] != ROLL_OVERRUNS) begin
        cfg_write(read_only[index], 32'hFFFFFFFF);
        expect_register(read_only[index], 32'hFFFFFFFF, 32'h0, "read-only register after a write");
      end
    foreach (unmapped[index]) begin
      cfg_write(unmapped[index], 32'hFFFFFFFF);
      expect_register(unmapped[index], 32'hFFFFFFFF, 32'h0, "unmapped address after a write");
    end
    cfg_write(ID, 32'h0);
    expect_register(ID, 32'hFFFFFFFF, {16'h5244, 16'(BOUNDARIES_PER_WORD)}, "ID after a write");

    // a record to read
    set_raw_base(6'h2B);
    hub_in_order(3);
    sink_mode = READY_HIGH;
    start_acquisition(0, 2);
    set_channels(0, 0, 1, 0);
    acquire(400, 0);
    stop_acquisition();
    legal = make_command(2, 0.0, 16.0, 300);

    // refusals
    expect_refused(make_command(2, 0.0, 16.0, 0), "no columns", 0);
    expect_refused(make_command(2, 0.0, 16.0, 2049), "2,049 columns", 0);
    expect_refused(make_command(2, 0.0, 0.5, 10), "step below 1.0", 0);
    expect_refused(make_command(2, 0.0, 16777216.0, 10), "step of 2^24", 0);
    expect_refused(make_command(2, 16777216.0, 16.0, 10), "start at 2^24", 0);
    cfg_write(CTRL, 32'h2);
    expect_refused(legal, "roll mode", 0);
    cfg_write(CTRL, 32'h0);
    readout(legal);
    expect_register(READOUT_STATUS, 32'h70FFF, 32'd300, "READOUT_STATUS after an accepted command");

    // a GO while a readout is active
    sink_mode = READY_LOW;
    issue_readout(legal, result);
    wait_ns(2000.0);
    expect_refused(make_command(2, 0.0, 20.0, 10), "a readout active", 1);
    expect_register(READOUT_STATUS, 32'h10000, 32'h10000, "first readout after a refused GO");
    cfg_write(CMD_GO, 32'h2);
    wait_register(EVENTS, READOUT_DONE, READOUT_DONE, 5000.0, "ABORT");
    sink_mode = READY_HIGH;
    finish_readout(result, 1, 5000.0);

    // a GO while acquisition is starting
    program_command(legal);
    restart_record();
    cfg_write(EVENTS, 32'h3F);
    cfg_write(CTRL, 32'h1);
    cfg_write(CMD_GO, 32'h1);
    wait_register(EVENTS, READOUT_DONE | CMD_REFUSED, CMD_REFUSED, 2000.0, "GO while starting");
    wait_register(STATUS, 32'h3, 32'h1, 20000.0, "acquisition start");
    front_recording = 1;
    acquire(400, 0);
    stop_acquisition();

    // events, write one to clear, and the interrupt
    readout(legal);
    program_command(make_command(2, 0.0, 16.0, 0));
    cfg_write(CMD_GO, 32'h1);
    wait_register(EVENTS, CMD_REFUSED, CMD_REFUSED, 2000.0, "CMD_REFUSED");
    expect_register(EVENTS, 32'h3F, READOUT_DONE | CMD_REFUSED, "both events");
    cfg_write(EVENTS, 32'h0);
    expect_register(EVENTS, 32'h3F, READOUT_DONE | CMD_REFUSED, "EVENTS after writing 0");
    repeat (4) @(posedge bus.clk_cfg);
    if (bus.cfg_irq)
      fail("cfg_irq high with IRQ_ENABLE 0");
    cfg_write(IRQ_ENABLE, CMD_REFUSED);
    repeat (4) @(posedge bus.clk_cfg);
    if (!bus.cfg_irq)
      fail("cfg_irq low with CMD_REFUSED set and enabled");
    cfg_write(EVENTS, READOUT_DONE);
    expect_register(EVENTS, 32'h3F, CMD_REFUSED, "EVENTS after clearing READOUT_DONE");
    repeat (4) @(posedge bus.clk_cfg);
    if (!bus.cfg_irq)
      fail("cfg_irq fell when a disabled event was cleared");
    cfg_write(EVENTS, CMD_REFUSED);
    repeat (4) @(posedge bus.clk_cfg);
    if (bus.cfg_irq)
      fail("cfg_irq high after its event was cleared");
    cfg_write(IRQ_ENABLE, 32'h0);

    // a write whose data comes late must not act on the data bus's old value
    program_command(make_command(2, 0.0, 16.0, 0));
    cfg_write(CMD_GO, 32'h1);
    wait_register(EVENTS, CMD_REFUSED, CMD_REFUSED, 2000.0, "CMD_REFUSED");
    for (int order = 1; order <= 2; order++) begin
      int raised;
      cfg_write(ROLL_WIDTH, 32'hFFFFFFFF);
      cfg_split = 6;
      cfg_split_order = order;
      raised = 0;
      fork
        cfg_write(IRQ_ENABLE, 32'h0);
      join_none
      repeat (20) begin
        @(posedge bus.clk_cfg);
        if (bus.cfg_irq)
          raised++;
      end
      if (raised > 0)
        fail($sformatf("cfg_irq rose during a write of 0 to IRQ_ENABLE, %s first",
                       order == 1 ? string'("address") : string'("data")));
      cfg_split = 0;
      cfg_split_order = 0;
      expect_register(IRQ_ENABLE, 32'hFFFFFFFF, 32'h0, "IRQ_ENABLE after a split write");
    end
    cfg_write(EVENTS, 32'h3F);

    // GO and ABORT in one write: on an idle block the GO stands alone
    issue_readout(legal, result, 32'h3);
    finish_readout(result, 0, 50000.0);
    sink_mode = READY_LOW;
    issue_readout(legal, result);
    wait_ns(2000.0);
    cfg_write(CMD_GO, 32'h3);
    repeat (8) @(posedge bus.clk_cfg);
    expect_register(EVENTS, CMD_REFUSED, CMD_REFUSED, "GO with ABORT during a readout");
    wait_register(EVENTS, READOUT_DONE, READOUT_DONE, 5000.0, "ABORT with GO");
    sink_mode = READY_HIGH;
    finish_readout(result, 1, 5000.0);
    expect_register(READOUT_STATUS, 32'h40000, 32'h40000, "READOUT_STATUS.REFUSED after GO with ABORT");
    readout(legal);

    // commands while a reset of clk_acq or clk_pix is in effect
    bus.rst_pix_n = 1'b0;
    expect_refused(legal, "rst_pix_n in effect", 0);
    bus.rst_pix_n = 1'b1;
    bus.rst_acq_n = 1'b0;
    expect_refused(legal, "rst_acq_n in effect", 0);
    bus.rst_acq_n = 1'b1;
    wait_ns(500.0);
  endtask

  task automatic run();
    bring_up();
    case (test_name)
      "workload": test_workload();
      "reorder": test_reorder();
      "roll_overrun": test_roll_overrun();
      "filling": test_filling();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "modes": test_modes();
      "registers": test_registers();
      "narrow": test_narrow();
      "level2": test_level2();
      "record_end": test_record_end();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (20) @(posedge bus.clk_pix);
    check_no_stray("at the end");
    expect_index_clean();
    expect_register(STATUS, 32'hF0, 32'h0, "RECORD_FULL in STATUS without a full record");
    expect_register(EVENTS, 32'h20, 32'h0, "RECORD_FULL event without a full record");
    finish_bench();
  endtask

endclass
