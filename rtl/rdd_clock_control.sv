module rdd_clock_control (
  input  logic clk_core,
  input  logic clk_acq,
  input  logic rst_n,
  input  logic test_mode,

  input  logic acq_on,
  input  logic acq_running_core,
  input  logic entry_fifo_not_empty,
  input  logic pyr_busy,
  input  logic pyr_read_pending,
  input  logic zoom_active,
  input  logic zoom_ending,
  input  logic out_room,
  input  logic out_pending,
  input  logic cfg_roll,

  output logic roll_core,
  output logic acq_en,
  output logic pyramid_en,
  output logic zoom_en,
  output logic gclk_acq,
  output logic gclk_pyramid,
  output logic gclk_zoom,
  output logic gclk_output
);

  // clk_core copy of the roll bit, so that no clk_cfg flop drives an enable
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      roll_core <= 1'b0;
    end else begin
      roll_core <= cfg_roll;
    end
  end

  logic output_en;

  assign acq_en = acq_on;
  assign pyramid_en = acq_running_core || entry_fifo_not_empty || pyr_busy || pyr_read_pending;
  assign zoom_en = zoom_active && (out_room || zoom_ending);
  assign output_en = roll_core || zoom_active || out_pending;

  rdd_clock_gate u_gate_acq (
    .clk(clk_acq),
    .enable(acq_en),
    .test_mode(test_mode),
    .gclk(gclk_acq)
  );

  rdd_clock_gate u_gate_pyramid (
    .clk(clk_core),
    .enable(pyramid_en),
    .test_mode(test_mode),
    .gclk(gclk_pyramid)
  );

  rdd_clock_gate u_gate_zoom (
    .clk(clk_core),
    .enable(zoom_en),
    .test_mode(test_mode),
    .gclk(gclk_zoom)
  );

  rdd_clock_gate u_gate_output (
    .clk(clk_core),
    .enable(output_en),
    .test_mode(test_mode),
    .gclk(gclk_output)
  );

endmodule
