`timescale 1ns/1ps

module latency_tb;

  localparam real CORE_PERIOD = 8.5106;
  localparam int BUDGET = 14;
  localparam int WORDS = 2200;

  // registers
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] EVENTS = 8'h08;
  localparam logic [7:0] CMD_CHANNEL = 8'h18;
  localparam logic [7:0] CMD_COLUMNS = 8'h1c;
  localparam logic [7:0] CMD_START_FRAC = 8'h20;
  localparam logic [7:0] CMD_START_INT = 8'h24;
  localparam logic [7:0] CMD_STEP_FRAC = 8'h28;
  localparam logic [7:0] CMD_STEP_INT = 8'h2c;
  localparam logic [7:0] CMD_GO = 8'h30;
  localparam logic [7:0] READOUT_STATUS = 8'h34;
  localparam logic [7:0] WORD_COUNT_0 = 8'h40;
  localparam logic [7:0] BLOCK_COUNT_0 = 8'h50;
  localparam logic [7:0] ID = 8'h60;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         clk_acq = 1'b0;
  logic         clk_pix = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic         rst_acq_n = 1'b1;
  logic         rst_pix_n = 1'b1;
  logic         acq_valid = 1'b0;
  logic [1:0]   acq_channel = '0;
  logic [127:0] acq_data = '0;
  logic         rd_req_valid;
  logic         rd_req_ready = 1'b1;
  logic [27:0]  rd_req_addr;
  logic [5:0]   rd_req_tag;
  logic         rd_rsp_valid = 1'b0;
  logic         rd_rsp_ready;
  logic [5:0]   rd_rsp_tag = '0;
  logic [127:0] rd_rsp_data = '0;
  logic         col_valid;
  logic         col_ready = 1'b1;
  logic [36:0]  col_data;
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [7:0]   cfg_awaddr = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b1;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [7:0]   cfg_araddr = '0;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b1;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

`ifdef BOUNDARIES_PER_WORD
  tipton_rdd #(.BOUNDARIES_PER_WORD(`BOUNDARIES_PER_WORD)) dut (.*);
`else
  tipton_rdd dut (.*);
`endif

  // clocks
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b1;
      clk_cfg = !clk_cfg;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #2.3;
    forever #4.0 clk_acq = !clk_acq;
  end

  initial begin
    #5.1;
    forever #6.734 clk_pix = !clk_pix;
  end

  longint core_edge = 0;

  always @(posedge clk_core) begin
    core_edge <= core_edge + 1;
  end

  // results
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(string message);
    if (failures == 0) begin
      first_failure = message;
    end
    if (failures < 10) begin
      $display("latency: %s", message);
    end
    failures++;
  endfunction

  // register access
  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    bit address_taken;
    bit data_taken;
    address_taken = 1'b0;
    data_taken = 1'b0;
    @(posedge clk_cfg);
    cfg_awvalid <= 1'b1;
    cfg_awaddr <= address;
    cfg_wvalid <= 1'b1;
    cfg_wdata <= value;
    cfg_wstrb <= 4'hf;
    while (!(address_taken && data_taken)) begin
      @(posedge clk_cfg);
      if (cfg_awvalid && cfg_awready) begin
        address_taken = 1'b1;
        cfg_awvalid <= 1'b0;
      end
      if (cfg_wvalid && cfg_wready) begin
        data_taken = 1'b1;
        cfg_wvalid <= 1'b0;
      end
    end
    while (!cfg_bvalid) begin
      @(posedge clk_cfg);
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    @(posedge clk_cfg);
    cfg_arvalid <= 1'b1;
    cfg_araddr <= address;
    do begin
      @(posedge clk_cfg);
    end while (!(cfg_arvalid && cfg_arready));
    cfg_arvalid <= 1'b0;
    while (!cfg_rvalid) begin
      @(posedge clk_cfg);
    end
    value = cfg_rdata;
  endtask

  function automatic logic [127:0] word_pattern(input int word);
    logic [127:0] data;
    for (int lane = 0; lane < 16; lane++) begin
      data[8 * lane +: 8] = 8'((word * 37 + lane * 11) ^ (word >> 3));
    end
    return data;
  endfunction

  // columns closed by each raw word of the current command
  int     closing_first[WORDS];
  int     closing_count[WORDS];
  longint accepted_edge[2048];
  int     expected_records = 0;
  int     delivered_records = 0;

  // hub: takes every request and answers in order, holding back a response while
  // records of earlier words are still on their way, so that nothing contends
  logic [5:0]  request_tag[$];
  int          request_word[$];
  longint      request_edge[$];
  int          quiet_edges = 0;

  always @(posedge clk_core) begin
    bit taken;
    taken = rd_rsp_valid && rd_rsp_ready;

    if (taken) begin
      int word;
      word = request_word[0];
      if (word < WORDS && closing_count[word] > 0) begin
        for (int column = closing_first[word]; column < closing_first[word] + closing_count[word]; column++) begin
          accepted_edge[column] = core_edge;
        end
        expected_records += closing_count[word];
      end
      void'(request_tag.pop_front());
      void'(request_word.pop_front());
      void'(request_edge.pop_front());
    end

    if (rd_req_valid && rd_req_ready) begin
      request_tag.push_back(rd_req_tag);
      request_word.push_back(int'(rd_req_addr[19:0]));
      request_edge.push_back(core_edge);
    end

    quiet_edges = (delivered_records >= expected_records) ? quiet_edges + 1 : 0;

    if (!rd_rsp_valid || taken) begin
      if (request_tag.size() > 0 && core_edge >= request_edge[0] + 2 && quiet_edges >= 4) begin
        rd_rsp_valid <= 1'b1;
        rd_rsp_tag <= request_tag[0];
        rd_rsp_data <= word_pattern(request_word[0]);
      end else begin
        rd_rsp_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk_pix) begin
    if (col_valid && col_ready) begin
      delivered_records++;
    end
  end

  int case_responses;
  int case_entries;

  always @(posedge clk_core) begin
    case_responses += int'(rd_rsp_valid && rd_rsp_ready);
    case_entries += int'(dut.pyr_rd_valid && dut.pyr_rd_ready);
  end

  // front end
  task automatic send_words(input int count);
    for (int word = 0; word < count; word++) begin
      @(posedge clk_acq);
      acq_valid <= 1'b1;
      acq_channel <= 2'd0;
      acq_data <= word_pattern(word);
    end
    @(posedge clk_acq);
    acq_valid <= 1'b0;
  endtask

  // Records are timed where they enter the output FIFO storage, at the gated
  // storage clock, one per written lane.
  int next_column;
  int timed_records;
  int untimed_records;
  int case_worst;
  int case_best;
  int worst_latency = 0;

  always @(posedge dut.u_output.u_fifo.wr_store_clk) begin
    if (clk_core !== 1'b1) begin
      fail($sformatf("storage clock edge at %0.3f ns away from a clk_core edge", $realtime));
    end
    for (int lane = 0; lane < $bits(dut.u_output.u_fifo.write_lane); lane++) begin
      if (dut.u_output.u_fifo.write_lane[lane]) begin
        logic [36:0] record;
        int          column;
        int          latency;
        record = dut.u_output.u_fifo.wr_data[lane];
        column = int'(record[34:24]);
        if (record[36:35] != 2'd0) begin
          fail($sformatf("record of column %0d carries channel %0d", column, record[36:35]));
        end
        if (column != next_column) begin
          fail($sformatf("record of column %0d written where column %0d was due", column, next_column));
        end
        next_column = column + 1;
        if (accepted_edge[column] >= 0) begin
          latency = int'(core_edge - accepted_edge[column]);
          timed_records++;
          case_worst = (latency > case_worst) ? latency : case_worst;
          case_best = (latency < case_best) ? latency : case_best;
        end else begin
          untimed_records++;
        end
      end
    end
  end

  // one readout of channel 0
  int words_published;

  task automatic run_case(input string name, input longint start, input longint step, input int columns,
                          input bit pyramid);
    logic [31:0] value;
    int          deliverable;

    for (int word = 0; word < WORDS; word++) begin
      closing_count[word] = 0;
    end
    for (int column = 0; column < 2048; column++) begin
      accepted_edge[column] = -1;
    end
    deliverable = 0;
    for (int column = 0; column < columns; column++) begin
      longint column_end;
      int     word;
      column_end = (start + longint'(column + 1) * step) >>> 16;
      if (column_end > 16 * longint'(words_published)) begin
        break;
      end
      word = int'((column_end - 1) >>> 4);
      if (closing_count[word] == 0) begin
        closing_first[word] = column;
      end
      closing_count[word]++;
      deliverable++;
    end
    next_column = 0;
    timed_records = 0;
    untimed_records = 0;
    case_worst = 0;
    case_best = 1000;
    case_responses = 0;
    case_entries = 0;

    write_register(EVENTS, 32'h3f);
    write_register(CMD_CHANNEL, 32'd0);
    write_register(CMD_COLUMNS, 32'(columns));
    write_register(CMD_START_FRAC, 32'(start & 16'hffff));
    write_register(CMD_START_INT, 32'(start >>> 16));
    write_register(CMD_STEP_FRAC, 32'(step & 16'hffff));
    write_register(CMD_STEP_INT, 32'(step >>> 16));
    write_register(CMD_GO, 32'h1);
    do begin
      read_register(EVENTS, value);
    end while (value[1:0] == 2'b00);
    if (value[1]) begin
      fail($sformatf("%s: command refused", name));
      return;
    end
    read_register(READOUT_STATUS, value);
    if (value[11:0] != 12'(deliverable) || value[17]) begin
      fail($sformatf("%s: readout ended with %0d columns (aborted %0d), %0d deliverable", name, value[11:0],
                     value[17], deliverable));
    end
    wait (delivered_records >= expected_records);

    if (timed_records + untimed_records != deliverable) begin
      fail($sformatf("%s: %0d records written, %0d deliverable", name, timed_records + untimed_records,
                     deliverable));
    end
    if (untimed_records != 0) begin
      fail($sformatf("%s: %0d records closed by no raw word", name, untimed_records));
    end
    if (pyramid && case_entries == 0) begin
      fail($sformatf("%s: no pyramid entry was read", name));
    end
    if (case_worst > BUDGET) begin
      fail($sformatf("%s: worst latency %0d cycles, above %0d", name, case_worst, BUDGET));
    end
    worst_latency = (case_worst > worst_latency) ? case_worst : worst_latency;
    $display("latency: %-14s %4d records, %4d raw words, %0d pyramid entries, best %2d cycles, worst %2d",
             name, timed_records, case_responses, case_entries, case_best, case_worst);
  endtask

  // sequence
  logic [31:0] value;
  int          boundaries;

  initial begin
    #1.0;
    {rst_core_n, rst_cfg_n, rst_acq_n, rst_pix_n} = '0;
    #(32.0 * CORE_PERIOD);
    {rst_core_n, rst_cfg_n, rst_acq_n, rst_pix_n} = '1;
    repeat (8) @(posedge clk_cfg);

    read_register(ID, value);
    boundaries = int'(value[3:0]);
    write_register(CTRL, 32'h1);
    do begin
      read_register(STATUS, value);
    end while (!value[0]);
    send_words(WORDS);
    do begin
      read_register(WORD_COUNT_0, value);
      words_published = int'(value[20:0]);
      read_register(BLOCK_COUNT_0, value);
    end while (words_published < WORDS || value[10:0] < 11'd2);

    run_case("step 1.0", 48'h0, 48'h1_0000, 256, 1'b0);
    run_case("step 1.5", 48'h0, 48'h1_8000, 256, 1'b0);
    run_case("step 4.0", 48'h0, 48'h4_0000, 256, 1'b0);
    run_case("step 37.25", 48'h0, 48'h25_4000, 256, 1'b0);

    // column 0 is fine block 0 and raw word 1,024, which follows the entry at once
    run_case("pyramid column", 48'h0, 48'd16400 << 16, 2, 1'b1);

    if (failures == 0) begin
      $display("latency: PASS, worst %0d clk_core cycles against %0d, BOUNDARIES_PER_WORD %0d", worst_latency,
               BUDGET, boundaries);
    end else begin
      $display("latency: FAIL, worst %0d clk_core cycles against %0d, BOUNDARIES_PER_WORD %0d, %0d failures, first: %s",
               worst_latency, BUDGET, boundaries, failures, first_failure);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("latency: FAIL, timed out at %0.1f ns after %0d failures, first: %s", $realtime, failures,
             first_failure);
    $finish;
  end

endmodule
