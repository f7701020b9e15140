module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MARKER = 12;
  localparam int PATTERN = MARKER + 40;
  localparam int MAX_LENGTH = 4096;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  tipton_rdd dut (
    .clk_acq(clock),
    .acq_valid(1'b0),
    .acq_channel(2'b0),
    .acq_data(128'b0),
    .rd_req_valid(),
    .rd_req_ready(1'b0),
    .rd_req_addr(),
    .rd_req_tag(),
    .rd_rsp_valid(1'b0),
    .rd_rsp_ready(),
    .rd_rsp_tag(6'b0),
    .rd_rsp_data(128'b0),
    .clk_core(clock),
    .col_valid(),
    .col_ready(1'b0),
    .col_data(),
    .clk_pix(clock),
    .clk_cfg(clock),
    .cfg_awvalid(1'b0),
    .cfg_awready(),
    .cfg_awaddr(8'b0),
    .cfg_wvalid(1'b0),
    .cfg_wready(),
    .cfg_wdata(32'b0),
    .cfg_wstrb(4'b0),
    .cfg_bvalid(),
    .cfg_bready(1'b0),
    .cfg_bresp(),
    .cfg_arvalid(1'b0),
    .cfg_arready(),
    .cfg_araddr(8'b0),
    .cfg_rvalid(),
    .cfg_rready(1'b0),
    .cfg_rdata(),
    .cfg_rresp(),
    .cfg_irq(),
    .rst_core_n(1'b1),
    .rst_cfg_n(1'b1),
    .rst_acq_n(1'b1),
    .rst_pix_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // every clock port runs at the 40 ns shift period
  always #20 clock = ~clock;

  int length [CHAINS];
  int cycles;
  int failures;
  logic pattern [CHAINS][PATTERN];
  logic seen [CHAINS][MAX_LENGTH + PATTERN];

  // The marker 1110, the chain number and 1 cannot occur in the 0011 background, so the
  // offset at which it leaves a chain is that chain's length.
  function automatic logic pattern_bit(int chain, int index);
    logic [MARKER-1:0] marker;
    marker = {4'b1110, 3'(chain), 5'b10000};
    if (index < MARKER) begin
      return marker[MARKER - 1 - index];
    end
    return (index - MARKER) % 4 >= 2;
  endfunction

  function automatic int found_at(int chain);
    for (int offset = 0; offset + PATTERN <= cycles; offset++) begin
      bit match = 1'b1;
      for (int index = 0; index < PATTERN && match; index++) begin
        match = seen[chain][offset + index] === pattern[chain][index];
      end
      if (match) begin
        return offset;
      end
    end
    return -1;
  endfunction

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan: FAIL, no length given for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan: FAIL, chain %0d length %0d is out of range", chain, length[chain]);
        $fatal(1);
      end
      cycles = length[chain] + PATTERN > cycles ? length[chain] + PATTERN : cycles;
      for (int index = 0; index < PATTERN; index++) begin
        pattern[chain][index] = pattern_bit(chain, index);
      end
    end

    // shift
    // Each output is sampled and the next input bit applied while the clock is low, so
    // the bit applied before edge t leaves a chain of length L in the sample before edge t + L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
    end

    // compare
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int offset;
      errors = 0;
      for (int index = 0; index < PATTERN; index++) begin
        if (seen[chain][length[chain] + index] !== pattern[chain][index]) begin
          errors++;
        end
      end
      offset = found_at(chain);
      if (errors == 0) begin
        $display("scan: chain %0d length %0d: pattern of %0d bits out after %0d cycles", chain,
          length[chain], PATTERN, offset);
      end else begin
        failures++;
        if (offset < 0) begin
          $display("scan: chain %0d length %0d: %0d of %0d bits wrong, pattern not seen at scan_out",
            chain, length[chain], errors, PATTERN);
        end else begin
          $display("scan: chain %0d length %0d: %0d of %0d bits wrong, pattern out after %0d cycles",
            chain, length[chain], errors, PATTERN, offset);
        end
      end
    end

    if (failures) begin
      $display("scan: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan: PASS, %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
