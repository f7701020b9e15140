`timescale 1ns/1ps

// Probes sit on the clock-gate cells' GATE pins, whose instance names are
// escaped once the netlist is flattened.
`ifdef NETLIST
`define GATE_ACQ dut.\u_clock_control.u_gate_acq.u_gate .GATE
`define GATE_PYRAMID dut.\u_clock_control.u_gate_pyramid.u_gate .GATE
`define GATE_ZOOM dut.\u_clock_control.u_gate_zoom.u_gate .GATE
`define GATE_OUTPUT dut.\u_clock_control.u_gate_output.u_gate .GATE
`else
`define GATE_ACQ dut.u_clock_control.u_gate_acq.u_gate.GATE
`define GATE_PYRAMID dut.u_clock_control.u_gate_pyramid.u_gate.GATE
`define GATE_ZOOM dut.u_clock_control.u_gate_zoom.u_gate.GATE
`define GATE_OUTPUT dut.u_clock_control.u_gate_output.u_gate.GATE
`endif

module xprop_tb;

  localparam real CORE_PERIOD = 8.5106;
  localparam real RESET_LENGTH = 32.0 * CORE_PERIOD;
  localparam int MINIMUM_CYCLES = 500;

  // registers
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] EVENTS = 8'h08;
  localparam logic [7:0] IRQ_ENABLE = 8'h0c;
  localparam logic [7:0] ROLL_WIDTH = 8'h10;
  localparam logic [7:0] CMD_CHANNEL = 8'h18;
  localparam logic [7:0] CMD_COLUMNS = 8'h1c;
  localparam logic [7:0] CMD_START_FRAC = 8'h20;
  localparam logic [7:0] CMD_START_INT = 8'h24;
  localparam logic [7:0] CMD_STEP_FRAC = 8'h28;
  localparam logic [7:0] CMD_STEP_INT = 8'h2c;
  localparam logic [7:0] CMD_GO = 8'h30;
  localparam logic [7:0] READOUT_STATUS = 8'h34;
  localparam logic [7:0] ROLL_OVERRUNS = 8'h38;
  localparam logic [7:0] ID = 8'h60;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         clk_acq = 1'b0;
  logic         clk_pix = 1'b0;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         rst_acq_n;
  logic         rst_pix_n;
  logic         acq_valid = 1'b0;
  logic [1:0]   acq_channel = 'x;
  logic [127:0] acq_data = 'x;
  logic         rd_req_valid;
  logic         rd_req_ready = 1'b0;
  logic [27:0]  rd_req_addr;
  logic [5:0]   rd_req_tag;
  logic         rd_rsp_valid = 1'b0;
  logic         rd_rsp_ready;
  logic [5:0]   rd_rsp_tag = 'x;
  logic [127:0] rd_rsp_data = 'x;
  logic         col_valid;
  logic         col_ready = 1'b0;
  logic [36:0]  col_data;
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [7:0]   cfg_awaddr = 'x;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata = 'x;
  logic [3:0]   cfg_wstrb = 'x;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b1;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [7:0]   cfg_araddr = 'x;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b1;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;

  tipton_rdd dut (.*);

  // clocks, with clk_cfg divided from clk_core as at the chip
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

  // resets start unknown, as at power-up, and are held for the minimum length
  bit  released = 1'b0;

  initial begin
    {rst_core_n, rst_cfg_n, rst_acq_n, rst_pix_n} = 'x;
    #1.0;
    {rst_core_n, rst_cfg_n, rst_acq_n, rst_pix_n} = '0;
    #(RESET_LENGTH);
    {rst_core_n, rst_cfg_n, rst_acq_n, rst_pix_n} = '1;
    released = 1'b1;
  end

  // checks
  bit    checking = 1'b0;
  int    failures = 0;
  int    checked_cycles = 0;
  string first_failure = "";

  int unknown_in_reset = 0;
  int unknown_after_release = 0;

  function automatic void fail(string message);
    if (failures == 0) begin
      first_failure = message;
    end
    if (failures < 10) begin
      $display("xprop: %s", message);
    end
    failures++;
  endfunction

  // Icarus 13 reports $isunknown of a concatenation as 1 even when every bit is
  // known, so the test is made by reduction instead.
  function automatic void expect_known(string name, logic [127:0] value);
    if ((^value) !== 1'bx) begin
      return;
    end
    if (released) begin
      unknown_after_release++;
      fail($sformatf("%s unknown at %0.1f ns, after release", name, $realtime));
    end else begin
      unknown_in_reset++;
      fail($sformatf("%s unknown at %0.1f ns, in reset", name, $realtime));
    end
  endfunction

  task automatic check_outputs();
    expect_known("rd_req_valid", rd_req_valid);
    expect_known("rd_rsp_ready", rd_rsp_ready);
    expect_known("col_valid", col_valid);
    expect_known("cfg_awready", cfg_awready);
    expect_known("cfg_wready", cfg_wready);
    expect_known("cfg_bvalid", cfg_bvalid);
    expect_known("cfg_arready", cfg_arready);
    expect_known("cfg_rvalid", cfg_rvalid);
    expect_known("cfg_irq", cfg_irq);
    expect_known("scan_out", scan_out);
    expect_known("ACQ gate enable", `GATE_ACQ);
    expect_known("PYRAMID gate enable", `GATE_PYRAMID);
    expect_known("ZOOM gate enable", `GATE_ZOOM);
    expect_known("OUTPUT gate enable", `GATE_OUTPUT);
    if (rd_req_valid === 1'b1) begin
      expect_known("rd_req_addr or rd_req_tag", {rd_req_addr, rd_req_tag});
    end
    if (col_valid === 1'b1) begin
      expect_known("col_data", col_data);
    end
    if (cfg_bvalid === 1'b1) begin
      expect_known("cfg_bresp", cfg_bresp);
    end
    if (cfg_rvalid === 1'b1) begin
      expect_known("cfg_rdata or cfg_rresp", {cfg_rdata, cfg_rresp});
    end
  endtask

  // Values are judged at falling edges, where every domain has settled. The
  // clk_acq edges are needed too because its enable may hold for one 8 ns period.
  always @(negedge clk_core) begin
    if (checking) begin
      check_outputs();
      if (released) begin
        checked_cycles++;
      end
    end
  end

  always @(negedge clk_acq) begin
    if (checking) begin
      check_outputs();
    end
  end

  // the second half of the reset is judged as well, after the clk_cfg reset has
  // asserted on its own clock
  initial begin
    #(1.0 + RESET_LENGTH / 2.0);
    checking = 1'b1;
  end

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
        cfg_awaddr <= 'x;
      end
      if (cfg_wvalid && cfg_wready) begin
        data_taken = 1'b1;
        cfg_wvalid <= 1'b0;
        cfg_wdata <= 'x;
        cfg_wstrb <= 'x;
      end
    end
    while (cfg_bvalid !== 1'b1) begin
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
    cfg_araddr <= 'x;
    while (cfg_rvalid !== 1'b1) begin
      @(posedge clk_cfg);
    end
    value = cfg_rdata;
  endtask

  task automatic wait_for_bit(input logic [7:0] address, input int position, input int limit);
    logic [31:0] value;
    for (int poll = 0; poll < limit; poll++) begin
      read_register(address, value);
      if (value[position] === 1'b1) begin
        return;
      end
    end
    fail($sformatf("register 0x%02h bit %0d never set", address, position));
  endtask

  // front end: samples are known only while a word is valid
  task automatic send_words(input logic [1:0] channel, input int count, input int seed);
    for (int word = 0; word < count; word++) begin
      @(posedge clk_acq);
      acq_valid <= 1'b1;
      acq_channel <= channel;
      acq_data <= {4{32'(seed * 7919 + word * 104729)}};
    end
    @(posedge clk_acq);
    acq_valid <= 1'b0;
    acq_channel <= 'x;
    acq_data <= 'x;
  endtask

  // hub: takes requests with stalls and answers in a shuffled order
  logic [5:0]  pending_tag[$];
  logic [27:0] pending_address[$];

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      pending_tag.delete();
      pending_address.delete();
      rd_req_ready <= 1'b0;
      rd_rsp_valid <= 1'b0;
      rd_rsp_tag <= 'x;
      rd_rsp_data <= 'x;
    end else begin
      if (rd_req_valid && rd_req_ready) begin
        pending_tag.push_back(rd_req_tag);
        pending_address.push_back(rd_req_addr);
      end
      rd_req_ready <= ($urandom % 4) != 0;
      if (!rd_rsp_valid || rd_rsp_ready) begin
        if (pending_tag.size() > 0 && ($urandom % 3) != 0) begin
          int pick;
          pick = (pending_tag.size() > 1) ? int'($urandom % 2) : 0;
          rd_rsp_valid <= 1'b1;
          rd_rsp_tag <= pending_tag[pick];
          rd_rsp_data <= {4{4'h5, pending_address[pick]}};
          pending_tag.delete(pick);
          pending_address.delete(pick);
        end else begin
          rd_rsp_valid <= 1'b0;
          rd_rsp_tag <= 'x;
          rd_rsp_data <= 'x;
        end
      end
    end
  end

  // renderer: not ready at first, then taking most cycles
  int pix_cycles = 0;
  int records = 0;
  int requests = 0;

  always @(posedge clk_core) begin
    requests <= requests + int'(rd_req_valid === 1'b1 && rd_req_ready);
  end

  always @(posedge clk_pix) begin
    pix_cycles <= released ? pix_cycles + 1 : 0;
    records <= records + int'(col_valid === 1'b1 && col_ready);
    col_ready <= (pix_cycles > 32) && (($urandom % 4) != 0);
  end

  // sequence
  logic [31:0] value;

  initial begin
    wait (released);
    repeat (8) @(posedge clk_cfg);

    read_register(ID, value);
    write_register(IRQ_ENABLE, 32'h3f);
    write_register(ROLL_WIDTH, 32'd2);
    write_register(CTRL, 32'h1);
    wait_for_bit(STATUS, 0, 50);
    send_words(2'd0, 64, 1);
    send_words(2'd1, 8, 2);
    repeat (20) @(posedge clk_cfg);

    // readout of channel 0 with shared words
    write_register(CMD_CHANNEL, 32'd0);
    write_register(CMD_COLUMNS, 32'd40);
    write_register(CMD_START_INT, 32'd3);
    write_register(CMD_START_FRAC, 32'h8000);
    write_register(CMD_STEP_INT, 32'd20);
    write_register(CMD_STEP_FRAC, 32'h4000);
    write_register(CMD_GO, 32'h1);
    wait_for_bit(EVENTS, 0, 200);
    read_register(READOUT_STATUS, value);
    $display("xprop: readout delivered %0d columns after %0d requests", value[11:0], requests);
    write_register(EVENTS, 32'h3f);

    // roll mode, and a command that it refuses
    write_register(CTRL, 32'h3);
    send_words(2'd2, 32, 3);
    write_register(CMD_GO, 32'h1);
    repeat (40) @(posedge clk_cfg);
    read_register(ROLL_OVERRUNS, value);
    write_register(CTRL, 32'h0);
    read_register(EVENTS, value);
    repeat (20) @(posedge clk_cfg);
    $display("xprop: %0d records taken at the column port, events 0x%02h", records, value[5:0]);

    if (requests == 0 || records == 0) begin
      fail("no traffic reached the read or column port");
    end
    if (checked_cycles < MINIMUM_CYCLES) begin
      fail($sformatf("only %0d clk_core cycles checked after release, fewer than %0d", checked_cycles,
                     MINIMUM_CYCLES));
    end
    if (failures == 0) begin
      $display("xprop: PASS, %0d clk_core cycles after release with every control output and gate enable known",
               checked_cycles);
    end else begin
      $display("xprop: FAIL, %0d unknown values after release and %0d in reset, %0d failures in all, first: %s",
               unknown_after_release, unknown_in_reset, failures, first_failure);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("xprop: FAIL, timed out at %0.1f ns after %0d failures, first: %s", $realtime, failures,
             first_failure);
    $finish;
  end

endmodule
