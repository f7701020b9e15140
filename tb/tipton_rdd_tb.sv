module tipton_rdd_tb;
  import rdd_model_pkg::*;
  import rdd_bench_pkg::*;

  // ports
  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         clk_acq = 1'b0;
  logic         clk_pix = 1'b0;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         rst_acq_n;
  logic         rst_pix_n;
  logic         acq_valid;
  logic [1:0]   acq_channel;
  logic [127:0] acq_data;
  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [27:0]  rd_req_addr;
  logic [5:0]   rd_req_tag;
  logic         rd_rsp_valid;
  logic         rd_rsp_ready;
  logic [5:0]   rd_rsp_tag;
  logic [127:0] rd_rsp_data;
  logic         col_valid;
  logic         col_ready;
  logic [36:0]  col_data;
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [7:0]   cfg_awaddr;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [7:0]   cfg_araddr;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  tipton_rdd dut (.*);

  rdd_bench_if bus (
    .clk_core,
    .clk_cfg,
    .clk_acq,
    .clk_pix
  );

  assign rst_core_n = bus.rst_core_n;
  assign rst_cfg_n = bus.rst_cfg_n;
  assign rst_acq_n = bus.rst_acq_n;
  assign rst_pix_n = bus.rst_pix_n;
  assign bus.cfg_irq = cfg_irq;

  rdd_front_end front_end (
    .clk(clk_acq),
    .acq_valid,
    .acq_channel,
    .acq_data
  );

  rdd_hub hub (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .rd_req_valid,
    .rd_req_ready,
    .rd_req_addr,
    .rd_req_tag,
    .rd_rsp_valid,
    .rd_rsp_ready,
    .rd_rsp_tag,
    .rd_rsp_data
  );

  rdd_column_sink sink (
    .clk(clk_pix),
    .rst_n(rst_pix_n),
    .col_valid,
    .col_ready,
    .col_data
  );

  rdd_cfg_master master (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .cfg_awvalid,
    .cfg_awready,
    .cfg_awaddr,
    .cfg_wvalid,
    .cfg_wready,
    .cfg_wdata,
    .cfg_wstrb,
    .cfg_bvalid,
    .cfg_bready,
    .cfg_bresp,
    .cfg_arvalid,
    .cfg_arready,
    .cfg_araddr,
    .cfg_rvalid,
    .cfg_rready,
    .cfg_rdata,
    .cfg_rresp
  );

  // clocks
  // clk_cfg toggles at every rising edge of clk_core, so its rising edges
  // coincide with every other clk_core rising edge, as at the chip's divider.
  real core_period = 8.5106;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    // 16 clk_cfg periods
    reset_minimum_ns = 32.0 * core_period;
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      clk_cfg = !clk_cfg;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(1.0 + 7.0 * $urandom_range(1000) / 1000.0);
    forever #4.0 clk_acq = !clk_acq;
  end

  initial begin
    #(1.0 + 13.0 * $urandom_range(1000) / 1000.0);
    forever #6.734 clk_pix = !clk_pix;
  end

  // The output FIFO empties when rst_core_n falls, so at most the record
  // already in the column port register can still be taken. A fall in the same
  // time step as a clk_pix edge counts as after that edge: rst_core_late follows
  // rst_core_n 1 ps later, so the edge's transfer and the record that the edge
  // loads into the port register belong to the time before the reset.
  int core_reset_records = 0;
  logic rst_core_late;
  always @(rst_core_n) rst_core_late <= #0.001 rst_core_n;
  always @(posedge clk_pix) begin
    if (rst_core_late !== 1'b0) begin
      core_reset_records <= 0;
    end else if (col_valid && col_ready && rst_pix_n) begin
      core_reset_records <= core_reset_records + 1;
      if (core_reset_records == 1)
        fail("more than one column record delivered during rst_core_n");
    end
  end

  // scan_out is low in functional mode (interface reference, Ports); checked at every
  // clk_core edge once the first reset has been applied
  bit scan_checked = 0;
  bit scan_high = 0;
  always @(negedge rst_core_n) scan_checked <= 1'b1;
  always @(posedge clk_core) begin
    if (scan_checked && !test_mode && scan_out !== '0) begin
      if (!scan_high)
        fail($sformatf("scan_out reads %b in functional mode", scan_out));
      scan_high <= 1'b1;
    end else begin
      scan_high <= 1'b0;
    end
  end

  int pix_cycle = 0;
  always @(posedge clk_pix) begin
    pix_cycle <= pix_cycle + 1;
    if (col_valid && col_ready && rst_pix_n)
      received_pix.push_back(pix_cycle);
  end

  initial begin
    string test_name;
    int seed;
    real watchdog_ns;
    rdd_bench bench;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bench = new(bus, test_name);
    case (test_name)
      "workload": watchdog_ns = 1500000.0;
      "reset_min": watchdog_ns = 1500000.0;
      "reorder": watchdog_ns = 1500000.0;
      "level2": watchdog_ns = 6000000.0;
      "record_end": watchdog_ns = 12000000.0;
      default: watchdog_ns = 800000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        bench.fatal($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
      end
    join_none
    bench.run();
  end

endmodule
