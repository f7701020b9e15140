// Port trace for the survivor probe (tests/survivors/probe.sh): prints every output
// port of tipton_rdd at each rising edge of its clock, so that two runs can be
// compared cycle by cycle, valid or not. Bound into the design, so the bench is
// unchanged.
module rdd_port_probe (
  input logic clk_core, clk_pix, clk_cfg, clk_acq,
  input logic rd_req_valid, input logic [27:0] rd_req_addr, input logic [5:0] rd_req_tag,
  input logic rd_rsp_ready,
  input logic col_valid, input logic [36:0] col_data,
  input logic cfg_awready, cfg_wready, cfg_bvalid, input logic [1:0] cfg_bresp,
  input logic cfg_arready, cfg_rvalid, input logic [31:0] cfg_rdata, input logic [1:0] cfg_rresp,
  input logic cfg_irq, input logic [7:0] scan_out
);
  always @(posedge clk_core) $display("C %0t %b %h %h %b %h", $time, rd_req_valid, rd_req_addr, rd_req_tag, rd_rsp_ready, scan_out);
  always @(posedge clk_pix)  $display("P %0t %b %h", $time, col_valid, col_data);
  always @(posedge clk_cfg)  $display("G %0t %b %b %b %h %b %b %h %h %b", $time, cfg_awready, cfg_wready, cfg_bvalid, cfg_bresp, cfg_arready, cfg_rvalid, cfg_rdata, cfg_rresp, cfg_irq);
endmodule
bind tipton_rdd rdd_port_probe probe (.*);
