module tipton_rdd #(
  parameter int BOUNDARIES_PER_WORD = 4,
  parameter int SCAN_CHAINS = 8
) (
  // acquisition tap
  input  logic                   clk_acq,
  input  logic                   acq_valid,
  input  logic [1:0]             acq_channel,
  input  logic [127:0]           acq_data,

  // read request
  output logic                   rd_req_valid,
  input  logic                   rd_req_ready,
  output logic [27:0]            rd_req_addr,
  output logic [5:0]             rd_req_tag,

  // read data
  input  logic                   rd_rsp_valid,
  output logic                   rd_rsp_ready,
  input  logic [5:0]             rd_rsp_tag,
  input  logic [127:0]           rd_rsp_data,
  input  logic                   clk_core,

  // column output
  output logic                   col_valid,
  input  logic                   col_ready,
  output logic [36:0]            col_data,
  input  logic                   clk_pix,

  // configuration
  input  logic                   clk_cfg,
  input  logic                   cfg_awvalid,
  output logic                   cfg_awready,
  input  logic [7:0]             cfg_awaddr,
  input  logic                   cfg_wvalid,
  output logic                   cfg_wready,
  input  logic [31:0]            cfg_wdata,
  input  logic [3:0]             cfg_wstrb,
  output logic                   cfg_bvalid,
  input  logic                   cfg_bready,
  output logic [1:0]             cfg_bresp,
  input  logic                   cfg_arvalid,
  output logic                   cfg_arready,
  input  logic [7:0]             cfg_araddr,
  output logic                   cfg_rvalid,
  input  logic                   cfg_rready,
  output logic [31:0]            cfg_rdata,
  output logic [1:0]             cfg_rresp,
  output logic                   cfg_irq,

  // resets and test
  input  logic                   rst_core_n,
  input  logic                   rst_cfg_n,
  input  logic                   rst_acq_n,
  input  logic                   rst_pix_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
