interface rdd_bench_if (
  input logic clk_core,
  input logic clk_cfg,
  input logic clk_acq,
  input logic clk_pix
);
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic rst_acq_n = 1'b1;
  logic rst_pix_n = 1'b1;
  logic cfg_irq;
endinterface
